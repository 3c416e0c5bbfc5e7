#!/usr/bin/env python3
# ==============================================================
#  spare_check.py   spare groups, area and reach of a level
# ==============================================================

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Spare kinds that can stand in for a cell of another change, in
# order of preference; a tuple is built from several spares
STAND_INS = [
    (r"^SDF|^DFF", [("flop",)]),
    (r"^INV", [("inv",), ("nand2",), ("nor2",)]),
    (r"^BUF|^HB", [("buf",), ("inv", "inv"), ("and2",), ("or2",)]),
    (r"^NAND2", [("nand2",), ("and2", "inv"), ("ao22", "inv")]),
    (r"^NOR2", [("nor2",), ("or2", "inv"), ("oa21", "inv"), ("ao22", "inv")]),
    (r"^AND2", [("and2",), ("nand2", "inv"), ("ao22",)]),
    (r"^OR2", [("or2",), ("nor2", "inv")]),
    (r"^AND3", [("and2", "and2"), ("nand2", "nor2", "inv"), ("nand2", "inv", "and2")]),
    (r"^OR3", [("or2", "or2")]),
    (r"^AO22|^AO21", [("ao22",), ("and2", "and2", "or2")]),
    (r"^OA21", [("oa21",), ("or2", "and2")]),
]


# ---------------------------------------------------------------
#  Inputs
# ---------------------------------------------------------------
def read_settings(path):
    # The settings may name files beside them through flow_dir, and a
    # settings file that does not source fails the check
    folder = os.path.dirname(os.path.abspath(path))
    script = (
        f"set flow_dir {{{folder}}}\n"
        f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
        "foreach name [info globals spare_*] { puts \"$name\\t[string map {\\n { }} [set ::$name]]\" }\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)
    cells = values["spare_cells"].split()
    content = {}
    for index in range(0, len(cells), 3):
        kind, master, count = cells[index:index + 3]
        content[kind] = (master, int(count))
    return {
        "prefix": values["spare_prefix"],
        "content": content,
        "reach": float(values["spare_reach"]),
        "min_groups": int(values["spare_min_groups"]),
        "max_share": float(values["spare_max_share"]),
    }


def read_lefs(tech_dir):
    manifest = json.load(open(os.path.join(tech_dir, "manifest.json")))
    masters = {}
    for path in manifest["cell_lefs"]:
        path = path if os.path.isabs(path) else os.path.join(REPO, path)
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            inputs = [pin for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)
                      if direction == "INPUT"]
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), inputs)
    return masters, set(manifest.get("physical_cells", []))


def def_section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    return text[start:end] if start >= 0 else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", def_section(text, "COMPONENTS"), re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(2)) / units, int(place.group(3)) / units)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", def_section(text, "NETS"), re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            nets[(inst, pin)] = match.group(1)
    return rows, components, nets


