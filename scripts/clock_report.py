#!/usr/bin/env python3
# ==============================================================
#  clock_report.py   clk_core insertion and skew over the strip
# ==============================================================

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_arrivals(paths):
    corners = defaultdict(list)
    for path in paths:
        with open(path, newline="") as handle:
            lines = (line for line in handle if not line.startswith("#"))
            for row in csv.DictReader(lines):
                corners[row["corner"]].append(
                    (row["group"], row["kind"], row["pin"], float(row["arrival_ps"])))
    return corners


def spread(values):
    return max(values) - min(values)


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Judge the clock arrivals of flat timing.")
    parser.add_argument("arrivals", nargs="+", help="arrival files of the flat timing sessions")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances expected")
    parser.add_argument("--insertion-corner", default="SS")
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps over the strip")
    parser.add_argument("--max-partition-skew", type=float, default=50.0, help="ps inside a partition")
    parser.add_argument("--max-offset", type=float, default=50.0,
                        help="ps between the engine's and the partitions' mean register arrival")
    args = parser.parse_args()

    corners = read_arrivals(args.arrivals)
    checks = []

    def judge(name, value, limit):
        checks.append((name, value, limit, value <= limit))

    if args.insertion_corner not in corners:
        print(f"clock_report: no arrivals at {args.insertion_corner}, where insertion is judged")
        checks.append((f"insertion {args.insertion_corner}", float("nan"), args.max_insertion, False))

    # Figures by corner and group
    for corner in corners:
        sinks = corners[corner]
        groups = defaultdict(list)
        for group, kind, pin, arrival in sinks:
            groups[group].append((kind, arrival))

        print(f"\n{corner}: clk_core arrival without derates in ps, mean of the registers")
        print(f"  {'group':<10} {'registers':>9} {'macros':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>6}")
        for group in sorted(groups):
            arrivals = [arrival for kind, arrival in groups[group]]
            registers = [arrival for kind, arrival in groups[group] if kind == "register"]
            print(f"  {group:<10} {len(registers):>9d} {len(arrivals) - len(registers):>6d} "
                  f"{min(arrivals):7.1f} {max(arrivals):7.1f} {mean(registers):7.1f} "
                  f"{spread(arrivals):6.1f}")
        every = [arrival for group, kind, pin, arrival in sinks]
        registers = [arrival for group, kind, pin, arrival in sinks if kind == "register"]
        print(f"  {'strip':<10} {len(registers):>9d} {len(every) - len(registers):>6d} "
              f"{min(every):7.1f} {max(every):7.1f} {mean(registers):7.1f} {spread(every):6.1f}")

        latest = max(sinks, key=lambda sink: sink[3])
        earliest = min(sinks, key=lambda sink: sink[3])
        print(f"  latest   {latest[3]:7.1f}  {latest[2]}")
        print(f"  earliest {earliest[3]:7.1f}  {earliest[2]}")

        if corner == args.insertion_corner:
            judge(f"insertion {corner}", max(every), args.max_insertion)
        judge(f"skew {corner} strip", spread(every), args.max_skew)

        partitions = sorted(group for group in groups if group != "engine")
        if len(partitions) != args.partitions:
            print(f"  {len(partitions)} partitions found, {args.partitions} expected")
            checks.append((f"partitions {corner}", len(partitions), args.partitions, False))
        for group in partitions:
            judge(f"skew {corner} {group}", spread([arrival for kind, arrival in groups[group]]),
                  args.max_partition_skew)

        # The engine's own registers against the mean of every partition register
        engine = [arrival for kind, arrival in groups.get("engine", []) if kind == "register"]
        inside = [arrival for group in partitions for kind, arrival in groups[group] if kind == "register"]
        if engine and inside:
            offset = statistics.fmean(engine) - statistics.fmean(inside)
            print(f"  engine registers {offset:+.1f} ps from the partitions' mean")
            judge(f"offset {corner} engine", abs(offset), args.max_offset)
        else:
            checks.append((f"offset {corner} engine", float("nan"), args.max_offset, False))

    # Verdict
    print(f"\n  {'check':<24} {'value':>8} {'limit':>8}")
    for name, value, limit, passed in checks:
        print(f"  {name:<24} {value:8.1f} {limit:8.1f}  {'pass' if passed else 'FAIL'}")
    failed = sum(1 for check in checks if not check[3])
    print(f"clock-report: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
