#!/usr/bin/env python3
"""Compare one net's capacitance in two SPEF files, coupling partner by partner.

Usage: spef_coupling.py OLD.spef NEW.spef NET [--top N]

NET is the net's name as the SPEF writes it (with its escapes, for example
'output1\\.clk_control'). Prints the net's total and grounded capacitance in
each file and the N coupling partners whose capacitance changed most, in fF.
A missing file, a net found in neither or only one file, or a line of the
net's *CAP section that can't be parsed ends with status 1.
"""

import collections
import sys


def fail(message):
    print(f"SPEF COUPLING FAIL: {message}")
    sys.exit(1)


def read_net(path, target):
    names = {}
    in_map = False
    in_net = False
    section = None
    total = None
    ground = 0.0
    coupling = collections.Counter()
    unit = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                if line.split()[1:3] != ['1', 'PF']:
                    fail(f"{path}: capacitance unit {' '.join(line.split()[1:])}, not 1 PF")
                unit = True
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                in_net = names.get(fields[1], fields[1]) == target
                if in_net:
                    total = float(fields[2])
                    section = None
                continue
            if not in_net:
                continue
            if line.startswith('*END'):
                break
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*'):
                section = None
                continue
            if section != 'cap' or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2])
            elif len(fields) == 4:
                for node in fields[1:3]:
                    net = names.get(node.split(':')[0], node.split(':')[0])
                    if net != target:
                        coupling[net] += float(fields[3])
            else:
                fail(f"{path}: cannot parse '{line.strip()}'")
    if not unit:
        fail(f"{path}: no *C_UNIT line")
    if total is None:
        fail(f"{path}: no net {target}")
    return total, ground, coupling


def main():
    args = sys.argv[1:]
    top = 8
    if '--top' in args:
        index = args.index('--top')
        top = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 3:
        fail("usage: spef_coupling.py OLD.spef NEW.spef NET [--top N]")
    old_path, new_path, net = args
    old = read_net(old_path, net)
    new = read_net(new_path, net)
    print(f"net {net}")
    print(f"total    {old[0] * 1000:8.3f} fF -> {new[0] * 1000:8.3f} fF")
    print(f"grounded {old[1] * 1000:8.3f} fF -> {new[1] * 1000:8.3f} fF")
    partners = set(old[2]) | set(new[2])
    ranked = sorted(partners, key=lambda name: (-abs(new[2][name] - old[2][name]), name))
    for name in ranked[:top]:
        print(f"coupling {old[2][name] * 1000:8.3f} fF -> {new[2][name] * 1000:8.3f} fF  {name}")


if __name__ == '__main__':
    main()
