#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py : LEF abstract against the final DEF outline
# ----------------------------------------------------------------------------
# Usage: scripts/check_lef.py [--broken] [--out DIR] [LEF] [DEF]
# LEF and DEF default to 6_final.lef and 6_final.def under $BUILD. --broken
# checks a copy whose M1 obstruction is the bounding box, and must fail.

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The specification's signal layers
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EPSILON = 1e-6

failures = []


def fail(text):
    failures.append(text)
    print("violation: " + text)


# ============================================================================
# Geometry
# ============================================================================

def box_polygon(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


# Sutherland-Hodgman against an axis-aligned box, exact for any simple
# polygon because the window is convex
def clipped_area(points, box):
    x0, y0, x1, y1 = box
    edges = [
        (lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
        (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
    ]
    for inside, cross in edges:
        if not points:
            return 0.0
        kept = []
        for current, following in zip(points, points[1:] + points[:1]):
            if inside(current):
                kept.append(current)
                if not inside(following):
                    kept.append(cross(current, following))
            elif inside(following):
                kept.append(cross(current, following))
        points = kept
    return polygon_area(points) if len(points) > 2 else 0.0


def contains(points, x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (x1 - x0) * (y - y0) / (y1 - y0):
            inside = not inside
    return inside


# Area of the region that the union of shapes covers, on the grid of all
# their coordinates
def covered_area(shapes, region):
    xs = sorted({x for shape in shapes + [region] for x, _ in shape})
    ys = sorted({y for shape in shapes + [region] for _, y in shape})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2.0, (bottom + top) / 2.0
            if contains(region, x, y) and any(contains(shape, x, y) for shape in shapes):
                total += (right - left) * (top - bottom)
    return total


# ============================================================================
# Readers
# ============================================================================

def shape_of(keyword, numbers):
    if keyword == "RECT":
        x0, y0, x1, y1 = numbers[:4]
        return box_polygon(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return list(zip(numbers[0::2], numbers[1::2]))


def read_lef(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    macros = {}
    macro = pin = layer = None
    in_obstruction = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "MACRO":
            macro = {"name": following, "size": None, "origin": (0.0, 0.0), "pins": {}, "uses": {}, "obstructions": {}}
            macros[following] = macro
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif token == "PIN":
            pin = following
            macro["pins"][pin] = []
            index += 2
            continue
        elif token == "USE" and pin is not None:
            macro["uses"][pin] = following
        elif token == "OBS":
            in_obstruction = True
        elif token == "LAYER":
            layer = following
        elif token in ("RECT", "POLYGON"):
            end = tokens.index(";", index)
            numbers = [float(value) for value in tokens[index + 1:end] if re.match(r"^-?[0-9.]+$", value)]
            shape = shape_of(token, numbers)
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(shape)
            else:
                macro["pins"][pin].append((layer, shape))
            index = end + 1
            continue
        elif token == "VIA" and pin is not None:
            x, y = float(tokens[index + 1]), float(tokens[index + 2])
            macro["pins"][pin].append(("VIA", box_polygon(x, y, x, y)))
        elif token == "END":
            if pin is not None and following == pin:
                pin = None
                index += 2
                continue
            if following == macro["name"]:
                macro = None
                index += 2
                continue
            in_obstruction = False
        index += 1
    return macros


def read_def(path):
    design = None
    units = None
    outline = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA" or statement:
                statement += line
                if ";" in line:
                    numbers = [float(value) for value in re.findall(r"-?\d+", statement)]
                    outline = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
                    statement = ""
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = "SIGNAL"
                if "USE" in words:
                    pins[pin] = words[words.index("USE") + 1]
    return design, outline, pins


# ============================================================================
# Checks
# ============================================================================

def check(lef_path, def_path):
    design, outline, def_pins = read_def(def_path)
    if design is None or outline is None:
        fail("no DESIGN or DIEAREA in " + def_path)
        return

    # Outline: an L with the notch at the south-west corner
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = box_polygon(x0, y0, x1, y1)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    corners = [(x, y) for x, y in outline if 0.0 < x < width and 0.0 < y < height]
    if min(x for x, _ in outline) != 0.0 or min(y for _, y in outline) != 0.0 or len(corners) != 1:
        fail("DEF die area %s is not an L at the origin" % outline)
        return
    notch_x, notch_y = corners[0]
    expected = {(notch_x, 0.0), (width, 0.0), (width, height), (0.0, height), (0.0, notch_y), (notch_x, notch_y)}
    if set(outline) != expected or len(outline) != 6:
        fail("DEF die area %s is not an L with a south-west notch" % outline)
        return
    notch = (0.0, 0.0, notch_x, notch_y)
    outline_area = width * height - notch_x * notch_y
    print("outline %.3f x %.3f um, notch %.3f x %.3f um" % (width, height, notch_x, notch_y))

    macros = read_lef(lef_path)
    if list(macros) != [design]:
        fail("LEF macros %s, one named %s expected" % (list(macros), design))
        return
    macro = macros[design]

    # Size
    if macro["size"] is None:
        fail("no SIZE")
    elif abs(macro["size"][0] - width) > 0.0005 or abs(macro["size"][1] - height) > 0.0005:
        fail("SIZE %.3f x %.3f differs from the die %.3f x %.3f" % (*macro["size"], width, height))
    if macro["origin"] != (0.0, 0.0):
        fail("ORIGIN %s, the die starts at 0 0" % (macro["origin"],))

    # Outline on the OVERLAP layer
    overlap = macro["obstructions"].pop("OVERLAP", [])
    if not overlap:
        fail("no L outline on the OVERLAP layer")
    else:
        bounds = box_polygon(-1.0, -1.0, width + 1.0, height + 1.0)
        inside = covered_area(overlap, outline)
        total = covered_area(overlap, bounds)
        if abs(inside - outline_area) > EPSILON or abs(total - outline_area) > EPSILON:
            fail("OVERLAP covers %.3f um2 of the L and %.3f um2 in all, the L is %.3f um2" % (inside, total, outline_area))

    # Obstructions: none in the notch, the whole L on every signal layer
    for layer, shapes in sorted(macro["obstructions"].items()):
        for shape in shapes:
            area = clipped_area(shape, notch)
            if area > EPSILON:
                fail("obstruction on %s covers %.3f um2 of the notch" % (layer, area))
                break
    for layer in SIGNAL_LAYERS:
        shapes = macro["obstructions"].get(layer, [])
        area = covered_area(shapes, outline) if shapes else 0.0
        if abs(area - outline_area) > EPSILON:
            fail("obstruction on %s covers %.3f of %.3f um2 of the L" % (layer, area, outline_area))

    # Pins: none in the notch, the same signal pins as the DEF
    shapes = 0
    for name, pin_shapes in sorted(macro["pins"].items()):
        if not pin_shapes:
            fail("pin %s has no shape" % name)
        for layer, shape in pin_shapes:
            shapes += 1
            x, y = shape[0]
            area = clipped_area(shape, notch)
            if area > EPSILON or (layer == "VIA" and x < notch_x and y < notch_y):
                fail("pin %s on %s lies in the notch" % (name, layer))
    supplies = ("POWER", "GROUND")
    lef_signals = {name for name in macro["pins"] if macro["uses"].get(name) not in supplies}
    def_signals = {name for name, use in def_pins.items() if use not in supplies}
    for name in sorted(lef_signals - def_signals):
        fail("LEF pin %s is not in the DEF" % name)
    for name in sorted(def_signals - lef_signals):
        fail("DEF pin %s is missing from the LEF" % name)
    print("%d pins (%d shapes), obstructions on %s" % (len(macro["pins"]), shapes, " ".join(sorted(macro["obstructions"]))))


# A copy whose M1 obstruction is the bounding box
def broken_copy(lef_path, out):
    with open(lef_path) as handle:
        text = handle.read()
    start = text.find("\n  OBS\n")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if start < 0 or size is None:
        sys.exit("no OBS section or SIZE in " + lef_path)
    body, count = re.subn(r"(LAYER M1 ;\n)(?:\s*RECT[^;]*;\n)+",
                          r"\g<1>      RECT 0 0 %s %s ;\n" % size.groups(), text[start:], count=1)
    if count != 1:
        sys.exit("broken copy is unchanged")
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "abstract_broken.lef")
    with open(path, "w") as handle:
        handle.write(text[:start] + body)
    return path


def main():
    build = os.environ.get("BUILD", os.path.join(ROOT, "build/monal_dfe"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/check_lef"))
    parser.add_argument("lef", nargs="?", default=os.path.join(build, "6_final.lef"))
    parser.add_argument("def_file", nargs="?", default=os.path.join(build, "6_final.def"))
    args = parser.parse_args()

    lef_path = args.lef
    for path in (args.lef, args.def_file):
        if not os.path.isfile(path):
            print("LEF CHECK FAIL: missing " + path)
            sys.exit(1)
    if args.broken:
        lef_path = broken_copy(args.lef, args.out)
        print("checking " + lef_path)

    check(lef_path, args.def_file)
    if failures:
        print("LEF CHECK FAIL: %d violations" % len(failures))
        sys.exit(1)
    print("LEF CHECK PASS")


if __name__ == "__main__":
    main()
