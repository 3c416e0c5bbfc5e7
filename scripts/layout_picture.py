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
import struct
import subprocess
import sys
import tempfile
import zlib
from collections import Counter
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


# ---------------------------------------------------------------
#  Groups and marks
# ---------------------------------------------------------------
# The viewer's module view colours modules in the order they are made:
# orange, yellow, green, purple, mint, crimson, cyan, light blue, blue.
# Groups take yellow onwards, and the cells of no group are put in the
# ninth, a dark blue that keeps the groups readable.
REST_COLOUR = 8


def group_script(groups, rest):
    script = ["set block [ord::get_db_block]", "set modules {}"]
    count = max(len(groups) + 1, REST_COLOUR + 1 if rest else 0)
    script += [f"for {{set index 0}} {{$index < {count}}} {{incr index}} {{",
               "  lappend modules [odb::dbModule_create $block \"group$index\"]",
               "}",
               "set patterns {" + " ".join("{" + pattern + "}" for pattern in groups) + "}",
               "foreach inst [$block getInsts] {",
               "  set name [string map {\\\\ {}} [$inst getName]]",
               "  set master [$inst getMaster]",
               "  set group {}",
               "  foreach pattern $patterns module [lrange $modules 1 end] {",
               "    if {$pattern ne {} && [regexp -- $pattern $name]} { set group $module; break }",
               "  }",
               "  if {$group ne {}} {",
               "    $group addInst $inst",
               ]
    if rest:
        script += ["  } elseif {![$master isBlock] && [$master getType] ne \"CORE_WELLTAP\"} {",
                   f"    [lindex $modules {REST_COLOUR}] addInst $inst"]
    script += ["  }", "}"]
    return script


# A placement blockage is drawn hatched, which is all that a mark needs
def mark_script(marks):
    script = ["set dbu [[ord::get_db_block] getDbUnitsPerMicron]"] if marks else []
    for mark in marks:
        corners = " ".join(f"[expr {{round({value} * $dbu)}}]" for value in mark)
        script.append(f"odb::dbBlockage_create [ord::get_db_block] {corners}")
    return script


# ---------------------------------------------------------------
#  Indexed PNG
# ---------------------------------------------------------------

def read_png(path):
    data = Path(path).read_bytes()
    position = 8
    packed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6):
                raise ValueError(f"{path}: only 8-bit RGB or RGBA is read")
        elif kind == b"IDAT":
            packed += body
        position += 12 + length
    raw = zlib.decompress(packed)
    step = 4 if colour == 6 else 3
    stride = width * step
    pixels = []
    above = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - step] if index >= step else 0
            up = above[index]
            corner = above[index - step] if index >= step else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
        pixels.append([bytes(line[index:index + 3]) for index in range(0, stride, step)])
        above = line
    return width, height, pixels


def write_indexed(path, width, height, pixels):
    """Rewrite as a PNG of at most 256 colours, the rarest mapped to the nearest kept."""
    frequency = Counter(colour for line in pixels for colour in line)
    palette = [colour for colour, _ in frequency.most_common(256)]
    index = {colour: number for number, colour in enumerate(palette)}
    for colour in frequency:
        if colour not in index:
            index[colour] = min(range(len(palette)),
                                key=lambda number: sum((a - b) ** 2 for a, b in zip(colour, palette[number])))
    raw = b"".join(b"\0" + bytes(index[colour] for colour in line) for line in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(palette))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


# A frame is three pixels wide, drawn inside the rectangle
def draw_frames(pixels, width, height, area, frames):
    left, bottom, right, top = area
    for frame in frames:
        x0 = round((frame[0] - left) / (right - left) * (width - 1))
        x1 = round((frame[2] - left) / (right - left) * (width - 1))
        y0 = round((top - frame[3]) / (top - bottom) * (height - 1))
        y1 = round((top - frame[1]) / (top - bottom) * (height - 1))
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                if min(x - x0, x1 - x, y - y0, y1 - y) < 3:
                    pixels[y][x] = b"\xff\xff\xff"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tech-dir", default="build/tech")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--area", type=float, nargs=4, metavar="UM",
                        help="window to draw, in microns")
    parser.add_argument("--group", action="append", default=[], metavar="REGEX",
                        help="instances whose names match, drawn in a colour of their own")
    parser.add_argument("--rest", action="store_true",
                        help="with --group, draw the other standard cells in one dark colour")
    parser.add_argument("--mark", type=float, nargs=4, action="append", default=[], metavar="UM",
                        help="rectangle to hatch, in microns")
    parser.add_argument("--frame", type=float, nargs=4, action="append", default=[], metavar="UM",
                        help="with --area, rectangle to outline in white, in microns")
    parser.add_argument("--indexed", action="store_true",
                        help="write a PNG of at most 256 colours, a quarter of the size or less")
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
    ]
    if args.group:
        script += group_script(args.group, args.rest)
    script += mark_script(args.mark)
    script += [
        f"save_image -width {args.width}"
        + (" -area {%g %g %g %g}" % tuple(args.area) if args.area else "")
        + (" -display_option {Misc/Module\\ view true} -display_option {Misc/Instances/Names false}"
           if args.group else "")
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
    if args.frame:
        if not args.area:
            sys.stderr.write("layout_picture: --frame needs --area\n")
            return 1
        width, height, pixels = read_png(args.png_file)
        draw_frames(pixels, width, height, args.area, args.frame)
        write_indexed(args.png_file, width, height, pixels)
    elif args.indexed:
        write_indexed(args.png_file, *read_png(args.png_file))
    print(args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
