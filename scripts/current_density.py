#!/usr/bin/env python3
"""DC current density of the supply grid from the IR-drop run's current files."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = {
    "layer0": "Node0 Layer",
    "x0": "Node0 X location",
    "y0": "Node0 Y location",
    "layer1": "Node1 Layer",
    "x1": "Node1 X location",
    "y1": "Node1 Y location",
    "current": "Current",
}
OPTIONAL_COLUMNS = {"width": "Width", "cuts": "Cuts"}

BUCKET_UM = 20.0
TOLERANCE_UM = 0.001
VIA_REACH_UM = (3.0, 10.0)


class InputError(Exception):
    pass


# Technology LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.limit = None


def lef_statements(path):
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


def read_tech_lef(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    skip = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        key = words[0].upper()
        if skip is not None:
            if key == "END" and len(words) > 1 and words[1] == skip:
                skip = None
            continue
        if layer is not None:
            if key == "END" and len(words) > 1 and words[1] == layer.name:
                layer = None
            elif key == "TYPE":
                layer.kind = words[1].upper()
            elif key == "WIDTH" and layer.width is None:
                layer.width = float(words[1])
            elif key == "DCCURRENTDENSITY":
                # A cut layer's value is taken per cut, not per square micron
                # as LEF defines it. Per area, a Via1 cut would carry 0.014 mA,
                # a tenth of a minimum Metal1 line.
                if len(words) < 4 or words[1].upper() != "AVERAGE" or words[3] != ";":
                    raise InputError(f"{path}: DCCURRENTDENSITY of {layer.name} is not a single "
                                     f"average value: {line}")
                layer.limit = float(words[2])
            continue
        if via is not None:
            if key == "END" and len(words) > 1 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
            elif key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                box = [float(value) for value in words[1:5]]
                via["rects"].setdefault(via_layer, []).append(box)
            continue
        if key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
            skip = words[1]
        elif key == "PROPERTYDEFINITIONS":
            skip = "PROPERTYDEFINITIONS"
        elif key == "LAYER" and len(words) >= 2:
            layer = Layer(words[1])
            layers[layer.name] = layer
        elif key == "VIA" and len(words) >= 2:
            via = {"name": words[1], "rects": {}}
    stack = [item for item in layers.values() if item.kind in ("ROUTING", "CUT")]
    return layers, stack, vias


def read_cell_lef(path, macros):
    macro = pin = None
    in_obs = False
    layer = None
    skipped = 0
    in_properties = False
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        key = words[0].upper()
        if key == "PROPERTYDEFINITIONS" or in_properties:
            in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
            continue
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}}
            continue
        if key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macros[macro["name"]] = macro
            macro = None
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif in_obs or pin is None:
            continue
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if numbers[0].upper() == "MASK":
                numbers = numbers[2:]
            macro["pins"][pin].append((layer, box_of(*(float(value) for value in numbers[:4]))))
        elif key == "POLYGON":
            skipped += 1
    return skipped


# DEF

def def_tokens(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def section(text, name):
    match = re.search(rf"^\s*{name}\b.*?;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_from_rule(words, name, scale):
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1].upper()
            index += 2
            args = []
            while index < len(words) and words[index] != "+":
                args.append(words[index])
                index += 1
            values[key] = args
        else:
            index += 1
    if "PATTERN" in values:
        raise InputError(f"DEF via {name}: PATTERN is not supported")
    bottom, cut, top = values["LAYERS"]
    cut_x, cut_y = (float(value) / scale for value in values["CUTSIZE"])
    space_x, space_y = (float(value) / scale for value in values["CUTSPACING"])
    enclosure = [float(value) / scale for value in values["ENCLOSURE"]]
    rows, cols = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin = [float(value) / scale for value in values.get("ORIGIN", ["0", "0"])]
    offset = [float(value) / scale for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    half_w = (cols * cut_x + (cols - 1) * space_x) / 2
    half_h = (rows * cut_y + (rows - 1) * space_y) / 2
    ox, oy = origin
    rects = {
        cut: [(ox - half_w, oy - half_h, ox + half_w, oy + half_h)],
        bottom: [(ox + offset[0] - half_w - enclosure[0], oy + offset[1] - half_h - enclosure[1],
                  ox + offset[0] + half_w + enclosure[0], oy + offset[1] + half_h + enclosure[1])],
        top: [(ox + offset[2] - half_w - enclosure[2], oy + offset[3] - half_h - enclosure[3],
               ox + offset[2] + half_w + enclosure[2], oy + offset[3] + half_h + enclosure[3])],
    }
    return {"name": name, "rects": rects, "cuts": {cut: rows * cols}}


def via_from_rects(words, name, scale):
    rects = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1].upper() == "RECT":
            layer = words[index + 2]
            numbers = [float(value) / scale for value in words[index + 3:index + 11]
                       if value not in ("(", ")")]
            rects.setdefault(layer, []).append(box_of(*numbers[:4]))
            index += 3
        elif words[index] == "+" and words[index + 1].upper() == "POLYGON":
            raise InputError(f"DEF via {name}: POLYGON is not supported")
        else:
            index += 1
    return {"name": name, "rects": rects}


def finish_via(via, layers):
    cuts = via.get("cuts", {})
    for layer_name, rects in via["rects"].items():
        layer = layers.get(layer_name)
        if layer is None:
            raise InputError(f"via {via['name']} uses layer {layer_name}, not in the LEF")
        if layer.kind == "CUT" and layer_name not in cuts:
            cuts[layer_name] = len(rects)
    if len(cuts) != 1:
        raise InputError(f"via {via['name']} has {len(cuts)} cut layers")
    via["cuts"] = cuts
    via["cut_layer"], via["cut_count"] = next(iter(cuts.items()))
    return via


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_box(box, orient, size, x, y):
    # A component's location is the lower left corner of its turned outline
    turn = ORIENT[orient]
    corners = [turn(*point) for point in ((0, 0), size)]
    shift_x = x - min(point[0] for point in corners)
    shift_y = y - min(point[1] for point in corners)
    (ax, ay), (bx, by) = turn(box[0], box[1]), turn(box[2], box[3])
    return box_of(ax + shift_x, ay + shift_y, bx + shift_x, by + shift_y)


class Grid:
    """Shapes and vias of one supply net, bucketed by location."""

    def __init__(self):
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    @staticmethod
    def buckets(box):
        x0, y0, x1, y1 = box
        for bx in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for by in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                yield bx, by

    def add_shape(self, layer, box):
        if box[2] - box[0] <= 0 or box[3] - box[1] <= 0:
            return
        for key in self.buckets(box):
            self.shapes[layer][key].append(box)

    def add_via(self, via, x, y):
        placed = {name: [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in rects]
                  for name, rects in via["rects"].items()}
        for name, rects in placed.items():
            if name != via["cut_layer"]:
                for box in rects:
                    self.add_shape(name, box)
        instance = {"x": x, "y": y, "cuts": via["cut_count"], "rects": placed,
                    "name": via["name"], "current": 0.0, "rows": 0}
        reach = [box for name, rects in placed.items() for box in rects]
        bound = (min(b[0] for b in reach), min(b[1] for b in reach),
                 max(b[2] for b in reach), max(b[3] for b in reach))
        for key in self.buckets(bound):
            self.vias[via["cut_layer"]][key].append(instance)

    def width_at(self, layer, x, y):
        key = (math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
        best = None
        for x0, y0, x1, y1 in self.shapes[layer].get(key, ()):
            if (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
                    and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM):
                narrow = min(x1 - x0, y1 - y0)
                if best is None or narrow > best:
                    best = narrow
        return best

    def via_for(self, cut_layer, lower, upper, lower_layer, upper_layer):
        # The IR solver merges nodes closer than its node pitch, which grows
        # with the layer pitch, so a via's nodes can lie several microns
        # outside its metal. The search widens in steps and the nearest via wins.
        for reach in (TOLERANCE_UM,) + VIA_REACH_UM:
            chosen = self.nearest_via(cut_layer, lower, upper, lower_layer, upper_layer, reach)
            if chosen is not None:
                return chosen
        return None

    def nearest_via(self, cut_layer, lower, upper, lower_layer, upper_layer, reach):
        chosen = None
        chosen_distance = None
        seen = set()
        for point in (lower, upper):
            keys = self.buckets((point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach))
            for instance in (item for key in keys for item in self.vias[cut_layer].get(key, ())):
                if id(instance) in seen:
                    continue
                seen.add(id(instance))
                inside = False
                for layer, point_on in ((lower_layer, lower), (upper_layer, upper)):
                    for x0, y0, x1, y1 in instance["rects"].get(layer, ()):
                        if (x0 - reach <= point_on[0] <= x1 + reach
                                and y0 - reach <= point_on[1] <= y1 + reach):
                            inside = True
                if not inside:
                    continue
                distance = (math.hypot(lower[0] - instance["x"], lower[1] - instance["y"])
                            + math.hypot(upper[0] - instance["x"], upper[1] - instance["y"]))
                if chosen is None or distance < chosen_distance:
                    chosen, chosen_distance = instance, distance
        return chosen


def read_def(path, net_name, layers, lef_vias, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    vias = {name: finish_via({"name": name, "rects": {k: [box_of(*r) for r in v]
                                                      for k, v in via["rects"].items()}}, layers)
            for name, via in lef_vias.items()}
    for words in statements(def_tokens(section(text, "VIAS"))):
        if words[0] != "-":
            continue
        name = words[1]
        if any(word.upper() == "VIARULE" for word in words):
            vias[name] = finish_via(via_from_rule(words[2:], name, scale), layers)
        else:
            vias[name] = finish_via(via_from_rects(words[2:], name, scale), layers)

    grid = Grid()
    found = False
    connected = set()
    for words in statements(def_tokens(section(text, "SPECIALNETS"))):
        if words[0] != "-" or words[1] != net_name:
            continue
        found = True
        end = words.index("+") if "+" in words else len(words)
        header = [word for word in words[2:end] if word not in ("(", ")")]
        connected.update(zip(header[0::2], header[1::2]))
        read_special_net(words, grid, vias, layers, scale)
    if not found:
        raise InputError(f"{path}: no special net {net_name}")

    # Supply pins of the cells and macros on the net
    any_pins = {pin for component, pin in connected if component == "*"}
    missing = defaultdict(int)
    for words in statements(def_tokens(section(text, "COMPONENTS"))):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        pins = any_pins | {pin for component, pin in connected if component == name}
        if not pins:
            continue
        placed = [index for index, word in enumerate(words)
                  if word.upper() in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+"]
        if not placed:
            continue
        if master not in macros:
            missing[master] += 1
            continue
        index = placed[0]
        x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
        orient = words[index + 5]
        cell = macros[master]
        for pin in pins:
            for layer, box in cell["pins"].get(pin, ()):
                if layer in layers and layers[layer].kind == "ROUTING":
                    grid.add_shape(layer, place_box(box, orient, cell["size"], x, y))
    if missing:
        print(f"{net_name}: {sum(missing.values())} instances of {len(missing)} masters have no LEF "
              f"({', '.join(sorted(missing)[:5])} ...); rows in their pins take the LEF width")

    for words in statements(def_tokens(section(text, "PINS"))):
        if words[0] == "-" and "NET" in words and words[words.index("NET") + 1] == net_name:
            read_pin(words, grid, scale)
    return grid


def read_special_net(words, grid, vias, layers, scale):
    index = 2
    layer = None
    width = 0.0
    points = []

    def flush():
        for (ax, ay, a_ext), (bx, by, b_ext) in zip(points, points[1:]):
            if ax == bx and ay == by:
                continue
            if ay == by:
                left, right = (a_ext, b_ext) if ax < bx else (b_ext, a_ext)
                box = (min(ax, bx) - left, ay - width / 2, max(ax, bx) + right, ay + width / 2)
            elif ax == bx:
                low, high = (a_ext, b_ext) if ay < by else (b_ext, a_ext)
                box = (ax - width / 2, min(ay, by) - low, ax + width / 2, max(ay, by) + high)
            else:
                raise InputError(f"special net {words[1]}: diagonal wire on {layer}")
            grid.add_shape(layer, box)

    while index < len(words):
        word = words[index]
        upper = word.upper()
        if word == "+" and words[index + 1].upper() in ("ROUTED", "FIXED", "COVER") or upper == "NEW":
            flush()
            index += 2 if word == "+" else 1
            layer = words[index]
            width = float(words[index + 1]) / scale
            if layer not in layers:
                raise InputError(f"special net {words[1]}: unknown layer {layer}")
            points = []
            index += 2
        elif word == "+" and words[index + 1].upper() in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+" and words[index + 1].upper() == "RECT":
            rect_layer = words[index + 2]
            numbers = [float(value) / scale for value in words[index + 3:index + 11]
                       if value not in ("(", ")")]
            grid.add_shape(rect_layer, box_of(*numbers[:4]))
            index += 11
        elif word == "+" and words[index + 1].upper() in ("POLYGON", "VIA"):
            raise InputError(f"special net {words[1]}: + {words[index + 1]} is not supported")
        elif word == "+":
            flush()
            points = []
            layer = None
            index += 2
        elif word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            last_x, last_y = (points[-1][0], points[-1][1]) if points else (None, None)
            x = last_x if values[0] == "*" else float(values[0]) / scale
            y = last_y if values[1] == "*" else float(values[1]) / scale
            ext = float(values[2]) / scale if len(values) > 2 else 0.0
            points.append((x, y, ext))
            index = close + 1
        elif layer is not None and word in vias:
            x, y = points[-1][0], points[-1][1]
            count_x = count_y = 1
            step_x = step_y = 0.0
            if index + 1 < len(words) and words[index + 1].upper() == "DO":
                count_x, count_y = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = float(words[index + 6]) / scale, float(words[index + 7]) / scale
                index += 7
            for column in range(count_x):
                for row in range(count_y):
                    grid.add_via(vias[word], x + column * step_x, y + row * step_y)
            index += 1
        elif layer is not None:
            raise InputError(f"special net {words[1]}: cannot read '{word}'")
        else:
            index += 1
    flush()


def read_pin(words, grid, scale):
    # Pin shapes are given about the pin's placement, each port with its own
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1].upper() == "LAYER":
            layer = words[index + 2]
            step = index + 3
            if words[step] == "+":
                step += 3
            numbers = [float(value) / scale for value in words[step:step + 8]
                       if value not in ("(", ")")]
            shapes.append((layer, numbers[:4]))
            index = step + 8
        elif words[index] == "+" and words[index + 1].upper() in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 3]) / scale, float(words[index + 4]) / scale
            turn = ORIENT[words[index + 6]]
            for layer, (x0, y0, x1, y1) in shapes:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                grid.add_shape(layer, box_of(ax + x, ay + y, bx + x, by + y))
            shapes = []
            index += 7
        elif words[index] == "+" and words[index + 1].upper() == "POLYGON":
            raise InputError(f"pin {words[1]}: POLYGON is not supported")
        else:
            index += 1
    if shapes:
        raise InputError(f"pin {words[1]}: shapes without a placement")


# Current file

def read_currents(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS.values() if name not in header]
        if missing:
            raise InputError(f"{path}: missing columns: {', '.join(missing)}")
        position = {key: header.index(name) for key, name in COLUMNS.items()}
        for key, name in OPTIONAL_COLUMNS.items():
            lowered = [column.lower() for column in header]
            if name.lower() in lowered:
                position[key] = lowered.index(name.lower())
        rows = []
        for number, fields in enumerate(reader, start=2):
            if not fields or all(not field.strip() for field in fields):
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                row = {key: fields[column].strip() for key, column in position.items()}
                for key in ("x0", "y0", "x1", "y1", "current"):
                    row[key] = float(row[key])
                if "width" in row:
                    row["width"] = float(row["width"])
                if "cuts" in row:
                    row["cuts"] = int(row["cuts"])
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}")
            if not all(math.isfinite(row[key]) for key in ("x0", "y0", "x1", "y1", "current")):
                raise InputError(f"{path}:{number}: value is not finite")
            row["line"] = number
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no segments")
    return rows


# Check

def check(path, net, layers, stack, grid, report):
    rows = read_currents(path)
    position = {layer.name: index for index, layer in enumerate(stack)}
    worst = {}
    counts = defaultdict(int)
    fallback = defaultdict(int)
    entries = []

    def note(layer, ratio, text):
        counts[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)
        if ratio > 1.0:
            entries.append((ratio, layer, text))

    groups = {}
    for row in rows:
        current_ma = abs(row["current"]) * 1000.0
        for key in ("layer0", "layer1"):
            layer = layers.get(row[key])
            if layer is None or layer.kind != "ROUTING" or row[key] not in position:
                raise InputError(f"{path}:{row['line']}: unknown layer {row[key]}")
        if row["layer0"] == row["layer1"]:
            layer = layers[row["layer0"]]
            if layer.limit is None:
                raise InputError(f"{path}:{row['line']}: {layer.name} has no current limit")
            if "width" in row:
                width = row["width"]
                source = "file"
            else:
                # Narrowest of the widest shapes under both ends and the middle
                mid = ((row["x0"] + row["x1"]) / 2, (row["y0"] + row["y1"]) / 2)
                widths = [grid.width_at(layer.name, x, y) if grid else None
                          for x, y in ((row["x0"], row["y0"]), mid, (row["x1"], row["y1"]))]
                if None in widths:
                    width = layer.width
                    source = "LEF default"
                    fallback[layer.name] += 1
                else:
                    width = min(widths)
                    source = "drawn"
            limit_ma = width * layer.limit
            ratio = current_ma / limit_ma
            text = (f"({row['x0']:.3f}, {row['y0']:.3f}) to ({row['x1']:.3f}, {row['y1']:.3f}) um, "
                    f"{current_ma:.4f} mA over {width:.3f} um ({source}), limit {limit_ma:.4f} mA")
            note(layer.name, ratio, text)
            continue

        lower, upper = sorted((row["layer0"], row["layer1"]), key=lambda name: position[name])
        if position[upper] - position[lower] != 2 or stack[position[lower] + 1].kind != "CUT":
            raise InputError(f"{path}:{row['line']}: via from {lower} to {upper} skips a layer")
        cut = stack[position[lower] + 1]
        if cut.limit is None:
            raise InputError(f"{path}:{row['line']}: {cut.name} has no current limit")
        lower_point = (row["x0"], row["y0"]) if row["layer0"] == lower else (row["x1"], row["y1"])
        upper_point = (row["x1"], row["y1"]) if row["layer0"] == lower else (row["x0"], row["y0"])
        if "cuts" in row:
            instance = None
        else:
            instance = grid.via_for(cut.name, lower_point, upper_point, lower, upper) if grid else None
        if instance is None:
            cuts = row.get("cuts", 1)
            if "cuts" not in row:
                fallback[cut.name] += 1
            limit_ma = cuts * cut.limit
            text = (f"({upper_point[0]:.3f}, {upper_point[1]:.3f}) um, {current_ma:.4f} mA "
                    f"through {cuts} cuts ({'file' if 'cuts' in row else 'assumed'}), "
                    f"limit {limit_ma:.4f} mA")
            note(cut.name, current_ma / limit_ma, text)
        else:
            instance["current"] += current_ma
            instance["rows"] += 1
            groups[id(instance)] = (cut, instance)

    # A DEF via array is modelled as one or more parallel resistors, so its
    # rows are summed and the total is shared by all of its cuts.
    for cut, instance in groups.values():
        limit_ma = instance["cuts"] * cut.limit
        text = (f"({instance['x']:.3f}, {instance['y']:.3f}) um, {instance['current']:.4f} mA "
                f"in {instance['rows']} rows through {instance['cuts']} cuts of {instance['name']}, "
                f"limit {limit_ma:.4f} mA")
        note(cut.name, instance["current"] / limit_ma, text)

    print(f"{net}: {len(rows)} rows from {path}")
    print(f"{'layer':<10} {'items':>8} {'LEF/assumed':>11} {'worst':>8}  where")
    for layer in stack:
        if layer.name in worst:
            ratio, text = worst[layer.name]
            print(f"{layer.name:<10} {counts[layer.name]:>8} {fallback[layer.name]:>11} "
                  f"{ratio:>8.4f}  {text}")
    for ratio, layer, text in sorted(entries, reverse=True):
        print(f"OVER {net} {layer} ratio {ratio:.4f}: {text}")
    if report:
        for ratio, layer, text in sorted(entries, reverse=True):
            report.write(f"{net}\t{layer}\t{ratio:.4f}\t{text}\n")
    return len(entries)


EXAMPLE_DEF = """VERSION 5.8 ;
DESIGN example ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via1_pair + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2
      + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_pair ;
