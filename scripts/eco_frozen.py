#!/usr/bin/env python3
# ==============================================================
#  eco_frozen.py   frozen table of the ECO sign-off
# ==============================================================

import argparse
import sys


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_frozen: unparsed line in {path}: {line.rstrip()}")
            figures[fields[0]] = int(fields[1])
    for name in ("patch_cells", "cells_removed"):
        if name not in figures:
            sys.exit(f"eco_frozen: {path} has no {name}")
    return figures


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table and the size goals of the ECO "
                                                 "configuration from the lists of the ECO stage.")
    parser.add_argument("--summary", required=True, help="eco_summary.txt of the stage")
    parser.add_argument("--removed", required=True, help="eco_removed.txt of the stage")
    parser.add_argument("--start", required=True, help="start layout of the comparison")
    parser.add_argument("--new-flops", help="name pattern of the new registers, if any")
    parser.add_argument("--name", default="knn_engine_eco_frozen.toml", help="file name for the banner")
    parser.add_argument("--reason", default="the TILE_CYCLES flops are new sinks on existing clock leaf nets, and the "
                        "removed cells are the gates and tie cells of the release cones of u_csr.access_rdata that "
                        "the new cones replace", help="reason of the except list")
    parser.add_argument("--renew", default="eco-frozen", help="make target that renews the table")
    parser.add_argument("--checked-by", default="signoff", help="make target that compares it with the stage")
    parser.add_argument("output")
    arguments = parser.parse_args()

    figures = read_summary(arguments.summary)
    with open(arguments.removed) as listing:
        removed = [line.strip() for line in listing if line.strip()]
    if len(removed) != figures["cells_removed"]:
        sys.exit(f"eco_frozen: {len(removed)} removed cells listed, the summary says {figures['cells_removed']}")

    lines = [
        "# ==============================================================",
        f"#  {arguments.name}   ECO frozen set and size goals, generated",
        "# ==============================================================",
        "",
        "# Written by scripts/eco_frozen.py from the lists of the ECO stage",
        f"# (make {arguments.renew}). make {arguments.checked_by} compares it with the stage.",
        "[frozen]",
        f"start  = {quoted(arguments.start)}",
        'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
    ]
    if arguments.new_flops:
        lines.append(f"  {quoted(arguments.new_flops)},")
    lines += [f"  {quoted(name)}," for name in removed]
    lines += [
        "]",
        f"reason = {quoted(arguments.reason)}",
        "",
        "# No start cell moves",
        "[[goal]]",
        'figure = "cells_moved"',
        "max    = 0",
        "",
        f"# Twice the {figures['patch_cells']} cells of the synthesized patch",
        "[[goal]]",
        'figure = "cells_added"',
        f"max    = {2 * figures['patch_cells']}",
        "",
        "# Only the cells of the except list",
        "[[goal]]",
        'figure = "cells_removed"',
        f"max    = {len(removed)}",
        "",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
