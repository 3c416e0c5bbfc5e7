#!/usr/bin/env python3
# ==============================================================
#  netlist_sim_files.py   sources of a gate-level engine simulation
# ==============================================================

import argparse
import glob
import os
import re
import sys

from scan_shift_sim import (CELL_DIR, CELL_FILES, PARTITION, REPO, Failure, read_cell_ports,
                            read_macro_ports, rvt_twin, write_lvt_wrappers, write_sdf)

ENGINE = "knn_engine"
PARTITION_COUNT = 4
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")


# ---------------------------------------------------------------
#  Netlist reading
# ---------------------------------------------------------------
class Netlist:
    """Modules and instances of one written netlist."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure("no netlist at %s" % path)
        self.path = os.path.abspath(path)
        self.text = open(path).read()

        # Escaped names holding brackets or a semicolon would end a
        # statement early in the reading below, so they are refused.
        odd = re.search(r"\\[^\s]*[();]", self.text)
        if odd:
            raise Failure("%s: escaped name %s is not read" % (path, odd.group(0)))

        self.modules = re.findall(r"^\s*module\s+(\w+)", self.text, re.M)
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            self.instances.append({"master": master, "name": name, "pins": pins,
                                   "span": match.span(3)})

    def masters(self):
        counts = {}
        for instance in self.instances:
            counts[instance["master"]] = counts.get(instance["master"], 0) + 1
        return counts

    def connected(self, master):
        return [i["name"] for i in self.instances if i["master"] == master and any(i["pins"].values())]


# ---------------------------------------------------------------
#  Models of every master
# ---------------------------------------------------------------
# Tap and fill cells have no model in the kit. They get empty modules,
# but only while no instance of them connects a pin.
def sort_masters(netlists, cell_ports, macro_ports):
    kinds = {"cell": set(), "lvt": set(), "macro": set(), "physical": set()}
    for netlist in netlists:
        for master in netlist.masters():
            twin = rvt_twin(master)
            if master == PARTITION:
                continue
            if master in cell_ports:
                kinds["cell"].add(master)
            elif master != twin and cell_ports.get(twin):
                kinds["lvt"].add(master)
            elif master in macro_ports:
                kinds["macro"].add(master)
            elif netlist.connected(master):
                raise Failure("%s: no model for %s (%s)" % (
                    netlist.path, master, netlist.connected(master)[0]))
            else:
                kinds["physical"].add(master)
    return kinds


def check_levels(engine, partition):
    if engine.modules != [ENGINE]:
        raise Failure("%s holds %s, not %s alone" % (engine.path, " ".join(engine.modules) or "no module", ENGINE))
    if partition.modules != [PARTITION]:
        raise Failure("%s holds %s, not %s alone" % (
            partition.path, " ".join(partition.modules) or "no module", PARTITION))
    count = engine.masters().get(PARTITION, 0)
    if count != PARTITION_COUNT:
        raise Failure("%s places %d %s, not %d" % (engine.path, count, PARTITION, PARTITION_COUNT))


def write_files(engine_path, partition_path, folder):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    engine = Netlist(engine_path)
    partition = Netlist(partition_path)
    check_levels(engine, partition)
    cell_ports = read_cell_ports()
    kinds = sort_masters([engine, partition], cell_ports, read_macro_ports())

    masters = kinds["cell"] | kinds["lvt"]
    with open(os.path.join(folder, "lvt_cells.v"), "w") as handle:
        write_lvt_wrappers(masters, cell_ports, handle)
    with open(os.path.join(folder, "physical_cells.v"), "w") as handle:
        for master in sorted(kinds["physical"]):
            handle.write("module %s;\nendmodule\n\n" % master)
    write_sdf(masters, os.path.join(folder, "cells.sdf"))

    with open(os.path.join(folder, "netlist.f"), "w") as handle:
        for name in CELL_FILES:
            handle.write("-v %s\n" % os.path.join(CELL_DIR, name))
        for path in sorted(glob.glob(os.path.join(REPO, "sim/macros/*.sv"))):
            handle.write("%s\n" % path)
        for name in ("lvt_cells.v", "physical_cells.v"):
            handle.write("%s\n" % os.path.join(folder, name))
        handle.write("%s\n%s\n" % (partition.path, engine.path))

    # Summary
    for netlist in (engine, partition):
        counts = netlist.masters()
        physical = sum(n for m, n in counts.items() if m in kinds["physical"])
        lvt = sum(n for m, n in counts.items() if m in kinds["lvt"])
        macros = sum(n for m, n in counts.items() if m in kinds["macro"])
        print("%s: %d instances, %d LVT, %d SRAM macros, %d without pins (%s), from %s" % (
            netlist.modules[0], len(netlist.instances), lvt, macros, physical,
            " ".join(sorted(m for m in counts if m in kinds["physical"])) or "none", netlist.path))
    print("%d %s instances take the partition netlist" % (PARTITION_COUNT, PARTITION))


# ---------------------------------------------------------------
#  Reset bypass for the self-test
# ---------------------------------------------------------------
# The copy ties high the reset inputs of the gate that drives an output
# port, and makes the register behind the gate's other input shift its
# own output in (scan enable tied high, scan input from its QN), so that
# it keeps whatever it started with however synthesis built its reset.
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(SDFH|DFFH)")


def bypass_reset(engine_path, port, copy):
    engine = Netlist(engine_path)
    cell_ports = read_cell_ports()
    drivers = {}
    for instance in engine.instances:
        directions = cell_ports.get(rvt_twin(instance["master"]), {})
        for pin, net in instance["pins"].items():
            if directions.get(pin, ("input",))[0] == "output":
                drivers[net] = instance

    def through_buffers(net, inverters=False):
        instance = drivers.get(net)
        while instance and (BUFFER.match(instance["master"]) or (inverters and INVERTER.match(instance["master"]))):
            instance = drivers.get(instance["pins"].get("A"))
        return instance

    gate = through_buffers(port)
    if gate is None or not gate["master"].startswith("AND"):
        raise Failure("%s is not driven by an AND gate through buffers" % port)
    resets = [pin for pin, net in sorted(gate["pins"].items())
              if pin != "Y" and through_buffers(net) and "reset" in through_buffers(net)["name"]]
    if not resets:
        raise Failure("no reset input on %s, the driver of %s" % (gate["name"], port))
    flops = [through_buffers(other, inverters=True) for name, other in sorted(gate["pins"].items())
             if name != "Y" and name not in resets]
    flops = [flop for flop in flops if flop and FLOP.match(flop["master"]) and "QN" in flop["pins"]]
    if len(flops) != 1:
        raise Failure("%d registers behind %s, the driver of %s" % (len(flops), gate["name"], port))
    flop = flops[0]

    edits = {gate["name"]: (gate, [(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(gate["pins"][pin])), ".%s(1'b1)" % pin)
                                   for pin in resets]),
             flop["name"]: (flop, [(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b1)"),
                                   (r"\.SI\(\s*[^()]*?\s*\)", ".SI(%s)" % flop["pins"]["QN"])])}
    text = engine.text
    for instance, changes in sorted(edits.values(), key=lambda edit: -edit[0]["span"][0]):
        start, end = instance["span"]
        body = text[start:end]
        for pattern, replacement in changes:
            body, count = re.subn(pattern, replacement, body)
            if count != 1:
                raise Failure("pattern %s not found once in %s" % (pattern, instance["name"]))
        text = text[:start] + body + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    for pin in resets:
        net = gate["pins"][pin]
        print("%s: input %s of %s (%s) tied high, was %s from %s" % (
            port, pin, gate["name"].rstrip(), gate["master"], net, through_buffers(net)["name"].rstrip()))
    print("%s: %s (%s) shifts its own QN in, scan enable tied high" % (port, flop["name"].rstrip(), flop["master"]))


# ---------------------------------------------------------------
#  Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sources of a gate-level engine simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="file list, cell wrappers and SDF for the netlists")
    files.add_argument("engine")
    files.add_argument("partition")
    files.add_argument("folder")
    bypass = commands.add_parser("bypass-reset", help="copy of the engine netlist with one reset gate tied off")
    bypass.add_argument("engine")
    bypass.add_argument("port")
    bypass.add_argument("copy")
    args = parser.parse_args()

    try:
        if args.command == "files":
            write_files(args.engine, args.partition, args.folder)
        else:
            bypass_reset(args.engine, args.port, args.copy)
    except (Failure, OSError) as failure:
        print("FAIL, %s" % failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
