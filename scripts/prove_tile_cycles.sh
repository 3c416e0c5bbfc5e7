#!/usr/bin/env bash
# ==============================================================
#  prove_tile_cycles.sh   proof of TILE_CYCLES on csr
# ==============================================================
# Every task must report PASS. A failed, undecided or crashed proof
# exits non-zero, and so does a missing tool.
set -uo pipefail

usage() {
  echo "usage: $0 [--rtl DIR] [--build DIR] [--selftest]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=$repo/rtl
build=$repo/build/checks/tile_cycles
selftest=0
limit_s=600
properties="reset_or_start_clears saturates counts_busy_edges holds_while_idle read_returns_count"

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)      [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
    --build)    [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *)          usage ;;
  esac
done

for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL tile_cycles proof: $tool is not installed" >&2
    exit 1
  fi
done

# csr.sv and the common modules it instantiates
if [ -f "$rtl" ]; then
  csr=$(cd "$(dirname "$rtl")" && pwd)/$(basename "$rtl")
  common=$repo/rtl/common
elif [ -f "$rtl/engine/csr.sv" ]; then
  csr=$(cd "$rtl/engine" && pwd)/csr.sv
  common=$(cd "$rtl/common" && pwd)
elif [ -f "$rtl/csr.sv" ]; then
  csr=$(cd "$rtl" && pwd)/csr.sv
  if [ -f "$rtl/../common/sync_2ff.sv" ]; then
    common=$(cd "$rtl/../common" && pwd)
  else
    common=$repo/rtl/common
  fi
else
  echo "FAIL tile_cycles proof: no csr.sv at $rtl" >&2
  exit 1
fi
for f in sync_2ff.sv clock_gate.sv; do
  if [ ! -f "$common/$f" ]; then
    echo "FAIL tile_cycles proof: $common/$f is missing" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# From release 1.4 csr instantiates the metal revision wrapper of the
# file beside it. Earlier releases read an empty file in its place.
metal_tie=$(dirname "$csr")/metal_tie.sv
if [ ! -f "$metal_tie" ]; then
  metal_tie=$build/no_metal_tie.sv
  : > "$metal_tie"
fi

# prove CSR_FILE WORK_NAME: prints the verdict and returns 0 for PASS,
# 1 for a counterexample (FAIL) and 2 for anything else
prove() {
  local file=$1 name=$2 work=$build/$2 verdict=PASS status task
  rm -rf "$work"
  mkdir -p "$work"
  sed -e "s#@CSR@#$file#" -e "s#@COMMON@#$common#" -e "s#@METAL_TIE@#$metal_tie#" -e "s#@PROOF@#$repo/eco/proof#" \
      "$repo/eco/proof/tile_cycles.sby" > "$work/tile_cycles.sby"
  (cd "$work" && timeout "$limit_s" sby -f tile_cycles.sby > sby.log 2>&1)
  local rc=$?
  for task in prove_yices prove_z3 cover; do
    status=$(cat "$work/tile_cycles_$task/status" 2>/dev/null | awk '{print $1}')
    [ -n "$status" ] || status=MISSING
    echo "  $name: $task $status"
    case $status in
      PASS) ;;
      FAIL) [ "$verdict" = PASS ] && verdict=FAIL ;;
      *)    verdict=ERROR ;;
    esac
  done
  # every property must be in the model that was proved
  local smt=$work/tile_cycles_prove_yices/model/design_smt2.smt2
  for p in $properties; do
    if ! grep -q "yosys-smt2-assert [0-9]* $p\$" "$smt" 2>/dev/null; then
      echo "  $name: property $p is not in the model"
      verdict=ERROR
    fi
  done
  if [ "$verdict" = PASS ] && [ $rc -ne 0 ]; then
    echo "  $name: sby exit code $rc"
    verdict=ERROR
  fi
  echo "  $name: $verdict (log $work/sby.log)"
  case $verdict in
    PASS) return 0 ;;
    FAIL) return 1 ;;
    *)    return 2 ;;
  esac
}

# break SRC DST WHAT: a copy of csr.sv whose count wraps or stops early
break_copy() {
  local src=$1 dst=$2 what=$3
  case $what in
    wrap)  sed -e "s/(tile_cycles != '1)/1'b1/" "$src" > "$dst" ;;
    limit) sed -e "s/(tile_cycles != '1)/(tile_cycles != 32'hFFFF_FFFE)/" "$src" > "$dst" ;;
  esac
  if cmp -s "$src" "$dst"; then
    echo "FAIL tile_cycles selftest: the saturation test of $src was not found, no broken copy" >&2
    return 1
  fi
  return 0
}

if [ $selftest -eq 0 ]; then
  echo "tile_cycles proof of $csr"
  prove "$csr" proof
  rc=$?
  if [ $rc -eq 0 ]; then
    echo "PASS tile_cycles proof: all five properties proved by yices and z3, top value covered"
    exit 0
  fi
  echo "FAIL tile_cycles proof of $csr"
  exit 1
fi

echo "tile_cycles selftest on $csr"
ok=1
prove "$csr" good
[ $? -eq 0 ] || { echo "  the unchanged csr is not proved"; ok=0; }
mkdir -p "$build/broken"
for what in wrap limit; do
  if ! break_copy "$csr" "$build/broken/csr_$what.sv" "$what"; then
    ok=0
    continue
  fi
  prove "$build/broken/csr_$what.sv" "broken_$what"
  rc=$?
  if [ $rc -eq 1 ]; then
    echo "  broken copy ($what) fails the proof, as it must"
  else
    echo "  broken copy ($what) was not refuted (return $rc)"
    ok=0
  fi
done
if [ $ok -eq 1 ]; then
  echo "PASS tile_cycles selftest: csr proved, the wrapping and the early-stopping count refuted"
  exit 0
fi
echo "FAIL tile_cycles selftest"
exit 1
