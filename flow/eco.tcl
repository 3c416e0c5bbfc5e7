# ==============================================================
#  eco.tcl   repair of the last violations on the routed design
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

# ---------------------------------------------------------------
#  One session a set of constraints
# ---------------------------------------------------------------
# The layout's constraints leave scan_en the whole cycle, which the
# sign-off modes do not, so each mode gets a round of its own after
# the layout's. Constraints read into one session add up, so without
# a round given this script runs itself once for each, every round
# going on from the database of the one before.
if {![info exists ::env(ECO_ROUND)]} {
  foreach round {flow func shift} input {9_droute eco eco} {
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    if {$round ne "flow"} {
      set ::env(SDC_FILE) $repo_dir/constraints/${level}_$round.sdc
    }
    exec [info nameofexecutable] -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
  }

} else {
  set round $::env(ECO_ROUND)
  set clock_tree_built 1
  open_stage $::env(ECO_INPUT) $timing_corners
  set rcx_rules [dict get [tech_files] rcx_rules]
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  report_placed eco_${round}_before

  # -------------------------------------------------------------
  #  Violations
  # -------------------------------------------------------------
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew or load violations" \
    $round $setup_slack $hold_slack $limit_count]

  # -------------------------------------------------------------
  #  Repair
  # -------------------------------------------------------------
  # Cells are noted with their places and masters, so that the nets of
  # every cell that the repair adds, moves or resizes lose their wires
  # and are routed again
  proc cell_states {} {
    set states [dict create]
    foreach inst [[block_of] getInsts] {
      dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
  }

  if {$setup_slack < 0 || $hold_slack < 0 || $limit_count > 0} {
    set before [cell_states]
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
    detailed_placement

    set changed 0
    foreach inst [[block_of] getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq
          [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "eco $round: $changed cells added, moved or resized"

    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
  }

  set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
  puts "eco $round: $antennas antenna violations"

  # The extraction drops the router's patches, so the database is
  # written before it
  save_stage eco

  # -------------------------------------------------------------
  #  Reports
  # -------------------------------------------------------------
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  report_placed eco_$round
  if {$round eq "flow"} {
    report_clock_tree eco $timing_corners
  }
}
