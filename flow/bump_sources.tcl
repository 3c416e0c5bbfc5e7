# ==============================================================
#  bump_sources.tcl   IR feed points under the engine's bumps
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

read_db [stage_file 3_pdn]
set block [block_of]

# ---------------------------------------------------------------
#  M9 straps of each rail
# ---------------------------------------------------------------
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9" || [$wire getDX] > [$wire getDY]} {
        continue
      }
      lappend straps($net) [dbu [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
}

# ---------------------------------------------------------------
#  Pads
# ---------------------------------------------------------------
set die_width  [dbu [[$block getDieArea] dx]]
set die_height [dbu [[$block getDieArea] dy]]
set half       [expr {$bump_size / 2}]
set middle     [expr {$die_width / 2}]
set first      [expr {$middle + $bump_step / 2 - $bump_step * floor(($middle + $bump_step / 2 - $half) / $bump_step)}]

set columns {}
for {set x $first} {$x + $half <= $die_width} {set x [expr {$x + $bump_step}]} {
  lappend columns $x
}

foreach row $bump_rows {
  if {$row - $half < 0 || $row + $half > $die_height} {
    error "bump_sources: row at $row um leaves the die"
  }
}

# Column i and row r: VDD where i + r is even
set sources(VDD) {}
set sources(VSS) {}
set pads(VDD) 0
set pads(VSS) 0
foreach x $columns column [lsearch -all $columns *] {
  foreach y $bump_rows row [lsearch -all $bump_rows *] {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set under {}
    foreach strap $straps($net) {
      if {abs($strap - $x) <= $half} {
        lappend under $strap
      }
    }
    if {[llength $under] < $bump_min_straps} {
      error [format "bump_sources: %s pad at (%.3f, %.2f) covers %d straps of its rail" \
        $net $x $y [llength $under]]
    }
    foreach strap $under {
      for {set feed [expr {$y - $half + $bump_feed_step / 2}]} {$feed < $y + $half} \
          {set feed [expr {$feed + $bump_feed_step}]} {
        lappend sources($net) [format {["M9", %7.3f, %6.2f]} $strap $feed]
      }
    }
    incr pads($net)
  }
}

# ---------------------------------------------------------------
#  Sign-off settings
# ---------------------------------------------------------------
set path [expr {[info exists ::env(BUMP_SOURCES)] ? $::env(BUMP_SOURCES) : "$build_dir/bump_sources.toml"}]
set handle [open $path w]
puts $handle "# =============================================================="
puts $handle "#  knn_engine_power.toml   engine bump feed points, generated"
puts $handle "# =============================================================="
puts $handle ""
puts $handle "# Written by flow/bump_sources.tcl from the bump settings of"
puts $handle "# flow/knn_engine.tcl and the M9 straps of the engine's grid"
puts $handle "# (make bump-sources). make signoff compares it with the grid."
puts $handle [format "# %d VDD and %d VSS pads of %.0f um in %d columns of %.0f um step," \
  $pads(VDD) $pads(VSS) $bump_size [llength $columns] $bump_step]
puts $handle [format "# rows at y = %s um. Each pad feeds every strap of its rail" [join $bump_rows ", "]]
puts $handle [format "# whose centre lies under it, at points %.0f um apart." $bump_feed_step]
puts $handle {[power]}
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  foreach point $sources($net) {
    puts $handle "  $point,"
  }
  puts $handle "\]"
}
close $handle
puts "bump_sources: $pads(VDD) VDD and $pads(VSS) VSS pads, [llength $sources(VDD)] and [llength $sources(VSS)] points"
