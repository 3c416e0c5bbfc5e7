#!/usr/bin/env python3
# ==============================================================
#  metal_bits.py   metal revision tie cells of an engine netlist
# ==============================================================

import argparse
import os
import re
import sys

from netlist_sim_files import Netlist
from scan_shift_sim import Failure, read_cell_ports, rvt_twin

BITS = 4
FIRST_READ_BIT = 8
LOW = "u_csr.u_metal_rev_%d.u_tie_lo"
HIGH = "u_csr.u_metal_rev_%d.u_tie_hi"
READ_REGISTER = re.compile(r"^u_csr\.access_rdata\[(\d+)\]")
REGISTER = re.compile(r"^(SDF|DFF)")


def plain(name):
    return name.replace("\\", "").strip()


def instance(netlist, name, master):
    found = [item for item in netlist.instances if plain(item["name"]) == name]
    if len(found) != 1:
        raise Failure("%s: %d instances named %s, not one" % (netlist.path, len(found), name))
    if not found[0]["master"].startswith(master):
        raise Failure("%s: %s is a %s, not a %s cell" % (netlist.path, name, found[0]["master"], master))
    return found[0]


# ---------------------------------------------------------------
#  Trace
# ---------------------------------------------------------------
# Each TIELO's net must reach the read data register of its own bit,
# and no other register, through logic alone. Each TIEHI must stand,
# with nothing on its output.
def trace(path):
    netlist = Netlist(path)
    cell_ports = read_cell_ports()
    loads = {}
    outputs = {}
    for item in netlist.instances:
        directions = cell_ports.get(rvt_twin(item["master"]), {})
        for pin, net in item["pins"].items():
            if directions.get(pin, ("input",))[0] == "output":
                outputs.setdefault(plain(item["name"]), []).append(net)
            else:
                loads.setdefault(net, []).append((item, pin))

    problems = []
    for bit in range(BITS):
        low = instance(netlist, LOW % bit, "TIELO")
        high = instance(netlist, HIGH % bit, "TIEHI")
        net = low["pins"].get("L")
        if not net:
            problems.append("%s drives no net" % (LOW % bit))
            continue

        waiting = [net]
        seen = set()
        registers = set()
        while waiting:
            for item, pin in loads.get(waiting.pop(), []):
                name = plain(item["name"])
                if REGISTER.match(item["master"]):
                    registers.add("%s/%s" % (name, pin))
                elif name not in seen:
                    seen.add(name)
                    waiting += outputs.get(name, [])

        wanted = FIRST_READ_BIT + bit
        reached = sorted(registers)
        if len(reached) != 1 or not READ_REGISTER.match(reached[0]) \
                or int(READ_REGISTER.match(reached[0]).group(1)) != wanted or not reached[0].endswith("/D"):
            problems.append("bit %d: net %s of %s reaches %s, not u_csr.access_rdata[%d] alone" % (
                bit, net, LOW % bit, ", ".join(reached) or "no register", wanted))
        else:
            print("bit %d: %s drives %s through %d cells to %s" % (bit, LOW % bit, net, len(seen), reached[0]))

        spare = high["pins"].get("H")
        if spare and loads.get(spare):
            problems.append("bit %d: %s already drives %s" % (bit, HIGH % bit, spare))
        else:
            print("bit %d: %s stands without a load" % (bit, HIGH % bit))

    if problems:
        raise Failure("; ".join(problems))


# ---------------------------------------------------------------
#  Move
# ---------------------------------------------------------------
# The bit's net leaves the TIELO and is driven by the TIEHI beside it,
# as a metal-only change would connect it
def move(path, bit, copy):
    netlist = Netlist(path)
    low = instance(netlist, LOW % bit, "TIELO")
    high = instance(netlist, HIGH % bit, "TIEHI")
    net = low["pins"].get("L")
    if not net:
        raise Failure("%s drives no net" % (LOW % bit))

    edits = [(low, r"\.L\(\s*[^()]*?\s*\)", ".L()")]
    if "H" in high["pins"]:
        edits.append((high, r"\.H\(\s*[^()]*?\s*\)", ".H(%s)" % net))
    else:
        edits.append((high, r"\s*$", "\n    .H(%s)\n  " % net))

    text = netlist.text
    for item, pattern, replacement in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = item["span"]
        body, count = re.subn(pattern, replacement, text[start:end], count=1)
        if count != 1:
            raise Failure("pattern %s not found in %s" % (pattern, plain(item["name"])))
        text = text[:start] + body + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    print("bit %d: net %s moved from %s to %s in %s" % (bit, net, LOW % bit, HIGH % bit, copy))


def main():
    parser = argparse.ArgumentParser(description="Check or move the metal revision bits of an engine netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace", help="each bit's TIELO reaches its read data register, each TIEHI stands")
    traced.add_argument("netlist")
    moved = commands.add_parser("move", help="copy with one bit driven by its TIEHI")
    moved.add_argument("netlist")
    moved.add_argument("bit", type=int, choices=range(BITS))
    moved.add_argument("out")
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            trace(arguments.netlist)
        else:
            move(arguments.netlist, arguments.bit, arguments.out)
    except Failure as failure:
        print("metal_bits: FAIL, %s" % failure)
        sys.exit(1)


if __name__ == "__main__":
    main()
