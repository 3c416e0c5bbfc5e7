#!/usr/bin/env python3
# ==============================================================
#  port_reset_sim.py   timed port handshake sweeps across resets
# ==============================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from netlist_sim_files import Netlist, check_levels
from scan_shift_sim import CELL_DIR, CELL_FILES, REPO, Failure, read_cell_ports, read_macro_ports, rvt_twin
from strip_sim import (PARTITION_SCOPES, derive_delay_files, read_synchronizers, write_memories, write_models,
                       write_reference)

HARNESS = os.path.join(REPO, "tests/gatesim/port_reset_tb.sv")
TOP = "port_reset_tb"
CASES = {"a": ["a.read", "a.write"], "b": ["b.origin_x", "b.status", "b.tile_cycles"],
         "c": ["c.in_ready", "c.out_valid"], "d": ["d.config", "d.start"]}
PRELOAD = 640

# The clock pins of the stages that sample a reset's assertion, and the
# synchronized resets that gate the outputs
SYNCHRONIZERS = {
    "clk_reg": ("u_reg_reset", "rst_reg_n"),
    "clk_core": ("u_core_reset", "rst_core_n"),
}
SAMPLING_STAGE = "hold1_n$_DFF_P_"
ACCESS_ACK = "u_csr.access_ack$"


# ---------------------------------------------------------------
#  Delay files
# ---------------------------------------------------------------
# Only wires, by their two pins, and unconditional arcs are kept
def plain(name):
    return name.replace("\\", "").strip()


class Delays:
    def __init__(self, path, late):
        self.path = path
        self.column = 2 if late else 0
        self.wires = {}
        self.arcs = {}
        instance = None
        conditional = False
        for line in open(path):
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) (\(\S*\)) (\(\S*\))", text)
                if match:
                    self.wires[(plain(match.group(1)), plain(match.group(2)))] = (match.group(3), match.group(4))
            elif text.startswith("(INSTANCE"):
                instance = plain(text[len("(INSTANCE"):].rstrip(")"))
            elif text.startswith("(COND"):
                conditional = True
                continue
            elif text.startswith("(IOPATH") and not conditional:
                match = re.match(r"\(IOPATH (\S+) (\S+) (\(\S*\)) (\(\S*\))", text)
                if match:
                    arc = self.arcs.setdefault((instance, match.group(1), match.group(2)), ["()", "()"])
                    for index, value in enumerate(match.groups()[2:]):
                        if value != "()":
                            arc[index] = value
            conditional = False

    def value(self, triple, what):
        fields = triple.strip("()").split(":")
        if len(fields) != 3 or not fields[self.column]:
            raise Failure("%s: no %s value in %s for %s" % (self.path, "max" if self.column else "min", triple, what))
        return float(fields[self.column])


# Walks back from a pin through buffers and inverters to a top port,
# adding wire and cell delays for the edge that the pin sees
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Drivers:
    def __init__(self, netlist):
        cell_ports = read_cell_ports()
        self.nets = {}
        self.instances = {}
        for item in netlist.instances:
            self.instances[plain(item["name"])] = item
            directions = cell_ports.get(rvt_twin(item["master"]), {})
            for name, net in item["pins"].items():
                if directions.get(name, ("input",))[0] == "output":
                    self.nets[net] = (plain(item["name"]), name)


def path_delay(drivers, delays, instance, pin, rise):
    by_name = drivers.instances
    total = 0.0
    steps = []
    load = "%s/%s" % (instance, pin)
    net = by_name[instance]["pins"][pin]
    while True:
        driver = drivers.nets.get(net)
        source = "%s/%s" % driver if driver else net
        wire = delays.wires.get((source, load))
        if wire is None:
            raise Failure("%s: no wire from %s to %s" % (delays.path, source, load))
        total += delays.value(wire[0 if rise else 1], "%s to %s" % (source, load))
        if driver is None:
            steps.append(net)
            return total, steps
        cell = by_name[driver[0]]
        if not (BUFFER.match(cell["master"]) or INVERTER.match(cell["master"])):
            raise Failure("%s drives %s through %s, neither a buffer nor an inverter" % (
                driver[0], load, cell["master"]))
        arc = delays.arcs.get((driver[0], "A", driver[1]))
        if arc is None:
            raise Failure("%s: no arc A to %s of %s" % (delays.path, driver[1], driver[0]))
        total += delays.value(arc[0 if rise else 1], driver[0])
        steps.append(driver[0])
        if INVERTER.match(cell["master"]):
            rise = not rise
        load = "%s/A" % driver[0]
        net = cell["pins"]["A"]


