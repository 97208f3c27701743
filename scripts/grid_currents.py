"""Largest currents of the supply grid by layer and via, from sign-off's drop analysis."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = ("N", "S", "FN", "FS")
BUCKET = 1000


class Failed(Exception):
    pass


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Failed(f"{layer} is not a metal layer")
    return int(match.group(1))


def statements(lines, start, end):
    """Yield the statements of a DEF section as token lists, with their first line number."""
    tokens, first = [], None
    for number, line in lines:
        if line.startswith(end):
            if tokens:
                raise Failed(f"line {first}: statement not closed before {end}")
            return
        for token in line.split():
            if first is None:
                first = number
            if token == ";":
                yield first, tokens
                tokens, first = [], None
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield first, tokens
                tokens, first = [], None
            else:
                tokens.append(token)
    raise Failed(f"{start} section has no {end}")


def point(tokens, index, previous):
    """Read '( x y [ext] )' at index; '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise Failed(f"expected '(' but found {tokens[index]}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise Failed(f"bad point {' '.join(tokens[index:close + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Failed("'*' with no previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), close + 1


class Grid:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.wires = defaultdict(list)
        self.placed = defaultdict(lambda: defaultdict(list))
        self.components = []
        self.connections = {}

    # Shapes

    def add_rect(self, net, layer, x0, y0, x1, y1, source):
        xl, xh, yl, yh = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        if xh - xl >= yh - yl:
            self.wires[net, layer, "h"].append(((yl + yh) / 2, xl, xh, yh - yl, source))
        else:
            self.wires[net, layer, "v"].append(((xl + xh) / 2, yl, yh, xh - xl, source))

    def add_path(self, net, layer, width, start, end):
        half = width / 2
        if start[1] == end[1]:
            self.add_rect(net, layer, min(start[0], end[0]) - half, start[1] - half,
                          max(start[0], end[0]) + half, start[1] + half, "special net")
        elif start[0] == end[0]:
            self.add_rect(net, layer, start[0] - half, min(start[1], end[1]) - half,
                          start[0] + half, max(start[1], end[1]) + half, "special net")
        else:
            raise Failed(f"diagonal wire on {layer} of {net}")

    def add_via(self, net, name, where):
        if name not in self.vias:
            raise Failed(f"via {name} of {net} is not defined in the DEF")
        via = self.vias[name]
        box = (where[0] + via["box"][0], where[1] + via["box"][1],
               where[0] + via["box"][2], where[1] + via["box"][3])
        entry = {"name": name, "box": box, "cuts": via["cuts"], "at": where, "current": 0.0}
        buckets = self.placed[net, via["bottom"]]
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[bx, by].append(entry)
        return via

    def finish(self):
        self.index = {}
        for key, shapes in self.wires.items():
            shapes.sort()
            self.index[key] = ([shape[0] for shape in shapes], max(shape[3] for shape in shapes))

    # Lookups

    def holder(self, net, layer, x0, y0, x1, y1):
        """Widest shape on the layer whose rectangle holds both nodes."""
        best = None
        for orient, across, low, high in (("h", (y0, y1), min(x0, x1), max(x0, x1)),
                                          ("v", (x0, x1), min(y0, y1), max(y0, y1))):
            key = (net, layer, orient)
            if key not in self.index:
                continue
            centres, widest = self.index[key]
            shapes = self.wires[key]
            for i in range(bisect.bisect_left(centres, max(across) - widest / 2 - 1),
                           bisect.bisect_right(centres, min(across) + widest / 2 + 1)):
                middle, start, stop, width, source = shapes[i]
                if (middle - width / 2 - 1 <= min(across) and max(across) <= middle + width / 2 + 1
                        and start - 1 <= low and high <= stop + 1):
                    if best is None or width > best[0]:
                        best = (width, source, key, i)
        return best

    def via_at(self, net, layer, x, y):
        for entry in self.placed[net, layer].get((x // BUCKET, y // BUCKET), ()):
            box = entry["box"]
            if box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1:
                return entry
        return None


def read_def(path, grid, nets):
    if not path.is_file():
        raise Failed(f"missing {path}")
    with path.open() as stream:
        lines = enumerate(stream, 1)
        seen = set()
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                grid.units = int(words[3])
            elif words[0] == "VIAS":
                read_vias(statements(lines, "VIAS", "END VIAS"), grid)
            elif words[0] == "COMPONENTS":
                read_components(statements(lines, "COMPONENTS", "END COMPONENTS"), grid)
            elif words[0] == "PINS":
                read_pins(statements(lines, "PINS", "END PINS"), grid, nets)
            elif words[0] == "SPECIALNETS":
                read_special(statements(lines, "SPECIALNETS", "END SPECIALNETS"), grid, nets)
                seen.add("SPECIALNETS")
    if grid.units is None:
        raise Failed(f"{path}: no UNITS DISTANCE MICRONS line")
    if "SPECIALNETS" not in seen:
        raise Failed(f"{path}: no SPECIALNETS section")
    missing = [net for net in nets if net not in grid.connections]
    if missing:
        raise Failed(f"{path}: no special net {', '.join(missing)}")


def read_vias(section, grid):
    for number, tokens in section:
        try:
            name, rest = tokens[1], tokens[2:]
            if tokens[0] != "-":
                raise Failed("not a via definition")
            fields = defaultdict(list)
            key = None
            for token in rest:
                if token == "+":
                    key = None
                elif key is None:
                    key = token
                    if key == "RECT":
                        fields["RECT"].append([])
                else:
                    (fields[key][-1] if key == "RECT" else fields[key]).append(token)
            if "VIARULE" in fields:
                unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
                if unknown:
                    raise Failed(f"keys {sorted(unknown)} are not read")
                width, height = map(int, fields["CUTSIZE"])
                bottom, _, top = fields["LAYERS"]
                space_x, space_y = map(int, fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                half_x = (columns * width + (columns - 1) * space_x) / 2
                half_y = (rows * height + (rows - 1) * space_y) / 2
                reach_x, reach_y = half_x + max(bottom_x, top_x), half_y + max(bottom_y, top_y)
                box = (int(-reach_x), int(-reach_y), int(reach_x + 0.5), int(reach_y + 0.5))
                cuts = rows * columns
            elif "RECT" in fields:
                if set(fields) != {"RECT"}:
                    raise Failed(f"keys {sorted(set(fields) - {'RECT'})} are not read")
                layers, boxes = defaultdict(int), []
                for rect in fields["RECT"]:
                    numbers = [int(value) for value in rect[1:] if value not in "()"]
                    if len(numbers) != 4:
                        raise Failed(f"bad RECT {' '.join(rect)}")
                    layers[rect[0]] += 1
                    boxes.append(numbers)
                metals = sorted((layer for layer in layers if layer.startswith("M")), key=metal_index)
                cutting = [layer for layer in layers if layer.startswith("V")]
                if len(metals) != 2 or len(cutting) != 1:
                    raise Failed(f"layers {sorted(layers)} are not two metals and a cut")
                bottom, top, cuts = metals[0], metals[1], layers[cutting[0]]
                box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
            else:
                raise Failed("neither VIARULE nor RECT")
            grid.vias[name] = {"bottom": bottom, "top": top, "cuts": cuts, "box": box}
        except (Failed, ValueError, IndexError) as error:
            raise Failed(f"via definition at line {number}: {error}")


def read_components(section, grid):
    for number, tokens in section:
        if len(tokens) < 3 or tokens[0] != "-":
            raise Failed(f"component at line {number} not read")
        if "FIXED" in tokens or "PLACED" in tokens:
            at = tokens.index("FIXED") if "FIXED" in tokens else tokens.index("PLACED")
            try:
                x, y = int(tokens[at + 2]), int(tokens[at + 3])
                orient = tokens[at + 5]
            except (ValueError, IndexError):
                raise Failed(f"component at line {number}: placement not read")
            grid.components.append((tokens[1].replace("\\", ""), tokens[2], x, y, orient))


def read_pins(section, grid, nets):
    for number, tokens in section:
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in nets:
            continue
        net = tokens[tokens.index("NET") + 1]
        rects, at, orient = [], None, None
        try:
            for i, token in enumerate(tokens):
                if token == "LAYER":
                    first, after = point(tokens, i + 2, None)
                    second, after = point(tokens, after, None)
                    rects.append((tokens[i + 1], first + second))
                elif token in ("FIXED", "PLACED"):
                    at, after = point(tokens, i + 1, None)
                    orient = tokens[after]
        except (Failed, ValueError, IndexError) as error:
            raise Failed(f"pin at line {number}: {error}")
        if at is None or not rects:
            continue
        if orient != "N":
            raise Failed(f"pin at line {number}: orientation {orient} is not read")
        for layer, (x0, y0, x1, y1) in rects:
            grid.add_rect(net, layer, at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1, "supply pin")


def read_special(section, grid, nets):
    for number, tokens in section:
        if tokens[0] != "-":
            raise Failed(f"special net at line {number} not read")
        net = tokens[1]
        if net not in nets:
            continue
        try:
            read_special_net(net, tokens, grid)
        except (Failed, ValueError, IndexError) as error:
            raise Failed(f"special net {net} at line {number}: {error}")


def read_special_net(net, tokens, grid):
    connections, i = [], 2
    while i < len(tokens) and tokens[i] == "(":
        connections.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    grid.connections[net] = connections
    while i < len(tokens):
        if tokens[i] != "+":
            raise Failed(f"unexpected {tokens[i]}")
        key = tokens[i + 1]
        if key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
            i += 3
        elif key == "RECT":
            layer = tokens[i + 2]
            first, i = point(tokens, i + 3, None)
            second, i = point(tokens, i, first)
            grid.add_rect(net, layer, *first, *second, "special net")
        elif key in ("ROUTED", "FIXED", "COVER"):
            i += 2
            while True:
                i = read_route(net, tokens, i, grid)
                if i < len(tokens) and tokens[i] == "NEW":
                    i += 1
                    continue
                break
        else:
            raise Failed(f"'+ {key}' is not read")


def read_route(net, tokens, i, grid):
    layer, width = tokens[i], int(tokens[i + 1])
    i += 2
    while i < len(tokens) and tokens[i] == "+":
        if tokens[i + 1] != "SHAPE":
            raise Failed(f"'+ {tokens[i + 1]}' in a route is not read")
        i += 3
    previous = None
    while i < len(tokens) and tokens[i] not in ("NEW", "+"):
        if tokens[i] == "(":
            here, i = point(tokens, i, previous)
            if previous is not None and width > 0:
                grid.add_path(net, layer, width, previous, here)
            previous = here
        else:
            if previous is None:
                raise Failed(f"via {tokens[i]} with no point")
            via = grid.add_via(net, tokens[i], previous)
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
            i += 1
    return i


def read_lef(path, macros):
    if not path.is_file():
        raise Failed(f"missing {path}")
    macro = pin = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "MACRO":
                macro = macros[words[1]] = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(value) for value in words[1:] if value != "MASK"]
                if len(values) < 4 or layer is None:
                    raise ValueError
                macro["pins"][pin].append((layer, values[-4:]))
            elif words[0] == "POLYGON" and pin is not None:
                raise Failed(f"{path}:{number}: polygon pins are not read")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        except (ValueError, IndexError):
            raise Failed(f"{path}:{number}: line not read")


def add_macro_pins(grid, macros, nets):
    for net in nets:
        for instance, name in grid.connections[net]:
            for component, master, x, y, orient in grid.components:
                if master not in macros or instance not in ("*", component):
                    continue
                if orient not in ORIENTS:
                    raise Failed(f"{component}: orientation {orient} is not read")
                macro = macros[master]
                if macro["size"] is None:
                    raise Failed(f"macro {master} has no SIZE")
                width, height = (value * grid.units for value in macro["size"])
                for layer, values in macro["pins"].get(name, ()):
                    xs = [(value + macro["origin"][0]) * grid.units for value in values[0::2]]
                    ys = [(value + macro["origin"][1]) * grid.units for value in values[1::2]]
                    if orient in ("S", "FN"):
                        xs = [width - value for value in xs]
                    if orient in ("S", "FS"):
                        ys = [height - value for value in ys]
                    grid.add_rect(net, layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1], f"{master} pin")


def solver_maximum(path):
    if not path.is_file():
        raise Failed(f"missing {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*Maximum current\s*:\s*(\S+)\s*A", line)
        if match:
            return float(match.group(1))
    raise Failed(f"{path}: no 'Maximum current' line")


def um(value):
    return f"{value / 1000:.3f}"


def read_currents(path, net, grid):
    if not path.is_file():
        raise Failed(f"missing {path}")
    layers = defaultdict(lambda: {"count": 0, "unknown": 0, "top": None, "density": None, "unknown_top": None,
                                  "flows": defaultdict(list)})
    cuts = defaultdict(lambda: {"count": 0, "unmatched": 0, "resistor": 0.0, "unmatched_top": 0.0, "placed": {}})
    largest, rows = 0.0, 0
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise Failed(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0 = round(float(row[1]) * grid.units), round(float(row[2]) * grid.units)
                x1, y1 = round(float(row[4]) * grid.units), round(float(row[5]) * grid.units)
                current = abs(float(row[6]))
                for layer in (layer0, layer1):
                    metal_index(layer)
            except (ValueError, Failed):
                raise Failed(f"{path}:{number}: line not read: {','.join(row)}")
            rows += 1
            largest = max(largest, current)
            if layer0 == layer1:
                segment(layers[layer0], net, layer0, x0, y0, x1, y1, current, grid)
            else:
                if metal_index(layer0) > metal_index(layer1):
                    layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
                via(cuts[layer0, layer1], net, layer0, x0, y0, x1, y1, current, grid)
    if rows == 0:
        raise Failed(f"{path}: no resistors")
    for entry in layers.values():
        strap_currents(entry, grid)
    return layers, cuts, largest, rows


def segment(entry, net, layer, x0, y0, x1, y1, current, grid):
    entry["count"] += 1
    where = (x0, y0, x1, y1)
    found = grid.holder(net, layer, x0, y0, x1, y1)
    if entry["top"] is None or current > entry["top"][0]:
        entry["top"] = (current, where, found[0] if found else None)
    if found is None:
        entry["unknown"] += 1
        if entry["unknown_top"] is None or current > entry["unknown_top"][0]:
            entry["unknown_top"] = (current, where)
        return
    key, i = found[2], found[3]
    low, high = sorted((x0, x1) if key[2] == "h" else (y0, y1))
    if low < high:
        entry["flows"][key, i].append((low, high, current))


# The solver meshes a wide strap into several lanes and writes each current
# without its direction. So we add the lanes' currents through each
# cross-section of a shape, which bounds the shape's current from above and
# is exact where every lane flows the same way.
def strap_currents(entry, grid):
    for (key, i), flows in entry["flows"].items():
        middle, _, _, width, source = grid.wires[key][i]
        events = sorted([(low, current) for low, high, current in flows]
                        + [(high, -current) for low, high, current in flows])
        total, largest, at = 0.0, 0.0, None
        for n, (position, change) in enumerate(events):
            total += change
            if n + 1 < len(events) and events[n + 1][0] == position:
                continue
            if total > largest:
                largest, at = total, position
        if at is None:
            continue
        density = largest / (width / grid.units)
        where = (at, middle) if key[2] == "h" else (middle, at)
        if entry["density"] is None or density > entry["density"][0]:
            entry["density"] = (density, largest, width, source, where)
    entry["flows"].clear()


def via(entry, net, lower, x0, y0, x1, y1, current, grid):
    entry["count"] += 1
    entry["resistor"] = max(entry["resistor"], current)
    # The solver may join a via's lower node to a nearby upper node rather
    # than to one inside the via, so we try the corners of the pair as well.
    for x, y in ((x0, y0), (x1, y1), (x1, y0), (x0, y1)):
        array = grid.via_at(net, lower, x, y)
        if array is not None:
            break
    if array is None:
        entry["unmatched"] += 1
        entry["unmatched_top"] = max(entry["unmatched_top"], current)
        return
    array["current"] += current
    entry["placed"][id(array)] = array


def report(net, path, layers, cuts, largest, rows, logged, grid):
    print(f"net {net}: {path}, {rows} resistors, largest {largest * 1e3:.4g} mA "
          f"(solver's log {logged * 1e3:.3g} mA)")
    print()
    print("  layer  segments  no shape  segment (mA)  width (um)  per width (mA/um)  strap (mA)  width (um)  "
          "shape               segment at (um)                  strap at (um)")
    for layer in sorted(layers, key=metal_index):
        entry = layers[layer]
        current, where, width = entry["top"]
        density, strap, strap_width, source, at = entry["density"] or (0.0, 0.0, 0, "-", None)
        print(f"  {layer:<5}  {entry['count']:>8}  {entry['unknown']:>8}  {current * 1e3:>12.4f}  "
              f"{(um(width) if width else '-'):>10}  {density * 1e3:>17.4f}  {strap * 1e3:>10.4f}  "
              f"{(um(strap_width) if strap_width else '-'):>10}  {source:<18}  "
              f"{um(where[0])},{um(where[1])} to {um(where[2])},{um(where[3])}  "
              f"{f'{um(at[0])},{um(at[1])}' if at else '-'}")
        if entry["unknown_top"]:
            current, where = entry["unknown_top"]
            print(f"         largest in no shape: {current * 1e3:.4f} mA at {um(where[0])},{um(where[1])} "
                  f"to {um(where[2])},{um(where[3])}")
    print()
    print("  vias   resistors  arrays  unmatched  largest array (mA)  cuts  per cut (mA)  at (um)            "
          "largest per cut (mA)  array (mA)  cuts  largest resistor (mA)")
    for (lower, upper) in sorted(cuts, key=lambda pair: metal_index(pair[0])):
        entry = cuts[lower, upper]
        arrays = list(entry["placed"].values())
        line = f"  {lower}-{upper:<3}  {entry['count']:>9}  {len(arrays):>6}  {entry['unmatched']:>9}"
        if arrays:
            top = max(arrays, key=lambda array: array["current"])
            dense = max(arrays, key=lambda array: array["current"] / array["cuts"])
            line += (f"  {top['current'] * 1e3:>18.4f}  {top['cuts']:>4}  {top['current'] / top['cuts'] * 1e3:>12.5f}"
                     f"  {um(top['at'][0])},{um(top['at'][1])}"
                     f"  {dense['current'] / dense['cuts'] * 1e3:>12.5f}  {dense['current'] * 1e3:>10.4f}  {dense['cuts']:>4}")
        line += f"  {entry['resistor'] * 1e3:.4f}"
        print(line)
        if entry["unmatched"]:
            print(f"         largest resistor in no placed via: {entry['unmatched_top'] * 1e3:.4f} mA")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of macros whose supply pins carry the grid")
    parser.add_argument("currents", type=Path, nargs="+", help="NET.current.csv from sign-off's drop analysis")
    args = parser.parse_args()

    nets = {}
    for path in args.currents:
        if not path.name.endswith(".current.csv"):
            raise Failed(f"{path}: name is not NET.current.csv")
        if not path.is_file():
            raise Failed(f"missing {path}")
        nets[path.name[:-len(".current.csv")]] = path

    grid = Grid()
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    read_def(args.def_file, grid, set(nets))
    add_macro_pins(grid, macros, nets)
    grid.finish()

    print(f"design {args.def_file}, units {grid.units} per um")
    print()
    for net, path in nets.items():
        logged = solver_maximum(path.with_name(f"{net}.log"))
        layers, cuts, largest, rows = read_currents(path, net, grid)
        if abs(largest - logged) > 0.006 * logged:
            raise Failed(f"{path}: largest current {largest:.4g} A is not the solver's {logged:.3g} A")
        report(net, path, layers, cuts, largest, rows, logged, grid)


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"grid_currents: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
