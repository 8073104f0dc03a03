#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
from collections import defaultdict

BIN_UM = 20.0
SNAP_UM = 0.01


class CheckError(Exception):
    pass


def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


def statement(tokens, start):
    end = tokens.index(";", start)
    return tokens[start:end], end + 1


def read_lef(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            word = tokens[i]

            if word == "PROPERTYDEFINITIONS":
                while not (tokens[i] == "END" and tokens[i + 1] == word):
                    i += 1
                i += 2
                continue

            # layers, with their current limits
            if word == "LAYER" and tokens[i + 2] == "TYPE":
                name = tokens[i + 1]
                layer = {"name": name, "type": None, "width": None, "limit": None}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "TYPE":
                        layer["type"] = tokens[i + 1]
                        i += 2
                    elif tokens[i] == "WIDTH" and layer["width"] is None and tokens[i + 2] == ";":
                        layer["width"] = float(tokens[i + 1])
                        i += 3
                    elif tokens[i] == "DCCURRENTDENSITY":
                        layer["limit"], i = read_limit(tokens, i, name)
                    elif tokens[i] == "ACCURRENTDENSITY":
                        body, i = statement(tokens, i)
                        if len(body) > 3:
                            while body[0] != "TABLEENTRIES":
                                body, i = statement(tokens, i)
                    else:
                        i += 1
                if name not in layers:
                    order.append(name)
                layers[name] = layer
                i += 2
                continue

            # fixed vias, for their cut counts
            if word == "VIA":
                name = tokens[i + 1]
                cuts = defaultdict(list)
                current = None
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "LAYER":
                        current = tokens[i + 1]
                        i += 3
                    elif tokens[i] == "RECT" and current:
                        x1, y1, x2, y2 = map(float, tokens[i + 1:i + 5])
                        cuts[current].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        i += 6
                    else:
                        i += 1
                vias[name] = dict(cuts)
                i += 2
                continue

            # pin shapes of cells, pads and macros
            if word == "MACRO":
                name = tokens[i + 1]
                macro = {"class": "", "size": (0.0, 0.0), "pins": defaultdict(list)}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "CLASS":
                        macro["class"] = tokens[i + 1]
                        i += 2
                    elif tokens[i] == "SIZE":
                        macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                        i += 5
                    elif tokens[i] == "PIN":
                        pin = tokens[i + 1]
                        current = None
                        i += 2
                        while not (tokens[i] == "END" and tokens[i + 1] == pin):
                            if tokens[i] == "LAYER":
                                current = tokens[i + 1]
                                i += 3
                            elif tokens[i] == "RECT" and current:
                                x1, y1, x2, y2 = map(float, tokens[i + 1:i + 5])
                                macro["pins"][pin].append((current, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                                i += 6
                            else:
                                i += 1
                        i += 2
                    elif tokens[i] == "OBS":
                        while tokens[i] != "END":
                            i += 1
                        i += 1
                    else:
                        i += 1
                macros[name] = macro
                i += 2
                continue
            i += 1
    return layers, order, vias, macros


def read_limit(tokens, i, layer):
    body, after = statement(tokens, i + 1)
    if body[:1] != ["AVERAGE"]:
        raise CheckError(f"DCCURRENTDENSITY of {layer} is not AVERAGE: {' '.join(body)}")
    if len(body) == 2:
        return {"value": float(body[1])}, after
    if body[1] == "CUTAREA":
        raise CheckError(f"DCCURRENTDENSITY CUTAREA table of {layer} is not supported")
    if body[1] != "WIDTH":
        raise CheckError(f"DCCURRENTDENSITY of {layer} not understood: {' '.join(body)}")
    entries, after = statement(tokens, after)
    if entries[:1] != ["TABLEENTRIES"]:
        raise CheckError(f"DCCURRENTDENSITY WIDTH table of {layer} has no TABLEENTRIES")
    widths = [float(value) for value in body[2:]]
    values = [float(value) for value in entries[1:]]
    if len(widths) != len(values) or not widths:
        raise CheckError(f"DCCURRENTDENSITY table of {layer} has {len(widths)} widths and {len(values)} entries")
    return {"widths": widths, "values": values}, after


def density_at(limit, width):
    if "value" in limit:
        return limit["value"]
    widths, values = limit["widths"], limit["values"]
    if width <= widths[0]:
        return values[0]
    for index in range(1, len(widths)):
        if width <= widths[index]:
            share = (width - widths[index - 1]) / (widths[index] - widths[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split()


def place_rect(rect, origin, orient, size):
    width, height = size
    x1, y1, x2, y2 = rect
    moved = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise CheckError(f"orientation {orient} not understood")
        moved.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path, nets, lef_vias, macros, layers):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    tokens = list(def_tokens(path))
    scale = 1000.0
    via_cuts = {}
    components = {}
    shapes = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}
    pins = {net: [] for net in nets}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "UNITS" and tokens[i + 1] == "DISTANCE":
            scale = float(tokens[i + 3])
            i += 4

        # generated and fixed vias of the design
        elif word == "VIAS" and tokens[i + 2] == ";":
            i += 3
            while tokens[i] != "END":
                body, i = statement(tokens, i)
                name = body[1]
                cut, rows, columns = None, 1, 1
                size, spacing, enclosure = (0.0, 0.0), (0.0, 0.0), 0.0
                rects = defaultdict(list)
                k = 2
                while k < len(body):
                    if body[k] == "LAYERS":
                        bottom, cut, top = body[k + 1:k + 4]
                        k += 4
                    elif body[k] == "CUTSIZE":
                        size = (float(body[k + 1]) / scale, float(body[k + 2]) / scale)
                        k += 3
                    elif body[k] == "CUTSPACING":
                        spacing = (float(body[k + 1]) / scale, float(body[k + 2]) / scale)
                        k += 3
                    elif body[k] == "ENCLOSURE":
                        enclosure = max(float(value) for value in body[k + 1:k + 5]) / scale
                        k += 5
                    elif body[k] == "ROWCOL":
                        rows, columns = int(body[k + 1]), int(body[k + 2])
                        k += 3
                    elif body[k] == "RECT":
                        rects[body[k + 1]].append([float(body[k + m]) / scale for m in (3, 4, 7, 8)])
                        k += 10
                    else:
                        k += 1
                if cut:
                    reach = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + enclosure, \
                            (rows * size[1] + (rows - 1) * spacing[1]) / 2 + enclosure
                    via_cuts[name] = [(cut, rows * columns, reach), (bottom, 0, reach), (top, 0, reach)]
                else:
                    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
                    if len(cut_layers) != 1:
                        raise CheckError(f"DEF via {name} has no single cut layer")
                    via_cuts[name] = [(layer, len(items) if layer == cut_layers[0] else 0, reach_of(items)) for layer, items in rects.items()]
            i += 2

        # pads and macros with their placements
        elif word == "COMPONENTS" and tokens[i + 2] == ";":
            i += 3
            while tokens[i] != "END":
                body, i = statement(tokens, i)
                name, master = body[1].replace("\\", ""), body[2]
                for key in ("FIXED", "PLACED", "COVER"):
                    if key in body:
                        k = body.index(key)
                        origin = (float(body[k + 2]) / scale, float(body[k + 3]) / scale)
                        components[name] = (master, origin, body[k + 5])
            i += 2

        elif word == "SPECIALNETS" and tokens[i + 2] == ";":
            i += 3
            while tokens[i] != "END":
                body, i = statement(tokens, i)
                net = body[1]
                if net in nets:
                    read_special(body, scale, shapes[net], placed_vias[net], pins[net], via_cuts, lef_vias)
            i += 2
        else:
            i += 1

    # pin shapes of the instances on the net's connection list
    for net in nets:
        for instance, pin in pins[net]:
            chosen = components if instance == "*" else {instance: components.get(instance)}
            for name, placement in chosen.items():
                if placement is None:
                    continue
                master, origin, orient = placement
                macro = macros.get(master)
                if macro is None or pin not in macro["pins"]:
                    continue
                for layer, rect in macro["pins"][pin]:
                    kind = "pad" if macro["class"] in ("PAD", "COVER") else "cell"
                    shapes[net].append((layer, place_rect(rect, origin, orient, macro["size"]), (kind, name)))
    return shapes, placed_vias


def reach_of(rects):
    return (max(max(abs(rect[0]), abs(rect[2])) for rect in rects),
            max(max(abs(rect[1]), abs(rect[3])) for rect in rects))


def read_special(body, scale, shapes, placed_vias, pins, via_cuts, lef_vias):
    k = 2
    while k < len(body) and body[k] == "(":
        pins.append((body[k + 1].replace("\\", ""), body[k + 2]))
        k += 4
    while k < len(body):
        word = body[k]

        # paths and the vias on them
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
            k += 2 if word == "SHIELD" else 1
            layer, width = body[k], float(body[k + 1]) / scale
            k += 2
            while k < len(body) and body[k] == "+" and body[k + 1] in ("SHAPE", "STYLE", "MASK"):
                k += 3
            last = None
            while k < len(body) and body[k] not in ("NEW", "+"):
                if body[k] == "(":
                    close = body.index(")", k)
                    x = last[0] if body[k + 1] == "*" else float(body[k + 1]) / scale
                    y = last[1] if body[k + 2] == "*" else float(body[k + 2]) / scale
                    if last is not None and width > 0:
                        half = width / 2
                        shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                               max(last[0], x) + half, max(last[1], y) + half), ("wire", "")))
                    last = (x, y)
                    k = close + 1
                elif body[k] == "MASK":
                    k += 2
                elif body[k] == "DO":
                    raise CheckError("via array (DO) in special wiring is not supported")
                else:
                    if last is None:
                        raise CheckError(f"via {body[k]} without a point")
                    placed_vias.append((last, via_info(body[k], via_cuts, lef_vias)))
                    k += 1
            continue

        # plain rectangles and polygons
        if word == "+" and body[k + 1] in ("RECT", "POLYGON"):
            layer = body[k + 2]
            k += 3
            while body[k] == "+":
                k += 3
            points = []
            while k < len(body) and body[k] == "(":
                points.append((float(body[k + 1]) / scale, float(body[k + 2]) / scale))
                k += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), ("wire", "")))
            continue
        k += 1


