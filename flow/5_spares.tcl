# ==============================================================
#  5_spares.tcl   spare cell groups for metal-only changes
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 5_scan_stitch

set db    [ord::get_db]
set block [block_of]

# ---------------------------------------------------------------
#  Rows
# ---------------------------------------------------------------
# Row pieces are kept by their index on the row grid, so that an
# obstacle finds the rows that it covers without a search.
set rows        [$block getRows]
set site_dbu    [[[lindex $rows 0] getSite] getWidth]
set row_dbu     [[[lindex $rows 0] getSite] getHeight]
set rows_y0     [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set row_pieces  [dict create]
set area_box    {}
foreach row $rows {
  lassign [$row getOrigin] x y
  set x1 [expr {$x + [$row getSiteCount] * $site_dbu}]
  set index [expr {($y - $rows_y0) / $row_dbu}]
  dict lappend row_pieces $index [list $x $x1 $y [$row getOrient]]
  if {$area_box eq ""} {
    set area_box [list $x $y $x1 [expr {$y + $row_dbu}]]
  }
  lassign $area_box ax0 ay0 ax1 ay1
  set area_box [list [expr {min($ax0, $x)}] [expr {min($ay0, $y)}] \
                     [expr {max($ax1, $x1)}] [expr {max($ay1, $y + $row_dbu)}]]
}
puts [format "spares: %d row pieces, placeable area %.1f x %.1f um" [llength $rows] \
  [dbu [expr {[lindex $area_box 2] - [lindex $area_box 0]}]] \
  [dbu [expr {[lindex $area_box 3] - [lindex $area_box 1]}]]]

# ---------------------------------------------------------------
#  Obstacles
# ---------------------------------------------------------------
set blocked [dict create]

proc block_box {x0 y0 x1 y1} {
  global blocked rows_y0 row_dbu
  set first [expr {max(0, int(floor(double($y0 - $rows_y0) / $row_dbu)))}]
  set last  [expr {int(ceil(double($y1 - $rows_y0) / $row_dbu)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend blocked $index [list $x0 $x1]
  }
}

set halo_dbu [um $macro_halo]
set obstacles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    block_box [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
              [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    incr obstacles
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr obstacles
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstacles
}

# Fences keep their own cells, so no group goes inside one
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr obstacles
  }
}
puts "spares: $obstacles macros, fixed cells, blockages and fences kept clear"

# ---------------------------------------------------------------
#  Function cells
# ---------------------------------------------------------------
set function_cells {}
set function_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  lappend function_cells [list $x $y]
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend function_flops [list $inst $x $y]
  }
}
puts "spares: [llength $function_cells] function cells, [llength $function_flops] of them on chains"

# ---------------------------------------------------------------
#  Group targets
# ---------------------------------------------------------------
# One group for each tile at the middle of its cells. A tile that holds
# spare_dense times the mean count or more is cut into as many strips
# as it holds that count, up to two, each with a group at its middle.
lassign $area_box ax0 ay0 ax1 ay1
set pitch_dbu [um $spare_pitch]
set columns   [expr {max(1, round(double($ax1 - $ax0) / $pitch_dbu))}]
set bands     [expr {max(1, round(double($ay1 - $ay0) / $pitch_dbu))}]
set tile_w    [expr {double($ax1 - $ax0) / $columns}]
set tile_h    [expr {double($ay1 - $ay0) / $bands}]

set tiles [dict create]
foreach cell $function_cells {
  lassign $cell x y
  if {$x < $ax0 || $x > $ax1 || $y < $ay0 || $y > $ay1} {
    continue
  }
  set column [expr {min($columns - 1, int(($x - $ax0) / $tile_w))}]
  set band   [expr {min($bands - 1, int(($y - $ay0) / $tile_h))}]
  dict lappend tiles [list $column $band] $cell
}
set mean_count [expr {double([llength $function_cells]) / max(1, [dict size $tiles])}]

proc middle_of {cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

set targets {}
set dense_tiles 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  set strips [expr {min(2, 1 + int([llength $cells] / ($spare_dense * $mean_count)))}]
  set axis [expr {$tile_w >= $tile_h ? 0 : 1}]
  set cells [lsort -integer -index $axis $cells]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * [llength $cells] / $strips}]
    set last  [expr {($strip + 1) * [llength $cells] / $strips - 1}]
    lappend targets [middle_of [lrange $cells $first $last]]
  }
  if {$strips > 1} {
    incr dense_tiles
  }
}
puts [format "spares: %d x %d tiles of %.1f x %.1f um, %d with cells, %d dense, mean %.0f cells" \
  $columns $bands [dbu [expr {round($tile_w)}]] [dbu [expr {round($tile_h)}]] [dict size $tiles] $dense_tiles $mean_count]

