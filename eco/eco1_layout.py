"""ECO 1 on release 1.2's routed database, in two OpenROAD sessions (openroad -python, env ECO_STAGE).

edit   maps the saturation change onto spare cells, rewires them and removes the wiring of every net that the
       change touches, then writes the database and a DEF of it.
route  reads that DEF in a scratch session, turns every other net into special wiring with its own shapes, so
       that the router sees it as fixed, routes the ECO's nets and copies their wiring into the edited database.

Cells are never added, removed, moved, resized or swapped: the change uses spares as they stand.
"""

import os
import re
import sys

import odb

BUILD = os.environ.get("BUILD_DIR", "build/jerez_bis")
ECO = os.path.join(BUILD, "eco1")
STAGE = os.environ["ECO_STAGE"]
THREADS = int(os.environ.get("NUM_THREADS", "4"))


def fail(message):
    print(f"ECO 1: {message}", file=sys.stderr)
    sys.exit(1)


# Patch logic
# For one component, with n[k] the QN of the rounded-sum register bit k, irn the QN of in_range_pipe[4], old the
# released output bit 0 (saturated and masked), and y the released logic's OR4 of n[18:15], which is 1 unless
# sum[18:15] are all ones:
#   new = old | in_range & sum[19] & (y | sum[14:0] == 0)
# A negative sum below the range leaves the limit with bit 0 set, and a sum of exactly -32768 gets bit 0 set.
# Elsewhere bit 0 is unchanged. Every other output bit of the patched RTL equals the released one.
LOGIC = [
    # gate, function, inputs
    ("a0", "nand2", ["n0", "n1"]),
    ("a1", "nand2", ["n2", "n3"]),
    ("a2", "nand2", ["n4", "n5"]),
    ("a3", "nand2", ["n6", "n7"]),
    ("a4", "nand2", ["n8", "n9"]),
    ("a5", "nand2", ["n10", "n11"]),
    ("a6", "nand2", ["n12", "n13"]),
    ("i14", "inv", ["n14"]),
    ("b0", "nor2", ["a0", "a1"]),
    ("b1", "nor2", ["a2", "a3"]),
    ("b2", "nor2", ["a4", "a5"]),
    ("b3", "nor2", ["a6", "i14"]),
    ("c0", "nand2", ["b0", "b1"]),
    ("c1", "nand2", ["b2", "b3"]),
    ("x", "inv", ["y"]),
    ("cond", "oai21", ["c0", "c1", "x"]),
    ("g", "nor2", ["irn", "n19"]),
    ("nn", "aoi21", ["g", "cond", "old"]),
    ("new", "inv", ["nn"]),
]
FUNCTIONS = {
    "nand2": "~(A & B)",
    "nor2": "~(A | B)",
    "inv": "~A",
    "oai21": "~((A1 | A2) & B)",
    "aoi21": "~(A1 & A2 | B)",
}

# Spares that serve a function: the pins that take its inputs in order, and the pins that go to the island's tie
# high. Every other input stays on the island's tie low. So an AOI21 with B low is a NAND2, and with A2 high a NOR2,
# and an XNOR2 with B low is an inverter. A substitute costs SUBSTITUTE_UM of distance, so that a plain gate
# nearby is taken first.
SERVES = {
    "nand2": [("nand2", ["A", "B"], []), ("aoi22", ["A1", "A2"], []), ("oai22", ["A1", "B1"], []),
              ("aoi21", ["A1", "A2"], []), ("oai21", ["A1", "B"], [])],
    "nor2": [("nor2", ["A", "B"], []), ("oai21", ["A1", "A2"], ["B"]), ("oai22", ["A1", "A2"], ["B1"]),
             ("aoi21", ["A1", "B"], ["A2"]), ("aoi22", ["A1", "B1"], ["A2", "B2"])],
    "inv": [("inv", ["A"], []), ("xnor2", ["A"], [])],
    "oai21": [("oai21", ["A1", "A2", "B"], [])],
    "aoi21": [("aoi21", ["A1", "A2", "B"], []), ("aoi22", ["A1", "A2", "B1"], ["B2"])],
}
SUBSTITUTE_UM = 4.0
PASSES = 4

