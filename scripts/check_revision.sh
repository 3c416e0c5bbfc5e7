#!/usr/bin/env bash
# ==============================================================
#  check_revision.sh   REVISION register test on RTL or netlists
# ==============================================================
set -uo pipefail

usage() {
  echo "usage: $0 [--root DIR] [--build DIR] [--metal N] [--selftest]" >&2
  echo "       [--netlist ENGINE_V [--partition-netlist PARTITION_V] [--skip-trace]]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
build=
metal=0
selftest=0
trace=1
netlist=
partition_netlist=$repo/build/knn_search/final.v

while [ $# -gt 0 ]; do
  case $1 in
    --root)              [ $# -ge 2 ] || usage; root=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --build)             [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --metal)             [ $# -ge 2 ] || usage; metal=$2; shift 2 ;;
    --selftest)          selftest=1; shift ;;
    --skip-trace)        trace=0; shift ;;
    --netlist)           [ $# -ge 2 ] || usage; netlist=$(realpath -m "$2"); shift 2 ;;
    --partition-netlist) [ $# -ge 2 ] || usage; partition_netlist=$(realpath -m "$2"); shift 2 ;;
    *)                   usage ;;
  esac
done

[ -n "$build" ] || build=$repo/build/checks/revision
build=$(realpath -m "$build")
limit=${CHECK_TIMEOUT:-1800}
finding_line='^The check must report: '

# ---------------------------------------------------------------
#  Self-test of the netlist form
# ---------------------------------------------------------------
# Metal bit 1 is moved from its TIELO to the TIEHI beside it, as a
# metal-only change would move it. The copy must fail the test that
# expects the metal field at 0 and pass the one that expects 2, while
# the netlist itself passes.
if [ "$selftest" -eq 1 ] && [ -n "$netlist" ]; then
  copy=$build/moved/knn_engine.v
  rm -rf "$build"
  mkdir -p "$build"

  if ! python3 "$repo/scripts/metal_bits.py" move "$netlist" 1 "$copy" > "$build/move.txt" 2>&1; then
    sed 's/^/check_revision selftest: /' "$build/move.txt"
    echo "check_revision selftest: 0 passed, 3 failed"
    exit 1
  fi
  sed 's/^/check_revision selftest: /' "$build/move.txt"

  passed=0
  failed=0
  judge() {
    local name=$1 expect=$2 text=$3
    local status
    "${@:4}" > "$build/$name.txt" 2>&1
    status=$?
    sed 's/^/    /' "$build/$name.txt"
    if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "^check_revision: PASS" "$build/$name.txt"; then
      echo "check_revision selftest: $text passes"
      passed=$((passed + 1))
    elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "REVISION (0x024) reads" "$build/$name.txt"; then
      echo "check_revision selftest: $text caught"
      passed=$((passed + 1))
    else
      echo "check_revision selftest: $text MISSED, expected the test to $expect"
      failed=$((failed + 1))
    fi
  }

  judge good pass "the netlist" \
    "$0" --netlist "$netlist" --partition-netlist "$partition_netlist" --build "$build/good"
  judge moved_0 fail "bit 1 on its TIEHI, read against metal 0," \
    "$0" --netlist "$copy" --partition-netlist "$partition_netlist" --skip-trace --build "$build/moved_0"
  judge moved_2 pass "bit 1 on its TIEHI, read against metal 2," \
    "$0" --netlist "$copy" --partition-netlist "$partition_netlist" --skip-trace --metal 2 --build "$build/moved_2"

  echo "check_revision selftest: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# ---------------------------------------------------------------
#  Self-test of the RTL form
# ---------------------------------------------------------------
# Each revision_*.patch under tests/cases breaks a copy of the RTL, and
# the run on that copy must fail with the finding on the patch's
# second line, while the RTL itself passes.
if [ "$selftest" -eq 1 ]; then
  rm -rf "$build"
  mkdir -p "$build"
  passed=0
  failed=0

  "$0" --root "$root" --build "$build/good" > "$build/good.txt" 2>&1
  status=$?
  sed 's/^/    /' "$build/good.txt"
  if [ "$status" -eq 0 ] && grep -q "^check_revision: PASS" "$build/good.txt"; then
    echo "check_revision selftest: the RTL passes"
    passed=$((passed + 1))
  else
    echo "check_revision selftest: the RTL FAILED, so the broken copies prove nothing"
    failed=$((failed + 1))
  fi

  for case in "$repo"/tests/cases/revision_*.patch; do
    name=$(basename "$case" .patch)
    copy=$build/$name
    finding=$(grep -m1 "$finding_line" "$case" | sed "s/$finding_line//")
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/sim" "$copy/"
    if [ -z "$finding" ] || ! patch -s -p1 -d "$copy" < "$case"; then
      echo "check_revision selftest: $name does not apply to the RTL or names no finding"
      failed=$((failed + 1))
      continue
    fi
    output=$("$0" --root "$copy" --build "$copy/run")
    status=$?
    echo "$output" | sed 's/^/    /'
    if [ "$status" -ne 0 ] && grep -qF "$finding" <<< "$output"; then
      echo "check_revision selftest: $name caught ($finding)"
      passed=$((passed + 1))
    else
      echo "check_revision selftest: $name MISSED, expected a failure with '$finding'"
      failed=$((failed + 1))
    fi
  done

  echo "check_revision selftest: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# ---------------------------------------------------------------
