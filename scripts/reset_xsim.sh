#!/usr/bin/env bash
# ==============================================================
#  reset_xsim.sh   four-state reset simulation of the whole engine
# ==============================================================
set -uo pipefail

usage() {
  echo "usage: $0 [--root DIR] [--build DIR] [--lags 'N ...'] [--selftest]" >&2
  echo "       [--netlist ENGINE_V [--partition-netlist PARTITION_V] [--reg-reset CYCLES]] [--power-on]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
build=
lags="0 16 -16"
selftest=0
netlist=
partition_netlist=$repo/build/knn_search/final.v
reg_reset=2
power_on=0

while [ $# -gt 0 ]; do
  case $1 in
    --root)              root=$(cd "$2" && pwd); shift 2 ;;
    --build)             build=$2; shift 2 ;;
    --lags)              lags=$2; shift 2 ;;
    --selftest)          selftest=1; shift ;;
    --netlist)           netlist=$(realpath -m "$2"); shift 2 ;;
    --partition-netlist) partition_netlist=$(realpath -m "$2"); shift 2 ;;
    --reg-reset)         reg_reset=$2; shift 2 ;;
    --power-on)          power_on=1; shift ;;
    *)                   usage ;;
  esac
done

# A netlist run's folder is named after the netlist's own folder
if [ -z "$build" ] && [ -n "$netlist" ]; then
  build=$repo/build/checks/reset_netlist_$(basename "$(dirname "$netlist")")
elif [ -z "$build" ]; then
  build=$repo/build/checks/reset_xsim
fi
build=$(realpath -m "$build")
limit=${CHECK_TIMEOUT:-1800}

# ---------------------------------------------------------------
#  Netlist self-test
# ---------------------------------------------------------------
# A copy of the engine netlist whose in_ready register keeps its start
# value must fail with the finding below, while the netlist passes. Both
# run the power-on sequence, with rst_reg_n at its minimum length.
if [ "$selftest" -eq 1 ] && [ -n "$netlist" ]; then
  finding="in_ready unknown"
  copy=$build/bypassed/knn_engine.v
  rm -rf "$build/good" "$build/bypassed"
  mkdir -p "$build"

  if ! python3 "$repo/scripts/netlist_sim_files.py" bypass-reset "$netlist" in_ready "$copy" > "$build/bypass.txt"; then
    sed 's/^/reset_xsim selftest: /' "$build/bypass.txt"
    echo "reset_xsim selftest: 0 passed, 2 failed"
    exit 1
  fi
  sed 's/^/reset_xsim selftest: /' "$build/bypass.txt"

  "$0" --netlist "$netlist" --partition-netlist "$partition_netlist" --power-on --lags 0 \
    --build "$build/good" > "$build/good.txt" 2>&1 &
  good=$!
  "$0" --netlist "$copy" --partition-netlist "$partition_netlist" --power-on --lags 0 \
    --build "$build/bypassed" > "$build/bypassed.txt" 2>&1 &
  bypassed=$!
  wait "$good"
  good_status=$?
  wait "$bypassed"
  bypassed_status=$?

  passed=0
  failed=0
  sed 's/^/    /' "$build/good.txt"
  if [ "$good_status" -eq 0 ] && grep -q "^reset_xsim: PASS" "$build/good.txt"; then
    echo "reset_xsim selftest: the netlist passes"
    passed=$((passed + 1))
  else
    echo "reset_xsim selftest: the netlist FAILED, so the bypass proves nothing"
    failed=$((failed + 1))
  fi
  sed 's/^/    /' "$build/bypassed.txt"
  if [ "$bypassed_status" -ne 0 ] && grep -qF "$finding" "$build/bypassed.txt"; then
    echo "reset_xsim selftest: bypassed in_ready reset caught ($finding)"
    passed=$((passed + 1))
  else
    echo "reset_xsim selftest: bypassed in_ready reset MISSED, expected a failure with '$finding'"
    failed=$((failed + 1))
  fi
  echo "reset_xsim selftest: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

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
    output=$("$0" --root "$copy" --build "$copy/run" --lags 0 --reg-reset "$reg_reset")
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

