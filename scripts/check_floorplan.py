#!/usr/bin/env python3
# ==============================================================
#  check_floorplan.py   placed design against floorplan and scan targets
# ==============================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEGAL_ORIENTS = {"N", "FN", "S", "FS"}          # R0, MY, R180, MX
UTILIZATION_TOLERANCE = 2.0                     # points above the start
LEVEL_TOLERANCE = 0.5                           # um

# ---------------------------------------------------------------
#  Settings
# ---------------------------------------------------------------


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_port_groups(path):
    text = Path(path).read_text()
    match = re.search(r"set port_groups \{(.*?)\n\}", text, re.S)
    groups = {}
    for line in match.group(1).strip().splitlines():
        name, patterns = line.split(None, 1)
        groups[name] = patterns.strip("{} ").split()
    return groups


# ---------------------------------------------------------------
#  LEF and DEF
# ---------------------------------------------------------------


def manifest_lefs(tech_dir):
    manifest = Path(tech_dir) / "manifest.tcl"
    if not manifest.exists():
        files = [KIT / "lef/asap7_tech_1x_201209.lef",
                 KIT / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
                 KIT / "lef/asap7sc7p5t_28_L_1x_220121a.lef"]
        return [str(path) for path in files + sorted((KIT / "lef").glob("fake*.lef"))]
    values = {}
    for line in manifest.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values["cell_lefs"] + values["macro_lefs"]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))

    components = section(text, "COMPONENTS")
    for statement in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / dbu, float(y) / dbu, orient)

    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\w+)", statement)
        place = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"USE\s+(\w+)", statement)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else "",
            "xy": (float(place.group(1)) / dbu, float(place.group(2)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    for statement in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            design["nets"][match.group(1)] = [
                (inst, plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return design


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------
#  Checks
# ---------------------------------------------------------------


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.misses = []
        self.passes = []

    def expect(self, ok, what):
        (self.passes if ok else self.misses).append(what)

    def box(self, name):
        master, x, y, orient = self.design["components"][name]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def blocks(self):
        if not hasattr(self, "block_names"):
            self.block_names = [
                name for name, (master, *_rest) in self.design["components"].items()
                if self.masters.get(master, {}).get("class", "").startswith("BLOCK")]
        return self.block_names

    def core(self):
        margin = self.settings["core_margin"]
        x0, y0, x1, y1 = self.design["die"]
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def utilization(self, level):
        used = 0.0
        for master, *_rest in self.design["components"].values():
            kind = self.masters.get(master, {}).get("class", "")
            if kind.startswith("CORE SPACER"):
                continue
            width, height = self.masters.get(master, {}).get("size", (0.0, 0.0))
            used += width * height
        x0, y0, x1, y1 = self.core()
        percent = 100.0 * used / ((x1 - x0) * (y1 - y0))
        target = self.settings.get("start_utilization")
        if target is None:
            self.expect(percent < 100.0, f"utilization {percent:.1f}% under 100%")
            return
        low = 100.0 * target
        self.expect(low - UTILIZATION_TOLERANCE <= percent <= low + UTILIZATION_TOLERANCE,
                    f"utilization {percent:.1f}% within {UTILIZATION_TOLERANCE} points of {low:.0f}%")

    def orientation(self):
        for name in self.blocks():
            orient = self.design["components"][name][3]
            self.expect(orient in LEGAL_ORIENTS, f"macro {plain(name)} in {orient}, M4 pins horizontal")

    def halos(self):
        halo = self.settings["macro_halo"] - 0.01
        blocks = [self.box(name) for name in self.blocks()]
        intruders = []
        for name, (master, *_rest) in self.design["components"].items():
            if name in self.blocks() or master not in self.masters:
                continue
            x0, y0, x1, y1 = self.box(name)
            for bx0, by0, bx1, by1 in blocks:
                if x0 < bx1 + halo and x1 > bx0 - halo and y0 < by1 + halo and y1 > by0 - halo:
                    intruders.append(plain(name))
                    break
        self.expect(not intruders, f"no cell within the {halo + 0.01:.2f} um halo of a macro"
                    + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))

    def pin_channels(self):
        # The pin edge of every SRAM (east when mirrored) must face rows
        # long enough for taps, and a partner SRAM across the set channel
        halo = self.settings["macro_halo"]
        channel = self.settings.get("pin_channel")
        boxes = {name: self.box(name) for name in self.blocks()}
        for name in self.blocks():
            if not self.design["components"][name][0].startswith("fake"):
                continue
            x0, y0, x1, y1 = boxes[name]
            east = self.design["components"][name][3] in ("FN", "S")
            edge = x1 if east else x0
            reach = halo + 0.6
            rows = [row for row in self.design["rows"] if y0 <= row[1] < y1
                    and (edge <= row[0] <= edge + reach if east else edge - reach <= row[2] <= edge)]
            room = max((row[2] - row[0] for row in rows), default=0.0)
            facing = [other for other, (ox0, oy0, ox1, oy1) in boxes.items()
                      if other != name and oy0 < y1 and oy1 > y0
                      and self.design["components"][other][0].startswith("fake")
                      and (ox0 >= x1 - LEVEL_TOLERANCE if east else ox1 <= x0 + LEVEL_TOLERANCE)]
            gaps = {other: (boxes[other][0] - x1 if east else x0 - boxes[other][2]) for other in facing}
            partner = [other for other, gap in gaps.items() if gap < room + 2 * halo + LEVEL_TOLERANCE]
            ok = room >= self.settings["side_gap"]
            if channel and partner and self.settings.get("level") == "knn_search":
                ok = ok and abs(gaps[partner[0]] - channel) < LEVEL_TOLERANCE
            self.expect(ok, f"SRAM {plain(name)} pins face rows of {room:.2f} um"
                        + (f" and a partner {gaps[partner[0]]:.2f} um away" if partner else ""))
            if partner and east:
                self.hold_room(name, partner[0], (x1, y0, boxes[partner[0]][0], y1))

    def hold_room(self, west, east, box):
        # The channel keeps free room for the hold buffers of every input
        # of both SRAMs
        x0, y0, x1, y1 = box
        halo = self.settings["macro_halo"]
        rows = (x1 - x0 - 2 * halo) * (y1 - y0)
        used = 0.0
        for name, (master, x, y, _orient) in self.design["components"].items():
            if x0 <= x < x1 and y0 <= y < y1 and master in self.masters:
                width, height = self.masters[master]["size"]
                used += width * height
        inputs = 0
        for name in (west, east):
            pins = self.masters[self.design["components"][name][0]]["pins"]
            inputs += sum(1 for pin, kind in pins.items() if kind == "INPUT" and pin != "clk")
        width, height = self.masters[self.settings["hold_buffer"]]["size"]
        reserve = inputs * self.settings["hold_buffers"] * width * height
        self.expect(rows - used >= reserve,
                    f"channel of {plain(west)} keeps {rows - used:.0f} um2 free "
                    f"for {reserve:.0f} um2 of hold buffers")

    def pin_sides(self, groups, level):
        x0, y0, x1, y1 = self.design["die"]
        signal = {name: pin for name, pin in self.design["pins"].items()
                  if pin["use"] == "SIGNAL" and pin["xy"]}

        def members(patterns):
            return [name for name in signal
                    if any(re.fullmatch(p.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name))
                           or re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]

        if level == "knn_search":
            east = [name for name, pin in signal.items() if abs(pin["xy"][0] - x1) > LEVEL_TOLERANCE]
            self.expect(not east, "every port on the east edge"
                        + (f" ({len(east)} not, first {east[0]})" if east else ""))
            heights = {group: [signal[name]["xy"][1] for name in members(patterns)]
                       for group, patterns in groups.items()}
            order = ["north", "middle", "south"]
            for upper, lower in zip(order, order[1:]):
                ok = heights[upper] and heights[lower] and min(heights[upper]) > max(heights[lower])
                self.expect(bool(ok), f"{upper} ports above {lower} ports")
        else:
            for group, patterns in groups.items():
                edge = y1 if group == "north" else y0
                names = members(patterns)
                off = [name for name in names if abs(signal[name]["xy"][1] - edge) > LEVEL_TOLERANCE]
                self.expect(names and not off, f"{group} ports on the {group} edge"
                            + (f" ({len(off)} not, first {off[0]})" if off else ""))
            clock = signal.get("clk_core")
            middle = (x0 + x1) / 2.0
            self.expect(clock is not None and abs(clock["xy"][0] - middle) < 0.1 * (x1 - x0)
                        and abs(clock["xy"][1] - y1) < LEVEL_TOLERANCE,
                        "clk_core at the middle of the north edge")

    def routing_layers(self, limits):
        top = self.settings["top_layer"]
        signal_top = str(self.settings["signal_layers"]).split("-")[-1]
        self.expect(signal_top == top, f"signal layers end on the top layer {top}")
        limit = limits.get("routing", {}).get("top_layer")
        self.expect(limit == top, f"top layer {top} is the sign-off limit's ({limit})")

        def number(layer):
            return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0

        high = [name for name, pin in self.design["pins"].items()
                if pin["use"] == "SIGNAL" and number(pin["layer"]) > number(top)]
        self.expect(not high, f"no signal pin above {top}"
                    + (f" ({len(high)}, first {high[0]})" if high else ""))
        supply = [pin["layer"] for pin in self.design["pins"].values()
                  if pin["use"] in ("POWER", "GROUND")]
        wanted = self.settings["supply_pin_layer"]
        self.expect(supply and all(layer == wanted for layer in supply),
                    f"supply pins on {wanted} ({sorted(set(supply))})")

    def crossing_layer(self, abstract):
        # The engine's wires to the outer partitions run over the inner
        # ones, so the partition view must leave that layer free
        layer = self.settings["crossing_layer"]
        used = re.findall(rf"^\s*LAYER {layer} ;", Path(abstract).read_text(), re.M)
        self.expect(not used, f"partition view leaves {layer} free for the crossing wires")

    def chains(self, expected):
        nets = self.design["nets"]
        components = self.design["components"]
        net_of = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net

        def master_of(inst):
            return self.masters.get(components.get(inst, ("",))[0], {})

        # Repair may have put buffers or inverter pairs into a chain, so
        # the next stop is searched through them
        def next_stop(net, index, seen):
            queue = [net]
            visited = {net}
            stops = []
            while queue:
                current = queue.pop(0)
                for inst, pin in nets.get(current, []):
                    if (inst, pin) == ("PIN", f"scan_out[{index}]"):
                        return ("end", None)
                    master = master_of(inst)
                    if pin == "SI" and inst not in seen:
                        stops.append((inst, "QN"))
                    elif master.get("class", "").startswith("BLOCK") \
                            and re.fullmatch(r"scan_in\[\d+\]", pin):
                        stops.append((inst, pin.replace("scan_in", "scan_out")))
                    elif pin == "A" and master.get("pins", {}).get("Y") == "OUTPUT" \
                            and components[inst][0].startswith(("BUF", "INV")):
                        following = net_of.get((inst, "Y"))
                        if following and following not in visited:
                            visited.add(following)
                            queue.append(following)
                if stops:
                    return ("step", stops[0])
            return ("broken", None)

        found = 0
        seen = set()
        problems = []
        for index in range(int(expected)):
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            while net is not None:
                kind, stop = next_stop(net, index, seen)
                if kind == "end":
                    found += 1
                    break
                if kind == "broken":
                    problems.append(index)
                    break
                seen.add(stop[0])
                net = net_of.get(stop)
            else:
                problems.append(index)
        scan_flops = [name for name, (master, *_r) in components.items()
                      if "SI" in self.masters.get(master, {}).get("pins", {})]
        unchained = len(scan_flops) - len([name for name in seen if name in components
                                           and "SI" in master_of(name).get("pins", {})])
        self.expect(found == int(expected), f"{found} of {int(expected)} scan chains reach their output"
                    + (f" (broken: {problems[:5]})" if problems else ""))
        self.expect(unchained == 0, f"every scan flop on a chain ({unchained} not)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["knn_search", "knn_engine"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--tech-dir", default="build/tech")
    parser.add_argument("--abstract", default="build/knn_search/abstract/knn_search.lef")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if a miss is found, for a known bad case")
    args = parser.parse_args()

    settings_file = args.settings or f"flow/{args.level}.tcl"
    settings = read_settings(["flow/common.tcl", settings_file])
    settings["level"] = args.level
    groups = read_port_groups(settings_file)
    limits = tomllib.loads(Path(args.limits or f"signoff/{args.level}.limits.toml").read_text())
    lefs = manifest_lefs(args.tech_dir)
    if args.level == "knn_engine":
        lefs.append(args.abstract)
    masters = read_lef(lefs)
    design = read_def(args.def_file)

    checker = Checker(design, masters, settings)
    checker.utilization(args.level)
    checker.orientation()
    checker.halos()
    checker.pin_channels()
    checker.pin_sides(groups, args.level)
    checker.routing_layers(limits)
    chains = settings["scan_chains"]
    if args.level == "knn_engine":
        checker.crossing_layer(args.abstract)
        chains += 4 * settings["partition_chains"]
    checker.chains(chains)

    for what in checker.passes:
        print(f"pass  {what}")
    for what in checker.misses:
        print(f"MISS  {what}")
    print(f"floorplan check: {len(checker.passes)} targets met, {len(checker.misses)} missed")
    failed = bool(checker.misses)
    if args.expect_fail:
        print("a miss was expected" + (" and found" if failed else ", none found"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