def via_info(name, via_cuts, lef_vias):
    if name in via_cuts:
        return via_cuts[name]
    if name in lef_vias:
        return [(layer, len(rects), reach_of(rects)) for layer, rects in lef_vias[name].items()]
    raise CheckError(f"via {name} is defined in neither the DEF nor the LEF")


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, rect, item):
        for bx in range(int(math.floor(rect[0] / BIN_UM)), int(math.floor(rect[2] / BIN_UM)) + 1):
            for by in range(int(math.floor(rect[1] / BIN_UM)), int(math.floor(rect[3] / BIN_UM)) + 1):
                self.bins[layer, bx, by].append((rect, item))

    def near(self, layer, x, y):
        return self.bins.get((layer, int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), ())


def wire_width(index, layer, start, end):
    along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    axis, side = (0, 1) if along_x else (1, 0)
    low, high = sorted((start[axis], end[axis]))
    candidates = []
    seen = set()
    position = low
    while True:
        point = (position, start[side]) if along_x else (start[side], position)
        for rect, item in index.near(layer, *point):
            if id(rect) in seen:
                continue
            seen.add(id(rect))
            if rect[axis + 2] < low - SNAP_UM or rect[axis] > high + SNAP_UM:
                continue
            if not (rect[side] - SNAP_UM <= start[side] <= rect[side + 2] + SNAP_UM and
                    rect[side] - SNAP_UM <= end[side] <= rect[side + 2] + SNAP_UM):
                continue
            candidates.append((rect, item))
        if position >= high:
            break
        position = min(high, (math.floor(position / BIN_UM) + 1) * BIN_UM)

    # via landings count only where no wire covers the segment
    for chosen in ([entry for entry in candidates if entry[1][0] != "via"], candidates):
        reached = low
        for rect, item in sorted(chosen, key=lambda entry: entry[0][axis]):
            if rect[axis] > reached + SNAP_UM:
                break
            reached = max(reached, rect[axis + 2])
        if not chosen or reached < high - SNAP_UM:
            continue
        lengthwise, crosswise = [], []
        for rect, item in chosen:
            across = rect[side + 2] - rect[side]
            (lengthwise if rect[axis + 2] - rect[axis] >= across else crosswise).append((across, item))
        return min(lengthwise or crosswise)
    return None, None


