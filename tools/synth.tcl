# ==============================================================
#  synth.tcl   synthesis of one level
# ==============================================================

set level     $env(LEVEL)
set build_dir $env(BUILD_DIR)
set tech_dir  $env(TECH_DIR)
set rtl_files $env(RTL_FILES)
set boxes     [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]
set reports   $build_dir/reports

file mkdir $reports
source $tech_dir/manifest.tcl
set_thread_count $env(THREADS)

# ---------------------------------------------------------------
#  Libraries
# ---------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF)
read_liberty {*}[dict get $liberty SS]
read_liberty {*}$macro_libs

# The list leaves DFFHQN as the plain rising-edge flop, which the flow
# later swaps for its scan twin
set_dont_use $dont_use

read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# ---------------------------------------------------------------
#  Design rules
# ---------------------------------------------------------------
# Registers keep their names and polarity so that sign-off's checks
# and the equivalence proof can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------
#  RTL
# ---------------------------------------------------------------
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$rtl_files

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build against a late derate 5% above the layout's, to leave room for
# what placement and repair lose on long wires
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Instantiated clock gates stay, the always-enabled ones included
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Instantiated tie cells stay too. A spare TIEHI has no load and would
# otherwise be removed, and a kept TIELO keeps the read logic on its net.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
  set_dont_touch $ties
}

# ---------------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------------
synthesize -stages $build_dir/synth_stages

# Reports time with the constraints' own derates
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

write_netlist $build_dir/synth.v
write_reference -findings $build_dir/synth_ref.found $build_dir/synth_ref.v

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
report_results                 > $reports/synth_results.rpt
report_cell_usage -flat        > $reports/synth_cells.rpt
report_estimate -path_count 4  > $reports/synth_estimate.rpt
report_checks -path_count 20   > $reports/synth_paths.rpt
report_check_types -violators  > $reports/synth_design_rules.rpt
report_memories                > $reports/synth_memories.rpt
report_self_check              > $reports/synth_self_check.rpt
