# ==============================================================
#  11_eco.tcl   functional ECO on a routed engine
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl
source $flow_dir/$::env(ECO_NAME).tcl
source $build_dir/eco_cones.tcl

set clock_tree_built 1
read_libraries $timing_corners
read_db $eco_start_dir/$eco_start_stage.odb
read_sdc [sdc_file]
set_propagated_clock [all_clocks]
set_timing_margins

set block [block_of]
set db    [ord::get_db]

# ---------------------------------------------------------------
#  Start state
# ---------------------------------------------------------------
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Synthesis appends the kind of a register to its name, which changes
# with the register's reset, so a register is also found by its name
# without that suffix
set start   [dict create]
set by_name [dict create]
set by_base [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set by_name $name $inst
  dict lappend by_base [regsub {\$.*$} $name ""] $inst
  if {![[$inst getMaster] isFiller]} {
    dict set start $name [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Start cells that no longer stand where they stood
proc moved_cells {} {
  global start block
  set moved {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

proc find_cell {name} {
  global by_name by_base
  if {[dict exists $by_name $name]} {
    return [dict get $by_name $name]
  }
  set base [regsub {\$.*$} $name ""]
  if {$base ne $name && [dict exists $by_base $base] && [llength [dict get $by_base $base]] == 1} {
    return [lindex [dict get $by_base $base] 0]
  }
  error "eco: no cell $name in the start database"
}

# The pin that an output port's cone drives: the input of the port
# buffers' first stage
proc port_load {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set load NULL
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$load eq "NULL"} {
    error "eco: port $port has no buffer to reconnect"
  }
  return $load
}

# An input port's net behind its input buffer, where it has one
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port in the start database"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc endpoint_pin {endpoint} {
  if {[lindex $endpoint 0] eq "pin"} {
    return [[find_cell [lindex $endpoint 1]] findITerm [lindex $endpoint 2]]
  }
  port_load [lindex $endpoint 1]
}

# Release fan-in of the changed registers' D pins, through every
# gate and buffer. Only cells in it may be removed.
proc release_cone {nets} {
  set cone [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [plain_name $inst]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cone $name]} {
        continue
      }
      dict set cone $name 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

set changed_d_nets {}
foreach register $eco_registers {
  lassign $register name kind master pins
  if {$kind eq "changed"} {
    lappend changed_d_nets [[[find_cell $name] findITerm D] getNet]
  } elseif {[dict exists $by_name $name]} {
    error "eco: new register $name is already in the start database"
  }
}
foreach endpoint $eco_endpoints {
  lappend changed_d_nets [[endpoint_pin $endpoint] getNet]
}
set old_cone [release_cone $changed_d_nets]
puts "eco: release cones of the changed registers and endpoints hold [dict size $old_cone] cells"

# ---------------------------------------------------------------
#  Edits
# ---------------------------------------------------------------
remove_fillers
global_route -start_incremental

set touched [dict create]
set created {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# A net of the patched netlist: an edge is the net of the same pin in
# the start database, any other net is made under the cell prefix
proc eco_net {synth_net} {
  global eco_edges eco_cell_prefix block
  if {[dict exists $eco_edges $synth_net]} {
    set edge [dict get $eco_edges $synth_net]
    if {[lindex $edge 0] eq "port"} {
      return [port_net [lindex $edge 1]]
    }
    if {[lindex $edge 0] ne "pin"} {
      error "eco: edge net $synth_net is $edge"
    }
    lassign $edge kind cell pin
    set iterm [[find_cell $cell] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${eco_cell_prefix}[string trim $synth_net _]]
      $iterm connect $net
    }
    return $net
  }
  set name ${eco_cell_prefix}net[string trim $synth_net _]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect_pins {inst pins} {
  foreach {pin synth_net} $pins {
    set net [eco_net $synth_net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# New registers are scan flops under their RTL names
set new_flops {}
foreach register $eco_registers {
  lassign $register name kind master pins
  if {$kind ne "new"} {
    continue
  }
  set flop [odb::dbInst_create $block [$db findMaster $eco_flop_master] [string map {[ \\[ ] \\]} $name]]
  dict set by_name $name $flop
  connect_pins $flop [dict remove $pins CLK]
  lappend new_flops $flop
  lappend created $flop
}

# Cone cells. A cell that the RTL names keeps its name.
dict for {name cell} $eco_cells {
  lassign $cell master pins
  if {$name in $eco_new_cells} {
    set cell_name $name
  } else {
    set cell_name ${eco_cell_prefix}[string trim $name _]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  connect_pins $inst $pins
  lappend created $inst
}

# Changed registers move to their new cones
foreach register $eco_registers {
  lassign $register name kind master pins
  if {$kind ne "changed"} {
    continue
  }
  set pin [[find_cell $name] findITerm D]
  touch [$pin getNet]
  $pin disconnect
  $pin connect [eco_net [dict get $pins D]]
  touch [$pin getNet]
}

# Clock-gate enables and output ports move to their new cones. A port
# buffer that the tree stage kept at its size is released for the
# reconnection only.
foreach endpoint $eco_endpoints {
  set pin  [endpoint_pin $endpoint]
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$pin getNet]
  $pin disconnect
  $pin connect [eco_net [lindex $endpoint end]]
  touch [$pin getNet]
  $inst setDoNotTouch $kept
}

# ---------------------------------------------------------------
#  Dead cells
# ---------------------------------------------------------------
# A cell whose outputs reach no pin any more is removed, and so in
# turn are the cells that fed only it
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach name [dict keys $old_cone] {
    if {$name in $removed} {
      continue
    }
    set inst [find_cell $name]
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    dict unset by_name $name
    lappend removed $name
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
    set sweeping 1
  }
}
puts "eco: [llength $created] cells added, [llength $removed] dead cells removed"

# ---------------------------------------------------------------
#  Placement
# ---------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it shares a net
# with, over a few passes so that cells joined only to new cells
# follow. Wide nets, such as the reset, pull only a cell that has no
# other placed neighbour.
proc neighbours_mean {inst {widest 12}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# A level may pin new cells before the passes: a named cell beside the
# start cell given as its anchor, and a cell whose output drives one start
# cell alone beside that cell. The mean would otherwise pull a port's
# gate and the early reset selectors towards the quasi-static test and
# reset pin nets, away from the paths they time.
if {![info exists eco_anchors]} {
  set eco_anchors {}
}
if {![info exists eco_place_at_load]} {
  set eco_place_at_load 0
}

proc single_start_load {inst} {
  global start
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads [$other getInst]
      }
    }
  }
  if {[llength $loads] == 1 && [dict exists $start [plain_name [lindex $loads 0]]]} {
    return [lindex $loads 0]
  }
  return ""
}

set pinned {}
foreach inst $created {
  set name [plain_name $inst]
  set anchor ""
  if {[dict exists $eco_anchors $name]} {
    set anchor [find_cell [dict get $eco_anchors $name]]
  } elseif {$eco_place_at_load} {
    set anchor [single_start_load $inst]
  }
  if {$anchor ne ""} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    lappend pinned $inst
  }
}
puts "eco: [llength $pinned] new cells placed at their anchor or load"

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $created {
    if {$inst in $pinned} {
      continue
    }
    set place [neighbours_mean $inst]
    if {$place eq {} && $pass > 1} {
      set place [neighbours_mean $inst 1000]
    }
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $created {
  if {![$inst isPlaced]} {
    error "eco: [plain_name $inst] has no placed neighbour"
  }
}

# Start cells are locked while the new ones are legalized
proc lock_start {} {
  global start block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start]
detailed_placement
unlock $locked
puts "eco: [llength [moved_cells]] start cells moved by the placement of the edits"

# ---------------------------------------------------------------
#  Clock
# ---------------------------------------------------------------
# Each new flop takes the leaf net of the nearest register that shares
# its clock in the patched netlist, with a few new flops a leaf
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# A net that also drives clock buffers sits higher in the tree, and a
# flop on it is clocked about 60 ps ahead of the others, so only scan
# flops on nets of registers alone are taken
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

set peers {}
foreach name $eco_clock_peers {
  if {![dict exists $by_name $name]} {
    continue
  }
  set peer [dict get $by_name $name]
  if {[$peer findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$peer findITerm CLK] getNet]
  if {$net ne "NULL" && [leaf_net $net]} {
    lappend peers $peer
  }
}
puts "eco: [llength $peers] clock peers on leaf nets"

set leaf_use [dict create]
foreach flop $new_flops {
  set ranked [lsort -integer -index 0 [lmap peer $peers {list [distance $flop $peer] $peer}]]
  foreach entry $ranked {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaf_use $name] || [dict get $leaf_use $name] < $eco_leaf_limit} {
      dict incr leaf_use $name
      [$flop findITerm CLK] connect $net
      touch $net
      break
    }
  }
  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    error "eco: no leaf net for [plain_name $flop]"
  }
}
puts "eco: new flops on [dict size $leaf_use] clock leaf nets"

# ---------------------------------------------------------------
#  Scan
# ---------------------------------------------------------------
# The new flops go into the chain just before the clock peer nearest
# to their middle, in nearest-neighbour order towards that flop. An ECO
# without new flops leaves the chains as they are.
if {[llength $new_flops]} {
  set xs [lmap flop $new_flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $new_flops {lindex [$flop getLocation] 1}]
  set middle_x [expr {round([mean $xs])}]
  set middle_y [expr {round([mean $ys])}]
  set follower ""
  set best ""
  foreach peer $peers {
    if {[$peer findITerm SI] eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [$peer getLocation] x y
    set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set follower $peer
    }
  }

  set order {}
  set left $new_flops
  set here $follower
  while {[llength $left]} {
    set ranked [lsort -integer -index 0 [lmap flop $left {list [distance $flop $here] $flop}]]
    set here [lindex $ranked 0 1]
    set order [linsert $order 0 $here]
    set left [lsearch -all -inline -not -exact $left $here]
  }

  set scan_in  [[$follower findITerm SI] getNet]
  set scan_en  [[$follower findITerm SE] getNet]
  touch $scan_in
  touch $scan_en
  foreach flop $order {
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $scan_en
    set scan_in [[$flop findITerm QN] getNet]
  }
  set pin [$follower findITerm SI]
  $pin disconnect
  $pin connect $scan_in
  puts "eco: [llength $order] flops stitched ahead of [plain_name $follower]"
}

# ---------------------------------------------------------------
#  Routing of the edits
# ---------------------------------------------------------------
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

destroy_wires [dict values $touched]
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted by the edits"

# ---------------------------------------------------------------
#  Timing repair
# ---------------------------------------------------------------
# Start cells are held, so repair can only buffer and resize new cells
estimate_parasitics -global_routing
report_placed 11_eco_before

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [plain_name $inst]]} {
    lappend held $inst
    $inst setDoNotTouch 1
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[block_of] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# A level may keep repair on the nets of the patch. Every other net is
# held, so slew and hold margins elsewhere in the start layout, which
# sign-off passed, are not padded again.
if {![info exists eco_repair_patch_only]} {
  set eco_repair_patch_only 0
}
set held_nets {}
if {$eco_repair_patch_only} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [llength $held_nets] nets outside the patch held during repair"
}

