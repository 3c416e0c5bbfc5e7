#!/usr/bin/env bash
# ==============================================================
#  reset_xsim.sh   four-state reset simulation of the whole engine
# ==============================================================
set -uo pipefail

usage() {
  echo "usage: $0 [--root DIR] [--build DIR] [--lags 'N ...'] [--selftest]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
build=$repo/build/checks/reset_xsim
lags="0 16 -16"
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --root)     root=$(cd "$2" && pwd); shift 2 ;;
    --build)    build=$2; shift 2 ;;
    --lags)     lags=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *)          usage ;;
  esac
done

# ---------------------------------------------------------------
#  Self-test
# ---------------------------------------------------------------
# Each case patches a copy of the RTL, and the run on that copy must
# fail with the finding named on the case's second line.
if [ "$selftest" -eq 1 ]; then
  passed=0
  failed=0
  for case in "$repo"/tests/cases/reset_*.patch; do
    name=$(basename "$case" .patch)
    copy=$build/$name
    finding=$(sed -n '2s/^The check must report: //p' "$case")
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/sim" "$copy/"
    if ! patch -s -p1 -d "$copy" < "$case"; then
      echo "reset_xsim selftest: $name no longer applies to the RTL"
      failed=$((failed + 1))
      continue
    fi
    output=$("$0" --root "$copy" --build "$copy/run" --lags 0)
    status=$?
    echo "$output" | sed 's/^/    /'
    if [ "$status" -ne 0 ] && grep -qF "$finding" <<< "$output"; then
      echo "reset_xsim selftest: $name caught ($finding)"
      passed=$((passed + 1))
    else
      echo "reset_xsim selftest: $name MISSED, expected a failure with '$finding'"
      failed=$((failed + 1))
    fi
  done
  echo "reset_xsim selftest: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# ---------------------------------------------------------------
#  Simulator and sources
# ---------------------------------------------------------------
# The simulator command comes from the tool include unless make passes
# it in SIM.
if [ -z "${SIM:-}" ]; then
  SIM=$(make -s --no-print-directory -C "$repo" -f tools/tools.mk -f /dev/stdin print-sim <<'EOF'
print-sim:
	@echo $(SIM)
EOF
)
fi
[ -n "$SIM" ] || { echo "reset_xsim: FAIL, no simulator command" >&2; exit 2; }

threads=${CHECK_THREADS:-4}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_files="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for cells in $cell_files; do
  [ -f "$cells" ] || { echo "reset_xsim: FAIL, no kit cell models at $cells" >&2; exit 2; }
done

mkdir -p "$build"

# The engine's design file gives the RTL in reading order
python3 - "$repo/designs/knn_engine.json" "$root" > "$build/rtl.f" <<'EOF' || exit 2
import glob, json, os, sys
design, root = sys.argv[1], sys.argv[2]
seen = set()
for pattern in json.load(open(design))["files"]:
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        if path not in seen:
            seen.add(path)
            print(path)
for path in sorted(glob.glob(os.path.join(root, "sim/macros/*.sv"))):
    print(path)
EOF

{
  cat "$build/rtl.f"
  for cells in $cell_files; do echo "-v $cells"; done
  echo "$repo/tests/reset/reset_xsim_tb.sv"
} > "$build/engine.f"

# ---------------------------------------------------------------
#  Runs
# ---------------------------------------------------------------
passed=0
failed=0

# A run passes only on a clean exit with its bench's PASS line
run() {
  local name=$1
  shift
  if $SIM "$@" > "$build/$name.log" 2>&1 && grep -qE "^[A-Z ]+ PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "reset_xsim: $name passed"
  else
    failed=$((failed + 1))
    echo "reset_xsim: $name FAILED, see $build/$name.log"
    grep -E "^(ERROR [0-9]|  [a-z])" "$build/$name.log" | head -12
  fi
}

# The kit's models must turn an unknown input into an unknown output
printf '%s\n' $cell_files "$root/rtl/common/reset_sync.sv" "$repo/tests/reset/kit_cells_tb.sv" > "$build/kit_cells.f"
run kit_cells "$threads" kit_cells_tb "$build/kit_cells.f"

for lag in $lags; do
  run "engine_lag$lag" "$threads" reset_xsim_tb "$build/engine.f" "+core_lag=$lag"
done

if [ "$failed" -eq 0 ]; then
  echo "reset_xsim: PASS"
else
  echo "reset_xsim: FAIL"
fi
echo "reset_xsim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
