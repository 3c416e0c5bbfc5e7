#!/usr/bin/env python3
# ==============================================================
#  scan_shift_sim.py   shift-mode simulation through every scan chain
# ==============================================================

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

LEVELS = {"knn_search": 8, "knn_engine": 40}
REGISTER_CHAINS = {"knn_engine": [7]}
PARTITION = "knn_search"
SHIFT_PERIOD_PS = 10000
CLOCK_TO_OUTPUT_PS = 20
THREADS = int(os.environ.get("CHECK_THREADS", "4"))

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


class Failure(Exception):
    pass


# ---------------------------------------------------------------
#  Port directions of cells and macros
# ---------------------------------------------------------------
def read_cell_ports():
    ports = {}
    for name in CELL_FILES:
        text = open(os.path.join(CELL_DIR, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            module, body = match.group(1), match.group(3)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = (kind, 1)
            ports[module] = directions
    return ports


def read_macro_ports():
    ports = {}
    for path in sorted(glob.glob(os.path.join(REPO, "sim/macros/*.sv"))):
        text = open(path).read()
        match = re.search(r"^module\s+(\w+)", text, re.M)
        if not match:
            continue
        directions = {}
        for kind, high, low, pin in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            directions[pin] = (kind, width)
        ports[match.group(1)] = directions
    return ports


# ---------------------------------------------------------------
#  DEF reading
# ---------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_bit(pin):
    """Bus bit of a pin name written with bare brackets, else None."""
    match = re.match(r"^(.*[^\\])\[(\d+)\]$", pin)
    if match:
        return unescape(match.group(1)), int(match.group(2))
    return unescape(pin), None


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


class Design:
    """Instances, ports and nets of one level, as read from its DEF."""

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.port_net = {}

        for statement in def_section(text, "COMPONENTS").split(";"):
            tokens = statement.split()
            if len(tokens) >= 3 and tokens[0] == "-":
                instance = unescape(tokens[1])
                self.masters[instance] = tokens[2]
                self.pins[instance] = {}

        for statement in def_section(text, "PINS").split(";"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            name = tokens[1]
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
            direction = tokens[tokens.index("DIRECTION") + 1].lower() if "DIRECTION" in tokens else "input"
            base, bit = split_bit(name)
            self.ports[(base, bit)] = direction
            if net is not None:
                self.port_net[(base, bit)] = unescape(net)

        for statement in def_section(text, "NETS").split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            head = statement.split("+")[0]
            net = unescape(head.split()[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    continue
                self.pins[unescape(instance)][pin] = net

    def bus_widths(self):
        widths = {}
        for base, bit in self.ports:
            widths[base] = max(widths.get(base, 0), bit + 1 if bit is not None else 0)
        return widths


# ---------------------------------------------------------------
#  Connectivity and chain tracing
# ---------------------------------------------------------------
class Level:
    def __init__(self, design, cell_ports, macro_ports, blocks):
        self.design = design
        self.cell_ports = cell_ports
        self.macro_ports = macro_ports
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for instance, pins in design.pins.items():
            master = design.masters[instance]
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    self.drivers[net] = (instance, pin)
        self.input_ports = {}
        for (base, bit), direction in design.ports.items():
            net = design.port_net.get((base, bit))
            if direction == "input" and net is not None:
                self.input_ports[net] = base
        self.output_ports = {}
        for (base, bit), direction in design.ports.items():
            net = design.port_net.get((base, bit))
            if direction == "output" and net is not None:
                self.output_ports.setdefault(net, []).append((base, bit))

    def direction(self, master, pin):
        base, _ = split_bit(pin)
        twin = rvt_twin(master)
        if twin in self.cell_ports:
            return self.cell_ports[twin].get(pin, ("input", 1))[0]
        if master in self.macro_ports:
            return self.macro_ports[master].get(base, ("input", 1))[0]
        if master in self.blocks:
            for (port, bit), direction in self.blocks[master].design.ports.items():
                if port == base:
                    return direction
        return "input"

    def successors(self, net):
        """Scan loads reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for base, bit in self.output_ports.get(net, []):
                if base == "scan_out":
                    found.append(("port", bit, parity, None))
            for instance, pin in self.loads.get(net, []):
                master = self.design.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity, None))
                elif master in self.blocks and split_bit(pin)[0] == "scan_in":
                    found.append(("block", instance, parity, split_bit(pin)[1]))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.design.pins[instance].get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def clock_root(self, instance, pin):
        """Clock port that reaches a clock pin through buffers and clock gates."""
        net = self.design.pins[instance].get(pin)
        for _ in range(32):
            if net is None:
                return "none"
            if net in self.input_ports:
                return self.input_ports[net]
            if net not in self.drivers:
                return "none"
            driver, _ = self.drivers[net]
            master = self.design.masters[driver]
            if master.startswith("ICG"):
                net = self.design.pins[driver].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.design.pins[driver].get("A")
            else:
                return "logic"
        return "none"

    def crossing_source(self, instance):
        """Clock of the register that feeds a flop's D, where it differs."""
        net = self.design.pins[instance].get("D")
        for _ in range(8):
            if net is None or net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            master = self.design.masters[driver]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.design.pins[driver].get("A")
                continue
            if SEQUENTIAL.match(master):
                source = self.clock_root(driver, "CLK")
                return source if source != self.clock_root(instance, "CLK") else None
            return None
        return None

    def scan_flops(self):
        return [name for name, master in self.design.masters.items() if SCAN_FLOP.match(master)]

    def trace(self, sub_chains):
        """Chains from scan_in[i] to scan_out[i]: members, length and parity."""
        chains = []
        used = set()
        for index in range(LEVELS[self.design.name]):
            chain = {"index": index, "members": [], "length": 0, "parity": 0, "broken": None,
                     "clocks": set()}
            try:
                self.trace_chain(chain, used, sub_chains)
            except Failure as failure:
                chain["broken"] = str(failure)
            chains.append(chain)
        left = set(self.scan_flops()) - used
        if left:
            raise Failure("%s: %d scan flops on no chain, for example %s" %
                          (self.design.name, len(left), sorted(left)[0]))
        return chains

    def trace_chain(self, chain, used, sub_chains):
        index = chain["index"]
        members = chain["members"]
        net = self.design.port_net.get(("scan_in", index))
        if net is None:
            raise Failure("scan_in[%d] is not connected" % index)
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = members[-1] if members else "scan_in[%d]" % index
                raise Failure("%d scan loads after %s" % (len(found), where))
            kind, target, path_parity, bit = found[0]
            chain["parity"] ^= path_parity
            if kind == "port":
                if target != index:
                    raise Failure("ends on scan_out[%d]" % target)
                last = members[-1] if members else None
                if last in self.design.masters and self.crossing_source(last):
                    raise Failure("ends on %s, which samples %s" % (last, self.crossing_source(last)))
                return
            if kind == "flop":
                if target in used:
                    raise Failure("passes %s twice" % target)
                used.add(target)
                members.append(target)
                chain["clocks"].add(self.clock_root(target, "CLK"))
                chain["length"] += 1
                chain["parity"] ^= 1
                net = self.design.pins[target].get("QN")
            else:
                sub_length, sub_parity, sub_broken = sub_chains[self.design.masters[target]][bit]
                members.append("%s/chain%d" % (target, bit))
                if sub_broken:
                    raise Failure("%s chain %d is broken" % (target, bit))
                chain["length"] += sub_length
                chain["parity"] ^= sub_parity
                chain["clocks"].add(self.clock_root(target, "clk_core"))
                net = self.design.pins[target].get("scan_out[%d]" % bit)
            if net is None:
                raise Failure("%s drives no net" % members[-1])


def rvt_twin(master):
    return re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", master)


# ---------------------------------------------------------------
#  Netlist writing
# ---------------------------------------------------------------
def escaped(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_module(level, handle):
    design = level.design
    net_ids = {}

    def net_name(net):
        if net not in net_ids:
            net_ids[net] = "n%d" % len(net_ids)
        return net_ids[net]

    widths = design.bus_widths()
    bases = sorted({base for base, _ in design.ports})
    handle.write("module %s (%s);\n" % (design.name, ", ".join(bases)))
    for base in bases:
        direction = next(d for (b, _), d in design.ports.items() if b == base)
        span = "[%d:0] " % (widths[base] - 1) if widths[base] else ""
        handle.write("  %s %s%s;\n" % (direction, span, base))

    body = []
    for (base, bit), direction in sorted(design.ports.items(), key=lambda item: (item[0][0], item[0][1] or 0)):
        net = design.port_net.get((base, bit))
        if net is None:
            continue
        port = base if bit is None else "%s[%d]" % (base, bit)
        if direction == "input":
            body.append("  assign %s = %s;\n" % (net_name(net), port))
        else:
            body.append("  assign %s = %s;\n" % (port, net_name(net)))

    unused = 0
    for instance in sorted(design.masters):
        master = design.masters[instance]
        pins = design.pins[instance]
        twin = rvt_twin(master)
        if twin not in level.cell_ports and master not in level.macro_ports and master not in level.blocks:
            if pins:
                raise Failure("%s: no model for %s (%s)" % (design.name, master, instance))
            continue
        if twin in level.cell_ports and not level.cell_ports[twin]:
            continue
        scalars = {}
        buses = {}
        for pin, net in pins.items():
            base, bit = split_bit(pin)
            if bit is None:
                scalars[base] = net_name(net)
            else:
                buses.setdefault(base, {})[bit] = net_name(net)
        connections = ["    .%s(%s)" % (pin, net) for pin, net in sorted(scalars.items())]
        for base, bits in sorted(buses.items()):
            if master in level.macro_ports:
                width = level.macro_ports[master][base][1]
            else:
                width = level.blocks[master].design.bus_widths()[base]
            parts = []
            for bit in range(width - 1, -1, -1):
                if bit in bits:
                    parts.append(bits[bit])
                else:
                    parts.append("open%d" % unused)
                    unused += 1
            connections.append("    .%s({%s})" % (base, ", ".join(parts)))
        body.append("  %s %s(\n%s\n  );\n" % (master, escaped(instance), ",\n".join(connections)))

    for name in list(net_ids.values()) + ["open%d" % index for index in range(unused)]:
        handle.write("  wire %s;\n" % name)
    handle.writelines(body)
    handle.write("endmodule\n\n")


def level_masters(levels):
    return {master for level in levels for master in level.design.masters.values()}


def write_lvt_wrappers(masters, cell_ports, handle):
    for master in sorted(m for m in masters if m.endswith("_ASAP7_75t_L")):
        twin = rvt_twin(master)
        pins = cell_ports.get(twin)
        if not pins:
            continue
        names = list(pins)
        handle.write("module %s (%s);\n" % (master, ", ".join(names)))
        for pin in names:
            handle.write("  %s %s;\n" % (pins[pin][0], pin))
        handle.write("  %s u_cell (%s);\n" % (twin, ", ".join(".%s(%s)" % (pin, pin) for pin in names)))
        handle.write("endmodule\n\n")


# Zero-delay cells let a chain race through two flops in one edge when
# their clocks pass different numbers of gates, so every flop gets a
# small clock-to-output delay.
def write_sdf(masters, path):
    sequential = {rvt_twin(m) for m in masters if SEQUENTIAL.match(m)}
    with open(path, "w") as handle:
        handle.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (TIMESCALE 1ps)\n')
        for master in sorted(sequential):
            handle.write('  (CELL (CELLTYPE "%s") (INSTANCE *)\n' % master)
            handle.write("    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (%d) (%d)))))\n" %
                         (CLOCK_TO_OUTPUT_PS, CLOCK_TO_OUTPUT_PS))
        handle.write(")\n")


# ---------------------------------------------------------------
#  Patterns and testbench
# ---------------------------------------------------------------
# Each chain gets a header with its own index, a single 1 that walks
# through every flop, then 0011 repeated past the longest chain.
def chain_pattern(index, longest):
    header = [1, 1, 0] + [(index >> bit) & 1 for bit in range(7, -1, -1)] + [0, 1, 1, 0, 0]
    walking = [1] + [0] * (longest + 1)
    pairs = [0, 0, 1, 1] * ((longest + 19) // 4)
    return header + walking + pairs


def write_bench(level, patterns, cycles, bench_path, pattern_path):
    design = level.design
    count = len(patterns)
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0
                    for chain in range(count - 1, -1, -1)]
            handle.write("".join(str(bit) for bit in bits) + "\n")

    connections = []
    for base in sorted({base for base, _ in design.ports}):
        direction = next(d for (b, _), d in design.ports.items() if b == base)
        if base == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif base == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(".%s()" % base)
        elif base.startswith("clk"):
            connections.append(".%s(clk)" % base)
        elif base.startswith("rst") or base in ("scan_en", "test_mode"):
            connections.append(".%s('1)" % base)
        else:
            connections.append(".%s('0)" % base)

    with open(bench_path, "w") as handle:
        handle.write("""// ==============================================================
//  scan_shift_tb.sv   generated shift-mode bench of %(top)s
// ==============================================================

module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic             clk = 1'b0;
  logic [%(high)d:0]      scan_in = '0;
  wire  [%(high)d:0]      scan_out;
  logic [%(high)d:0]      pattern [%(cycles)d];

  always #%(half)d clk = ~clk;

  %(top)s dut (
    %(connections)s
  );

  // Read out and drive at the falling edge, half a period from either
  // rising edge
  initial begin
    $sdf_annotate("%(sdf)s", dut);
    $readmemb("%(patterns)s", pattern);
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      @(negedge clk);
      $display("SHIFT %%0d %%b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end

endmodule
""" % {"top": design.name, "high": count - 1, "cycles": cycles, "half": SHIFT_PERIOD_PS // 2,
            "connections": ",\n    ".join(connections),
            "sdf": os.path.join(os.path.dirname(bench_path), "cells.sdf"),
            "patterns": pattern_path})


# ---------------------------------------------------------------
#  Simulation and comparison
# ---------------------------------------------------------------
def simulator():
    command = os.environ.get("SIM")
    if not command:
        command = subprocess.run(
            ["make", "-s", "--no-print-directory", "-C", REPO, "-f", "tools/tools.mk", "-f", "-", "print-sim"],
            input="print-sim:\n\t@echo $(SIM)\n", capture_output=True, text=True).stdout.strip()
    if not command:
        raise Failure("no simulator command")
    return shlex.split(command)


def simulate(folder, top_level, levels, cell_ports):
    # The simulator runs inside the folder, so every path is absolute
    folder = os.path.abspath(folder)
    netlist = os.path.join(folder, "netlist.v")
    with open(netlist, "w") as handle:
        for level in levels:
            write_module(level, handle)
    wrappers = os.path.join(folder, "lvt_cells.v")
    with open(wrappers, "w") as handle:
        write_lvt_wrappers(level_masters(levels), cell_ports, handle)
    write_sdf(level_masters(levels), os.path.join(folder, "cells.sdf"))

    with open(os.path.join(folder, "files.f"), "w") as handle:
        for name in CELL_FILES:
            handle.write("-v %s\n" % os.path.join(CELL_DIR, name))
        for path in sorted(glob.glob(os.path.join(REPO, "sim/macros/*.sv"))):
            handle.write("%s\n" % path)
        handle.write("%s\n%s\n%s\n" % (wrappers, netlist, os.path.join(folder, "scan_shift_tb.sv")))

    command = simulator() + [str(THREADS), "scan_shift_tb", os.path.join(folder, "files.f")]
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    outputs = {}
    for line in open(log):
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
    if result.returncode != 0 or not outputs:
        tail = "".join(open(log).readlines()[-15:])
        raise Failure("the simulation of %s failed, see %s\n%s" % (top_level.design.name, log, tail))
    return outputs


def measured_shift(seen, pattern, cycles):
    """Shift and polarity at which the scan output repeats the pattern."""
    for shift in range(cycles - len(pattern) + 1):
        for parity in (0, 1):
            if all(seen[shift + step] == str(bit ^ parity) for step, bit in enumerate(pattern)):
                return shift, parity
    return None, None


def compare(chains, patterns, outputs, cycles):
    count = len(chains)
    results = []
    for chain in chains:
        index = chain["index"]
        seen = [outputs.get(cycle, "x" * count)[count - 1 - index] for cycle in range(cycles)]
        pattern = patterns[index]
        expected = [str(bit ^ chain["parity"]) for bit in pattern]
        actual = seen[chain["length"]:chain["length"] + len(pattern)]
        mismatches = sum(1 for a, b in zip(actual, expected) if a != b) + len(expected) - len(actual)
        shift, parity = measured_shift(seen, pattern, cycles)
        results.append({"index": index, "length": chain["length"], "parity": chain["parity"],
                        "measured": shift, "measured_parity": parity, "mismatches": mismatches,
                        "broken": chain["broken"], "clocks": sorted(chain["clocks"])})
    return results


# ---------------------------------------------------------------
#  Flow chain report
# ---------------------------------------------------------------
def flow_report(design):
    """Chain lengths from the stitch stage's log, or from the spare
    stage's, which links spare flops into the chains after it."""
    logs = os.path.join(os.path.dirname(design.path), "logs")
    log = os.path.join(logs, "5_spares.log")
    if not os.path.exists(log):
        log = os.path.join(logs, "5_scan_stitch.log")
    lengths = {}
    if os.path.exists(log):
        for line in open(log):
            match = re.match(r"^scan: chain\s+(\d+)\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return log, lengths


# ---------------------------------------------------------------
#  Main
# ---------------------------------------------------------------
# The latest stage from the stitch on, unless it is older than the
# stitch and so left from an earlier run
def latest_def(level):
    stitched = os.path.join(REPO, "build", level, "5_scan_stitch.def")
    if not os.path.exists(stitched):
        return None
    candidates = []
    for path in glob.glob(os.path.join(REPO, "build", level, "*.def")):
        match = re.match(r"^(\d+)_", os.path.basename(path))
        if match and int(match.group(1)) >= 5 and os.path.getmtime(path) >= os.path.getmtime(stitched):
            candidates.append((int(match.group(1)), path))
    return max(candidates)[1]


def load_levels(partition_def, engine_def):
    cell_ports = read_cell_ports()
    macro_ports = read_macro_ports()
    partition = Level(Design(partition_def), cell_ports, macro_ports, {})
    levels = [partition]
    if engine_def:
        levels.append(Level(Design(engine_def), cell_ports, macro_ports, {PARTITION: partition}))
    return cell_ports, levels


def trace_levels(levels):
    traced = {}
    sub_chains = {}
    for level in levels:
        chains = level.trace(sub_chains)
        traced[level.design.name] = chains
        sub_chains[level.design.name] = [(chain["length"], chain["parity"], chain["broken"]) for chain in chains]
    return traced


def run_level(folder, top_level, levels, chains, cell_ports):
    os.makedirs(folder, exist_ok=True)
    longest = max(chain["length"] for chain in chains if not chain["broken"]) if any(
        not chain["broken"] for chain in chains) else 1
    patterns = [chain_pattern(chain["index"], longest) for chain in chains]
    cycles = longest + max(len(pattern) for pattern in patterns) + 4
    write_bench(top_level, patterns, cycles, os.path.join(folder, "scan_shift_tb.sv"),
                os.path.join(folder, "patterns.mem"))
    outputs = simulate(folder, top_level, levels, cell_ports)
    return compare(chains, patterns, outputs, cycles)


def report(name, results, flow_lengths):
    failed = 0
    print("scan_shift: %s, %d chains" % (name, len(results)))
    print("  chain  length  inverts  measured  flow log  clock       result")
    for result in results:
        flow = flow_lengths.get(result["index"])
        clock = "clk_reg" if result["index"] in REGISTER_CHAINS.get(name, []) else "clk_core"
        if result["broken"]:
            verdict = "BROKEN, %s" % result["broken"]
        elif result["clocks"] != [clock]:
            verdict = "WRONG CLOCK, %s instead of %s" % (" and ".join(result["clocks"]), clock)
        elif result["mismatches"] or result["measured"] != result["length"]:
            verdict = "MISMATCH, %d bits wrong" % result["mismatches"]
        elif flow is not None and flow != result["length"]:
            verdict = "MISMATCH, the flow log gives %d flops" % flow
        else:
            verdict = "ok"
        failed += 0 if verdict == "ok" else 1
        print("  %5d  %6s  %7s  %8s  %8s  %-10s  %s" % (
            result["index"], "-" if result["broken"] else result["length"],
            "-" if result["broken"] else "yes" if result["parity"] else "no",
            "-" if result["measured"] is None else result["measured"],
            "-" if flow is None else flow, "/".join(result["clocks"]) or "-", verdict))
    return failed


def check(args, partition_def, engine_def, mutate=None):
    cell_ports, levels = load_levels(partition_def, engine_def)
    traced = trace_levels(levels)
    if mutate:
        mutate(levels, traced)

    failed = 0
    chains = 0
    runs = [(levels[0], levels[:1])]
    if engine_def:
        runs.append((levels[1], levels))
    for top_level, used in runs:
        name = top_level.design.name
        results = run_level(os.path.join(args.build, name), top_level, used, traced[name], cell_ports)
        _, flow_lengths = flow_report(top_level.design)
        failed += report(name, results, flow_lengths)
        chains += len(results)
        flops = len(top_level.scan_flops())
        print("  %d scan flops in %s, flow log %s" % (
            flops, os.path.relpath(top_level.design.path, REPO), "read" if flow_lengths else "not found"))
        others = {}
        for master in top_level.design.masters.values():
            if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master):
                others[master] = others.get(master, 0) + 1
        for master, count in sorted(others.items()):
            print("  %d %s left off the chains" % (count, master))
    return chains, failed


# The self-test swaps the scan inputs of two flops of chain 0 in a copy
# of the partition and expects the chains read from the good netlist
# to fail.
def swap_two(levels, traced):
    design = levels[0].design
    members = traced[design.name][0]["members"]
    first, second = members[len(members) // 3], members[2 * len(members) // 3]
    pins = design.pins
    pins[first]["SI"], pins[second]["SI"] = pins[second]["SI"], pins[first]["SI"]
    print("scan_shift selftest: scan inputs of %s and %s swapped" % (first, second))


def main():
    parser = argparse.ArgumentParser(description="Shift-mode simulation of every scan chain.")
    parser.add_argument("--partition", help="stitched partition DEF")
    parser.add_argument("--engine", help="stitched engine DEF")
    parser.add_argument("--build", default=os.path.join(REPO, "build/checks/scan_shift"))
    parser.add_argument("--selftest", action="store_true", help="expect a copy with swapped scan inputs to fail")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    partition_def = args.partition or latest_def("knn_search")
    engine_def = args.engine or latest_def("knn_engine")
    if not partition_def:
        print("scan_shift: FAIL, no stitched partition DEF in build/knn_search")
        return 1
    if args.selftest:
        engine_def = None
    elif not engine_def:
        print("scan_shift: FAIL, no stitched engine DEF in build/knn_engine")
        return 1

    try:
        if args.selftest:
            os.makedirs(args.build, exist_ok=True)
            args.build = tempfile.mkdtemp(prefix="selftest_", dir=args.build)
            _, failed = check(args, partition_def, None, mutate=swap_two)
            shutil.rmtree(args.build, ignore_errors=True)
            if failed:
                print("scan_shift selftest: PASS, the swapped copy failed on %d chains" % failed)
                return 0
            print("scan_shift selftest: FAIL, the swapped copy passed")
            return 1
        chains, failed = check(args, partition_def, engine_def)
    except Failure as failure:
        print("scan_shift: FAIL, %s" % failure)
        return 1

    print("scan_shift: %s" % ("PASS" if failed == 0 else "FAIL"))
    print("scan_shift: %d passed, %d failed" % (chains - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
