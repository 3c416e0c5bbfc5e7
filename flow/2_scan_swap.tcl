# ==============================================================
#  2_scan_swap.tcl   plain flops replaced by scan flops
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 1_floorplan

# ---------------------------------------------------------------
#  Scan twins
# ---------------------------------------------------------------
# Each DFFHQNx* gets the SDFHx* of the same drive and Vt. The reset
# synchronizer's DFFASRHQNx1 flops have no twin and stay as they are.
set twins [dict get [tech_files] scan_twins]
proc scan_twin {name} {
  global twins
  if {[dict exists $twins $name]} {
    return [dict get $twins $name]
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[RL])$} $name -> drive vt]} {
    return SDFHx${drive}_$vt
  }
  return ""
}

# ---------------------------------------------------------------
#  Swap
# ---------------------------------------------------------------
# The scan flop has two more pins than its twin, so the master cannot
# be swapped in place. The flop is made again under its own name and
# in its own fence.
set db [ord::get_db]
set block [block_of]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced"
dict for {name count} $kept {
  puts [format "scan swap: %5d %s kept" $count $name]
}

report_design_area
save_stage 2_scan_swap