# The assertion reaches the sampling stage through the second flop's set
# input. The stage takes the fall at an edge when it arrives before that
# edge, so a pin fall up to the difference of the two paths before a
# pin edge is taken one edge later than the pins count it.
def synchronizer_timing(drivers, delays, clock):
    scope, reset = SYNCHRONIZERS[clock]
    stage = "%s.%s" % (scope, SAMPLING_STAGE)
    second = "%s.u_stage2" % scope
    clock_ps, clock_path = path_delay(drivers, delays, stage, "CLK", True)
    set_ps, _ = path_delay(drivers, delays, second, "SETN", False)
    arc = delays.arcs.get((second, "SETN", "QN"))
    if arc is None:
        raise Failure("%s: no arc SETN to QN of %s" % (delays.path, second))
    set_ps += delays.value(arc[1], second)
    wire = delays.wires.get(("%s/QN" % second, "%s/D" % stage))
    if wire is None:
        raise Failure("%s: no wire from %s/QN to %s/D" % (delays.path, second, stage))
    set_ps += delays.value(wire[1], stage)
    return {"clock": clock, "reset": reset, "stage": stage, "clock_ps": clock_ps, "reset_ps": set_ps,
            "tree": len(clock_path) - 1}


# ---------------------------------------------------------------
#  Run folders
# ---------------------------------------------------------------
def hierarchical(name):
    return "\\%s " % name


# The clk_core half's acknowledge register, whose rises count performs.
# Its flop may keep only the inverted output.
def access_ack_register(netlist):
    found = [item for item in netlist.instances if plain(item["name"]).startswith(ACCESS_ACK)]
    if len(found) != 1:
        raise Failure("%s: %d registers named %s*, not one" % (netlist.path, len(found), ACCESS_ACK))
    pins = found[0]["pins"]
    output = "Q" if pins.get("Q") else "QN" if pins.get("QN") else None
    if output is None or "CLK" not in pins:
        raise Failure("%s: %s has no connected Q, QN or CLK" % (netlist.path, found[0]["name"]))
    return plain(found[0]["name"]), output


def write_paths(folder, access_ack):
    with open(os.path.join(folder, "port_paths.svh"), "w") as handle:
        handle.write("// Generated by scripts/port_reset_sim.py\n")
        if access_ack:
            name, output = access_ack
            handle.write('`include "strip_reference.svh"\n')
            handle.write("`define CORE_SYNC_CLOCK dut.%s.CLK\n" % hierarchical("u_core_reset." + SAMPLING_STAGE))
            handle.write("`define REG_SYNC_CLOCK dut.%s.CLK\n" % hierarchical("u_reg_reset." + SAMPLING_STAGE))
            handle.write("`define CORE_RESET_OUT dut.%s.Y\n" % hierarchical("u_core_reset.u_bypass_select"))
            handle.write("`define REG_RESET_OUT dut.%s.Y\n" % hierarchical("u_reg_reset.u_bypass_select"))
            handle.write("`define ACCESS_CLOCK dut.%s.CLK\n" % hierarchical(name))
            handle.write("`define ACCESS_ACK dut.%s.%s\n" % (hierarchical(name), output))
            handle.write("`define ACCESS_ACK_HIGH 1'b%d\n" % (1 if output == "Q" else 0))
        else:
            handle.write("`define CORE_SYNC_CLOCK dut.u_core_reset.clk\n")
            handle.write("`define REG_SYNC_CLOCK dut.u_reg_reset.clk\n")
            handle.write("`define CORE_RESET_OUT dut.u_core_reset.rst_out_n\n")
            handle.write("`define REG_RESET_OUT dut.u_reg_reset.rst_out_n\n")
            handle.write("`define ACCESS_CLOCK dut.u_csr.clk\n")
            handle.write("`define ACCESS_ACK dut.u_csr.access_ack\n")
            handle.write("`define ACCESS_ACK_HIGH 1'b1\n")


