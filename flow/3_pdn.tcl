# ==============================================================
#  3_pdn.tcl   power grid
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 2_scan_swap

# ---------------------------------------------------------------
#  Supplies
# ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "knn_search"} {
  # Rails and M5 straps, the straps being the partition's supply pins.
  # M6 and above stay free for the engine's wires across it.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The core straps run over the SRAMs and take their M4 pins
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
  add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
}

if {$level eq "knn_engine"} {
  # The kit gives M8 and M9 no resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance

  # Rails in the region's rows, M5 and M6 straps over the region, and
  # an M8 and M9 mesh over the whole strip. The core grid leaves the
  # partitions out, so M6 stays free over them.
  #
  # M6 and M8 both run horizontally. Where their straps overlap, a via
  # stack between them leaves an M7 strip far wider than the 0.64 um
  # that M7 allows, so the M6 pairs sit midway between the M8 pairs at
  # the same pitch, and the region reaches the mesh through stacks on
  # its M5 straps instead.
  lassign [engine_region] region_x0 region_y0 region_x1 region_y1
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$region_x0 - $core_x0 + $m5_pitch / 2}] \
    -number_of_straps [expr {int(($region_x1 - $region_x0) / $m5_pitch)}]
  set m8_offset [expr {$m8_pitch / 2}]
  set m6_offset [expr {fmod($m8_offset + ($m8_width + $m8_spacing + $m8_pitch \
    - $m6_width - $m6_spacing) / 2, $m6_pitch)}]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset

  # The M9 pairs keep to the bump lattice, symmetric about the middle
  # of the strip at a quarter of the bump step, so that every pad
  # covers straps of its rail. bump_sources.tcl finds the feed points
  # for IR analysis on these straps.
  set die_width [dbu [[[block_of] getDieArea] dx]]
  set m9_offset [expr {fmod($die_width / 2 - $core_x0 - ($m9_width + $m9_spacing) / 2, $m9_pitch)}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows $region_stack_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # Via stacks from the mesh down to the partitions' M5 supply pins.
  # Each crossing of an M8 strap and a pin of one rail gets an equal
  # share of the rail's cuts, so that the stacks keep the partition's
  # part of the drop.
  set partition [[ord::get_db] findMaster $partition_cell]
  set pin_count 0
  foreach mterm [$partition getMTerms] {
    if {[$mterm getName] eq "VDD"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > [$partition getHeight] / 2} {
            incr pin_count
          }
        }
      }
    }
  }
  set crossings [expr {$pin_count * int([dbu [$partition getHeight]] / $m8_pitch)}]
  set stack_rows [expr {max(1, int(ceil(double($rail_cuts) / $crossings)))}]
  puts "pdn: $pin_count pins a rail, $crossings crossings, $stack_rows cuts a stack"
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cell -halo 0
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch \
    -max_rows $stack_rows -max_columns 1

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo 0
  add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
}

# M6 straps stay out of the channels between partitions, which carry
# the engine's crossing wires, by obstructions held during the build
set channel_blocks {}
if {$level eq "knn_engine"} {
  set layer [[[ord::get_db] getTech] findLayer $crossing_layer]
  set partitions [macros_of $partition_cell]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    if {$x1 - $x0 < [um $side_gap]} {
      set box [[block_of] getCoreArea]
      lappend channel_blocks [odb::dbObstruction_create [block_of] $layer $x0 [$box yMin] $x1 [$box yMax]]
    }
  }
}

pdngen

# ---------------------------------------------------------------
#  SRAM pin vias
# ---------------------------------------------------------------
# pdngen fills each 96 nm SRAM supply pin with the via's M4, an even
# multiple of the 24 nm minimum width, which the kit forbids. The SRAM
# grids take one row of cuts a pin, so these vias shrink to 72 nm of M4.
set block [block_of]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_width [$m4 getWidth]
set replaced [dict create]
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m4} {
    continue
  }
  set rows {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set metal $box
    } elseif {[[$box getTechLayer] getType] eq "CUT"} {
      lappend rows [$box yMin]
    }
  }
  set height [$metal getDY]
  if {[llength [lsort -unique $rows]] != 1 || $height % (2 * $m4_width) != 0} {
    continue
  }
  set narrow [odb::dbVia_create $block [format "%s_m4_%d" [$via getName] [expr {$height - $m4_width}]]]
  foreach box [$via getBoxes] {
    set inset [expr {$box eq $metal ? $m4_width / 2 : 0}]
    odb::dbBox_create $narrow [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $inset}] \
      [$box xMax] [expr {[$box yMax] - $inset}]
  }
  dict set replaced $via $narrow
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [dict exists $replaced [$wire getBlockVia]]} {
        lassign [$wire getViaXY] x y
        set type [$wire getWireShapeType]
        set via [dict get $replaced [$wire getBlockVia]]
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $via $x $y $type
      }
    }
  }
}

foreach obstruction $channel_blocks {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Cuts of the M5 to M6 level inside each partition, per rail
if {$level eq "knn_engine"} {
  foreach inst [macros_of $partition_cell] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set cuts 0
      foreach swire [[[block_of] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
          if {[[$via getBottomLayer] getName] ne "M5"} {
            continue
          }
          lassign [$wire getViaXY] x y
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            foreach cut [$wire getViaBoxes] {
              if {[[$cut getTechLayer] getType] eq "CUT"} {
                incr cuts
              }
            }
          }
        }
      }
      puts [format "pdn: %s %s %d cuts from M5 up" [$inst getName] $net $cuts]
    }
  }
}
save_stage 3_pdn
