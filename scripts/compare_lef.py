#!/usr/bin/env python3
# ==============================================================
#  compare_lef.py   outline, pins and obstructions of two LEFs
# ==============================================================
"""Compare a block's abstract with the one it replaces.

Lists every difference in size, class, pins (direction, use, shapes)
and obstructions of each macro, and exits 1 when there is any. A LEF
that cannot be read, or holds no macro, fails as well.
"""

import argparse
import sys


def read_lef(path):
    """One statement a line, as the layout tool writes abstracts."""
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": "", "origin": "", "pins": {}, "obs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "PIN":
                pin = {"direction": "", "use": "", "shapes": set()}
                macro["pins"][words[1]] = pin
                shapes = pin["shapes"]
            elif key == "OBS":
                pin = None
                shapes = macro["obs"]
            elif key == "END" and len(words) > 1 and words[1] != "PORT":
                if words[1] in macros:
                    macro = None
                pin = shapes = layer = None
            elif key == "CLASS" and pin is None and shapes is None:
                macro["class"] = " ".join(words[1:])
            elif key in ("SIZE", "ORIGIN") and shapes is None:
                macro[key.lower()] = " ".join(words[1:])
            elif key in ("DIRECTION", "USE") and pin is not None:
                pin[key.lower()] = words[1]
            elif key == "LAYER" and shapes is not None:
                layer = words[1]
            elif key in ("RECT", "POLYGON") and shapes is not None:
                coords = tuple(round(float(value), 4) for value in words[1:] if value != "MASK")
                shapes.add((layer, key, coords))
    return macros


def compare(new, old):
    differences = []
    for name in sorted(set(new) | set(old)):
        if name not in new or name not in old:
            differences.append(f"macro {name}: only in {'new' if name in new else 'old'}")
            continue
        a, b = new[name], old[name]
        for field in ("class", "size", "origin"):
            if a[field] != b[field]:
                differences.append(f"macro {name}: {field} {a[field]!r}, was {b[field]!r}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differences.append(f"pin {pin}: only in {'new' if pin in a['pins'] else 'old'}")
                continue
            pa, pb = a["pins"][pin], b["pins"][pin]
            for field in ("direction", "use"):
                if pa[field] != pb[field]:
                    differences.append(f"pin {pin}: {field} {pa[field]}, was {pb[field]}")
            for shape in sorted(pa["shapes"] - pb["shapes"]):
                differences.append(f"pin {pin}: new shape {shape}")
            for shape in sorted(pb["shapes"] - pa["shapes"]):
                differences.append(f"pin {pin}: shape gone {shape}")
        for shape in sorted(a["obs"] - b["obs"]):
            differences.append(f"obstruction: new {shape}")
        for shape in sorted(b["obs"] - a["obs"]):
            differences.append(f"obstruction: gone {shape}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="the new abstract")
    parser.add_argument("old", help="the abstract it replaces")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when a difference is found")
    args = parser.parse_args()

    try:
        new, old = read_lef(args.new), read_lef(args.old)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"compare_lef: FAIL, cannot read: {error}")
        return 1
    if not new or not old:
        print(f"compare_lef: FAIL, no macro in {args.new if not new else args.old}")
        return 1

    differences = compare(new, old)
    for line in differences[:50]:
        print(f"  {line}")
    if len(differences) > 50:
        print(f"  ... {len(differences) - 50} more")
    pins = sum(len(macro["pins"]) for macro in new.values())
    shapes = sum(len(pin["shapes"]) for macro in new.values() for pin in macro["pins"].values())
    obstructions = sum(len(macro["obs"]) for macro in new.values())
    verdict = "PASS" if not differences else "FAIL"
    if args.expect_fail:
        verdict = "PASS (difference seen)" if differences else "FAIL (no difference seen)"
    print(f"compare_lef: {', '.join(sorted(new))}: {pins} pins, {shapes} pin shapes, {obstructions} obstructions, "
          f"{len(differences)} differences: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