# ---------------------------------------------------------------
#  Read data banks
# ---------------------------------------------------------------
# A change that clears or selects a read data word takes one gate per
# bit beside the bank, more than the tile groups hold there. Each bank
# gets a group for every spare_bank_bits of its registers, at the
# middles of as many strips along its longer side, placed before the
# tile groups so that they sit closest.
set banks [dict create]
if {[info exists spare_bank_pattern]} {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![[$inst getMaster] isSequential] || ![regexp $spare_bank_pattern $name bank]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend banks $bank [list [expr {$x + [[$inst getMaster] getWidth] / 2}] \
                                   [expr {$y + [[$inst getMaster] getHeight] / 2}]]
  }
}
set bank_targets {}
dict for {bank cells} $banks {
  set strips [expr {max(1, int(round(double([llength $cells]) / $spare_bank_bits)))}]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cells [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $cells]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * [llength $cells] / $strips}]
    set last  [expr {($strip + 1) * [llength $cells] / $strips - 1}]
    lappend bank_targets [middle_of [lrange $cells $first $last]]
  }
  puts [format "spares: bank %s, %d registers over %.1f x %.1f um, %d groups" \
    $bank [llength $cells] [dbu $span_x] [dbu $span_y] $strips]
}
set targets [concat $bank_targets $targets]

# ---------------------------------------------------------------
#  Legal free sites
# ---------------------------------------------------------------
# Free stretches of a row piece, in site-aligned database units
proc free_stretches {index piece} {
  global blocked site_dbu
  lassign $piece x0 x1
  set taken {}
  if {[dict exists $blocked $index]} {
    foreach span [dict get $blocked $index] {
      lassign $span from to
      if {$to > $x0 && $from < $x1} {
        lappend taken [list $from $to]
      }
    }
  }
  set free {}
  set start $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    set end [expr {$x0 + (($from - $x0) / $site_dbu) * $site_dbu}]
    if {$end > $start} {
      lappend free [list $start $end]
    }
    set next [expr {$x0 + int(ceil(double($to - $x0) / $site_dbu)) * $site_dbu}]
    set start [expr {max($start, $next)}]
  }
  if {$x1 > $start} {
    lappend free [list $start $x1]
  }
  return $free
}

# Nearest spot for a row of the given width, by Manhattan distance
# from the target to the middle of the row
proc find_spot {tx ty width} {
  global row_pieces rows_y0 row_dbu site_dbu
  set best {}
  set best_cost inf
  set home [expr {int(($ty - $rows_y0) / $row_dbu)}]
  set steps [expr {[tcl::mathfunc::max {*}[dict keys $row_pieces]] + 1}]
  for {set step 0} {$step < $steps} {incr step} {
    foreach index [list [expr {$home - $step}] [expr {$home + $step}]] {
      if {$step == 0 && $index != $home} {
        continue
      }
      if {![dict exists $row_pieces $index]} {
        continue
      }
      foreach piece [dict get $row_pieces $index] {
        lassign $piece x0 x1 y orient
        set dy [expr {abs($y + $row_dbu / 2 - $ty)}]
        if {$dy >= $best_cost} {
          continue
        }
        foreach stretch [free_stretches $index $piece] {
          lassign $stretch from to
          if {$to - $from < $width} {
            continue
          }
          set x [expr {$tx - $width / 2}]
          set x [expr {$from + (($x - $from) / $site_dbu) * $site_dbu}]
          set x [expr {min(max($x, $from), $to - $width)}]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient $index]
          }
        }
      }
    }
    if {$step * $row_dbu > $best_cost + $row_dbu} {
      break
    }
  }
  return $best
}

# Cells side by side from a spot, then kept FIRM and added to the
# obstacles of their row
proc place_row {cells spot} {
  lassign $spot x y orient index
  set start $x
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  block_box $start $y $x [expr {$y + $::row_dbu}]
}

