#!/usr/bin/env python3
# ==============================================================
#  check_handoff.py   views of one hand-off level, checked
# ==============================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from vt_report import read_gds  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# DEF orientation as the images of the x and y offsets of a pin shape
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# ---------------------------------------------------------------
#  Readers
# ---------------------------------------------------------------

def verilog_ports(text, level):
    """Return the port bits of module LEVEL, or None without the module."""
    module = re.search(rf"^\s*module\s+{level}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        return None
    bits = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(1), re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def lef_pins(text, level):
    """Return {pin: centre of its first shape} of macro LEVEL and its size."""
    macro = re.search(rf"^MACRO\s+{level}\b(.*?)^END\s+{level}\b", text, re.M | re.S)
    if not macro:
        return None, None
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(1), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))
        centre = None
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            centre = (round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3))
        pins[pin.group(1)] = centre
    return pins, size and (float(size.group(1)), float(size.group(2)))


def def_pins(text):
    """Return {pin: centre} of the signal pins of a DEF and its die size."""
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                             text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"\n\s*-\s+", section):
        if not entry.strip() or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        name = entry.split()[0].replace("\\", "")
        shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not shape or not place:
            continue
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        dx, dy = ORIENT[place.group(3)]((x0 + x1) / 2, (y0 + y1) / 2)
        pins[name] = (round((int(place.group(1)) + dx) / units, 3), round((int(place.group(2)) + dy) / units, 3))
    return pins, ((die[2] - die[0]) / units, (die[3] - die[1]) / units)


# ---------------------------------------------------------------
#  Checks
# ---------------------------------------------------------------

class Checks:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def result(self, ok, text):
        if ok:
            self.passed += 1
            print(f"check_handoff: {self.level} {text}")
        else:
            self.failed += 1
            print(f"check_handoff: {self.level} FAIL {text}", file=sys.stderr)
        return ok


def check_level(folder, level, macros, blocks, def_path):
    checks = Checks(level)
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}.sdc"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]
    present = {}
    for name in files:
        path = folder / name
        size = path.stat().st_size if path.is_file() else 0
        present[name] = checks.result(size > 0, f"{name} " + (f"{size} bytes" if size else "missing or empty"))

    # Netlist
    ports = None
    if present[f"{level}.v"]:
        ports = verilog_ports((folder / f"{level}.v").read_text(), level)
        checks.result(ports, f"{level}.v module {level}"
                      + (f", {len(ports)} port bits" if ports else " missing or without ports"))

    # Layout: the top cell, with every structure below it defined except
    # the SRAM macros, whose layout the kit does not have
    if present[f"{level}.gds"]:
        structures = read_gds(folder / f"{level}.gds")
        referenced = set()
        for children in structures.values():
            referenced.update(children)
        tops = [name for name in structures if name not in referenced]
        checks.result(tops == [level], f"{level}.gds top cell {', '.join(tops) or 'missing'}")
        undefined = sorted(referenced - set(structures))
        unknown = [name for name in undefined if name not in macros]
        checks.result(not unknown, f"{level}.gds {len(structures)} structures, "
                      + (f"undefined {' '.join(unknown)}" if unknown else
                         f"SRAM macros by reference only: {' '.join(undefined) or 'none'}"))
        for block in blocks:
            count = structures.get(level, {}).get(block, 0)
            inside = len(structures.get(block, {}))
            checks.result(count and inside, f"{level}.gds {block} merged, {count} placed, {inside} masters inside")

    # Abstract against the netlist and the layout
    if present[f"{level}.lef"]:
        pins, size = lef_pins((folder / f"{level}.lef").read_text(), level)
        if checks.result(pins, f"{level}.lef macro {level}" + (f", {len(pins)} signal pins" if pins else " missing")):
            if ports is not None:
                checks.result(set(pins) == ports, f"{level}.lef pins against {level}.v ports: "
                              + (f"{len(ports ^ set(pins))} differ" if set(pins) != ports else "same"))
            if def_path:
                placed, die = def_pins(Path(def_path).read_text())
                moved = sorted(name for name in pins if placed.get(name) != pins[name])
                checks.result(size == die, f"{level}.lef size {size} against the layout's {die}")
                checks.result(not moved, f"{level}.lef pins against {Path(def_path).name}: "
                              + (f"{len(moved)} moved, {' '.join(moved[:5])}" if moved else "all in place"))

    # Timing views, one corner each
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if present[name]:
            text = (folder / name).read_text()
            library = re.search(r"^\s*library\s*\(\s*\"?(\w+)", text, re.M)
            cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M)
            pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
            checks.result(library and library.group(1) == f"{level}_{corner}" and cells == [level] and pins,
                          f"{name} library {library.group(1) if library else 'missing'}, "
                          f"cells {' '.join(cells) or 'none'}, {pins} pins")

    # Parasitics
    if present[f"{level}.spef"]:
        design = None
        nets = 0
        with open(folder / f"{level}.spef") as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN ") and not design:
                    design = re.match(r"\*DESIGN\s+\"?(\w+)", line)
        checks.result(design and design.group(1) == level and nets,
                      f"{level}.spef design {design.group(1) if design else 'missing'}, {nets} nets")

    # Constraints
    if present[f"{level}.sdc"]:
        checks.result("create_clock" in (folder / f"{level}.sdc").read_text(), f"{level}.sdc creates the clocks")
    for mode in MODES:
        name = f"{level}_{mode}.sdc"
        if present[name]:
            text = (folder / name).read_text()
            checks.result(re.search(rf"set\s+sdc_mode\s+{mode}\b", text) and f"{level}.sdc" in text,
                          f"{name} sets mode {mode} and reads {level}.sdc")

    print(f"check_handoff: {level} {checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Check the views of one level in its hand-off folder.")
    parser.add_argument("folder", help="hand-off folder of the level")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--tech-dir", default="build/tech", help="technology set-up, for the SRAM macro names")
    parser.add_argument("--def", dest="def_path", help="final DEF of the level, for the pin places of the LEF")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block whose layout must be merged into the level's GDS")
    arguments = parser.parse_args()

    manifest = json.loads((Path(arguments.tech_dir) / "manifest.json").read_text())
    blocks = [block for block in arguments.block if block != arguments.level]
    ok = check_level(Path(arguments.folder), arguments.level, set(manifest["macros"]), blocks, arguments.def_path)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