END SPECIALNETS
END DESIGN
"""

# Rail of 0.44 um (limit 0.44 mA), via of two cuts (0.8 mA), stripe of
# 2 um (4 mA). The bad file puts 0.5 mA on the rail.
EXAMPLE_ROWS = [
    ("Metal1", 10.0, 10.0, "Metal1", 20.0, 10.0, 0.3e-3),
    ("Metal1", 50.0, 10.0, "Metal2", 50.0, 10.0, 0.5e-3),
    ("Metal2", 50.0, 10.0, "Metal2", 50.0, 15.0, 2.0e-3),
]


def write_examples(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "example.def"), "w") as handle:
        handle.write(EXAMPLE_DEF)
    header = [COLUMNS[key] for key in ("layer0", "x0", "y0", "layer1", "x1", "y1", "current")]
    variants = {
        "good": (header, EXAMPLE_ROWS),
        "over": (header, [EXAMPLE_ROWS[0][:6] + (0.5e-3,)] + EXAMPLE_ROWS[1:]),
        "column": (header[:-1] + ["Amps"], EXAMPLE_ROWS),
        "layer": (header, EXAMPLE_ROWS + [("Metal9", 0.0, 0.0, "Metal9", 1.0, 0.0, 1e-6)]),
        "empty": (header, []),
    }
    for name, (names, rows) in variants.items():
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        with open(os.path.join(folder, name, "VDD.current.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(names)
            writer.writerows(rows)
    print(f"wrote example DEF and current files to {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR-drop run")
    parser.add_argument("--lef", help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="cell or macro LEF for the supply pin shapes (repeatable)")
    parser.add_argument("--def", dest="def_file", help="routed DEF for wire widths and via cuts")
    parser.add_argument("--report", help="write every item over its limit to this file")
    parser.add_argument("--write-examples", action="store_true",
                        help="write a test DEF and current files to the folder given and exit")
    args = parser.parse_args()

    if args.write_examples:
        write_examples(args.currents[0])
        return 0
    if not args.lef:
        parser.error("--lef is required")

    try:
        layers, stack, lef_vias = read_tech_lef(args.lef)
        macros = {}
        for path in args.cell_lef:
            skipped = read_cell_lef(path, macros)
            if skipped:
                print(f"{path}: {skipped} pin polygons left out")
        report = open(args.report, "w") if args.report else None
        over = 0
        for path in args.currents:
            net = os.path.basename(path).split(".")[0]
            grid = read_def(args.def_file, net, layers, lef_vias, macros) if args.def_file else None
            if grid is None:
                print(f"{net}: no DEF given, so LEF widths and one cut a via are assumed")
            over += check(path, net, layers, stack, grid, report)
        if report:
            report.close()
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2

    if over:
        print(f"FAIL {over} items over the DC current density limit")
        return 1
    print("PASS every segment and via is within the DC current density limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
