#!/usr/bin/env python3
# ==============================================================
#  pin_places.py   signal pin places of a DEF as Tcl
# ==============================================================
"""Write a layout's signal pins as place_pin commands.

A respin that must keep a block's pins reads them from the released
layout's DEF: every signal pin's layer, centre and size, so that the
floorplan places the same pins where they were. Supply pins are left
to the power grid.
"""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section in %s" % path)
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            raise ValueError("pin %s has no placed shape" % name.group(1))
        corners = [ORIENT[place.group(4)](int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
        xs = [int(place.group(2)) + x for x, _ in corners]
        ys = [int(place.group(3)) + y for _, y in corners]
        pins.append((name.group(1), layer.group(1),
                     (min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units,
                     (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the released layout")
    parser.add_argument("output", help="Tcl file of place_pin commands")
    parser.add_argument("--source", default=None, help="how the DEF was made, for the file's header")
    args = parser.parse_args()

    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print("pin_places: FAIL, %s" % error)
        return 1
    if not pins:
        print("pin_places: FAIL, no signal pin in %s" % args.def_file)
        return 1

    lines = [
        "# ==============================================================",
        "#  %s   signal pin places, generated" % args.output.split("/")[-1],
        "# ==============================================================",
        "",
        "# Written by scripts/pin_places.py from",
        "# %s." % (args.source or args.def_file),
        "# Do not edit: make it again from the released layout.",
    ]
    for name, layer, x, y, width, height in sorted(pins):
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}"
                     % (name, layer, x, y, width, height))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pin_places: %d signal pins written to %s" % (len(pins), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
