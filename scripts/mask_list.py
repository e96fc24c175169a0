# Mask list of a metal-only ECO: which GDS layers differ between the base layout and the ECO'd one
#   klayout -zz -r scripts/mask_list.py -rd base=BASE.gds -rd eco=ECO.gds -rd top=jerez_bis -rd report=OUT.txt
#       [-rd allow=LAYER/DATATYPE,...]
#
# Every layer/datatype found in either file is flattened under the top cell, merged, and the two are XORed. The
# table gives each layer's merged polygon count (plus its texts) in both files, the XOR area in um2 and a verdict.
# A layer that differs and is not in the allow list fails the check. The allow list defaults to the routing stack
# M2 to M9 with vias V1 to V9. A V1 via dropped on a cell pin draws its M1 enclosure, so an ECO that reroutes
# onto cell pins changes 19/0 and needs 19/0 added to the list. Ends with MASK LIST PASS (exit 0) or MASK LIST FAIL
# (exit 1), also when the check cannot run (a file missing or unreadable, no top cell, an empty layout, a bad allow
# list).
#
# Metal and via numbers follow the LEF/DEF layer map in $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt. Pins are
# datatype 251 and labels datatype 2 of a metal layer. Every other layer is a base layer, named from the kit's
# asap7.lyp and asap7.lyt when FLOW_HOME is set.
import os
import re
import sys
import xml.etree.ElementTree as xml
from collections import Counter

import pya

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
PIN = 251
LABEL = 2
ROUTING = "20/0,21/0,25/0,30/0,35/0,40/0,45/0,50/0,55/0,60/0,65/0,70/0,75/0,80/0,85/0,90/0,95/0"

printed = []


class Stop(Exception):
    pass


def say(line=""):
    print(line)
    printed.append(line)


def first_line(error):
    lines = str(error).strip().splitlines()
    return lines[0] if lines else type(error).__name__


def parameter(name, default=None):
    value = globals().get(name, default)
    return value.strip() if isinstance(value, str) else value


def classify(layer, datatype):
    if datatype == 0 and layer in METALS:
        return METALS[layer], "metal"
    if datatype == 0 and layer in VIAS:
        return VIAS[layer], "via"
    if datatype == PIN and layer in METALS:
        return METALS[layer] + ".PIN", "pin"
    if datatype == LABEL and layer in METALS:
        return METALS[layer] + ".LABEL", "label"
    return None, "base"


def kit_names():
    names = {}
    flow = os.environ.get("FLOW_HOME", "")
    kit = os.path.join(flow, "platforms", "asap7", "KLayout")
    if not flow or not os.path.isdir(kit):
        return names
    # Display table first, then the LEF/DEF map over it
    try:
        for props in xml.parse(os.path.join(kit, "asap7.lyp")).getroot().iter("properties"):
            name = (props.findtext("name") or "").strip()
            match = re.match(r"^(\d+)/(\d+)@\d+$", (props.findtext("source") or "").strip())
            if name and match:
                name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
                names[(int(match.group(1)), int(match.group(2)))] = re.sub(r" drawing$", "", name)
        mapping = xml.parse(os.path.join(kit, "asap7.lyt")).getroot().findtext("reader-options/lefdef/layer-map")
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping or ""):
            names[(int(layer), int(datatype))] = name
    except (OSError, xml.ParseError):
        pass
    return names


def allow_list(text):
    if not re.fullmatch(r"\d+/\d+(,\d+/\d+)*", text.replace(" ", "")):
        raise Stop(f"allow list '{text}' is not LAYER/DATATYPE pairs separated by commas")
    return {tuple(int(part) for part in pair.split("/")) for pair in text.replace(" ", "").split(",")}