def write_netlist_list(args, folder, corner_folder):
    with open(os.path.join(corner_folder, "port.f"), "w") as handle:
        handle.write("+incdir+%s\n+incdir+%s\n" % (corner_folder, folder))
        for name in CELL_FILES:
            handle.write("-v %s\n" % os.path.join(CELL_DIR, name))
        for name in ("lvt_models.v", "physical_cells.v"):
            handle.write("%s\n" % os.path.join(folder, name))
        for name in sorted(os.listdir(os.path.join(args.source, "sim/macros"))):
            handle.write("%s\n" % os.path.join(args.source, "sim/macros", name))
        handle.write("%s\n%s\n%s\n" % (os.path.abspath(args.partition), os.path.abspath(args.engine), HARNESS))


# The RTL in the reading order of the engine's design file, with the
# kit cells that the synchronizers and clock gates instantiate
def write_rtl_list(args, folder):
    design = json.load(open(os.path.join(REPO, "designs/knn_engine.json")))
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(os.path.join(args.source, pattern))):
            if path not in files:
                files.append(path)
    if not files:
        raise Failure("no RTL under %s" % args.source)
    with open(os.path.join(folder, "strip_memories.svh"), "w") as handle:
        handle.write("// Generated by scripts/port_reset_sim.py: the RTL's SRAMs start unknown\n")
    with open(os.path.join(folder, "port.f"), "w") as handle:
        handle.write("+incdir+%s\n" % folder)
        for path in files + sorted(glob.glob(os.path.join(args.source, "sim/macros/*.sv"))):
            handle.write("%s\n" % path)
        for name in CELL_FILES:
            handle.write("-v %s\n" % os.path.join(CELL_DIR, name))
        handle.write("%s\n" % HARNESS)


# ---------------------------------------------------------------
#  Sweeps
# ---------------------------------------------------------------
# Each fall sweep keeps its coarse grid and adds a fine one over the two
# places where the outcome can change: the pin edge, where the pins'
# count moves on, and the point where the sampling stage stops taking
# the fall at that edge. Offsets count from the sampling stage's edge.
def fine_range(timing):
    if timing is None:
        return ""
    ends = [-timing["clock_ps"], -timing["reset_ps"]]
    return ",%d:%d:4" % (round(min(ends)) - 24, round(max(ends)) + 24)


def sweep_plusargs(args, timings):
    return ["+a_ranges=%s%s" % (args.a_ranges, fine_range(timings.get("clk_reg"))),
            "+b_ranges=%s" % args.b_ranges,
            "+b_status_ranges=%s" % (args.b_status_ranges or args.b_ranges),
            "+b_cycles_ranges=%s" % (args.b_cycles_ranges or args.b_ranges),
            "+c_ranges=%s%s" % (args.c_ranges, fine_range(timings.get("clk_core"))),
            "+d_ranges=%s" % args.d_ranges,
            "+d_phases=%s" % args.d_phases]


# FROM and TO can also be given in clk_core periods (-5.2p)
RANGE = re.compile(r"^-?\d+(\.\d+)?p?:-?\d+(\.\d+)?p?:\d+$")


def check_sweeps(args):
    def ps(bound):
        return float(bound[:-1]) * args.period_ns * 1000.0 if bound.endswith("p") else float(bound)

    for option in ("a_ranges", "b_ranges", "b_status_ranges", "b_cycles_ranges", "c_ranges", "d_ranges"):
        text = getattr(args, option)
        if text is None:
            continue
        for part in text.split(","):
            if not RANGE.match(part):
                raise Failure("--%s %s: %s is not FROM:TO:STEP" % (option.replace("_", "-"), text, part))
            bounds = part.split(":")
            if any("." in bound and not bound.endswith("p") for bound in bounds[:2]):
                raise Failure("--%s %s: %s gives ps with a fraction" % (option.replace("_", "-"), text, part))
            if int(bounds[2]) <= 0 or ps(bounds[1]) < ps(bounds[0]):
                raise Failure("--%s %s: %s is empty" % (option.replace("_", "-"), text, part))
    fractions = []
    for part in args.d_phases.split(","):
        try:
            fractions.append(float(part))
        except ValueError:
            raise Failure("--d-phases %s: %s is not a fraction" % (args.d_phases, part))
    if not fractions or any(not 0.0 <= value < 1.0 for value in fractions) or len(set(fractions)) != len(fractions):
        raise Failure("--d-phases %s: not distinct fractions from 0 up to 1" % args.d_phases)


