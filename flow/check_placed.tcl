# ==============================================================
#  check_placed.tcl   constraint, macro and supply gate on a placement
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_dplace"}]
set failures 0

proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

read_libraries
read_db [stage_file $stage]

# ---------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------
# A constraint that matches nothing is only a warning of the timer, so
# the make rule also fails on those lines of this log.
puts "check_placed: reading [sdc_file]"
read_sdc [sdc_file]
puts "check_placed: constraints read"

with_output_to_variable setup_text {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_text -> count]} {
  fail "$count unconstrained endpoints"
  puts [join [lrange [split $setup_text "\n"] 0 20] "\n"]
}
foreach pattern {{unclocked register} {no clock} {combinational loop} {multiple clocks}} {
  if {[string match -nocase "*$pattern*" $setup_text]} {
    fail "check_setup reports $pattern"
  }
}

# ---------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}

# Overlaps
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set two [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
        [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# ---------------------------------------------------------------
#  Supplies
# ---------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

# ---------------------------------------------------------------
#  Verdict
# ---------------------------------------------------------------
if {$failures > 0} {
  puts "check_placed: $level $stage FAILED with $failures findings"
  exit 1
}
puts "check_placed: $level $stage clean"
