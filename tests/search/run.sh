#!/usr/bin/env bash
# ==============================================================
#  run.sh   build and run the search partition testbench
# ==============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/part_sim}
seeds=${SEEDS:-"1 2 3"}
lanes_list=${LANES_LIST:-"4 3 5"}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/rtl/common/knn_pkg.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/sram_sp_256x64.sv"
  "$root/rtl/common/sram_sp_128x64.sv"
  "$root/rtl/common/sram_sp_256x32.sv"
  "$root/sim/macros/fakeram_256x64.sv"
  "$root/sim/macros/fakeram7_128x64.sv"
  "$root/sim/macros/fakeram7_256x32.sv"
  "$root/rtl/search/point_store.sv"
  "$root/rtl/search/offset_store.sv"
  "$root/rtl/search/walker.sv"
  "$root/rtl/search/lane.sv"
  "$root/rtl/search/heap.sv"
  "$root/rtl/search/slot_ctrl.sv"
  "$root/rtl/search/drain.sv"
  "$root/rtl/search/knn_search.sv"
  "$root/tests/search/knn_search_tb.sv"
)

status=0
for lanes in $lanes_list; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module knn_search_tb -GLANES="$lanes" -Mdir "$dir" -o sim \
    "${sources[@]}" -v "$cells" > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; exit 1; }
  for seed in $seeds; do
    echo "== LANES $lanes seed $seed"
    if ! "$dir/sim" +seed="$seed" | tee "$dir/seed$seed.log" | grep -v "^tile"; then
      status=1
    fi
    grep -q "BENCH PASS" "$dir/seed$seed.log" || status=1
  done
done
exit $status