# ---------------------------------------------------------------
#  Clock and chain of a spare flop
# ---------------------------------------------------------------
# A spare flop takes the clock of the nearest chain flop, followed back
# through clock gates to the root net, so that the tree builder
# balances it with the free-running registers of that clock. It goes
# into the chain just ahead of that flop, on its scan enable net, as
# release 1.1's new flops did. The chain's end stays where it was.
proc clock_root {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

proc nearest_chain_flop {x y} {
  global function_flops
  set best ""
  set best_distance inf
  foreach flop $function_flops {
    lassign $flop inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

proc join_chain {spare next} {
  global block
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$spare findITerm SI] connect $net
  set link [odb::dbNet_create $block [$spare getName]_scan]
  [$spare findITerm QN] connect $link
  $scan_in connect $link
  [$spare findITerm SE] connect [[$next findITerm SE] getNet]
  [$spare findITerm CLK] connect [clock_root [[$next findITerm CLK] getNet]]
}

# ---------------------------------------------------------------
#  Groups
# ---------------------------------------------------------------
set group_width 0
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  incr group_width [expr {$count * [$master getWidth]}]
}

# Reach is kept for every function cell and for free sites sampled
# every few rows and microns, because repair and hold buffers later
# fill rows that hold few cells at this stage (the SRAM pin channels).
# Distances to the nearest group are kept up to date as groups are
# placed.
set reach_dbu [um $spare_reach]
set sample_dbu [um 4.0]
set reach_points $function_cells
foreach index [dict keys $row_pieces] {
  if {$index % 4 != 0} {
    continue
  }
  foreach piece [dict get $row_pieces $index] {
    set y [expr {[lindex $piece 2] + $row_dbu / 2}]
    foreach stretch [free_stretches $index $piece] {
      lassign $stretch from to
      for {set x [expr {$from + $sample_dbu / 2}]} {$x < $to} {incr x $sample_dbu} {
        lappend reach_points [list $x $y]
      }
      # Port buffers and repair cells also land at the ends of a row
      lappend reach_points [list [expr {$to - $site_dbu}] $y]
    }
  }
}
set nearest [lrepeat [llength $reach_points] inf]
puts "spares: reach kept for [llength $reach_points] cells and free sites"

proc mark_group {spot} {
  global reach_points nearest group_width row_dbu
  lassign $spot gx gy
  set gx1 [expr {$gx + $group_width}]
  set gy1 [expr {$gy + $row_dbu}]
  set index 0
  foreach cell $reach_points {
    lassign $cell x y
    set distance [expr {max($gx - $x, 0, $x - $gx1) + max($gy - $y, 0, $y - $gy1)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}

proc farthest_cell {} {
  global nearest
  set worst -1
  set found -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set found $index
    }
    incr index
  }
  list $worst $found
}

# A cell or site still out of reach gets a group of its own. Global
# placement leaves some cells over macros and in fences, where the
# nearest free row can be farther than the reach, so a cell that its
# own group does not bring within reach is left to detailed placement.
set groups 0
set gap_groups 0
set left_out 0
set gap_cell -1
set clocks [dict create]
set queue $targets
while {1} {
  if {$gap_cell >= 0 && [lindex $nearest $gap_cell] > $reach_dbu} {
    lset nearest $gap_cell 0
    incr left_out
  }
  set gap_cell -1
  if {[llength $queue] == 0} {
    lassign [farthest_cell] worst gap_cell
    if {$worst <= $reach_dbu} {
      break
    }
    set queue [list [lindex $reach_points $gap_cell]]
    incr gap_groups
  }
  set queue [lassign $queue target]
  lassign $target tx ty
  set spot [find_spot $tx $ty $group_width]
  if {$spot eq ""} {
    puts [format "spares: no free row near %.1f %.1f" [dbu $tx] [dbu $ty]]
    continue
  }
  set group [format "%sg%03d" $spare_prefix $groups]

  set cells {}
  foreach {kind master_name count} $spare_cells {
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_${kind}_$copy]
      lappend cells $inst
    }
  }
  place_row $cells $spot

  # Ties
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  set tie_low ""
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_TIELOW" && $tie_low eq ""} {
      set tie_low $inst
    }
  }
  foreach iterm [$tie_low getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set flop [expr {[$master isSequential] && [$inst findITerm SI] ne "NULL"}]
    if {$flop} {
      set next [nearest_chain_flop {*}[lrange $spot 0 1]]
      join_chain $inst $next
      dict incr clocks [[[$inst findITerm CLK] getNet] getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $tie_net
      }
    }
    # A spare flop stays free: the tree builder stops at a dont_touch
    # sink when it moves the clock pin (ODB-0370)
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  mark_group $spot
  incr groups
}
puts [format "spares: %d groups of %d cells, %.2f um wide, %d of them for cells out of reach, %d left to legalization" \
  $groups [llength $cells] [dbu $group_width] $gap_groups $left_out]
