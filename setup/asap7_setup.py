#!/usr/bin/env python3
# ==============================================================
#  asap7_setup.py   RVT and LVT views derived from the kit
# ==============================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
FLAVOURS = {"RVT": "R", "LVT": "L"}
LIB_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64"]
TECH_LEF = "asap7_tech_1x_201209.lef"

# The platform's own bars: narrow and fractional drives crowd the pins, and
# scan flops and clock gates are only placed by the flow or the RTL.
PLATFORM_BARS = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_NAME = re.compile(r"SLVT|_SL_|_SL\.|_28_SL_")
SLVT_CELL = re.compile(rb"_ASAP7_75t_SL\b")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("asap7_setup: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        sys.exit(f"asap7_setup: no ASAP7 platform in {platform}")
    return platform


def copy_plain(source, target):
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


# ---------------------------------------------------------------
#  Liberty cell scan
# ---------------------------------------------------------------

def liberty_cells(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        body = text[match.end():position]
        outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*output", body)
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
        cells[match.group(1)] = {
            "outputs": sorted(outputs),
            "flop": flop is not None,
            "async": bool(flop and re.search(r"\b(clear|preset)\s*:", flop.group(1))),
        }
    return cells


def scan_twins(cells):
    twins = {}
    lonely = []
    for name, cell in sorted(cells.items()):
        if not cell["flop"] or name.startswith("SDF"):
            continue
        match = re.match(r"DFF([HL])\w*x(\d+)_(ASAP7_75t_\w+)$", name)
        twin = f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else None
        if (twin in cells and not cell["async"]
                and cell["outputs"] == cells[twin]["outputs"]):
            twins[name] = twin
        else:
            lonely.append(name)
    return twins, lonely


# ---------------------------------------------------------------
#  Views
# ---------------------------------------------------------------

def derive(platform, out):
    lib_dir = platform / "lib" / "NLDM"
    for folder in ("lib", "lef", "gds"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    libs = {}
    for corner in CORNERS:
        libs[corner] = []
        for flavour in FLAVOURS:
            for group, release in LIB_GROUPS.items():
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib"
                source = lib_dir / stem
                if not source.exists():
                    source = lib_dir / (stem + ".gz")
                libs[corner].append(str(copy_plain(source, out / "lib" / stem)))

    macro_libs = [str(copy_plain(lib_dir / f"{name}.lib", out / "lib" / f"{name}.lib")) for name in MACROS]
    macro_lefs = [str(copy_plain(platform / "lef" / f"{name}.lef", out / "lef" / f"{name}.lef")) for name in MACROS]
    tech_lef = str(copy_plain(platform / "lef" / TECH_LEF, out / "lef" / TECH_LEF))

    cell_lefs = []
    cell_gds = []
    for tag in FLAVOURS.values():
        lef = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        gds = f"asap7sc7p5t_28_{tag}_220121a.gds"
        cell_lefs.append(str(copy_plain(platform / "lef" / lef, out / "lef" / lef)))
        cell_gds.append(str(copy_plain(platform / "gds" / gds, out / "gds" / gds)))

    return {
        "tech_lef": tech_lef,
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "cell_gds": cell_gds,
        "libs": libs,
        "macro_libs": macro_libs,
    }


def remove_slvt(out):
    removed = []
    for path in sorted(out.rglob("*")):
        if path.is_file() and SLVT_NAME.search(path.name):
            path.unlink()
            removed.append(path.name)
    left = []
    for path in sorted(out.rglob("*")):
        if not path.is_file():
            continue
        if SLVT_NAME.search(path.name):
            left.append(str(path))
            continue
        with open(path, "rb") as view:
            if SLVT_CELL.search(view.read()):
                left.append(str(path))
    return removed, left


# ---------------------------------------------------------------
#  Cell lists and manifest
# ---------------------------------------------------------------

def cell_lists(views):
    cells = {}
    for path in views["libs"]["SS"]:
        if "_SEQ_" in path:
            cells.update(liberty_cells(Path(path)))
    twins, lonely = scan_twins(cells)

    lef_cells = []
    for path in views["cell_lefs"]:
        lef_cells += re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M)

    return {
        "dont_use": PLATFORM_BARS + [f"{name}" for name in lonely],
        "scan_twins": twins,
        "flops_without_twin": lonely,
        "physical_cells": sorted(name for name in lef_cells if PHYSICAL_ONLY.match(name)),
        "tap_cell": "TAPCELL_ASAP7_75t_R",
        "fill_cells": sorted(name for name in lef_cells if re.match(r"^(FILLER|DECAPx\d+_)", name)),
        "tie_high": ["TIEHIx1_ASAP7_75t_R", "H"],
        "tie_low": ["TIELOx1_ASAP7_75t_R", "L"],
        "site": "asap7sc7p5t",
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]$*]", text) else text


def write_manifest(out, platform, views, lists):
    manifest = {
        "tech_dir": str(out),
        "corners": CORNERS,
        "tech_lef": views["tech_lef"],
        "cell_lefs": views["cell_lefs"],
        "macro_lefs": views["macro_lefs"],
        "cell_gds": views["cell_gds"],
        "liberty": views["libs"],
        "macros": MACROS,
        "macro_libs": views["macro_libs"],
        **lists,
        "rc_script": str(platform / "setRC.tcl"),
        "rcx_rules": str(platform / "rcx_patterns.rules"),
        "tracks": str(platform / "openRoad" / "make_tracks.tcl"),
        "klayout_tech": str(platform / "KLayout" / "asap7.lyt"),
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

    # Synthesis reads the same keys from Tcl, which has no JSON reader
    width = max(len(key) for key in manifest)
    lines = [f"set {key:<{width}} {tcl_value(value)}" for key, value in manifest.items()]
    (out / "manifest.tcl").write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------
#  Listing
# ---------------------------------------------------------------

LIBERTY_CELL = re.compile(rb"^\s*cell\s*\(", re.M)
LEF_MACRO = re.compile(rb"^MACRO\s+\S+", re.M)


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def liberty_conditions(data):
    voltage = re.search(rb"nom_voltage\s*:\s*([\d.]+)", data)
    temperature = re.search(rb"nom_temperature\s*:\s*(-?[\d.]+)", data)
    if not voltage or not temperature:
        return "unknown"
    return f"{float(voltage.group(1)):g} V {float(temperature.group(1)):g} C"


def list_views(folder):
    manifest = json.loads((folder / "manifest.json").read_text())

    # The manifest names files from the project's root; they are looked up
    # in FOLDER, so that a copied set-up lists the same way
    def local(path):
        return folder / Path(path).parent.name / Path(path).name

    views = [("Liberty", corner, path) for corner, paths in manifest["liberty"].items() for path in paths]
    views += [("SRAM Liberty", "every", path) for path in manifest["macro_libs"]]
    views += [("LEF", "", path) for path in [manifest["tech_lef"]] + manifest["cell_lefs"] + manifest["macro_lefs"]]
    views += [("GDS", "", path) for path in manifest["cell_gds"]]

    faults = []
    rows = []
    sums = []
    for kind, corner, path in views:
        path = local(path)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
            continue
        data = path.read_bytes()
        sums.append(f"{hashlib.sha256(data).hexdigest()}  {path.parent.name}/{path.name}")
        if SLVT_NAME.search(path.name) or SLVT_CELL.search(data):
            faults.append(f"{path} is an SLVT view or names SLVT cells")
        if kind.endswith("Liberty"):
            cells = len(LIBERTY_CELL.findall(data))
            if not cells:
                faults.append(f"{path} holds no cell")
            rows.append((kind, corner, path.name, counted(cells, "cell"), liberty_conditions(data)))
        elif kind == "LEF":
            macros = len(LEF_MACRO.findall(data))
            rows.append((kind, corner, path.name, counted(macros, "macro") if macros else "technology", ""))
        else:
            rows.append((kind, corner, path.name, f"{len(data)} bytes", ""))

    lists = json.dumps({key: manifest[key] for key in
                        ("dont_use", "scan_twins", "flops_without_twin", "fill_cells", "tap_cell", "tie_high", "tie_low")})
    if re.search(r"_ASAP7_75t_SL\b", lists):
        faults.append("a cell list names SLVT cells")

    print(f"ASAP7 views derived by asap7_setup.py, listed from {folder}")
    print()
    width = max(len(row[2]) for row in rows) if rows else 0
    print(f"{'view':<13} {'corner':<7} {'file':<{width}}  {'content':<12} conditions")
    for kind, corner, name, content, conditions in rows:
        print(f"{kind:<13} {corner:<7} {name:<{width}}  {content:<12} {conditions}")
    print()
    print("SRAM Liberty views hold one typical corner each and serve SS, TT and FF alike.")
    print()
    cell_lists = [
        ("site", manifest["site"]),
        ("tap cell", manifest["tap_cell"]),
        ("tie high", manifest["tie_high"][0]),
        ("tie low", manifest["tie_low"][0]),
        ("fill cells", " ".join(manifest["fill_cells"])),
        ("don't use", " ".join(manifest["dont_use"])),
        ("no scan twin", " ".join(manifest["flops_without_twin"])),
    ]
    cell_lists += [("scan twin", f"{flop} {twin}") for flop, twin in manifest["scan_twins"].items()]
    for name, value in cell_lists:
        print(f"{name:<13} {value}")
    print()
    slvt = [fault for fault in faults if "SLVT" in fault]
    print(f"SLVT: {len(slvt)} of the {len(views)} views and the cell lists name an SLVT view or cell")
    print()
    print("Checksums of the views (sha256sum -c in the set-up folder):")
    for line in sums:
        print(line)

    for fault in faults:
        print(f"asap7_setup: FAIL {fault}", file=sys.stderr)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Derive the RVT and LVT views of ASAP7.")
    parser.add_argument("--out", default="build/tech", help="folder for the views")
    parser.add_argument("--check", metavar="FOLDER", help="only remove and look for SLVT views in FOLDER")
    parser.add_argument("--list", metavar="FOLDER", help="only list the views that FOLDER's manifest names")
    arguments = parser.parse_args()

    if arguments.list:
        sys.exit(list_views(Path(arguments.list)))

    if arguments.check:
        removed, left = remove_slvt(Path(arguments.check))
        for path in left:
            print(f"asap7_setup: SLVT view left in {path}", file=sys.stderr)
        print(f"asap7_setup: {len(removed)} SLVT views removed, {len(left)} left")
        sys.exit(1 if left else 0)

    platform = kit_dir()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    views = derive(platform, out)
    removed, left = remove_slvt(out)
    if left:
        for path in left:
            print(f"asap7_setup: SLVT view left in {path}", file=sys.stderr)
        sys.exit(1)

    lists = cell_lists(views)
    write_manifest(out, platform, views, lists)

    count = sum(len(files) for files in views["libs"].values()) + len(views["macro_libs"])
    print(f"asap7_setup: {count} Liberty files, {len(views['cell_lefs']) + len(views['macro_lefs']) + 1} LEF, "
          f"{len(views['cell_gds'])} GDS in {out}")
    print(f"asap7_setup: no SLVT view ({len(removed)} removed)")
    print(f"asap7_setup: don't use {' '.join(lists['dont_use'])}")


if __name__ == "__main__":
    main()