# Release 1.3's rule for the forced ports. At zero delay the fall is
# taken exactly at the edge, so the band is empty there.
def early_plusargs(args, timings):
    if not args.early_ports:
        return []
    if not timings:
        return ["+early_ports", "+early_band_ns=0"]
    return ["+early_ports", "+early_band_ns=%g" % (args.early_band_ps / 1000.0),
            "+core_reset_ns=%.4f" % (timings["clk_core"]["reset_ps"] / 1000.0),
            "+reg_reset_ns=%.4f" % (timings["clk_reg"]["reset_ps"] / 1000.0)]


# A mutated copy of the sources in the run folder
def mutate(args, folder):
    copy = os.path.join(folder, "source")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    # A source root that holds its own build folder, as a release's copy
    # does, is copied without it
    shutil.copytree(args.source, copy, ignore=shutil.ignore_patterns("build"))
    patch = os.path.abspath(args.mutate)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", patch], cwd=copy,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    if result.returncode != 0:
        raise Failure("%s does not apply to %s: %s" % (patch, args.source, result.stdout.strip()[-300:]))
    changed = re.findall(r"^patching file (\S+)", result.stdout, re.M)
    if not changed:
        raise Failure("%s changed no file" % patch)
    expected = re.findall(r"^The check must report: (.+)$", open(patch).read(), re.M)
    if not expected:
        raise Failure("%s names no report that the check must give" % patch)
    args.mutant_reports = [text.strip() for text in expected]
    print("port_reset_sim: %s applied to a copy of %s (%s)" % (os.path.basename(patch), args.source,
                                                               ", ".join(changed)))
    return copy


# ---------------------------------------------------------------
#  One run
# ---------------------------------------------------------------
def run_case(args, corner, folder, case, plusargs):
    log = os.path.join(folder, "%s.log" % case)
    report = os.path.join(folder, "%s.tchk" % case)
    plusargs = plusargs + ["+cases=%s" % case]
    if args.rtl:
        command = [os.environ["SIM"], str(args.threads), TOP, os.path.join(folder, "port.f")] + plusargs
    else:
        delays = ["%s.dut=%s" % (TOP, os.path.join(folder, "knn_engine.sdf"))]
        delays += ["%s.%s=%s" % (TOP, scope.split(".", 1)[1], os.path.join(folder, "knn_search.sdf"))
                   for scope in PARTITION_SCOPES]
        command = [os.environ["SIM_TIMED"], str(args.threads), TOP, os.path.join(folder, "port.f"), report,
                   "max" if corner == "SS" else "min", ",".join(delays), ",".join(sorted(read_macro_ports()))]
        command += plusargs
    if os.path.exists(report):
        os.remove(report)
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % args.timeout
    return {"name": "%s %s" % (corner, case), "corner": corner, "case": case, "status": status,
            "seconds": time.time() - started, "log": log, "report": report}


STEP = re.compile(r"^STEP (\S+) (\d+) (.*) \(([0-9.]+) to ([0-9.]+) ns\): (PASS|FAIL)(?: (.*))?$")
EARLY = re.compile(r", (\d+) by the early rule$")
CASE = re.compile(r"^CASE (\S+): (\d+) steps, (\d+) failed")
PHASE = re.compile(r"^phase ([0-9.]+) \(clk_core pin edges ([0-9.]+) ns after clk_reg's\)")