COMPONENTS = {
    # component, register prefix, released output bit
    "re": ("lane_sum.sum_re", "lane_sum.result_data[0]"),
    "im": ("lane_sum.sum_im", "lane_sum.result_data[16]"),
}
IN_RANGE = "lane_sum.in_range_pipe[4]$_SDFF_PP0_"
BLOCKED = "eco/eco1_blocked.txt"
SPARE_NAME = re.compile(r"^(spare_r\d+c\d+)_([a-z0-9]+)_(\d+)$")

TECH_LEF = None


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def net_of(block, name):
    net = block.findNet(escaped(name))
    if net is None:
        fail(f"no net {name}")
    return net


def inst_of(block, name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        fail(f"{plain(net.getName())} has {len(drivers)} cell drivers and {len(net.getBTerms())} ports, not one cell")
    return drivers[0]


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def or4_of(nets):
    """The released OR4 gate whose inputs are exactly these nets."""
    names = {net.getName() for net in nets}
    for iterm in nets[0].getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("OR4x"):
            continue
        inputs = {pin.getNet().getName() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()}
        if inputs == names:
            return inst.findITerm("Y").getNet()
    fail(f"no OR4 of {sorted(plain(name) for name in names)}")


def edit():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(BUILD, "10_final.odb"))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Spares by kind, less those whose pins the router could not reach past the held wiring
    blocked = set()
    with open(BLOCKED) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                if inst_of(block, words[0]) is None or not SPARE_NAME.match(words[0]):
                    fail(f"{BLOCKED}: {words[0]} is no spare")
                blocked.add(words[0])
    free = {}
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        match = SPARE_NAME.match(inst.getName())
        if match and inst.getName() not in blocked:
            free.setdefault(match.group(2), []).append(inst)
    in_range = inst_of(block, IN_RANGE)

    # Signals of each component: the net and where its driver or loads sit
    signal = {}
    place = {}
    load_place = {}
    released_driver = {}
    for component, (register, released) in COMPONENTS.items():
        signal[component, "irn"] = in_range.findITerm("QN").getNet()
        place[component, "irn"] = centre(in_range)
        for bit in range(20):
            flop = inst_of(block, f"{register}[{bit}]$_DFF_P_")
            if flop.findITerm("QN").getNet() is None:
                fail(f"{flop.getName()}/QN has no net")
            signal[component, f"n{bit}"] = flop.findITerm("QN").getNet()
            place[component, f"n{bit}"] = centre(flop)
        signal[component, "y"] = or4_of([signal[component, f"n{bit}"] for bit in (15, 16, 17, 18)])
        place[component, "y"] = centre(driver(signal[component, "y"]).getInst())
        old_net = net_of(block, released)
        released_driver[component] = driver(old_net)
        place[component, "old"] = centre(released_driver[component].getInst())
        load_place[component] = [centre(iterm.getInst()) for iterm in old_net.getITerms() if iterm.isInputSignal()]

    # Mapping
    # Gates are placed in turn, the two components interleaved, each on the free spare nearest the mean place of
    # what it connects to. Later passes count the gates that read its output too, and move a gate only to a
    # nearer spare, so the mapping settles in a few passes.
    gates = [(component, gate, function, inputs) for gate, function, inputs in LOGIC for component in COMPONENTS]
    readers = {}
    for component, gate, function, inputs in gates:
        for name in inputs:
            readers.setdefault((component, name), []).append((component, gate))
    mapping = {}
    used = set()
    for round_index in range(PASSES):
        for component, gate, function, inputs in gates:
            points = [place[component, name] for name in inputs if (component, name) in place]
            if round_index:
                points += [place[reader] for reader in readers.get((component, gate), []) if reader in place]
            if gate == "new":
                points += load_place[component]
            target_x = sum(point[0] for point in points) / len(points)
            target_y = sum(point[1] for point in points) / len(points)
            if (component, gate) in mapping:
                used.discard(mapping[component, gate][1].getName())
            best = None
            for rank, (kind, pins, high) in enumerate(SERVES[function]):
                for inst in free.get(kind, []):
                    if inst.getName() in used:
                        continue
                    prefix = SPARE_NAME.match(inst.getName()).group(1)
                    if high and f"{prefix}_tiehi_0" in used:
                        continue
                    x, y = centre(inst)
                    cost = (abs(x - target_x) + abs(y - target_y)) / dbu + (SUBSTITUTE_UM if rank else 0.0)
                    if best is None or cost < best[0] - 1e-9:
                        best = (cost, (kind, inst, pins, high))
            if best is None:
                fail(f"no spare left for {component} {gate} ({function})")
            mapping[component, gate] = best[1]
            used.add(best[1][1].getName())
            place[component, gate] = centre(best[1][1])
        # An island's tie high serves its gates only, and is reserved once a gate needs it.
        for kind, inst, pins, high in mapping.values():
            if high:
                used.add(SPARE_NAME.match(inst.getName()).group(1) + "_tiehi_0")

    # Rewiring
    eco_nets = {}
    tie_nets = {}
    high_nets = {}
    taken = []
    table = []

    def touch(net, why):
        eco_nets.setdefault(plain(net.getName()), (net, why))

    for component, (register, released) in COMPONENTS.items():
        old_net = net_of(block, released)
        unsaturated = odb.dbNet_create(block, f"eco1_{component}_old")
        released_driver[component].disconnect()
        released_driver[component].connect(unsaturated)
        signal[component, "old"] = unsaturated
        touch(unsaturated, "released bit 0, now into the patch")
        touch(old_net, "output bit 0, now from the patch")
        for gate, function, inputs in LOGIC:
            kind, spare, pins, high = mapping[component, gate]
            prefix = SPARE_NAME.match(spare.getName()).group(1)
            tie = net_of(block, f"{prefix}_lo")
            spare.setDoNotTouch(False)
            tie.setDoNotTouch(False)
            wiring = list(zip(pins, inputs))
            if high:
                if prefix not in high_nets:
                    tiehi = inst_of(block, f"{prefix}_tiehi_0")
                    if tiehi.findITerm("H").getNet() is not None:
                        fail(f"{tiehi.getName()} already drives a net")
                    tiehi.setDoNotTouch(False)
                    high_nets[prefix] = odb.dbNet_create(block, f"eco1_{prefix}_hi")
                    tiehi.findITerm("H").connect(high_nets[prefix])
                    tiehi.setDoNotTouch(True)
                    taken.append(tiehi)
                    touch(high_nets[prefix], "island tie high")
                    x, y = centre(tiehi)
                    table.append((component, "high", "tiehi", "1", tiehi.getName(), tiehi.getMaster().getName(), "",
                                  plain(high_nets[prefix].getName()), x / dbu, y / dbu))
                signal[component, f"high_{prefix}"] = high_nets[prefix]
                wiring += [(pin, f"high_{prefix}") for pin in high]
            for pin, name in wiring:
                iterm = spare.findITerm(pin)
                if iterm.getNet() is None or iterm.getNet().getName() != tie.getName():
                    fail(f"{spare.getName()}/{pin} is not on {prefix}_lo")
                iterm.disconnect()
                iterm.connect(signal[component, name])
                if name in ("irn", "y") or (name[0] == "n" and name[1:].isdigit()):
                    touch(signal[component, name], "released net, one more load")
            output = spare.findITerm("Y")
            if output.getNet() is not None:
                fail(f"{spare.getName()}/Y already drives {output.getNet().getName()}")
            if gate == "new":
                out_net = old_net
            else:
                out_net = odb.dbNet_create(block, f"eco1_{component}_{gate}")
                touch(out_net, "patch")
            output.connect(out_net)
            signal[component, gate] = out_net
            spare.setDoNotTouch(True)
            tie_nets[tie.getName()] = tie
            taken.append(spare)
            x, y = centre(spare)
            table.append((component, gate, function, FUNCTIONS[function], spare.getName(),
                          spare.getMaster().getName(),
                          " ".join(f"{pin}={plain(signal[component, name].getName())}" for pin, name in wiring),
                          plain(out_net.getName()), x / dbu, y / dbu))

    # Tie nets that lost loads are routed again, and stay dont_touch.
    for tie in tie_nets.values():
        tie.setDoNotTouch(True)
        touch(tie, "island tie low, loads taken")

    # Wiring of the touched nets goes, and every other net must stand routed.
    for name, (net, _) in eco_nets.items():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            fail(f"{name} is a {net.getSigType()} or special net")
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    for net in block.getNets():
        if net.isSpecial() or plain(net.getName()) in eco_nets:
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"{plain(net.getName())} is not routed in the base")

    os.makedirs(os.path.join(ECO, "reports"), exist_ok=True)
    with open(os.path.join(ECO, "eco1_taken.txt"), "w") as out:
        out.write("# Spares taken by ECO 1, written by eco/eco1_layout.py: INSTANCE PIN=NET for every signal pin,\n")
        out.write("# with net names as the database holds them\n")
        for spare in taken:
            pins = []
            for iterm in signal_iterms(spare):
                net = iterm.getNet()
                pins.append(f"{iterm.getMTerm().getName()}={net.getName() if net else 'none'}")
            out.write(f"{spare.getName()} {' '.join(pins)}\n")
    with open(os.path.join(ECO, "eco1_nets.txt"), "w") as out:
        for name in sorted(eco_nets):
            out.write(f"{name}\t{eco_nets[name][1]}\n")
    with open(os.path.join(ECO, "reports", "eco1_logic.txt"), "w") as out:
        out.write("# ECO 1 patch logic on spares, written by eco/eco1_layout.py\n")
        out.write("# component gate function spare master inputs output x_um y_um\n")
        for row in table:
            out.write("%s\t%s\t%s (%s)\t%s\t%s\t%s\t%s\t%.2f\t%.2f\n" % (row[0], row[1], row[2], row[3], *row[4:]))
    print(f"ECO 1: {len(taken)} spares taken, {len(eco_nets)} nets to route, {len(tie_nets)} island ties low, "
          f"{len(high_nets)} high")
    odb.write_db(db, os.path.join(ECO, "11_edit.odb"))
    odb.write_def(block, os.path.join(ECO, "11_edit.def"))