# ---------------------------------------------------------------
#  Figures
# ---------------------------------------------------------------
def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def check(level, settings, masters, physical, rows, components, nets):
    prefix = settings["prefix"]
    content = settings["content"]
    name_pattern = re.compile(rf"^{re.escape(prefix)}g(\d+)_([a-z0-9]+)_(\d+)$")
    faults = []

    groups = collections.defaultdict(list)
    function = []
    function_area = spare_area = fixed_area = 0.0
    for name, (master, x, y) in components.items():
        if master not in masters:
            continue
        width, height, _ = masters[master]
        area = width * height
        if master in physical:
            fixed_area += area if "TAPCELL" in master else 0.0
            continue
        found = name_pattern.match(name)
        if found:
            groups[int(found.group(1))].append((name, found.group(2), master, x, y, width, height))
            spare_area += area
        else:
            function.append((x + width / 2, y + height / 2))
            function_area += area

    if not groups:
        faults.append("no spare groups")

    # Content of each group and gaps in the numbering
    expected = collections.Counter({(kind, master): count for kind, (master, count) in content.items()})
    for number in range(max(groups, default=-1) + 1):
        if number not in groups:
            faults.append(f"group g{number:03d} is missing")
            continue
        held = collections.Counter((kind, master) for _, kind, master, *_ in groups[number])
        if held != expected:
            missing = ", ".join(f"{count} {kind}" for (kind, _), count in (expected - held).items())
            extra = ", ".join(f"{count} {kind} ({master})" for (kind, master), count in (held - expected).items())
            faults.append(f"group g{number:03d} differs from the plan: lacks {missing or 'nothing'}, "
                          f"holds {extra or 'nothing'} beyond it")
    if len(groups) < settings["min_groups"]:
        faults.append(f"{len(groups)} groups, plan asks for at least {settings['min_groups']}")

    # Tied inputs, flops clocked and on chains
    tie_faults = 0
    for number, cells in groups.items():
        tie = [name for name, kind, master, *_ in cells if master.startswith("TIELO")]
        tie_net = nets.get((tie[0], "L")) if tie else None
        for name, kind, master, *_ in cells:
            for pin in masters[master][2]:
                net = nets.get((name, pin))
                if pin in ("CLK", "SI", "SE"):
                    if net is None or net == tie_net:
                        tie_faults += 1
                        faults.append(f"{name}/{pin} is not on a clock or chain")
                elif net is None or net != tie_net:
                    tie_faults += 1
                    if tie_faults <= 10:
                        faults.append(f"{name}/{pin} is not tied by its group")

    # Reach from every function cell
    boxes = []
    for cells in groups.values():
        boxes.append((min(c[3] for c in cells), min(c[4] for c in cells),
                      max(c[3] + c[5] for c in cells), max(c[4] + c[6] for c in cells)))
    reach = 0.0
    farthest = None
    if boxes:
        for x, y in function:
            distance = min(box_distance(x, y, box) for box in boxes)
            if distance > reach:
                reach, farthest = distance, (x, y)
    if reach > settings["reach"]:
        faults.append(f"cell at {farthest[0]:.1f} {farthest[1]:.1f} lies {reach:.1f} um from the nearest group, "
                      f"plan allows {settings['reach']:.1f}")

    share = 100.0 * spare_area / max(spare_area + function_area, 1e-9)
    if share > settings["max_share"]:
        faults.append(f"spares take {share:.2f}% of the cell area, plan allows {settings['max_share']:.1f}%")

    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[1] for row in rows) + masters[next(iter(masters))][1]
    by_master = collections.Counter(c[2] for cells in groups.values() for c in cells)
    figures = {
        "level": level,
        "groups": len(groups),
        "spare_cells": sum(by_master.values()),
        "spare_area_um2": round(spare_area, 2),
        "function_area_um2": round(function_area, 2),
        "spare_share_pct": round(share, 2),
        "reach_um": round(reach, 2),
        "row_area_um2": round((x1 - x0) * (y1 - y0), 1),
        "by_master": dict(sorted(by_master.items())),
    }
    return figures, faults


def run(level, def_path, settings, masters, physical, quiet=False):
    rows, components, nets = read_def(def_path)
    figures, faults = check(level, settings, masters, physical, rows, components, nets)
    if not quiet:
        for master, count in figures["by_master"].items():
            print(f"  {master:24s} {count:6d}")
        for fault in faults:
            print(f"spare_check: FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"spare_check: {level} {verdict} {figures['groups']} groups, {figures['spare_cells']} cells, "
          f"{figures['spare_area_um2']:.1f} um2 ({figures['spare_share_pct']:.2f}% of cell area, "
          f"function {figures['function_area_um2']:.1f} um2), reach {figures['reach_um']:.1f} um "
          f"(plan {settings['reach']:.1f}), {len(faults)} faults")
    return figures, faults, components


# ---------------------------------------------------------------
#  Cover of a change
# ---------------------------------------------------------------
# Registers, ports and cells that the RTL instantiates keep their names
# from one layout to the next. Synthesis and repair names (_123_,
# rebuffer45, u_stage1_1984) do not, so they anchor nothing.
def kept_name(name):
    return name.startswith("PIN:") or ("." in name and not re.search(r"_\d{4,}$", name))


