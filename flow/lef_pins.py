#!/usr/bin/env python3
# LEF pin list

import argparse
import sys


def pin_list(lef_text):
    pins = []
    macro = None
    pin = None
    layer = None
    for line in lef_text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            pins.append(f"SIZE {words[1]} {words[3]}")
        elif words[0] == "PIN" and macro:
            pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append(f"{layer} {' '.join(words[1:5])}")
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            for shape in sorted(pin["shapes"]) or ["no shape"]:
                pins.append(f"{pin['name']} {pin['direction']} {pin['use']} {shape}")
            pin = None
    if macro is None:
        raise ValueError("no MACRO in the LEF")
    return pins


def main():
    parser = argparse.ArgumentParser(description="list a block LEF's size and pins, one shape a line")
    parser.add_argument("lef")
    parser.add_argument("--header", default="", help="a comment line to write first")
    arguments = parser.parse_args()
    with open(arguments.lef) as lef:
        lines = pin_list(lef.read())
    if arguments.header:
        print(f"# {arguments.header}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