# DEF regular wiring
# The NETS section is read as text, since the database's wire decoder gives no patch rectangles to Python. A path
# is a layer and points, each point written as ( x y [extension] ) with * for a repeated coordinate. A via sits on
# the last point and moves the path to its other layer, and RECT is a patch relative to the last point.
def def_nets(path):
    """Net name to its list of routed paths, each a list of tokens from the layer on."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[text.index("\n", start + 1):end].split(" ;\n"):
        tokens = entry.split()
        if tokens and tokens[-1] == ";":
            tokens.pop()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"cannot read the NETS entry beginning {' '.join(tokens[:4])}")
        paths = []
        rule = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    paths.append([])
                    index += 2
                    continue
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                paths.append(None)
            elif token == "NEW" and paths and paths[-1] is not None:
                paths.append([])
                index += 1
                continue
            elif paths and paths[-1] is not None:
                paths[-1].append(token)
            index += 1
        nets[tokens[1]] = (rule, [path for path in paths if path])
    return nets


def path_items(tokens):
    """Layer, then ('point', x, y, extension or None), ('via', name), ('rect', dx1, dy1, dx2, dy2), ('taper',)."""
    layer = tokens[0]
    items = []
    index = 1
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"cannot read point {' '.join(values)}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"cannot read RECT in {' '.join(tokens)}")
            items.append(("rect", *[int(value) for value in values]))
            index += 7
        elif token == "TAPER":
            items.append(("taper",))
            index += 1
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            fail(f"{token} in a wiring path is not handled: {' '.join(tokens)}")
        else:
            items.append(("via", token))
            index += 1
    return layer, items


def path_shapes(tech, block, rule_name, tokens):
    """Rectangles (layer, x1, y1, x2, y2) and vias (via, x, y) of one path."""
    layer_name, items = path_items(tokens)
    layer = tech.findLayer(layer_name)
    if layer is None:
        fail(f"no layer {layer_name}")
    rule = block.findNonDefaultRule(rule_name) if rule_name else None
    if rule_name and rule is None:
        fail(f"no rule {rule_name}")
    tapered = False

    def width_of(layer):
        if rule is not None and not tapered:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                return layer_rule.getWidth()
        return layer.getWidth()

    rects = []
    vias = []
    previous = None
    for item in items:
        if item[0] == "taper":
            tapered = True
        elif item[0] == "point":
            _, x, y, extension = item
            width = width_of(layer)
            half = width // 2
            if extension is None:
                extension = half
            if previous is not None:
                x0, y0, e0 = previous
                if (x0, y0) != (x, y):
                    if y0 == y:
                        (a, ea), (b, eb) = sorted([(x0, e0), (x, extension)])
                        rects.append((layer, a - ea, y - half, b + eb, y + half))
                    elif x0 == x:
                        (a, ea), (b, eb) = sorted([(y0, e0), (y, extension)])
                        rects.append((layer, x - half, a - ea, x + half, b + eb))
                    else:
                        fail(f"diagonal segment in {' '.join(tokens)}")
            previous = (x, y, extension)
        elif item[0] == "via":
            via = block.findVia(item[1])
            if via is None:
                via = tech.findVia(item[1])
            if via is None or previous is None:
                fail(f"cannot place via {item[1]} in {' '.join(tokens)}")
            vias.append((via, previous[0], previous[1]))
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            layer = bottom if layer.getName() == top.getName() else top
            previous = (previous[0], previous[1], width_of(layer) // 2)
        elif item[0] == "rect":
            _, dx1, dy1, dx2, dy2 = item
            rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
    return rects, vias


def encode_paths(net, tech, block, paths):
    """Writes DEF paths into a net's wire, as the DEF reader does."""
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for tokens in paths:
        layer_name, items = path_items(tokens)
        encoder.newPath(tech.findLayer(layer_name), "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                via = block.findVia(item[1])
                if via is not None:
                    encoder.addVia(via)
                else:
                    tech_via = tech.findVia(item[1])
                    if tech_via is None:
                        fail(f"no via {item[1]} for {net.getName()}")
                    encoder.addTechVia(tech_via)
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                fail(f"{item[0]} in a routed ECO net")
    encoder.end()


# Corner spacing
# The router keeps the plain spacing from special wiring but not the convex corner-to-corner spacing of the kit
# (20 nm on M2 and M3 against 18 nm, 40 nm on M4 to M7 where both gaps are under the CORNERONLY reach). A first routing
# left seven M3 corners of about 18 nm between ECO and held wires. So after each routing the ECO's shapes are held
# against the held ones; for each corner that is too close, the held shape is held grown by CORNER_MARGIN in a new
# scratch session, which routes the ECO nets again. Growing every held shape would close the tracks beside it. A
# second routing in the same session did not see the grown shapes.
CORNER_RULES = {"M2": (20, None), "M3": (20, None), "M4": (40, 48), "M5": (40, 48), "M6": (40, 48), "M7": (40, 75)}
CORNER_MARGIN = 3
GRID = 1000


def net_boxes(tech, block, rule, paths):
    """Shapes of a net on the corner-rule layers: (layer name, x1, y1, x2, y2), via enclosures included."""
    boxes = []
    for tokens in paths:
        rects, vias = path_shapes(tech, block, rule, tokens)
        for layer, x1, y1, x2, y2 in rects:
            if layer.getName() in CORNER_RULES:
                boxes.append((layer.getName(), x1, y1, x2, y2))
        for via, x, y in vias:
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in CORNER_RULES:
                    boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def covered(boxes, layer, x, y):
    return any(b[0] == layer and b[1] < x < b[3] and b[2] < y < b[4] for b in boxes)


def convex(boxes, box, sx, sy):
    """Whether the corner of box towards (sx, sy) is a convex corner of the net's merged shape on its layer."""
    layer, x1, y1, x2, y2 = box
    cx = x2 if sx > 0 else x1
    cy = y2 if sy > 0 else y1
    return not (covered(boxes, layer, cx + sx, cy - sy) or covered(boxes, layer, cx - sx, cy + sy) or
                covered(boxes, layer, cx + sx, cy + sy))


def index_boxes(held):
    grid = {}
    for name, boxes in held.items():
        for box in boxes:
            layer, x1, y1, x2, y2 = box
            for gx in range(x1 // GRID, x2 // GRID + 1):
                for gy in range(y1 // GRID, y2 // GRID + 1):
                    grid.setdefault((layer, gx, gy), []).append((name, box))
    return grid


def corner_misses(eco, held, grid):
    """Pairs (ECO net, held net, held box, distance) whose facing convex corners are too close."""
    misses = []
    for name, boxes in sorted(eco.items()):
        for box in boxes:
            layer, x1, y1, x2, y2 = box
            spacing, reach = CORNER_RULES[layer]
            seen = set()
            for gx in range((x1 - spacing) // GRID, (x2 + spacing) // GRID + 1):
                for gy in range((y1 - spacing) // GRID, (y2 + spacing) // GRID + 1):
                    for other, hbox in grid.get((layer, gx, gy), []):
                        if (other, hbox) in seen:
                            continue
                        seen.add((other, hbox))
                        _, hx1, hy1, hx2, hy2 = hbox
                        if hx1 >= x2:
                            gap_x, sx = hx1 - x2, 1
                        elif x1 >= hx2:
                            gap_x, sx = x1 - hx2, -1
                        else:
                            continue
                        if hy1 >= y2:
                            gap_y, sy = hy1 - y2, 1
                        elif y1 >= hy2:
                            gap_y, sy = y1 - hy2, -1
                        else:
                            continue
                        if reach is not None and (gap_x >= reach or gap_y >= reach):
                            continue
                        distance = (gap_x * gap_x + gap_y * gap_y) ** 0.5
                        if distance >= spacing:
                            continue
                        if convex(boxes, box, sx, sy) and convex(held[other], hbox, -sx, -sy):
                            misses.append((name, other, hbox, distance))
    return misses


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    files = ["asap7_tech_1x_201209.lef"]
    files += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    files += [f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256")]
    return [os.path.join(platform, name) for name in files]


def route():
    from openroad import Design, Tech

    eco_names = set()
    with open(os.path.join(ECO, "eco1_nets.txt")) as handle:
        for line in handle:
            eco_names.add(line.split("\t")[0])
    edit_def = os.path.join(ECO, "11_edit.def")
    tech = Tech()
    for lef in lef_files():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(edit_def)
    block = design.getBlock()
    db_tech = block.getTech()

    # Held nets become special, with their wiring as special shapes.
    held = 0
    held_boxes = {}
    grown = {}
    grown_file = os.path.join(ECO, "eco1_grown.txt")
    if os.path.exists(grown_file):
        with open(grown_file) as handle:
            for line in handle:
                name, layer_name, *box = line.split()
                grown.setdefault(name, []).append((layer_name, *[int(value) for value in box]))
    routing = def_nets(edit_def)
    for net in block.getNets():
        name = plain(net.getName())
        if net.isSpecial():
            continue
        if name in eco_names:
            if net.getWire() is not None:
                fail(f"ECO net {name} still has wiring")
            continue
        wire = net.getWire()
        pins = len(net.getITerms()) + len(net.getBTerms())
        if wire is None:
            if pins > 1:
                fail(f"held net {name} has no wiring")
            net.setSpecial()
            continue
        rule, paths = routing[net.getName()]
        rects = []
        vias = []
        for tokens in paths:
            path_rects, path_vias = path_shapes(db_tech, block, rule, tokens)
            rects += path_rects
            vias += path_vias
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in rects:
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(swire, via, x, y, "NONE")
        held_boxes[name] = net_boxes(db_tech, block, rule, paths)
        for layer_name, x1, y1, x2, y2 in grown.get(name, []):
            odb.dbSBox_create(swire, db_tech.findLayer(layer_name), x1 - CORNER_MARGIN, y1 - CORNER_MARGIN,
                              x2 + CORNER_MARGIN, y2 + CORNER_MARGIN, "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print(f"ECO 1: {held} nets held as special wiring, {len(eco_names)} to route")

    for command in [
        f"set_thread_count {THREADS}",
        "set_routing_layers -signal M2-M7 -clock M2-M7",
        "set_global_routing_layer_adjustment M2-M7 0.15",
        "set_global_routing_layer_adjustment M2 0.65",
        "set_global_routing_layer_adjustment M3 0.55",
        f"global_route -verbose -congestion_report_file {ECO}/reports/12_congestion.rpt",
    ]:
        print(f"ECO 1: {command}")
        design.evalTclString(command)
    command = f"detailed_route -output_drc {ECO}/reports/12_route_drc.rpt -verbose 1"
    print(f"ECO 1: {command}")
    design.evalTclString(command)
    markers = 0
    for category in block.getMarkerCategories():
        if category.getName() != "PDN":
            markers += category.getMarkerCount()
    print(f"ECO 1: {markers} router markers")
    if markers:
        fail(f"detailed route left {markers} markers")
    scratch_def = os.path.join(ECO, "12_scratch.def")
    odb.write_def(block, scratch_def)

    # Corners
    # A held shape too close to an ECO corner is listed in the grown file, and the stage exits with 3 so that the
    # Makefile runs it again in a fresh session, where the shape is held grown.
    routed = def_nets(scratch_def)
    eco_boxes = {}
    for name in eco_names:
        rule, paths = routed.get(escaped(name), (None, []))
        eco_boxes[name] = net_boxes(db_tech, block, rule, paths)
    misses = corner_misses(eco_boxes, held_boxes, index_boxes(held_boxes))
    for name, other, hbox, distance in misses:
        print(f"ECO 1: corner {distance:.1f} nm on {hbox[0]} between {name} and {other} "
              f"at {hbox[1] / 1000:.3f} {hbox[2] / 1000:.3f} um")
    if misses:
        with open(grown_file, "a") as handle:
            for name, other, hbox, distance in misses:
                handle.write(f"{other} {' '.join(str(value) for value in hbox)}\n")
        print(f"ECO 1: {len(misses)} corners too close, held shapes grown for the next session")
        sys.exit(3)
    print("ECO 1: no corner too close")

    # The ECO nets' wiring goes into the edited database, which keeps every other wire as it was.
    routed = def_nets(scratch_def)
    edited = odb.dbDatabase.create()
    odb.read_db(edited, os.path.join(ECO, "11_edit.odb"))
    edited_block = edited.getChip().getBlock()
    edited_tech = edited.getTech()
    for name in sorted(eco_names):
        net = edited_block.findNet(escaped(name))
        rule, paths = routed.get(escaped(name), (None, []))
        if net is None or not paths:
            fail(f"ECO net {name} was not routed")
        if net.getWire() is not None:
            fail(f"ECO net {name} has wiring in the edited database")
        encode_paths(net, edited_tech, edited_block, paths)
    odb.write_db(edited, os.path.join(ECO, "12_eco.odb"))
    print(f"ECO 1: wiring of {len(eco_names)} nets copied into {ECO}/12_eco.odb")


def check():
    """The corner check alone on a routed DEF (env ECO_DEF), the ECO's nets against all others."""
    from openroad import Design, Tech

    eco_names = set()
    with open(os.path.join(ECO, "eco1_nets.txt")) as handle:
        for line in handle:
            eco_names.add(line.split("\t")[0])
    path = os.environ["ECO_DEF"]
    tech = Tech()
    for lef in lef_files():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(path)
    block = design.getBlock()
    eco_boxes = {}
    held_boxes = {}
    for name, (rule, paths) in def_nets(path).items():
        boxes = net_boxes(block.getTech(), block, rule, paths)
        (eco_boxes if plain(name) in eco_names else held_boxes)[plain(name)] = boxes
    misses = corner_misses(eco_boxes, held_boxes, index_boxes(held_boxes))
    for name, other, hbox, distance in misses:
        print(f"ECO 1: corner {distance:.1f} nm on {hbox[0]} between {name} and {other} "
              f"at {hbox[1] / 1000:.3f} {hbox[2] / 1000:.3f} um")
    print(f"ECO 1: {len(misses)} corners too close in {path}")
    if misses:
        sys.exit(1)


if STAGE == "edit":
    edit()
elif STAGE == "check":
    check()
elif STAGE == "route":
    route()
else:
    fail(f"unknown stage {STAGE}")
