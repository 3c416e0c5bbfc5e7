# ==============================================================
#  7_cts.tcl   clock tree and repair behind it
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 6_dplace $timing_corners

# ---------------------------------------------------------------
#  Port buffers
# ---------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port meets
# logic directly. The clock ports are left to the tree. The output
# buffers are kept at their size, since the partition's constraints
# load its outputs with 3 fF where the engine hangs long wires on them.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $port_output_buffer
foreach bterm [[block_of] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $port_output_buffer} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
detailed_placement

# ---------------------------------------------------------------
#  Tree
# ---------------------------------------------------------------
# The kit prices clock wires at 51 ohm/um, while the trunks run on M5
# at 19, and over the partitions on M6 at 12. The tree would otherwise
# pay for the difference in buffers and insertion.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The bound on the tree's skew is an option of the router's own and
# comes with the tool make include as CTS_ARGS. Without it the tree
# spent 190 ps of skew on the partition's data paths.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis {*}$cts_args
report_cts -out_file $build_dir/7_cts_tree.rpt

# The clock wires to the far partitions cross their neighbours on M6,
# and their global routes are far faster than the placement's estimate
# of them, so the tree is balanced and repaired on global routes
proc route_again {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# First global route
global_route
estimate_parasitics -global_routing
global_route -start_incremental

# ---------------------------------------------------------------
#  Engine against the partitions
# ---------------------------------------------------------------
# The tree builder sees only part of the partitions' insertion, which
# also grows with the slew at their clock pins, so their registers came
# out 30 to 85 ps behind the engine's, and 20 ps apart among themselves.
# The earlier partitions' clock pins are therefore delayed to the
# latest, and then the engine's register trees at their roots, where
# they leave the branches to the partitions, one buffer a round, while
# the partitions' mean lies more than 15 ps after the engine's. An
# engine later than the partitions is left as built unless the level
# sets a trim cell, which delays the partitions towards the engine
# (below), and the clock report holds the offset to 50 ps.
proc reaches_partition {net} {
  global partition_cell
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master getName] eq $partition_cell} {
      return 1
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![$master isSequential]
          && [reaches_partition [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# Load pins of the register trees, by the net that feeds them
proc register_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {$output ne "" && ![[$inst getMaster] isSequential] && [reaches_partition $output]} {
      lappend roots {*}[register_roots $output]
    } else {
      dict lappend roots [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $roots
}

# Partitions' register arrivals, by clock pin, in the slow corner unless
# another is named
proc partition_arrivals {{corner SS}} {
  lassign [clock_sinks $corner] registers blocks
  set arrivals [dict create]
  dict for {name figures} $blocks {
    lassign $figures arrival slew
    dict set arrivals $name/clk_core [expr {$arrival + [partition_insertion $corner $slew]}]
  }
  return $arrivals
}

# A partition's delay goes in front of the buffer that drives its clock
# pin alone, so that the long wire to the pin keeps its strong driver
proc delay_point {pin_name} {
  global partition_cell
  lassign [split $pin_name /] inst_name pin
  set net [[[[block_of] findInst $inst_name] findITerm $pin] getNet]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 1 && $driver ne "" && [[$driver getMaster] getName] ne $partition_cell
      && [$driver findITerm A] ne "NULL"} {
    return "[$driver getName]/A"
  }
  return $pin_name
}

if {$level eq "knn_engine"} {
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set round 0
  while {$round < 10} {
    set late 1
    dict for {pin arrival} $arrivals {
      if {$arrival < $latest - $clock_delay_step / 2} {
        insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [delay_point $pin]] \
          -buffer_name partition_delay_$round -net_name partition_delay_$round
        set late 0
      }
    }
    if {$late} {
      break
    }
    route_again
    set arrivals [partition_arrivals]
    incr round
  }
  puts [format "cts: %d partition delay stages, partitions %.1f to %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

  set roots [register_roots [[[block_of] findBTerm clk_core] getNet]]
  set offset [partition_offset]
  set round 0
  while {$offset > $clock_delay_step / 2 && $round < 10} {
    dict for {net pins} $roots {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $pins] \
        -buffer_name clock_delay_$round -net_name clock_delay_$round
    }
    route_again
    set offset [partition_offset]
    incr round
  }
  puts [format "cts: %d delay stages, partitions %.1f ps behind the engine's registers" $round $offset]

  # With a trim cell set, an engine later than the partitions gets each
  # partition delayed towards its own mean, because every register on a
  # port path must lie within 30 ps of it at every corner, and scan_en
  # reaches all of them. The engine is late by its deeper tree, which is
  # all cells, so it is much later at SS than at FF, and a delay stage
  # adds to a partition at FF what the engine's tree takes there for the
  # same time at SS. Each round therefore gives each partition the stage,
  # a delay or a trim stage or none, that leaves the smaller of its
  # largest offsets from the engine's mean at SS and FF.
  set round 0
  while {[info exists clock_trim_cell] && $round < 10} {
    set engine [dict create]
    set offsets [dict create]
    foreach corner {SS FF} {
      dict set engine $corner [mean [dict values [lindex [clock_sinks $corner] 0]]]
      dict for {pin arrival} [partition_arrivals $corner] {
        dict lappend offsets $pin [expr {$arrival - [dict get $engine $corner]}]
      }
    }
    set scale [expr {[dict get $engine FF] / [dict get $engine SS]}]
    set inserted 0
    dict for {pin offset} $offsets {
      lassign $offset slow fast
      set best ""
      set least [expr {max(abs($slow), abs($fast))}]
      foreach cell [list $clock_trim_cell $clock_delay_cell] step [list $clock_trim_step $clock_delay_step] {
        set worst [expr {max(abs($slow + $step), abs($fast + $scale * $step))}]
        if {$worst < $least} {
          set best $cell
          set least $worst
        }
      }
      if {$best ne ""} {
        insert_buffer -buffer_cell $best -load_pins [get_pins [delay_point $pin]] \
          -buffer_name partition_trim_$round -net_name partition_trim_$round
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
    route_again
    incr round
  }
  foreach corner {SS FF} {
    set arrivals [partition_arrivals $corner]
    puts [format "cts: %d partition trim rounds, %s partitions %.1f to %.1f ps, engine's registers %.1f ps" \
      $round $corner [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      [mean [dict values [lindex [clock_sinks $corner] 0]]]]
  }
}

# ---------------------------------------------------------------
#  Constraints behind the tree
# ---------------------------------------------------------------
# Read again, the port budgets count from the mean clock arrival
set clock_tree_built 1
read_sdc [sdc_file]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_tree 7_cts $timing_corners

# ---------------------------------------------------------------
#  Repair
# ---------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
improve_placement
check_placement -verbose
global_route -end_incremental

# New buffers join the supply nets
global_connect

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
estimate_parasitics -global_routing
report_placed 7_cts
report_clock_tree 7_cts $timing_corners
save_stage 7_cts
