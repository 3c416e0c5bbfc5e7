# ==============================================================
#  5_scan_stitch.tcl   scan chains stitched by location
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 4_gplace

set block [block_of]
set db    [ord::get_db]

# ---------------------------------------------------------------
#  Scan flops by clock
# ---------------------------------------------------------------
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict set clock_of [get_full_name $register] [get_name $clock]
  }
}

# Database names escape the brackets that the timer's names leave bare
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name has no clock"
  }
  dict lappend flops_of [dict get $clock_of $name] $inst
}
dict for {clock flops} $flops_of {
  puts [format "scan: %6d flops on %s" [llength $flops] $clock]
}

# ---------------------------------------------------------------
#  Synchronizer first stages
# ---------------------------------------------------------------
# A flop whose D comes from a register of another clock, through at
# most a few gates (a reset or enable gate), is taken for the first
# stage of a synchronizer. No chain may end on one, because the scan
# output would then carry a crossing.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc source_registers {iterm depth} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list $inst]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[source_registers $input [expr {$depth - 1}]]
    }
  }
  return $found
}

set first_stages {}
dict for {clock flops} $flops_of {
  foreach inst $flops {
    foreach source [source_registers [$inst findITerm D] 3] {
      set source_name [plain_name $source]
      if {[dict exists $clock_of $source_name] && [dict get $clock_of $source_name] ne $clock} {
        lappend first_stages [plain_name $inst]
        break
      }
    }
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# ---------------------------------------------------------------
#  Chain order
# ---------------------------------------------------------------
# The flops of one clock are cut into vertical stripes of equal count,
# one a chain, and each stripe is walked in a snake over bands of rows.
proc inst_x {inst} {
  lindex [$inst getLocation] 0
}

proc inst_y {inst} {
  lindex [$inst getLocation] 1
}

proc order_chains {flops count} {
  set band [um 4.32]
  set flops [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set rows [dict create]
    foreach inst $stripe {
      dict lappend rows [expr {[inst_y $inst] / $band}] $inst
    }
    set ordered {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
      set cells [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $row]]
      if {$reverse} {
        set cells [lreverse $cells]
      }
      lappend ordered {*}$cells
      set reverse [expr {!$reverse}]
    }
    lappend chains $ordered
  }
  return $chains
}

# A chain that would end on a synchronizer first stage starts on it
proc keep_off_end {chain} {
  global first_stages
  for {set tries 0} {$tries < [llength $chain]} {incr tries} {
    if {[plain_name [lindex $chain end]] ni $first_stages} {
      break
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# The busiest clock shares the chains that the others leave. Each
# other clock (clk_reg at the engine) forms a chain of its own.
set clocks [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops_of $b]] - [llength [dict get $::flops_of $a]]}
}}} [dict keys $flops_of]]
set main_chains [expr {$scan_chains - [llength $clocks] + 1}]
set chains {}
foreach clock $clocks {
  set count [expr {$clock eq [lindex $clocks 0] ? $main_chains : 1}]
  foreach chain [order_chains [dict get $flops_of $clock] $count] {
    lappend chains [keep_off_end $chain]
  }
}

# ---------------------------------------------------------------
#  Port nets
# ---------------------------------------------------------------
proc port_net {name} {
  set bterm [[block_of] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block_of] $name]
    $bterm connect $net
  }
  return $net
}

# The netlist ties each scan output low, most often through a port
# buffer, which is kept and fed from the chain instead. A port that
# the netlist already wires to the chain's net is left alone.
proc drive_output {name net} {
  set port [port_net $name]
  if {$port eq $net} {
    return
  }
  set driver [net_driver $port]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    remove_if_unloaded [$driver getInst]
  }
  set bterm [[block_of] findBTerm $name]
  $bterm disconnect
  $bterm connect $net
  if {[llength [$port getITerms]] == 0 && [llength [$port getBTerms]] == 0} {
    odb::dbNet_destroy $port
  }
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return
      }
    }
  }
  odb::dbInst_destroy $inst
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ---------------------------------------------------------------
#  Stitch
# ---------------------------------------------------------------
# SDFH has only QN, so every flop inverts the chain. The test patterns
# carry the inversion.
set buffer_master [$db findMaster $scan_buffer]
set index 0
foreach chain $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    connect_input [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  # A buffer beside the last flop keeps the wire to a distant scan
  # output port off the flop's functional net
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  # Named apart from the buffer, which keeps the written netlist unambiguous
  set buffer_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  drive_output "scan_out\[$index\]" $buffer_net
  puts [format "scan: chain %2d %5d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# Chains of the partitions pass from the engine's ports through their
# own scan ports, in the order of the partitions' names
if {$level eq "knn_engine"} {
  foreach inst [macros_of $partition_cell] {
    for {set bit 0} {$bit < $partition_chains} {incr bit} {
      connect_input [$inst findITerm "scan_in\[$bit\]"] [port_net "scan_in\[$index\]"]
      set scan_out [$inst findITerm "scan_out\[$bit\]"]
      set net [$scan_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_pass_$index"]
        $scan_out connect $net
      }
      drive_output "scan_out\[$index\]" $net
      incr index
    }
  }
}

# ---------------------------------------------------------------
#  Scan enable tree
# ---------------------------------------------------------------
# Leaves are grouped by halving the box of their pins until a group fits
# the fanout, with one buffer at the middle of each group, and the
# buffers are grouped in turn up to the port.
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$wide >= $tall ? 1 : 2}]
  set items [lsort -integer -index $key $items]
  set half [expr {[llength $items] / 2}]
  concat [split_groups [lrange $items 0 [expr {$half - 1}]] $fanout] \
         [split_groups [lrange $items $half end] $fanout]
}

# Scan enable pins
set leaves {}
foreach chain $chains {
  foreach inst $chain {
    lassign [[$inst findITerm SE] getAvgXY] found x y
    lappend leaves [list [$inst findITerm SE] $x $y]
  }
}

# Buffer levels
set level_index 0
set buffers 0
while {[llength $leaves] > $scan_tree_fanout} {
  set parents {}
  set group_index 0
  foreach group [split_groups $leaves $scan_tree_fanout] {
    set name "scan_en_tree_${level_index}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      connect_input [lindex $leaf 0] $net
      incr sum_x [lindex $leaf 1]
      incr sum_y [lindex $leaf 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set leaves $parents
  incr level_index
}

# Top of the tree
set scan_enable [port_net scan_en]
foreach leaf $leaves {
  connect_input [lindex $leaf 0] $scan_enable
}
puts "scan: scan_en tree of $buffers buffers in $level_index levels"

# New buffers join the supply nets
global_connect

save_stage 5_scan_stitch
