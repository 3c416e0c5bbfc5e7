// ==============================================================
//  engine_tile.f   sources of the whole-tile engine testbench
// ==============================================================
rtl/common/knn_pkg.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/sram_2p_128x64.sv
rtl/common/sram_sp_256x64.sv
rtl/common/sram_sp_128x64.sv
rtl/common/sram_sp_256x32.sv
sim/macros/fakeregfile_128x64.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_128x64.sv
sim/macros/fakeram7_256x32.sv
rtl/search/offset_store.sv
rtl/search/point_store.sv
rtl/search/lane.sv
rtl/search/heap.sv
rtl/search/walker.sv
rtl/search/slot_ctrl.sv
rtl/search/drain.sv
rtl/search/knn_search.sv
rtl/engine/quantize.sv
rtl/engine/count_update.sv
rtl/engine/prefix_sum.sv
rtl/engine/ingest.sv
rtl/engine/build.sv
rtl/engine/bcast_stage.sv
rtl/engine/dispatch.sv
rtl/engine/collect.sv
rtl/engine/reg_bridge.sv
rtl/engine/csr.sv
rtl/engine/knn_engine.sv
tests/engine/engine_tile_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