def read(role, path, top):
    if not path:
        raise Stop(f"no {role} file given, use -rd {role}=FILE")
    if not os.path.isfile(path):
        raise Stop(f"no {role} file at {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Stop(f"{role} file {path} can't be read: {first_line(error)}")
    cell = layout.cell(top)
    if cell is None:
        raise Stop(f"{role} file {path} has no cell {top}")
    if cell.bbox().empty():
        raise Stop(f"{role} file {path} has no shapes under {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def content(cell, index):
    if index is None:
        return pya.Region(), Counter()
    shapes = cell.begin_shapes_rec(index)
    # Shapes with properties don't merge with shapes without, so the counts would depend on how the writer tagged them
    shapes.remove_properties()
    region = pya.Region(shapes).merged()
    texts = Counter((text.string, text.x, text.y) for text in pya.Texts(cell.begin_shapes_rec(index)).each())
    return region, texts


def compare(base_path, eco_path, top, allowed):
    base, base_top, base_layers = read("base", base_path, top)
    eco, eco_top, eco_layers = read("eco", eco_path, top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Stop(f"database units differ, {base.dbu} um in base and {eco.dbu} um in eco")
    names = kit_names()

    say(f"mask_list: base {base_path}")
    say(f"mask_list: eco  {eco_path}")
    say(f"top {top}, dbu {base.dbu:g} um, allowed {','.join(f'{l}/{d}' for l, d in sorted(allowed))}")
    say()

    rows = []
    differing = []
    for layer in sorted(set(base_layers) | set(eco_layers)):
        name, kind = classify(*layer)
        name = name or names.get(layer, "-")
        base_region, base_texts = content(base_top, base_layers.get(layer))
        eco_region, eco_texts = content(eco_top, eco_layers.get(layer))
        changed = base_region ^ eco_region
        area = changed.area() * base.dbu * base.dbu
        if changed.is_empty() and base_texts == eco_texts:
            verdict = "equal"
        elif layer in allowed:
            verdict = "differs"
            differing.append((layer, name, kind, True))
        else:
            verdict = "differs, not allowed"
            differing.append((layer, name, kind, False))
        rows.append((f"{layer[0]}/{layer[1]}", name, kind,
                     str(base_region.count() + sum(base_texts.values())),
                     str(eco_region.count() + sum(eco_texts.values())), f"{area:.6f}", verdict))

    heading = ("layer", "name", "class", "shapes_base", "shapes_eco", "changed_um2", "verdict")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    right = {3, 4, 5}
    for row in [heading] + rows:
        cells = [text.rjust(width) if column in right else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        say("  ".join(cells).rstrip())
    say()

    refused = [f"{l}/{d} {name}" if name != "-" else f"{l}/{d}" for (l, d), name, _, ok in differing if not ok]
    count = len(differing)
    layers = f"{count} layer differs" if count == 1 else f"{count} layers differ"
    if refused:
        say(f"MASK LIST FAIL: {layers}, not allowed: {', '.join(refused)}")
        return False
    if all(kind in ("metal", "via") for _, _, kind, _ in differing):
        say(f"MASK LIST PASS: {layers}, all metal or via")
    else:
        say(f"MASK LIST PASS: {layers}, all in the allow list")
    return True


def main():
    report = parameter("report", "")
    try:
        allowed = allow_list(parameter("allow", ROUTING) or "")
        top = parameter("top", "")
        if not top:
            raise Stop("no top cell given, use -rd top=NAME")
        passed = compare(parameter("base", ""), parameter("eco", ""), top, allowed)
    except Stop as reason:
        say(f"MASK LIST FAIL: {reason}")
        passed = False
    except Exception as error:
        say(f"MASK LIST FAIL: the check stopped on {type(error).__name__}: {first_line(error)}")
        passed = False
    if report:
        try:
            with open(report, "w") as out:
                out.write("\n".join(printed) + "\n")
        except OSError as error:
            print(f"MASK LIST FAIL: report {report} can't be written: {error.strerror}")
            passed = False
    sys.exit(0 if passed else 1)


main()