def cut_between(order, layers, lower, upper):
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def via_count(table, cut, points):
    best = None
    for x, y in points:
        for (vx, vy), count, (reach_x, reach_y) in table.get(cut, ()):
            dx, dy = abs(vx - x), abs(vy - y)
            if dx <= reach_x + SNAP_UM and dy <= reach_y + SNAP_UM and (best is None or dx + dy < best[0]):
                best = (dx + dy, count)
    return best[1] if best else None


def check_net(net, ir_dir, layers, order, shapes, vias, report):
    path = os.path.join(ir_dir, f"{net}.current.csv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")

    index = Index()
    for layer, rect, owner in shapes:
        index.add(layer, rect, owner)
    via_table = defaultdict(list)
    for (x, y), entries in vias:
        for layer, count, (reach_x, reach_y) in entries:
            if layers.get(layer, {}).get("type") == "CUT":
                via_table[layer].append(((x, y), count, (reach_x, reach_y)))
            else:
                index.add(layer, (x - reach_x, y - reach_y, x + reach_x, y + reach_y), ("via", ""))

    worst = {}
    over = defaultdict(int)
    counted = defaultdict(int)
    fallback = defaultdict(int)
    pad_rows = []
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if [cell.strip() for cell in header] != expected:
            raise CheckError(f"{path}: header not understood: {','.join(header)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number} not parsed: {','.join(row)}")
            try:
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path} line {number} not parsed: {','.join(row)}")
            if not math.isfinite(amps):
                raise CheckError(f"{path} line {number} has current {row[6]}")
            first, second = row[0], row[3]
            for layer in (first, second):
                if layer not in layers:
                    raise CheckError(f"{path} line {number}: unknown layer {layer}")
            rows += 1

            # wire segment, limit per um of drawn width
            if first == second:
                layer = first
                limit = layers[layer]["limit"]
                if limit is None:
                    raise CheckError(f"{path} line {number}: {layer} has no DCCURRENTDENSITY in the LEF")
                width, owner = wire_width(index, layer, start, end)
                if width is None:
                    width, owner = layers[layer]["width"], ("none", "")
                    fallback[layer] += 1
                allowed = density_at(limit, width) * width
                place = f"{layer} ({start[0]:.3f} {start[1]:.3f})-({end[0]:.3f} {end[1]:.3f}) width {width:.3f}"

            # via segment, limit per cut
            else:
                layer = cut_between(order, layers, first, second)
                if layer is None:
                    raise CheckError(f"{path} line {number}: no single cut layer between {first} and {second}")
                limit = layers[layer]["limit"]
                if limit is None:
                    raise CheckError(f"{path} line {number}: {layer} has no DCCURRENTDENSITY in the LEF")
                cuts = via_count(via_table, layer, (start, end))
                owner = ("via", "")
                if cuts is None:
                    cuts = 1
                    fallback[layer] += 1
                allowed = limit["value"] * cuts
                place = f"{layer} ({start[0]:.3f} {start[1]:.3f}) {cuts} cuts"

            milliamps = amps * 1000.0
            ratio = milliamps / allowed
            key = (net, layer)
            counted[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, milliamps, allowed, place)
            if ratio > 1.0:
                over[key] += 1
            if owner[0] == "pad":
                pad_rows.append((ratio, milliamps, allowed, place, owner[1]))
    if rows == 0:
        raise CheckError(f"{path} holds no segment")
    report.append((net, worst, over, counted, fallback, pad_rows))


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF")
    parser.add_argument("ir_dir", help="ir folder of a sign-off run, with NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", help="DEF with the supply wiring (default: IR_DIR/../layout/final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then pad and macro LEFs")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.ir_dir):
            raise CheckError(f"ir folder {args.ir_dir} not found")
        layers, order, lef_vias, macros = read_lef(args.lef)
        judged = [name for name in order if layers[name]["limit"] is not None]
        if not judged:
            raise CheckError(f"no DCCURRENTDENSITY in {args.lef[0]}")
        def_file = args.def_file or os.path.join(args.ir_dir, os.pardir, "layout", "final.def")
        shapes, vias = read_def(def_file, args.nets, lef_vias, macros, layers)
        report = []
        for net in args.nets:
            if not shapes[net]:
                raise CheckError(f"net {net} has no special wiring in {def_file}")
            check_net(net, args.ir_dir, layers, order, shapes[net], vias[net], report)
    except (CheckError, OSError) as error:
        print(f"ERROR current density: {error}")
        return 2

    # limits as read
    print("limits from", args.lef[0])
    print("LEF limits carry no temperature and are applied as written")
    for name in judged:
        limit = layers[name]["limit"]
        unit = "mA/um" if layers[name]["type"] == "ROUTING" else "mA/cut"
        text = limit["value"] if "value" in limit else list(zip(limit["widths"], limit["values"]))
        print(f"  {name:10} {text} {unit}")

    # worst segment per net and layer
    failed = 0
    print()
    print(f"{'net':6} {'layer':10} {'segments':>9} {'over':>6} {'worst':>7} {'mA':>9} {'limit mA':>9}  where")
    for net, worst, over, counted, fallback, pad_rows in report:
        for layer in order:
            key = (net, layer)
            if key not in counted:
                continue
            ratio, milliamps, allowed, place = worst[key]
            failed += over[key]
            print(f"{net:6} {layer:10} {counted[key]:9d} {over[key]:6d} {ratio:7.3f} {milliamps:9.4f} {allowed:9.4f}  {place}")
        for layer, count in sorted(fallback.items()):
            kind = "at one cut" if layers[layer]["type"] == "CUT" else "at the minimum width"
            print(f"note: {net} {layer}: {count} segments matched no drawn shape and were judged {kind}")

    # pad connections
    print()
    for net, worst, over, counted, fallback, pad_rows in report:
        if not pad_rows:
            print(f"{net} pad connections: no segment lies on a pad pin")
            continue
        pad_rows.sort(reverse=True)
        pad_over = sum(1 for row in pad_rows if row[0] > 1.0)
        print(f"{net} pad connections: {len(pad_rows)} segments, {pad_over} over the limit, worst:")
        for ratio, milliamps, allowed, place, owner in pad_rows[:5]:
            print(f"  {ratio:7.3f} {milliamps:9.4f} mA of {allowed:9.4f}  {place}  {owner}")

    print()
    if failed:
        total = sum(sum(entry[3].values()) for entry in report)
        print(f"FAIL current density: {failed} of {total} segments over the limit")
        return 1
    print("PASS current density")
    return 0


if __name__ == "__main__":
    sys.exit(main())
