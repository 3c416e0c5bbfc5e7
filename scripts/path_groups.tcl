# ==============================================================
#  path_groups.tcl   worst setup path into each register group
# ==============================================================

# LEVEL, BUILD_DIR and TECH_DIR as for a stage; STAGE names the
# database and PATH_GROUPS the register name patterns, one per group
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level.tcl

set stage $::env(STAGE)
if {$stage ni {1_floorplan 2_scan_swap 3_pdn 4_gplace 5_scan_stitch 6_dplace}} {
  set ::clock_tree_built 1
}
open_stage $stage
if {[routed]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# One line per group: worst slack, depth in cells, start and end
foreach pattern $::env(PATH_GROUPS) {
  set pins [get_pins -quiet "$pattern/D"]
  if {$pins eq {}} {
    puts "path_groups: FAIL no register matches $pattern"
    exit 1
  }
  with_output_to_variable text {
    report_checks -path_delay max -to $pins -format full -digits 1
  }
  set start ""
  set end ""
  set slack ""
  set depth 0
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    if {[regexp {/(Y|CON|SN|QN|Q) \(} $line]} {
      incr depth
    }
  }
  if {$slack eq ""} {
    puts "path_groups: FAIL no path into $pattern"
    exit 1
  }
  puts [format "path_groups: %-34s %7.1f ps  %3d cells  %s -> %s" $pattern $slack $depth $start $end]
}
