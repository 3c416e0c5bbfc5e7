#!/usr/bin/env python3
# ==============================================================
#  layout_picture.py   small PNG of a placed or routed DEF
# ==============================================================
"""Draw a DEF headless with the layout viewer of the open tools.

The LEF files default to those that the technology manifest names, with
the partition abstract added for the engine.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def manifest_lefs(tech_dir):
    manifest = Path(tech_dir) / "manifest.tcl"
    if not manifest.exists():
        lefs = [KIT / "lef/asap7_tech_1x_201209.lef",
                KIT / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
                KIT / "lef/asap7sc7p5t_28_L_1x_220121a.lef"]
        lefs += sorted((KIT / "lef").glob("fake*.lef"))
        return [str(path) for path in lefs]
    values = {}
    for line in manifest.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values["tech_lef"] + values["cell_lefs"] + values["macro_lefs"]


def design_name(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                return line.split()[1]
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tech-dir", default="build/tech")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--area", type=float, nargs=4, metavar="UM",
                        help="window to draw, in microns")
    args = parser.parse_args()

    lefs = args.lef or manifest_lefs(args.tech_dir)
    if not args.lef and design_name(args.def_file) == "knn_engine":
        build = Path(args.def_file).resolve().parent.parent
        lefs.append(str(build / "knn_search/abstract/knn_search.lef"))

    # The supply wiring hides the cells in a small picture: it is dropped
    # from the session, which saves nothing
    script = [f"read_lef {lef}" for lef in lefs]
    script += [
        f"read_def {args.def_file}",
        "foreach net [[ord::get_db_block] getNets] {",
        "  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }",
        "  if {[$net isSpecial]} {",
        "    foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }",
        "  }",
        "}",
        f"save_image -width {args.width}"
        + (" -area {%g %g %g %g}" % tuple(args.area) if args.area else "")
        + f" {args.png_file}",
        "exit",
    ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
        tcl = handle.name

    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", tcl], env=env,
                            capture_output=True, text=True, timeout=600)
    os.unlink(tcl)
    if result.returncode != 0 or not Path(args.png_file).exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        return 1
    print(args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
