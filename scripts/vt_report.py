#!/usr/bin/env python3
# ==============================================================
#  vt_report.py   threshold-voltage mix of netlists and GDS
# ==============================================================

import argparse
import re
import struct
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# ---------------------------------------------------------------
#  Readers
# ---------------------------------------------------------------

def read_verilog(path):
    """Return {module: Counter(child master)} of a structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        children = Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\?\S+)\s*\(", statement, re.S)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                children[found.group(1)] += 1
        modules[match.group(1)] = children
    return modules


def read_def(path):
    """Return {design: Counter(component master)} of a DEF file."""
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    children = Counter()
    if section:
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
            children[match.group(1)] += 1
    return {design.group(1) if design else path: children}


def read_gds(path):
    """Return {structure: Counter(child structure)} of a GDS stream."""
    modules = {}
    current = None
    reference = None
    repeat = 1
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        record = kind >> 8
        if record == 0x06:
            current = body.rstrip(b"\0").decode()
            modules[current] = Counter()
        elif record in (0x0A, 0x0B):
            reference = ""
            repeat = 1
        elif record == 0x12 and reference is not None:
            reference = body.rstrip(b"\0").decode()
        elif record == 0x13 and reference is not None:
            columns, rows = struct.unpack(">hh", body[:4])
            repeat = columns * rows
        elif record == 0x11 and reference is not None:
            modules[current][reference] += repeat
            reference = None
        elif record == 0x04:
            break
        position += length
    return modules


# ---------------------------------------------------------------
#  Counting
# ---------------------------------------------------------------

def tops(modules):
    used = set()
    for children in modules.values():
        used.update(children)
    return [name for name in modules if name not in used]


def flatten(modules, name, memo, opaque=()):
    if name in memo:
        return memo[name]
    total = Counter()
    for child, count in modules.get(name, {}).items():
        if child in modules and child not in opaque and not CELL.match(child):
            for leaf, leaves in flatten(modules, child, memo, opaque).items():
                total[leaf] += leaves * count
        else:
            total[child] += count
    memo[name] = total
    return total


def mix(leaves):
    counts = Counter()
    physical = 0
    other = Counter()
    for name, count in leaves.items():
        match = CELL.match(name)
        if not match:
            other[name] += count
        elif PHYSICAL_ONLY.match(name):
            physical += count
            if match.group(2) == "SL":
                counts["SL"] += count
        else:
            counts[match.group(2)] += count
    return counts, physical, other


def report(view, level, leaves, min_rvt):
    counts, physical, other = mix(leaves)
    logic = sum(counts[flavour] for flavour in FLAVOURS) + counts["SRAM"]
    shares = {flavour: (100.0 * counts[flavour] / logic if logic else 0.0) for flavour in FLAVOURS}
    print(f"{view:<18} {level:<26} {logic:>8} "
          + " ".join(f"{counts[flavour]:>8} {shares[flavour]:>5.1f}%" for flavour in FLAVOURS)
          + f" {physical:>8} {sum(other.values()):>6}")
    label = f"{level} ({view})"
    faults = []
    if counts["SL"]:
        faults.append(f"{label}: {counts['SL']} SLVT instances")
    if counts["SRAM"]:
        faults.append(f"{label}: {counts['SRAM']} instances of the SRAM flavour")
    if min_rvt is not None and logic and shares["R"] < min_rvt:
        faults.append(f"{label}: RVT share {shares['R']:.1f}% is under {min_rvt:g}%")
    return faults, other


def main():
    parser = argparse.ArgumentParser(description="Count R, L and SL instances of ASAP7 netlists and GDS.")
    parser.add_argument("files", nargs="+", help="structural Verilog (.v), DEF (.def) or GDS (.gds) files")
    parser.add_argument("--top", help="top module or structure (default: the one nothing instantiates)")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block below the top, reported as a level of its own")
    parser.add_argument("--min-rvt", type=float, help="least RVT share in percent at each level")
    arguments = parser.parse_args()

    print(f"{'view':<18} {'level':<26} {'cells':>8} "
          + " ".join(f"{flavour + 'VT':>8} {'share':>6}" for flavour in FLAVOURS)
          + f" {'physical':>8} {'other':>6}")
    faults = []
    notes = []
    for path in arguments.files:
        if path.endswith((".gds", ".gds2")):
            modules = read_gds(path)
        elif path.endswith(".def"):
            modules = read_def(path)
        else:
            modules = read_verilog(path)
        view = path.rsplit("/", 1)[-1]
        names = [arguments.top] if arguments.top else tops(modules)
        names = [name for name in names if name in modules and not CELL.match(name)]
        if not names:
            faults.append(f"{path}: no top found" + (f" named {arguments.top}" if arguments.top else ""))
            continue

        # A row for the top's own cells, one for each block the file holds
        # (counted once, not per instance), and one over the whole top
        for top in names:
            blocks = [block for block in arguments.block if block in modules and block != top]
            rows = [(top, flatten(modules, top, {}, set(blocks)), arguments.min_rvt)]
            rows += [(block, flatten(modules, block, {}), arguments.min_rvt) for block in blocks]
            if blocks:
                rows.append((f"{top} with {', '.join(blocks)}", flatten(modules, top, {}), None))
            for level, leaves, min_rvt in rows:
                found, other = report(view, level, leaves, min_rvt)
                faults += found
                if other and level in (top, *blocks):
                    masters = ", ".join(f"{name} x{count}" for name, count in sorted(other.items()))
                    notes.append(f"{view} {level}: other is {masters}")

    if notes:
        print()
        for note in notes:
            print(note)
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
