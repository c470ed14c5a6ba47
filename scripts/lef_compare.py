#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py : two LEF abstracts' size, pins and obstructions
# ----------------------------------------------------------------------------
# Usage: scripts/lef_compare.py [--broken] REFERENCE LEF
# Exits 1 when the macro size, a pin's direction, use or shapes, or the
# obstructions differ. --broken moves one pin of LEF by one track and must
# fail.

import argparse
import re
import sys


def read_macro(path):
    macro = {"size": None, "pins": {}, "obs": []}
    pin = None
    in_obs = False
    layer = None
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                names.append(words[1])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obs:
                    macro["obs"].append((layer, box))
                else:
                    raise ValueError(f"{path}: RECT outside a pin or OBS: {line.strip()}")
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    if len(names) != 1 or macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: expected one macro with a size and pins, found {names}")
    return names[0], macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true")
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        ref_name, reference = read_macro(args.reference)
        name, macro = read_macro(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    if args.broken:
        first = sorted(macro["pins"])[0]
        layer, (x0, y0, x1, y1) = macro["pins"][first]["shapes"][0]
        macro["pins"][first]["shapes"][0] = (layer, (x0, round(y0 + 0.048, 4), x1, round(y1 + 0.048, 4)))
        print(f"broken copy: pin {first} moved 0.048 um")

    differences = []
    if name != ref_name:
        differences.append(f"macro name {name} against {ref_name}")
    if macro["size"] != reference["size"]:
        differences.append(f"size {macro['size']} against {reference['size']}")
    for pin in sorted(set(reference["pins"]) | set(macro["pins"])):
        if pin not in macro["pins"]:
            differences.append(f"pin {pin} missing")
            continue
        if pin not in reference["pins"]:
            differences.append(f"pin {pin} added")
            continue
        ours, theirs = macro["pins"][pin], reference["pins"][pin]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {pin} {key} {ours[key]} against {theirs[key]}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            differences.append(f"pin {pin} shapes {sorted(ours['shapes'])} against {sorted(theirs['shapes'])}")
    if sorted(macro["obs"]) != sorted(reference["obs"]):
        only_ours = sorted(set(macro["obs"]) - set(reference["obs"]))
        only_theirs = sorted(set(reference["obs"]) - set(macro["obs"]))
        differences.append(f"obstructions differ: {len(only_ours)} shapes only in {args.lef}, "
                           f"{len(only_theirs)} only in {args.reference}")

    print(f"macro {name}: size {macro['size'][0]} x {macro['size'][1]} um, "
          f"{len(macro['pins'])} pins, {len(macro['obs'])} obstruction shapes")
    for text in differences:
        print("difference: " + text)
    if differences:
        print("FAIL: the abstracts differ")
        return 1
    print("PASS: size, pins and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
