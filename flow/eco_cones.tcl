# ==============================================================
#  eco_cones.tcl   fan-in cones of the changed registers
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl
source $flow_dir/$::env(ECO_NAME).tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $level

set block [block_of]

# ---------------------------------------------------------------
#  Queries
# ---------------------------------------------------------------
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# A cell named by the RTL (a register, clock gate, reset cell or
# macro) ends a cone, because the routed design holds it under the
# same name. Synthesis names the other cells with underscores.
proc ends_cone {inst} {
  global eco_new_cells
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 1
  }
  if {[plain_name $inst] in $eco_new_cells} {
    return 0
  }
  return [expr {![string match {_*_} [plain_name $inst]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc is_register {inst pattern} {
  expr {[[$inst getMaster] isSequential] && [regexp $pattern [plain_name $inst]]}
}

# ---------------------------------------------------------------
#  Cones
# ---------------------------------------------------------------
# Each net of a cone is either inside it (driven by a copied cell) or
# an edge, written with what drives it in the routed design
set registers {}
set cells     [dict create]
set edges     [dict create]
set pending   {}
set clock_net ""

foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[is_register $inst $eco_new_registers]} {
    set kind new
  } elseif {[is_register $inst $eco_changed_registers]} {
    set kind changed
  } else {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  lappend registers [list $name $kind [[$inst getMaster] getName] $pins]
  lappend pending [[$inst findITerm D] getNet]
  if {$kind eq "new"} {
    set clock_net [[$inst findITerm CLK] getNet]
  }
}

# Clock-gate enables and output ports whose cones changed
set endpoints {}
foreach {cell pin} $eco_changed_pins {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco cones: no pin $cell/$pin in the patched netlist"
  }
  set net [[$inst findITerm $pin] getNet]
  lappend endpoints [list pin $cell $pin [$net getName]]
  lappend pending $net
}
foreach port $eco_changed_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco cones: no port $port in the patched netlist"
  }
  lappend endpoints [list port $port [[$bterm getNet] getName]]
  lappend pending [$bterm getNet]
}

set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  set driver [driver_of $net]
  if {$driver eq {}} {
    dict set edges $net_name [list undriven]
    continue
  }
  lassign $driver kind object
  if {$kind eq "port"} {
    dict set edges $net_name [list port [$object getName]]
    continue
  }
  set inst [$object getInst]
  if {[ends_cone $inst] && ![is_register $inst $eco_new_registers]} {
    dict set edges $net_name [list pin [plain_name $inst] [[$object getMTerm] getName]]
    continue
  }
  if {[is_register $inst $eco_new_registers]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending $pin_net
    }
  }
  dict set cells [plain_name $inst] [list [[$inst getMaster] getName] $pins]
}

# ---------------------------------------------------------------
#  Clock peers
# ---------------------------------------------------------------
# Registers on the new flops' clock net in the patched netlist. The
# new flops join the leaf nets of the nearest of them.
set peers {}
if {$clock_net ne ""} {
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![is_register $inst $eco_new_registers]} {
      lappend peers [plain_name $inst]
    }
  }
}

# ---------------------------------------------------------------
#  Patch file
# ---------------------------------------------------------------
set handle [open $build_dir/eco_cones.tcl w]
puts $handle "# Generated by flow/eco_cones.tcl from $build_dir/synth.v"
puts $handle [list set eco_registers $registers]
puts $handle [list set eco_cells $cells]
puts $handle [list set eco_edges $edges]
puts $handle [list set eco_clock_peers [lsort $peers]]
puts $handle [list set eco_endpoints $endpoints]
close $handle

set new_count [llength [lsearch -all -index 1 $registers new]]
set changed_count [llength [lsearch -all -index 1 $registers changed]]
puts [format "eco cones: %d new and %d changed registers, %d other endpoints, %d cells, %d edge nets, %d clock peers" \
  $new_count $changed_count [llength $endpoints] [dict size $cells] [dict size $edges] [llength $peers]]
set patch_cells [expr {[dict size $cells] + $new_count}]
puts "eco cones: patch of $patch_cells cells"
set handle [open $build_dir/eco_patch_cells.txt w]
puts $handle $patch_cells
close $handle
