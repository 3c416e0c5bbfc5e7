#!/usr/bin/env bash
# ==============================================================
#  check_lane_bound.sh   lane exit bound against the bench's model
# ==============================================================
set -uo pipefail

usage() {
  echo "usage: $0 [--rtl DIR] [--build DIR] [--seed N] [--selftest]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=$repo/rtl
build=$repo/build/checks/lane_bound
seed=1
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)      [ $# -ge 2 ] || usage; rtl=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --build)    [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --seed)     [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *)          usage ;;
  esac
done

build=$(realpath -m "$build")
failure_line='^lane_bound: [0-9]+ cases, [1-9][0-9]* failed'

# ---------------------------------------------------------------
#  Self-test
# ---------------------------------------------------------------
# A copy of lane.sv with bit 7 of each high face's distance held at 1
# where the nearest face is chosen must fail the bench, while the given
# lane.sv passes.
if [ "$selftest" -eq 1 ]; then
  copy=$build/faulty/rtl
  rm -rf "$build/good" "$build/faulty"
  mkdir -p "$copy"
  cp -r "$rtl/common" "$rtl/search" "$copy/"

  if ! python3 - "$copy/search/lane.sv" <<'EOF'
import re, sys

path = sys.argv[1]
text = open(path).read()

# Tree form: the compare of the two faces of an axis
tree = re.compile(r"axis_nearest\[axis\]\s*=[^;]*;")
# Chain form: the compare and copy of each face after the first
chain = re.compile(r"if \(face_distance\[face\] < nearest\) begin\s*nearest = face_distance\[face\];")

tree_found = tree.findall(text)
chain_found = chain.findall(text)
if len(tree_found) + len(chain_found) != 1:
    sys.exit(f"lane.sv: expected one nearest-face compare, found {len(tree_found)} in tree form "
             f"and {len(chain_found)} in chain form")

if tree_found:
    form = "tree"
    fault = lambda m: m.group(0).replace("face_distance[2*axis+1]", "(face_distance[2*axis+1] | 19'h80)")
    faulty = tree.sub(fault, text)
else:
    form = "chain"
    fault = lambda m: m.group(0).replace("face_distance[face]",
                                         "(face_distance[face] | ((face % 2 == 1) ? 19'h80 : 19'h0))")
    faulty = chain.sub(fault, text)

if faulty == text:
    sys.exit(f"lane.sv: the {form} form holds no high face distance to break")
open(path, "w").write(faulty)
print(f"bit 7 of the high face distance held at 1 in the {form} form")
EOF
  then
    echo "check_lane_bound selftest: FAIL, the fault could not be applied to $rtl/search/lane.sv"
    exit 1
  fi

  "$0" --rtl "$rtl" --build "$build/good" --seed "$seed" > "$build/good.txt" 2>&1
  good_status=$?
  "$0" --rtl "$copy" --build "$build/faulty/run" --seed "$seed" > "$build/faulty.txt" 2>&1
  faulty_status=$?

  passed=0
  failed=0
  sed 's/^/    /' "$build/good.txt"
  if [ "$good_status" -eq 0 ] && grep -q "^check_lane_bound: PASS" "$build/good.txt"; then
    echo "check_lane_bound selftest: the given lane.sv passes"
    passed=$((passed + 1))
  else
    echo "check_lane_bound selftest: the given lane.sv FAILED, so the fault proves nothing"
    failed=$((failed + 1))
  fi
  sed 's/^/    /' "$build/faulty.txt"
  if [ "$faulty_status" -ne 0 ] && grep -qE "$failure_line" "$build/faulty.txt"; then
    echo "check_lane_bound selftest: high face bit 7 fault caught ($(grep -oE "$failure_line" "$build/faulty.txt"))"
    passed=$((passed + 1))
  else
    echo "check_lane_bound selftest: high face bit 7 fault MISSED, expected a failed case count from the bench"
    failed=$((failed + 1))
  fi
  echo "check_lane_bound selftest: $passed passed, $failed failed"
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
[ -n "$SIM" ] || { echo "check_lane_bound: FAIL, no simulator command" >&2; exit 2; }
[ -x "${SIM%% *}" ] || { echo "check_lane_bound: FAIL, the simulator wrapper $SIM cannot be run" >&2; exit 2; }

threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(
  "$rtl/common/knn_pkg.sv"
  "$rtl/common/clock_gate.sv"
  "$rtl/search/lane.sv"
  "$repo/tests/lane/lane_bound_tb.sv"
)

for file in "${sources[@]}" "$cells"; do
  [ -f "$file" ] || { echo "check_lane_bound: FAIL, no file $file" >&2; exit 2; }
done

mkdir -p "$build"
{
  printf '%s\n' "${sources[@]}"
  echo "-v $cells"
} > "$build/lane_bound.f"

# ---------------------------------------------------------------
#  Run
# ---------------------------------------------------------------
log=$build/lane_bound.log
timeout "$limit" $SIM "$threads" lane_bound_tb "$build/lane_bound.f" "+seed=$seed" > "$log" 2>&1
status=$?
summary=$(grep -E '^lane_bound: [0-9]+ cases, [0-9]+ failed' "$log")

grep -E '^lane_bound: ' "$log"
if [ -z "$summary" ]; then
  if [ "$status" -eq 124 ]; then
    echo "check_lane_bound: FAIL, no end within $limit s, see $log"
  else
    echo "check_lane_bound: FAIL, the bench printed no summary (exit $status), see $log"
    tail -12 "$log"
  fi
  exit 1
fi

if [ "$status" -eq 0 ] && grep -qE '^lane_bound: [0-9]+ cases, 0 failed$' <<< "$summary"; then
  echo "check_lane_bound: PASS"
  exit 0
fi

grep -E '^ERROR ' "$log" | head -12
echo "check_lane_bound: FAIL (exit $status), see $log"
exit 1