if [ -n "$netlist" ] && [ -z "${SIM_SDF_WARNINGS:-}" ]; then
  SIM_SDF_WARNINGS=$(make -s --no-print-directory -C "$repo" -f tools/tools.mk -f /dev/stdin print-warnings <<'EOF'
print-warnings:
	@echo '$(SIM_SDF_WARNINGS)'
EOF
)
  [ -n "$SIM_SDF_WARNINGS" ] || { echo "reset_xsim: FAIL, no delay file warnings to check the runs for" >&2; exit 2; }
fi

threads=${CHECK_THREADS:-4}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_files="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cells in $cell_files; do
  [ -f "$cells" ] || { echo "reset_xsim: FAIL, no kit cell models at $cells" >&2; exit 2; }
done

mkdir -p "$build"
plusargs="+reg_reset_cycles=$reg_reset +power_on=$power_on"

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
#  Netlist sources
# ---------------------------------------------------------------
# The netlist's list replaces the RTL's. Every knn_search instance takes
# the partition netlist, and each flop gets the clock-to-output delay of
# the delay file.
if [ -n "$netlist" ]; then
  if ! python3 "$repo/scripts/netlist_sim_files.py" files "$netlist" "$partition_netlist" "$build/netlist" \
      > "$build/netlist.txt"; then
    sed 's/^/reset_xsim: /' "$build/netlist.txt"
    echo "reset_xsim: FAIL"
    echo "reset_xsim: 0 passed, 1 failed"
    exit 1
  fi
  sed 's/^/reset_xsim: /' "$build/netlist.txt"
  { cat "$build/netlist/netlist.f"; echo "$repo/tests/reset/reset_xsim_tb.sv"; } > "$build/engine.f"
  plusargs="$plusargs +sdf=$build/netlist/cells.sdf"
fi

# ---------------------------------------------------------------
#  Runs
# ---------------------------------------------------------------
passed=0
failed=0

# A run passes only on a clean exit within the time limit with its
# bench's PASS line
simulate() {
  local name=$1
  shift
  rm -f "$build/$name.status"
  timeout "$limit" $SIM "$@" > "$build/$name.log" 2>&1
  echo $? > "$build/$name.status"
}

verdict() {
  local name=$1
  local status
  status=$(cat "$build/$name.status" 2>/dev/null || echo 1)
  if [ -n "$netlist" ] && [ "$name" != kit_cells ] && grep -qE "$SIM_SDF_WARNINGS" "$build/$name.log"; then
    failed=$((failed + 1))
    echo "reset_xsim: $name FAILED, the delay file was not applied in full, see $build/$name.log"
  elif [ "$status" -eq 0 ] && grep -qE "^[A-Z ]+ PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "reset_xsim: $name passed"
  else
    failed=$((failed + 1))
    if [ "$status" -eq 124 ]; then
      echo "reset_xsim: $name FAILED, no end within $limit s, see $build/$name.log"
    else
      echo "reset_xsim: $name FAILED, see $build/$name.log"
    fi
    grep -E "^(ERROR [0-9]|  [a-z])" "$build/$name.log" | head -12
  fi
}

run() {
  simulate "$@"
  verdict "$1"
}

# The kit's models must turn an unknown input into an unknown output
printf '%s\n' $cell_files "$root/rtl/common/reset_sync.sv" "$repo/tests/reset/kit_cells_tb.sv" > "$build/kit_cells.f"
run kit_cells "$threads" kit_cells_tb "$build/kit_cells.f"

# A netlist that fails runs for minutes, so netlist lags run side by side
for lag in $lags; do
  if [ -n "$netlist" ]; then
    simulate "engine_lag$lag" "$threads" reset_xsim_tb "$build/engine.f" "+core_lag=$lag" $plusargs &
  else
    simulate "engine_lag$lag" "$threads" reset_xsim_tb "$build/engine.f" "+core_lag=$lag" $plusargs
  fi
done
wait
for lag in $lags; do
  verdict "engine_lag$lag"
done

if [ "$failed" -eq 0 ]; then
  echo "reset_xsim: PASS"
else
  echo "reset_xsim: FAIL"
fi
echo "reset_xsim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
