#!/usr/bin/env python3
# ==============================================================
#  eqcheck_job.py   equivalence job of a netlist against RTL
# ==============================================================

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path


def strip_ports(source, target, top, ports):
    """Copy a netlist with the named output ports of the top turned into wires."""
    text = Path(source).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split("[")[0] not in ports]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        body = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                      rf"wire\1{port};", body)
    text = (text[:header.start()] + f"module {top} (" + ", ".join(kept) + ");"
            + body + text[body_end:])
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job that proves a netlist equal to the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference of gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesize -stages")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="dont_care lets an x of the RTL take any value, where its findings name x")
    parser.add_argument("--manifest", default="build/tech/manifest.json")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan", action="store_true",
                        help="the netlist has stitched chains: hold scan_en low and leave scan_out unseen")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="a further input held at a constant, such as test_mode=1")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--out", required=True, help="job folder, made afresh")
    arguments = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    out = Path(os.path.realpath(arguments.out))
    if out.exists():
        shutil.rmtree(out)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    reference = inputs / "reference.v"
    boxes = inputs / "reference.v.boxes"
    netlist = inputs / "netlist.v"
    shutil.copyfile(arguments.reference, reference)
    shutil.copyfile(arguments.reference + ".boxes", boxes)
    if arguments.scan:
        strip_ports(arguments.netlist, netlist, arguments.top, ["scan_out"])
    else:
        shutil.copyfile(arguments.netlist, netlist)
    hints = []
    if arguments.stages:
        shutil.copytree(os.path.realpath(arguments.stages), inputs / "stages")
        hints = ["in/stages"]

    manifest = json.loads(Path(arguments.manifest).read_text())
    libraries = [os.path.realpath(path) for path in manifest["liberty"]["SS"] + manifest["macro_libs"]]

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {listed(['in/reference.v', 'in/reference.v.boxes'])}",
        f"  - {listed(['in/netlist.v', 'in/reference.v.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(arguments.clock)}",
        f"ignored_cells: {listed(['TAPCELL*', 'FILLER*', 'DECAP*'])}",
    ]
    if len(arguments.clock) > 1:
        # Glitches and crossings left to sign-off
        lines.append("control_rule: off")
    constants = ["scan_en: 0"] if arguments.scan else []
    for hold in arguments.hold:
        port, _, value = hold.partition("=")
        if not port or value not in ("0", "1"):
            parser.error(f"--hold {hold}: expected PORT=0 or PORT=1")
        constants.append(f"{port}: {value}")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")
    print(out)


if __name__ == "__main__":
    main()