dict for {net count} $clocks {
  puts [format "spares: %4d spare flops on %s and its chains" $count $net]
}

# ---------------------------------------------------------------
#  Metal revision bits
# ---------------------------------------------------------------
# Each bit's TIEHI goes beside its TIELO, so that the bit flips with a
# change of metal between the two cells
set revision_bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists spare_revision_pattern] || ![regexp $spare_revision_pattern $name]} {
    continue
  }
  set high [$block findInst [string map {u_tie_lo u_tie_hi} [$inst getName]]]
  if {$high eq "NULL"} {
    error "metal revision cell $name has no u_tie_hi beside it"
  }
  set width [expr {[[$inst getMaster] getWidth] + [[$high getMaster] getWidth]}]
  lassign [$inst getLocation] x y
  set spot [find_spot $x $y $width]
  if {$spot eq ""} {
    error "no free row for metal revision cell $name"
  }
  place_row [list $inst $high] $spot

  # Repair would split a bit's net between the TIELO and a new tie cell
  # when the net has several loads, and a metal change that moves the
  # net to the TIEHI would then leave one load behind
  foreach tie [list $inst $high] {
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr revision_bits
}
puts "spares: $revision_bits metal revision bits placed in pairs, their cells and nets kept from repair"

# ---------------------------------------------------------------
#  Check
# ---------------------------------------------------------------
# The function's cells are legalized only in 6_dplace, so the check
# covers the cells that this stage placed.
set faults 0
set checked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr checked
  lassign [$inst getLocation] x y
  set index [expr {($y - $rows_y0) / $row_dbu}]
  set on_row 0
  if {($y - $rows_y0) % $row_dbu == 0 && [dict exists $row_pieces $index]} {
    foreach piece [dict get $row_pieces $index] {
      lassign $piece x0 x1 row_y orient
      set x_end [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x >= $x0 && $x_end <= $x1 && ($x - $x0) % $site_dbu == 0 && [$inst getOrient] eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    puts "spares: [$inst getName] is off the rows or sites"
    incr faults
  }
}

# Overlaps with macros, halos, fixed cells and each other
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list $inst [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] block]
  } elseif {$status in {FIRM LOCKED FIXED COVER}} {
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $status]
  }
}
set by_row [dict create]
foreach entry $boxes {
  lassign $entry inst x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $row_dbu} {
    dict lappend by_row [expr {($y - $rows_y0) / $row_dbu}] $entry
  }
}
dict for {index entries} $by_row {
  set firm [lsearch -all -inline -index 5 $entries FIRM]
  foreach one $firm {
    lassign $one inst x0 y0 x1 y1
    foreach other $entries {
      lassign $other peer px0 py0 px1 py1
      if {$peer ne $inst && $px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} {
        puts "spares: [$inst getName] overlaps [$peer getName]"
        incr faults
      }
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] &&
          [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
        puts "spares: [$inst getName] stands in fence [$region getName]"
        incr faults
      }
    }
  }
}
if {$faults > 0} {
  error "spares: $faults placement faults"
}
puts "spares: $checked FIRM cells on rows and sites, clear of macros, halos, taps, fences and each other"

# ---------------------------------------------------------------
#  Report
# ---------------------------------------------------------------
set spare_area 0.0
set function_area 0.0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[string match ${spare_prefix}g* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr by_master [$master getName]
  } else {
    set function_area [expr {$function_area + $area}]
  }
}
set handle [open $build_dir/5_spares.rpt w]
set lines [list \
  [format "%-22s %10d" groups $groups] \
  [format "%-22s %10.2f" spare_area_um2 $spare_area] \
  [format "%-22s %10.2f" function_area_um2 $function_area] \
  [format "%-22s %10.2f" spare_share_pct [expr {100.0 * $spare_area / ($spare_area + $function_area)}]] \
  [format "%-22s %10d" revision_bits $revision_bits]]
dict for {master count} $by_master {
  lappend lines [format "%-22s %10d" $master $count]
}
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# ---------------------------------------------------------------
#  Chains with the spares
# ---------------------------------------------------------------
# Each chain of this level is walked from its scan_in port, flop to
# flop, and its new length is logged as the stitch logs it, since the
# scan shift check compares the chains with the latest such log
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set first ""
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {$first eq ""} {
      set first $next
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length > 0} {
    puts [format "scan: chain %2d %5d flops, %s to %s" $index $length [$first getName] [$last getName]]
  }
}

# New cells join the supply nets
global_connect

save_stage 5_spares