set before [cell_states]
set locked [lock_start]
global_route -start_incremental
repair_design
puts "eco: [llength [moved_cells]] start cells moved by the design repair"
repair_timing -setup {*}$::env(ECO_REPAIR_ARGS)
puts "eco: [llength [moved_cells]] start cells moved by the setup repair"
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] {*}$::env(ECO_REPAIR_ARGS)
puts "eco: [llength [moved_cells]] start cells moved by the hold repair"
detailed_placement
unlock $locked
puts "eco: [llength [moved_cells]] start cells moved by the placement of the repair"

set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      destroy_wires [list [$iterm getNet]]
    }
  }
}
global_route -end_incremental
puts "eco: repair added or resized $repaired cells"

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------
#  Detailed route, fill and checks
# ---------------------------------------------------------------
detailed_route -output_drc $build_dir/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $build_dir/11_eco_antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose

# Start cells must stand where they stood
set moved [moved_cells]
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved: [lrange $moved 0 9]"
}

# ---------------------------------------------------------------
#  Lists for the frozen checks
# ---------------------------------------------------------------
set handle [open $build_dir/eco_removed.txt w]
puts $handle [join [lsort -dictionary $removed] "\n"]
close $handle
set handle [open $build_dir/eco_summary.txt w]
puts $handle [format "%-16s %6d" patch_cells [expr {[dict size $eco_cells] + [llength $new_flops]}]]
puts $handle [format "%-16s %6d" cells_created [llength $created]]
puts $handle [format "%-16s %6d" cells_removed [llength $removed]]
puts $handle [format "%-16s %6d" repair_cells $repaired]
puts $handle [format "%-16s %6d" antennas $antennas]
close $handle

# ---------------------------------------------------------------
#  Hand-off files
# ---------------------------------------------------------------
save_stage 11_eco
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

set rcx_rules [dict get [tech_files] rcx_rules]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_placed 11_eco
foreach corner $timing_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 \
    >> $build_dir/11_eco.rpt
}
report_clock_tree 11_eco $timing_corners
