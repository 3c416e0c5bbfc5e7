# ==============================================================
#  1_floorplan.tcl   outline, macros, pins and taps
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_sdc [sdc_file]
set_timing_margins

# ---------------------------------------------------------------
#  Outline
# ---------------------------------------------------------------
# The partition core follows from the starting utilization. Its height
# is the root of the quadratic below, because four partitions, the
# engine region and two channels span five times the height.
#
#   k (h + 2m) = n (A / (u h) + 2m) + E + 2c
#
# The flops are counted as the scan flops that replace them next, and
# the taps as two a row for each tap distance plus the end caps.
if {$level eq "knn_search"} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [[block_of] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[RL])$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_$vt]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set area [expr {$cell_area + $macro_area}]
  set b [expr {2 * $core_margin * ($strip_aspect - $strip_partitions) - $engine_width - 2 * $partition_channel}]
  set c [expr {-$strip_partitions * $area / $start_utilization}]
  set core_height [expr {(-$b + sqrt($b * $b - 4 * $strip_aspect * $c)) / (2 * $strip_aspect)}]
  set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]

  set tap [[ord::get_db] findMaster $tap_master]
  set tap_area [expr {[dbu [$tap getWidth]] * [dbu [$tap getHeight]]}]
  set core_width [expr {$area / ($start_utilization * $core_height)}]
  set taps [expr {($core_height / $row_height) * (ceil($core_width / (2.0 * $tap_distance)) + 2)}]
  set area [expr {$area + $taps * $tap_area}]
  set core_width [expr {$site_width * ceil($area / ($start_utilization * $core_height) / $site_width)}]

  puts [format "outline: cells %.0f um2, macros %.0f um2, taps %.0f um2" \
    $cell_area $macro_area [expr {$taps * $tap_area}]]
  puts [format "outline: core %.3f x %.3f um, strip %.1f x %.1f um" $core_width $core_height \
    [expr {$strip_partitions * ($core_width + 2 * $core_margin) + $engine_width + 2 * $partition_channel}] \
    [expr {$core_height + 2 * $core_margin}]]

} else {
  # Row of partitions around the engine region
  set partition [[ord::get_db] findMaster $partition_cell]
  set partition_width  [dbu [$partition getWidth]]
  set partition_height [dbu [$partition getHeight]]
  lassign [macro_size $point_sram] sram_width sram_height
  set least_width [expr {4 * $sram_width + 2 * $pin_channel}]
  set region_width [expr {$site_width * ceil(max($engine_width, $least_width) / $site_width)}]
  set core_width  [expr {4 * $partition_width + 2 * $partition_channel + $region_width}]
  set core_height [expr {$row_height * ceil($partition_height / $row_height)}]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [dict get [tech_files] tracks]
set core_box [core_box_um]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
#  Partition macros
# ---------------------------------------------------------------
# In a facing pair the west SRAM is mirrored (MY) so that the M4 pins
# of both face the channel between them, where the read registers and
# the hold buffers go. A partial blockage there kept the placer out of
# the channel altogether, so the room for the hold buffers is left to
# the placement density and checked on the placed design.
proc place_pair {pair x y} {
  global pin_channel
  lassign $pair west east
  set width [dbu [[$west getMaster] getWidth]]
  put_macro $west $x $y MY
  put_macro $east [expr {$x + $width + $pin_channel}] $y R0
}

if {$level eq "knn_search"} {
  set points  [macros_of $point_sram]
  set heaps   [macros_of $heap_sram]
  set offsets [macros_of $offset_sram]
  lassign [macro_size $point_sram]  point_width point_height
  lassign [macro_size $heap_sram]   heap_width heap_height
  lassign [macro_size $offset_sram] offset_width offset_height

  # Two facing pairs of point SRAMs back to back along the north edge
  # from the west, then the offset SRAM with its pins east towards the
  # walker and the ports
  set pair_width [expr {2 * $point_width + $pin_channel}]
  set north_y [expr {$core_height - $point_height}]
  set x 0.0
  foreach pair [list [lrange $points 0 1] [lrange $points 2 3]] {
    place_pair $pair $x $north_y
    set x [expr {$x + $pair_width}]
  }
  put_macro [lindex $offsets 0] $x [expr {$core_height - $offset_height}] MY
  set port_band [expr {$core_width - $x - $offset_width}]
  puts [format "port band east of the offset SRAM: %.1f um" $port_band]
  if {$port_band < $side_gap + $macro_halo} {
    error "port band of $port_band um is too short for tapped rows"
  }

  # Along the south edge the heap SRAMs stand in two facing pairs, one
  # under lanes 0 and 1 flush west and the other under lanes 2 and 3.
  # The space left is split between the pairs only where each half
  # still holds rows long enough for taps.
  set pair_width [expr {2 * $heap_width + $pin_channel}]
  set gap [expr {($core_width - 2 * $pair_width) / 2.0}]
  if {$gap < $side_gap + 2 * $macro_halo} {
    set gap 0.0
  }
  set x 0.0
  foreach pair [list [lrange $heaps 0 1] [lrange $heaps 2 3]] space [list 0.0 $gap] {
    set x [expr {$x + $space}]
    place_pair $pair $x 0
    set x [expr {$x + $pair_width}]
  }
}

# ---------------------------------------------------------------
#  Engine partitions and SRAMs
# ---------------------------------------------------------------
if {$level eq "knn_engine"} {
  # West half in R0 with ports east, east half mirrored with ports west
  set partitions [macros_of $partition_cell]
  set half [expr {[llength $partitions] / 2}]
  set x 0.0
  foreach inst [lrange $partitions 0 [expr {$half - 1}]] {
    put_macro $inst $x 0 R0
    set x [expr {$x + $partition_width + $partition_channel}]
  }
  set region_x [expr {$x - $partition_channel}]
  set x [expr {$region_x + $region_width}]
  foreach inst [lrange $partitions $half end] {
    put_macro $inst $x 0 MY
    set x [expr {$x + $partition_width + $partition_channel}]
  }

  # Raw point SRAMs under the port band as two facing pairs, back to
  # back in the middle so that the region is filled edge to edge
  set points      {}
  set query_srams {}
  foreach inst [macros_of $point_sram] {
    set query 0
    foreach pattern $query_patterns {
      if {[string match $pattern [$inst getName]]} {
        set query 1
      }
    }
    if {$query} {
      lappend query_srams $inst
    } else {
      lappend points $inst
    }
  }
  if {[llength $points] != 4 || [llength $query_srams] != 2} {
    error "expected 4 raw point and 2 query SRAMs, found [llength $points] and [llength $query_srams]"
  }
  set channel [expr {($region_width - 4 * $sram_width) / 2.0}]
  set north_y [expr {$core_height - $engine_top_band - $sram_height}]
  set x $region_x
  foreach inst $points orient {MY R0 MY R0} {
    put_macro $inst $x $north_y $orient
    set x [expr {$x + $sram_width + ($orient eq "MY" ? $channel : 0)}]
  }

  # Query SRAMs as a facing pair above the result band and the counts
  # register file east of them, flush with the region's east edge, with
  # tapped rows in front of every pin edge
  set counts [lindex [macros_of $counts_sram] 0]
  lassign [macro_size $counts_sram] counts_width counts_height
  set counts_x [expr {$region_x + $region_width - $counts_width}]
  set pair_x [expr {$counts_x - 2 * $pin_channel - 2 * $sram_width}]
  if {$pair_x - $region_x < $pin_channel} {
    error "query SRAMs leave [expr {$pair_x - $region_x}] um at the west edge of the region"
  }
  place_pair $query_srams $pair_x $engine_bot_band
  put_macro $counts $counts_x $engine_bot_band R0

  # The second broadcast stage sits in the port band at the region's
  # west and east edges, beside the scatter pins of the partitions
  foreach {side pattern} $edge_stages {
    set x0 [expr {$side eq "west" ? $region_x : $region_x + $region_width - $edge_fence_width}]
    set x0 [expr {[lindex $core_box 0] + $x0}]
    set y0 [expr {[lindex $core_box 1] + $core_height - $engine_top_band}]
    set fence [odb::dbRegion_create [block_of] "bcast_$side"]
    $fence setRegionType INCLUSIVE
    odb::dbBox_create $fence [um $x0] [um $y0] [um [expr {$x0 + $edge_fence_width}]] \
      [um [expr {$y0 + $engine_top_band}]]
    set group [odb::dbGroup_create $fence "bcast_$side"]
    set members 0
    foreach inst [[block_of] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts "fence bcast_$side: $members cells"
  }

  set middle_band [expr {$north_y - $engine_bot_band - $sram_height}]
  puts [format "engine region %.1f um wide, middle band %.1f um" $region_width $middle_band]
  if {$middle_band < $side_gap} {
    error "middle band of the engine region is only $middle_band um"
  }
}

# ---------------------------------------------------------------
#  Taps and row cuts
# ---------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ---------------------------------------------------------------
#  Pins
# ---------------------------------------------------------------
if {$level eq "knn_search"} {
  # East edge: scatter and configuration north, queries and clock in
  # the middle, results and scan south. The bands are those that the
  # engine region leaves free of its SRAMs beside the partition.
  lassign [macro_size $engine_sram] engine_sram_width engine_sram_height
  set top [dbu [[[block_of] getDieArea] yMax]]
  set middle_low  [expr {$engine_bot_band + $engine_sram_height + $macro_halo}]
  set middle_high [expr {$top - $engine_top_band - $engine_sram_height - $macro_halo}]
  set bands [dict create \
    north  [list [expr {$top - $engine_top_band + $macro_halo}] [expr {$top - 1.0}]] \
    middle [list $middle_low $middle_high] \
    south  [list 1.0 [expr {$engine_bot_band - $macro_halo}]]]
  foreach {group patterns} $port_groups {
    lassign [dict get $bands $group] low high
    set_io_pin_constraint -pin_names [get_ports $patterns] \
      -region [format "right:%.2f-%.2f" $low $high]
  }
  # The north band holds 133 pins, so pins take every M4 track
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:*
} else {
  # Ingest and register port mid-north, results and scan mid-south,
  # clk_core at the middle of the north edge
  set die_middle [expr {$core_margin + $region_x + $region_width / 2.0}]
  set span [expr {$region_width / 2.0 - $side_gap}]
  foreach {group patterns} $port_groups {
    set edge [expr {$group eq "north" ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [get_ports $patterns] \
      -region [format "%s:%.2f-%.2f" $edge [expr {$die_middle - $span}] [expr {$die_middle + $span}]]
  }
  place_pin -pin_name clk_core -layer $pin_layer -location [list $die_middle $die_height] \
    -force_to_die_boundary
  place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:*
}

report_design_area
save_stage 1_floorplan