def judge(run, args, synchronizers):
    text = open(run["log"], errors="replace").read()
    lines = text.splitlines()
    problems = []
    faults = []

    # Delay files and the run itself
    if not args.rtl:
        summaries = [match for match in (re.search(os.environ["SIM_SDF_SUMMARY"], line) for line in lines) if match]
        if len(summaries) != 1 + len(PARTITION_SCOPES):
            problems.append("%d delay file summaries, not %d" % (len(summaries), 1 + len(PARTITION_SCOPES)))
        for match in summaries:
            counts = [int(value) for value in match.groups()[1:]]
            if counts[-1] or any(total != applied for total, applied in zip(counts[0:-1:2], counts[1:-1:2])):
                problems.append("delay file %s applied in part" % match.group(1))
        warnings = os.environ["SIM_SDF_WARNINGS"]
        problems += ["delay file: %s" % line.strip() for line in lines if re.search(warnings, line)]
    if run["status"] != 0:
        problems.append("simulator exit %s" % run["status"])
    verdicts = [line for line in lines if re.match(r"^PORT (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        problems.append("%d PORT verdict lines" % len(verdicts))
    if args.early_ports and not any(line.startswith("port: forced ports judged from E1") for line in lines):
        problems.append("the harness did not take the early rule")
    problems += [line.strip() for line in lines if line.startswith("ERROR")][:3]

    # Steps, each with its time span for the violations inside it
    steps = []
    for line in lines:
        if line.startswith("STEP "):
            match = STEP.match(line)
            if not match:
                problems.append("unread step line: %s" % line[:120])
                continue
            early = EARLY.search(match.group(7) or "")
            steps.append({"case": match.group(1), "index": int(match.group(2)), "where": match.group(3),
                          "start": float(match.group(4)), "end": float(match.group(5)),
                          "passed": match.group(6) == "PASS", "first": match.group(7) or "",
                          "early": int(early.group(1)) if early else 0, "violations": []})
    counts = {}
    for line in lines:
        match = CASE.match(line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    wanted = CASES[run["case"]]
    for name in wanted:
        listed = [step for step in steps if step["case"] == name]
        if name not in counts:
            problems.append("no summary of %s" % name)
        elif counts[name] != (len(listed), sum(not step["passed"] for step in listed)):
            problems.append("summary of %s disagrees with its steps" % name)
        if not listed:
            problems.append("no steps of %s" % name)
    failed = [step for step in steps if not step["passed"]]
    if failed:
        faults.append("%d steps failed" % len(failed))
    if any(step["early"] for step in steps) and not args.early_ports:
        problems.append("early rule applied without --early-ports")
    if verdicts and verdicts[0].startswith("PORT FAIL") and not failed and not problems:
        problems.append(verdicts[0])

    # Every violation counts but those at a synchronizer's first stage
    allowed = 0
    counted = []
    if not args.rtl:
        if not os.path.isfile(run["report"]):
            problems.append("no timing-check report")
        else:
            for line in open(run["report"]):
                fields = line.rstrip("\n").split("\t")
                if not line.strip() or fields[0] in ("t", "#") or line.startswith("["):
                    continue
                if len(fields) < 8 or not fields[0].isdigit():
                    problems.append("unread timing-check line: %s" % line.strip()[:120])
                    continue
                if any(name in fields[1] for name in synchronizers):
                    allowed += 1
                    continue
                counted.append(line.strip())
                at = int(fields[0]) / 1000.0
                for step in steps:
                    if step["start"] <= at <= step["end"]:
                        step["violations"].append(line.strip())
                        break
    if counted:
        faults.append("%d timing-check violations" % len(counted))
    run.update(problems=problems, faults=faults, steps=steps, counted=counted, allowed=allowed)
    return run


def report_corner(corner, runs):
    print("port_reset_sim: %s" % corner)
    for run in runs:
        verdict = "FAIL" if run["problems"] or run["faults"] else "PASS"
        print("  run %-2s %5.0f s, %d violations at synchronizer first stages, %s" % (
            run["case"], run["seconds"], run["allowed"], verdict))
        for problem in run["problems"]:
            print("    cannot be judged: %s" % problem)
        for name in CASES[run["case"]]:
            steps = [step for step in run["steps"] if step["case"] == name]
            bad = [step for step in steps if not step["passed"] or step["violations"]]
            listed = ": " + " ".join(str(step["index"]) for step in bad) if bad else ""
            early = sum(1 for step in bad if step["early"])
            print("    %-13s %4d steps, %d failed%s%s" % (
                name, len(steps), len(bad), " (%d by the early rule)" % early if early else "", listed))
            phases = {}
            for step in steps:
                match = PHASE.match(step["where"])
                if match:
                    phases.setdefault(match.group(1), []).append(step)
            for phase, listed_steps in sorted(phases.items(), key=lambda item: float(item[0])):
                print("      phase %s, clk_core %s ns after clk_reg: %d steps, %d failed" % (
                    phase, PHASE.match(listed_steps[0]["where"]).group(2), len(listed_steps),
                    sum(1 for step in listed_steps if not step["passed"] or step["violations"])))
            for step in bad:
                print("      step %d, %s" % (step["index"], step["where"]))
                if not step["passed"]:
                    print("        %s" % step["first"])
                if step["violations"]:
                    print("        %d violations, first: %s" % (len(step["violations"]), step["violations"][0]))
        outside = [line for line in run["counted"] if not any(line in step["violations"] for step in run["steps"])]
        if outside:
            print("    %d violations outside the steps, first: %s" % (len(outside), outside[0]))


# ---------------------------------------------------------------
#  Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Timed sweeps of the port handshakes across reset edges.")
    parser.add_argument("--engine", help="routed engine netlist")
    parser.add_argument("--partition", help="routed partition netlist")
    parser.add_argument("--sdf-dir", help="delay files and reference arrivals of each level and corner")
    parser.add_argument("--source", required=True, help="sources of the release (sim/macros, and rtl with --rtl)")
    parser.add_argument("--spec", default=os.path.join(REPO, "doc/plan.rst"))
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--cases", default="a,b,c,d", help="comma-separated, one run each")
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--preload", type=int, default=PRELOAD, help="scan cycles of random bits before power-on")
    parser.add_argument("--a-ranges", default="-400:400:20", help="rst_reg_n falls in ps from the u_reg_reset edge")
    parser.add_argument("--b-ranges", default="-30000:2500:500,-5.2p:-2.4p:10",
                        help="rst_core_n falls in ps from the clk_reg edge that captures the read, FROM and TO in ps "
                             "or in clk_core periods (-5.2p). The fine range follows the clk_core edges that a "
                             "reset reloads.")
    parser.add_argument("--b-status-ranges", help="as --b-ranges, for the STATUS read (default: --b-ranges)")
    parser.add_argument("--b-cycles-ranges", help="as --b-ranges, for the TILE_CYCLES read (default: --b-ranges)")
    parser.add_argument("--c-ranges", default="-400:400:20", help="rst_core_n falls in ps from the u_core_reset edge")
    parser.add_argument("--d-ranges", default="100:3.2p:100",
                        help="rst_reg_n falls in ps from the clk_core pin edge that performs a write, FROM and TO "
                             "in ps or in clk_core periods")
    parser.add_argument("--d-phases", default="0,0.125,0.25,0.375,0.5,0.625,0.75,0.875",
                        help="clk_core phases against clk_reg at which case d runs, fractions of its period")
    parser.add_argument("--early-ports", action="store_true",
                        help="reg_ack, in_ready and out_valid low from the sample that sees E1 (release 1.3)")
    parser.add_argument("--early-band-ps", type=float, default=30.0,
                        help="falls this close to hold1_n's capture may be taken at E1 or E2")
    parser.add_argument("--mutate", help="patch applied to a copy of the RTL, with --rtl")
    parser.add_argument("--limit-steps", type=int, default=0, help="first steps of each sweep only")
    parser.add_argument("--rtl", action="store_true", help="zero-delay run of the RTL under --source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every corner's runs find a fault and can all be judged, "
                             "by the early rule with --mutate")
    args = parser.parse_args()

    cases = [case for case in args.cases.split(",") if case]
    corners = ["RTL"] if args.rtl else [corner for corner in args.corners.split(",") if corner]
    runs = []
    try:
        needed = ["SIM"] if args.rtl else ["SIM_TIMED", "SIM_SDF_WARNINGS", "SIM_SDF_SUMMARY"]
        for name in needed:
            if name not in os.environ:
                raise Failure("%s is not set" % name)
        if not cases or set(cases) - set(CASES):
            raise Failure("cases %s, not a, b, c or d" % args.cases)
        if args.period_ns <= 0:
            raise Failure("--period-ns %g is not a period" % args.period_ns)
        check_sweeps(args)
        if not args.rtl and (not corners or set(corners) - {"SS", "FF"}):
            raise Failure("corners %s, not SS or FF" % args.corners)
        if not args.rtl and not (args.engine and args.partition and args.sdf_dir):
            raise Failure("a netlist run needs --engine, --partition and --sdf-dir")
        if args.mutate and not (args.rtl and args.early_ports and args.expect_fail):
            raise Failure("--mutate goes with --rtl, --early-ports and --expect-fail")
        folder = os.path.abspath(args.out)
        os.makedirs(folder, exist_ok=True)
        if args.mutate:
            args.source = mutate(args, folder)
        synchronizers = read_synchronizers(args.spec)
        base = ["+period_ns=%g" % args.period_ns, "+limit_steps=%d" % args.limit_steps]

        if args.rtl:
            write_rtl_list(args, folder)
            write_paths(folder, None)
            # At zero delay an input that changes at the clock edge races
            # it, so the RTL takes the inputs at the end of their budgets
            plusargs = base + ["+core_input_ns=0.5", "+reg_input_ns=4.5"] + sweep_plusargs(args, {})
            plusargs += early_plusargs(args, {})
            runs += [("RTL", folder, case, plusargs) for case in cases]
        else:
            engine = Netlist(args.engine)
            partition = Netlist(args.partition)
            check_levels(engine, partition)
            write_models([engine, partition], folder)
            memories = write_memories(engine, partition, args.source, folder)
            drivers = Drivers(engine)
            access_ack = access_ack_register(engine)
            print("port_reset_sim: %d SRAMs start with random words" % memories)

        # The slow corner takes the inputs at their latest, the fast
        # corner at their earliest, as the strip simulation does
        for corner in ([] if args.rtl else corners):
            late = corner == "SS"
            corner_folder = os.path.join(folder, corner)
            os.makedirs(corner_folder, exist_ok=True)
            latencies = write_reference(os.path.join(args.sdf_dir, "knn_engine_%s.ref" % corner), late, corner_folder)
            engine_sdf = os.path.join(args.sdf_dir, "knn_engine_%s.sdf" % corner)
            derive_delay_files(engine_sdf, os.path.join(args.sdf_dir, "knn_search_%s.sdf" % corner), corner_folder)
            write_paths(corner_folder, access_ack)
            write_netlist_list(args, folder, corner_folder)

            delays = Delays(engine_sdf, late)
            timings = {}
            for clock in SYNCHRONIZERS:
                timing = synchronizer_timing(drivers, delays, clock)
                timings[clock] = timing
                late_ps = timing["reset_ps"] - timing["clock_ps"]
                print("port_reset_sim: %s, %s reaches %s at %.1f ps through %d buffers and a %s fall reaches its D "
                      "at %.1f ps, %s" % (
                          corner, clock, timing["stage"], timing["clock_ps"], timing["tree"], timing["reset"],
                          timing["reset_ps"],
                          "so a fall up to %.1f ps before a pin edge misses that edge" % late_ps if late_ps > 0 else
                          "so every fall before a pin edge is taken at that edge"))
            plusargs = base + ["+core_latency_ns=%.4f" % (latencies["clk_core"] / 1000.0),
                               "+reg_latency_ns=%.4f" % (latencies["clk_reg"] / 1000.0),
                               "+core_sync_ns=%.4f" % (timings["clk_core"]["clock_ps"] / 1000.0),
                               "+reg_sync_ns=%.4f" % (timings["clk_reg"]["clock_ps"] / 1000.0),
                               "+core_input_ns=%g" % (0.5 if late else 0.0),
                               "+reg_input_ns=%g" % (4.5 if late else 0.0),
                               "+preload=%d" % args.preload] + sweep_plusargs(args, timings)
            plusargs += early_plusargs(args, timings)
            print("port_reset_sim: %s, clk_core reference at %.1f ps, clk_reg at %.1f ps" % (
                corner, latencies["clk_core"], latencies["clk_reg"]))
            runs += [(corner, corner_folder, case, plusargs) for case in cases]
    except (Failure, OSError, ValueError, KeyError) as failure:
        print("port_reset_sim: FAIL, %s" % failure)
        return 1

    # The longest runs start first
    runs.sort(key=lambda run: "bcda".index(run[2]))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_case(args, *run), runs))
    results = [judge(result, args, synchronizers) for result in results]

    caught = []
    sound = []
    for corner in corners:
        mine = sorted([run for run in results if run["corner"] == corner], key=lambda run: run["case"])
        report_corner(corner, mine)
        failing = [line for run in mine for line in open(run["log"], errors="replace")
                   if "FAIL" in line or "ERROR" in line]
        reported = args.mutate and all(any(report in line for line in failing) for report in args.mutant_reports)
        if all(not run["problems"] for run in mine):
            sound.append(corner)
            if any(run["faults"] for run in mine) and (reported or not args.mutate):
                caught.append(corner)

    if args.expect_fail:
        rule = " reported as '%s'" % "' and '".join(args.mutant_reports) if args.mutate else ""
        if len(caught) != len(corners):
            print("port_reset_sim: FAIL, %d of %d corners found a fault%s on the bad input (%s)" % (
                len(caught), len(corners), rule, ", ".join(caught) or "none"))
            return 1
        print("port_reset_sim: PASS, every corner found a fault%s on the bad input, as it must" % rule)
        return 0
    passed = [corner for corner in sound if corner not in caught]
    print("port_reset_sim: %d passed, %d failed" % (len(passed), len(corners) - len(passed)))
    return 0 if len(passed) == len(corners) else 1


if __name__ == "__main__":
    sys.exit(main())
