#!/usr/bin/env python3
# ==============================================================
#  tie_pin.py   netlist copy with one cell pin tied
# ==============================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the netlist gives it, without the escape")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(arguments.instance) + r"\s*\(", re.MULTILINE)
    found = head.search(text)
    if not found:
        sys.exit(f"tie_pin: no instance {arguments.instance} in {arguments.netlist}")
    end = text.index(";", found.end())
    body = text[found.end():end]
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\s*\([^)]*\)")
    if len(pin.findall(body)) != 1:
        sys.exit(f"tie_pin: {arguments.instance} has no single pin {arguments.pin}")
    body = pin.sub(f".{arguments.pin}(1'b{arguments.value})", body)
    open(arguments.out, "w").write(text[:found.end()] + body + text[end:])
    print(f"tie_pin: {arguments.instance}/{arguments.pin} tied to {arguments.value} in {arguments.out}")


if __name__ == "__main__":
    main()
