#!/usr/bin/env python3
"""LEF abstract of the block against its routed DEF (scripts/check_lef.py LEF DEF)."""

import glob
import os
import re
import sys

KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 8)]
COVERED_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Edge of each signal pin and the layer of each edge, as the floorplan places them
PIN_EDGES = [(re.compile(r"in_"), "west"), (re.compile(r"out[01]_"), "east"), (re.compile(r""), "south")]
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def overlaps(rect, box):
    """True where the two rectangles share area, not only an edge."""
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def covered_area(rects, window):
    """Area of the window covered by the union of the rectangles."""
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0 = max(x0, window[0]), max(y0, window[1])
        x1, y1 = min(x1, window[2]), min(y1, window[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    ys = sorted({y for r in clipped for y in (r[1], r[3])})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(r[0] <= xa and r[2] >= xb and r[1] <= ya and r[3] >= yb for r in clipped):
                area += (xb - xa) * (yb - ya)
    return area


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def dbu(value, units):
    return round(float(value) * units)


# LEF
def read_abstract(path, units):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macro = {"pins": {}, "obs": {}}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
        elif token == "SIZE":
            macro["size"] = (dbu(tokens[index + 1], units), dbu(tokens[index + 3], units))
            index += 5
        elif token == "FOREIGN":
            macro["foreign"] = tokens[index + 1:index + 4]
            index += 4
        elif token == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": None, "shapes": []}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("DIRECTION", "USE"):
                    pin[tokens[index].lower()] = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    rect = tuple(dbu(v, units) for v in tokens[index + 1:index + 5])
                    pin["shapes"].append((layer, rect))
                index += 1
            macro["pins"][name] = pin
            index += 2
        elif token == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    macro["obs"].setdefault(layer, [])
                elif tokens[index] == "RECT":
                    macro["obs"][layer].append(tuple(dbu(v, units) for v in tokens[index + 1:index + 5]))
                index += 1
            index += 1
        else:
            index += 1
    return macro


def read_kit(platform):
    """Layer widths, via shapes and cell sizes from the kit's LEF files."""
    lef_dir = os.path.join(platform, "lef")
    tech = open(os.path.join(lef_dir, "asap7_tech_1x_201209.lef")).read()
    widths, vias = {}, {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", tech, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", match.group(2)):
            widths[match.group(1)] = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M).group(1))
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", tech, re.M | re.S):
        shapes, layer = [], None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        vias[match.group(1)] = shapes
    sizes = {}
    lefs = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + [
        os.path.join(lef_dir, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256")]
    for path in lefs:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return widths, vias, sizes


# DEF
def orient_rect(rect, orient):
    """Rectangle relative to a pin or instance origin, turned by its orientation."""
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    xa, ya = turn(rect[0], rect[1])
    xb, yb = turn(rect[2], rect[3])
    return (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))


def statements(lines):
    """Statements of a DEF section, each from its '-' to its closing ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def via_rects(name, definition):
    """Metal and cut rectangles of a DEF via, from its shapes or its via rule."""
    words = definition.replace("(", " ").replace(")", " ").split()
    rects = []
    if "VIARULE" in words:
        value = {key: words[words.index(key) + 1:words.index(key) + count + 1]
                 for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4),
                                    ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4)) if key in words}
        cut_w, cut_h = map(int, value["CUTSIZE"])
        space_x, space_y = map(int, value["CUTSPACING"])
        rows, columns = map(int, value.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, value["ENCLOSURE"]))
        origin = list(map(int, value.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, value.get("OFFSET", ["0", "0", "0", "0"])))
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        bottom, cut, top = value["LAYERS"]
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
            cx, cy = origin[0] + ox, origin[1] + oy
            rects.append((layer, (cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey)))
        rects.append((cut, (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)))
    else:
        for match in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition):
            rects.append((match.group(1), tuple(int(match.group(k)) for k in range(2, 6))))
    if not rects:
        raise ValueError(f"via {name} has no shapes")
    return rects


def wire_shapes(statement, widths, special):
    """Layer and rectangle of every wire, patch and via of a net's routing."""
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\s", statement, maxsplit=1)
    if len(routing) < 2:
        return
    tokens = routing[1].replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    layer, width, last, index = None, 0, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER") or index == 0:
            start = index if index == 0 else index + 1
            layer = tokens[start]
            index = start + 1
            width = widths.get(layer, 0)
            if special and index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            last = None
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if last is not None and len(values) == 4 and tokens[index - 7] == "RECT":
                yield layer, (last[0] + int(values[0]), last[1] + int(values[1]),
                              last[0] + int(values[2]), last[1] + int(values[3]))
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            point = (x, y, extension)
            if last is not None:
                half = width / 2
                if x == last[0]:
                    y0, y1 = sorted(((y, extension), (last[1], last[2])))
                    yield layer, (x - half, y0[0] - y0[1], x + half, y1[0] + y1[1])
                else:
                    x0, x1 = sorted(((x, extension), (last[0], last[2])))
                    yield layer, (x0[0] - x0[1], y - half, x1[0] + x1[1], y + half)
            last = point
            continue
        if token in ("+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE", "RECT", "VIRTUAL", "USE") or token.isdigit():
            if token in ("SHAPE", "MASK", "STYLE", "TAPERRULE", "USE"):
                index += 1
            index += 1
            continue
        yield "VIA", (token, last)
        index += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef.py LEF DEF")
    lef_path, def_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    widths_um, tech_vias, sizes_um = read_kit(platform)

    # Routed DEF
    sections = {}
    section = None
    units = None
    die = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                die = tuple(numbers[:4])
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                section = words[0]
                sections[section] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                sections[section].append(line)
    for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if name not in sections:
            sys.exit(f"check_lef: no {name} section in {def_path}")
    if units is None or die is None:
        sys.exit(f"check_lef: no units or die area in {def_path}")
    widths = {layer: round(width * units) for layer, width in widths_um.items()}
    for statement in statements(sections.get("NONDEFAULTRULES", [])):
        for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement):
            widths[layer] = max(widths.get(layer, 0), int(width))
    vias = {name: [(layer, tuple(round(v * units) for v in rect)) for layer, rect in shapes]
            for name, shapes in tech_vias.items()}
    for statement in statements(sections["VIAS"]):
        name = statement.split()[1]
        vias[name] = via_rects(name, statement)

    lef = read_abstract(lef_path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0, 0, width, height)

    # Outline
    print(f"Outline: DEF {width / units:.3f} x {height / units:.3f} um at ({die[0]}, {die[1]}), "
          f"LEF {lef['size'][0] / units:.3f} x {lef['size'][1] / units:.3f} um")
    if die[:2] != (0, 0):
        fail(f"the DEF's die area starts at ({die[0]}, {die[1]}), not at the origin")
    if lef.get("size") != (width, height):
        fail(f"LEF size {lef.get('size')} differs from the DEF's die {width} x {height}")
    if lef.get("foreign", [None])[1:] != ["0", "0"]:
        fail(f"LEF FOREIGN origin is {lef.get('foreign')}, not 0 0")

    # Keep-out of the layout
    keepout = {}
    for statement in statements(sections["BLOCKAGES"]):
        match = re.search(r"LAYER\s+(\S+).*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            keepout[match.group(1)] = tuple(int(match.group(k)) for k in range(2, 6))
    for layer in KEEPOUT_LAYERS:
        if layer not in keepout:
            fail(f"the DEF has no keep-out blockage on {layer}")
    if failures:
        return
    box = keepout[KEEPOUT_LAYERS[0]]
    print(f"Keep-out: x {box[0] / units:.3f} to {box[2] / units:.3f}, y {box[1] / units:.3f} to {box[3] / units:.3f} um "
          f"on {', '.join(sorted(keepout))}")

    # Signal pins
    def_pins, def_supply = {}, {}
    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"DIRECTION\s+(\S+)", statement).group(1)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for match in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                local = orient_rect(tuple(int(match.group(k)) for k in range(2, 6)), orient)
                shapes.append((match.group(1), (x + local[0], y + local[1], x + local[2], y + local[3])))
        if "USE POWER" in statement or "USE GROUND" in statement:
            def_supply[name] = shapes
        else:
            def_pins[name] = (direction, shapes)
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(lef_signal)):
        fail(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(lef_signal) - set(def_pins)):
        fail(f"pin {name} is in the LEF and not in the DEF")
    edges_seen = {}
    for name in sorted(set(def_pins) & set(lef_signal)):
        direction, def_shapes = def_pins[name]
        pin = lef_signal[name]
        if pin["direction"] != direction:
            fail(f"pin {name} is {pin['direction']} in the LEF and {direction} in the DEF")
        if sorted(pin["shapes"]) != sorted(def_shapes):
            fail(f"pin {name}: LEF {pin['shapes']} against DEF {def_shapes}")
        edge = next(edge for pattern, edge in PIN_EDGES if pattern.match(name))
        for layer, rect in pin["shapes"]:
            touches = {"west": rect[0] == 0, "east": rect[2] == width, "south": rect[1] == 0, "north": rect[3] == height}
            if not touches[edge] or layer != EDGE_LAYERS[edge]:
                fail(f"pin {name} on {layer} at {rect} is not on the {edge} edge on {EDGE_LAYERS[edge]}")
            if overlaps(rect, box):
                fail(f"pin {name} lies in the keep-out")
        edges_seen[edge] = edges_seen.get(edge, 0) + 1
    print(f"Signal pins: {len(def_pins)} in the DEF, {len(lef_signal)} in the LEF, by edge {edges_seen}")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(f"the LEF has no {use} pin {name}")
            continue
        if sorted(set(pin["shapes"])) != sorted(set(def_supply.get(name, []))):
            fail(f"{name}: the LEF pin shapes differ from the DEF's")
        straps = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER and rect[1] == 0 and rect[3] == height]
        if not straps:
            fail(f"{name} has no strap across the block on {SUPPLY_LAYER}")
        print(f"Supply {name}: {len(pin['shapes'])} shapes as in the DEF, {len(straps)} straps across the block on {SUPPLY_LAYER}")

    # Obstructions of the abstract
    open_area = area(outline) - area(box)
    for layer in KEEPOUT_LAYERS:
        rects = lef["obs"].get(layer)
        if not rects:
            fail(f"the LEF has no obstruction on {layer}")
            continue
        inside = [rect for rect in rects if overlaps(rect, keepout[layer])]
        if inside:
            fail(f"the LEF obstructs the keep-out on {layer}: {inside}")
        if covered_area(rects, outline) != open_area:
            fail(f"the LEF obstructions on {layer} do not cover the outline outside the keep-out")
    for layer in COVERED_LAYERS:
        rects = lef["obs"].get(layer, [])
        if covered_area(rects, outline) != area(outline):
            fail(f"the LEF obstructions on {layer} do not cover the outline")
    print(f"Obstructions: {', '.join(f'{layer} {len(rects)}' for layer, rects in lef['obs'].items())}")

    # Layout in the keep-out
    in_keepout = []
    cells = 0
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            continue
        if words[2] not in sizes_um:
            fail(f"no size for {words[2]} ({words[1]})")
            continue
        cells += 1
        size = sizes_um[words[2]]
        w, h = round(size[0] * units), round(size[1] * units)
        if place.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(place.group(1)), int(place.group(2))
        if overlaps((x, y, x + w, y + h), box):
            in_keepout.append(f"cell {words[1]}")
    shapes = 0
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(sections[section]):
            net = statement.split()[1]
            for layer, rect in wire_shapes(statement, widths, special):
                if layer == "VIA":
                    name, point = rect
                    if name not in vias:
                        fail(f"net {net} uses via {name}, which neither the DEF nor the kit defines")
                        continue
                    for via_layer, via_rect in vias[name]:
                        placed = (point[0] + via_rect[0], point[1] + via_rect[1], point[0] + via_rect[2], point[1] + via_rect[3])
                        shapes += 1
                        if via_layer in keepout and overlaps(placed, keepout[via_layer]):
                            in_keepout.append(f"{via_layer} via {name} of {net} at {point[:2]}")
                    continue
                shapes += 1
                if layer in keepout and overlaps(rect, keepout[layer]):
                    in_keepout.append(f"{layer} wire of {net} at {rect}")
    print(f"Layout: {cells} cells and {shapes} wire and via shapes compared with the keep-out")
    for item in in_keepout[:20]:
        fail(f"{item} lies in the keep-out")
    if len(in_keepout) > 20:
        fail(f"{len(in_keepout) - 20} more shapes lie in the keep-out")


main()
print(f"LEF check: {len(failures)} failures")
sys.exit(1 if failures else 0)