#  Simulator and sources
# ---------------------------------------------------------------
# The simulator command comes from the tool include unless make passes
# it in SIM
if [ -z "${SIM:-}" ]; then
  SIM=$(make -s --no-print-directory -C "$repo" -f tools/tools.mk -f /dev/stdin print-sim <<'EOF'
print-sim:
	@echo $(SIM)
EOF
)
fi
[ -n "$SIM" ] || { echo "check_revision: FAIL, no simulator command" >&2; exit 2; }

if [ -n "$netlist" ] && [ -z "${SIM_SDF_WARNINGS:-}" ]; then
  SIM_SDF_WARNINGS=$(make -s --no-print-directory -C "$repo" -f tools/tools.mk -f /dev/stdin print-warnings <<'EOF'
print-warnings:
	@echo '$(SIM_SDF_WARNINGS)'
EOF
)
  [ -n "$SIM_SDF_WARNINGS" ] || { echo "check_revision: FAIL, no delay file warnings to check the run for" >&2; exit 2; }
fi

threads=${CHECK_THREADS:-4}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_files="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cells in $cell_files; do
  [ -f "$cells" ] || { echo "check_revision: FAIL, no kit cell models at $cells" >&2; exit 2; }
done

mkdir -p "$build"
plusargs="+metal=$metal"

if [ -n "$netlist" ]; then
  # Each TIELO must reach its read data register and each spare TIEHI
  # must stand
  if [ "$trace" -eq 1 ]; then
    python3 "$repo/scripts/metal_bits.py" trace "$netlist" > "$build/trace.txt" 2>&1
    status=$?
    sed 's/^/check_revision: /' "$build/trace.txt"
    if [ "$status" -ne 0 ]; then
      echo "check_revision: FAIL"
      exit 1
    fi
  fi

  # Every knn_search instance takes the partition netlist, and each flop
  # gets the clock-to-output delay of the delay file
  if ! python3 "$repo/scripts/netlist_sim_files.py" files "$netlist" "$partition_netlist" "$build/netlist" \
      > "$build/netlist.txt" 2>&1; then
    sed 's/^/check_revision: /' "$build/netlist.txt"
    echo "check_revision: FAIL"
    exit 1
  fi
  sed 's/^/check_revision: /' "$build/netlist.txt"
  { cat "$build/netlist/netlist.f"; echo "$repo/tests/revision/revision_tb.sv"; } > "$build/revision.f"
  plusargs="$plusargs +sdf=$build/netlist/cells.sdf"
else
  # The engine's design file gives the RTL in reading order
  python3 - "$repo/designs/knn_engine.json" "$root" > "$build/revision.f" <<'EOF' || exit 2
import glob, json, os, sys
design, root = sys.argv[1], sys.argv[2]
seen = []
for pattern in json.load(open(design))["files"]:
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        if path not in seen:
            seen.append(path)
seen += sorted(glob.glob(os.path.join(root, "sim/macros/*.sv")))
print("\n".join(seen))
EOF
  for cells in $cell_files; do echo "-v $cells"; done >> "$build/revision.f"
  echo "$repo/tests/revision/revision_tb.sv" >> "$build/revision.f"
fi

# ---------------------------------------------------------------
#  Run
# ---------------------------------------------------------------
log=$build/revision.log
timeout "$limit" $SIM "$threads" revision_tb "$build/revision.f" $plusargs > "$log" 2>&1
status=$?

grep -E "^(ERROR [0-9]|revision: )" "$log" | head -20
if [ -n "$netlist" ] && grep -qE "$SIM_SDF_WARNINGS" "$log"; then
  echo "check_revision: FAIL, the delay file was not applied in full, see $log"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "^REVISION PASS" "$log"; then
  echo "check_revision: PASS"
  exit 0
fi
if [ "$status" -eq 124 ]; then
  echo "check_revision: FAIL, no end within $limit s, see $log"
else
  echo "check_revision: FAIL (exit $status), see $log"
fi
exit 1