def plain_name(name):
    return re.sub(r"\$_\w+$", "", name)


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             def_section(text, "PINS"), re.M | re.S):
        pins["PIN:" + match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return pins


def net_members(path):
    text = def_section(open(path).read(), "NETS")
    members = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", text, re.M):
        members[match.group(1)] = [("PIN:" + pin if inst == "PIN" else inst, pin)
                                   for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return members


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Cells against spares of one kind, one spare each. The largest distance
# is made as small as the spares allow, then cells are matched nearest
# first within it. Cells left over go to the substitutes.
def assign(cells, spares, reach):
    def match(limit):
        owner = {}
        for cell in sorted(cells, key=lambda cell: min((distance(cell[1], s[1]) for s in spares), default=0)):
            def augment(cell, seen):
                for index in sorted(range(len(spares)), key=lambda i: distance(cell[1], spares[i][1])):
                    if index in seen or distance(cell[1], spares[index][1]) > limit:
                        continue
                    seen.add(index)
                    if index not in owner or augment(owner[index], seen):
                        owner[index] = cell
                        return True
                return False
            augment(cell, set())
        return owner

    best = match(reach)
    limits = sorted({distance(cell[1], spare[1]) for cell in cells for spare in spares
                     if distance(cell[1], spare[1]) <= reach})
    low, high = 0, len(limits) - 1
    while low < high:
        middle = (low + high) // 2
        if len(match(limits[middle])) >= len(best):
            high = middle
        else:
            low = middle + 1
    if limits:
        best = match(limits[low])
    return {cell[0]: spares[index] for index, cell in best.items()}


def cover(start_def, change_def, settings, masters, def_path, components):
    _, start, _ = read_def(start_def)
    _, changed, _ = read_def(change_def)
    physical = re.compile(r"FILLER|DECAP|TAPCELL")
    added = {name: master for name, (master, x, y) in changed.items()
             if name not in start and not physical.search(master)}

    # Places on the layout under test, by name
    places = {plain_name(name): (x + masters[master][0] / 2, y + masters[master][1] / 2)
              for name, (master, x, y) in components.items() if master in masters and kept_name(name)}
    places.update(read_pins(def_path))

    # Drivers and loads of each added cell, from the change's netlist
    links = collections.defaultdict(list)
    for net, members in net_members(change_def).items():
        for inst, pin in members:
            if inst in added:
                links[inst].append((pin, net, [other for other, _ in members if other != inst]))

    # Anchors at the mean place of the kept neighbours, then of added
    # neighbours already anchored, until no anchor moves. A hold or
    # repair buffer between two synthesis cells has neither, so it is
    # anchored at the kept cells one synthesis cell away.
    neighbours = collections.defaultdict(set)
    for members in net_members(change_def).values():
        insts = {inst for inst, _ in members}
        for inst in insts:
            neighbours[inst] |= insts - {inst}

    def kept_points(names):
        return [places[plain_name(other)] for other in names
                if kept_name(other) and plain_name(other) in places]

    anchors = {}
    for _ in range(20):
        moved = False
        for name in added:
            points = kept_points(neighbours[name])
            if not points:
                points = [anchors[other] for other in neighbours[name] if other in anchors]
            if not points:
                points = kept_points(set().union(*(neighbours[other] for other in neighbours[name]
                                                   if not kept_name(other))))
            if points:
                anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                if anchors.get(name) != anchor:
                    anchors[name], moved = anchor, True
        if not moved:
            break

    pattern = re.compile(rf"^{re.escape(settings['prefix'])}g(\d+)_([a-z0-9]+)_(\d+)$")
    free = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        found = pattern.match(name)
        if found:
            free[found.group(2)].append((name, (x + masters[master][0] / 2, y + masters[master][1] / 2)))
    reach = settings["reach"]

    # Own kind first, by assignment
    options = {name: next((choice for key, choice in STAND_INS if re.search(key, master)), [])
               for name, master in added.items()}
    laid = {}
    by_kind = collections.defaultdict(list)
    for name in added:
        if name in anchors and options[name] and len(options[name][0]) == 1:
            by_kind[options[name][0][0]].append((name, anchors[name]))
    for kind, cells in by_kind.items():
        for name, spare in assign(cells, free[kind], reach).items():
            laid[name] = [spare]
            free[kind].remove(spare)

    # Substitutes, nearest spares within reach, the most constrained cell first
    def lay(name, option):
        picks = []
        for kind in option:
            spares = [spare for spare in free[kind] if spare not in picks
                      and distance(spare[1], anchors[name]) <= reach]
            if not spares:
                return False
            picks.append(min(spares, key=lambda spare: distance(spare[1], anchors[name])))
        for kind, spare in zip(option, picks):
            free[kind].remove(spare)
        laid[name] = picks
        return True

    waiting = sorted((name for name in added if name in anchors and name not in laid),
                     key=lambda name: (len(options[name]), name))
    for name in waiting:
        any(lay(name, option) for option in options[name])

    # Wires of each laid cell: its output to the farthest load, each
    # input from the nearest placed cell of its net
    def place_of(other):
        if other in laid:
            return laid[other][0][1]
        if kept_name(other):
            return places.get(plain_name(other))
        return None

    rows = []
    used = collections.Counter()
    groups = set()
    for name, spares in sorted(laid.items()):
        inputs = masters[added[name]][2]
        output_wire = 0.0
        input_wires = []
        for pin, net, others in links[name]:
            points = [point for point in map(place_of, others) if point]
            if not points:
                continue
            if pin in inputs:
                input_wires.append(min(distance(spare[1], point) for point in points for spare in spares))
            else:
                output_wire = max(output_wire, max(distance(spares[-1][1], point) for point in points))
        judged = max(distance(spare[1], anchors[name]) for spare in spares)
        rows.append((name, added[name], [spare[0] for spare in spares], judged, output_wire, input_wires))
        for spare in spares:
            used[pattern.match(spare[0]).group(2)] += 1
            groups.add(int(pattern.match(spare[0]).group(1)))

    print(f"  {'cell':30s} {'master':22s} {'spares':44s} {'anchor':>7s} {'output':>7s} {'inputs (um)'}")
    for name, master, spares, judged, output_wire, input_wires in rows:
        print(f"  {name:30s} {master:22s} {' '.join(spares):44s} {judged:7.1f} {output_wire:7.1f} "
              f"{' '.join(f'{wire:.1f}' for wire in input_wires)}")
    missed = [name for name in anchors if name not in laid]
    all_inputs = sorted(wire for row in rows for wire in row[5])
    median = all_inputs[len(all_inputs) // 2] if all_inputs else 0.0
    print(f"spare_check: change of {len(added)} cells, {len(anchors)} anchored, {len(rows)} laid within "
          f"{reach:.1f} um of their anchors in {len(groups)} groups, using {dict(sorted(used.items()))}")
    print(f"spare_check: largest anchor distance {max((r[3] for r in rows), default=0):.1f} um, "
          f"output wire {max((r[4] for r in rows), default=0):.1f} um, input wire "
          f"{max(all_inputs, default=0):.1f} um (median {median:.1f} um)")
    # A cell with no kept cell near it, such as a hold buffer before an
    # SRAM pin, has no place on this layout and is listed, not judged
    for name in sorted(set(added) - set(anchors)):
        print(f"spare_check: {name} ({added[name]}) has no kept cell near it, not judged")
    for name in missed:
        print(f"spare_check: FAIL {name} ({added[name]}) finds no spare within reach")
    return not missed


# ---------------------------------------------------------------
#  Self-test
# ---------------------------------------------------------------
# Two copies of the DEF must fail: one without the group nearest the
# farthest function cell, one with a gate of a group swapped
def selftest(level, def_path, settings, masters, physical, folder):
    text = open(def_path).read()
    prefix = re.escape(settings["prefix"])
    numbers = sorted(set(int(n) for n in re.findall(rf"^\s*- {prefix}g(\d+)_", text, re.M)))
    if len(numbers) < 2:
        print("spare_check: selftest needs a DEF with spare groups")
        return False
    os.makedirs(folder, exist_ok=True)
    middle = numbers[len(numbers) // 2]

    dropped = re.sub(rf"^\s*- {prefix}g{middle:03d}_[^;]*;\n", "", text, flags=re.M)
    dropped_path = os.path.join(folder, f"{level}_dropped.def")
    open(dropped_path, "w").write(dropped)

    kinds = list(settings["content"])
    first, second = kinds[1], kinds[2]
    swapped = re.sub(
        rf"^(\s*- {prefix}g{numbers[0]:03d}_{first}_1 )(\S+)",
        lambda match: match.group(1) + settings["content"][second][0], text, count=1, flags=re.M)
    swapped_path = os.path.join(folder, f"{level}_swapped.def")
    open(swapped_path, "w").write(swapped)

    failed = 0
    for path, what in ((dropped_path, f"group g{middle:03d} removed"),
                       (swapped_path, f"g{numbers[0]:03d}_{first}_1 made a {second}")):
        _, faults, _ = run(level, path, settings, masters, physical, quiet=True)
        print(f"spare_check: selftest {what}: {'caught' if faults else 'NOT caught'}")
        failed += bool(faults)
    print(f"spare_check: selftest {failed} passed, {2 - failed} failed")
    return failed == 2


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a placed or routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", help="level settings, default flow/LEVEL.tcl")
    parser.add_argument("--tech-dir", default=os.path.join(REPO, "build/tech"))
    parser.add_argument("--cover", nargs=2, metavar=("START_DEF", "CHANGE_DEF"),
                        help="lay the cells that CHANGE_DEF adds to START_DEF onto the spares")
    parser.add_argument("--reach", type=float, help="cover within this reach (um) instead of the plan's")
    parser.add_argument("--selftest", metavar="FOLDER", help="bad copies go here and must fail")
    args = parser.parse_args()

    settings = read_settings(args.settings or os.path.join(REPO, "flow", f"{args.level}.tcl"))
    if args.reach:
        settings["reach"] = args.reach
    masters, physical = read_lefs(args.tech_dir)
    if args.selftest:
        sys.exit(0 if selftest(args.level, args.def_path, settings, masters, physical, args.selftest) else 1)
    _, faults, components = run(args.level, args.def_path, settings, masters, physical)
    if args.cover and not cover(*args.cover, settings, masters, args.def_path, components):
        faults.append("change not covered")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
