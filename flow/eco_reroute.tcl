# Fourth ECO round on the extracted database: access to the edge pins, trunks on M6 and M7

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_5_slew.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_5_slew.spef
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set report_file $out_dir/reports/5_6_reroute.rpt
file delete $report_file
proc report_line {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 141 $line
}

proc report_slack {title} {
  foreach clock {core_clk fabric_clk} {
    foreach delay {max min} {
      set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
      report_line [format "%s: %s %s worst slack %.1f ps" $title $clock \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Diagnosis
# The LEF read-back of the hand-off found 4 edge pins with another net's wire on the next
# track (npu_in[477] and npu_in[530] on the west edge, s_axis_tkeep[8] and scan_out[13] on
# the south edge). The abstract must keep such a wire blocked, and a top wire that meets
# the pin then has less than the layer's 72 nm wide-shape spacing beside it. The detailed
# router placed those wires because nothing kept it off the tracks beside a pin. Each pin
# gets an access window, its own depth from the edge and the wide spacing on either side,
# as the abstract opens it. Every other net with metal in a window is routed again with a
# routing blockage over the window's sides, and the blockages are removed before the
# database is written.
set windows {}
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set owner [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [$die dx] [$die dy]]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x1 == [$die xMin] || $x2 == [$die xMax]} {
        set sides [list [list $x1 [expr {$y1 - $spacing}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $spacing}]]]
      } else {
        set sides [list [list [expr {$x1 - $spacing}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $spacing}] $y2]]
      }
      lappend windows [list [$layer getName] $owner [$bterm getName] $sides]
      dict lappend pin_boxes [$layer getName] [list $x1 $y1 $x2 $y2]
    }
  }
}

# Every window side on a layer, as {x1 y1 x2 y2 owner pin}
set by_layer [dict create]
foreach window $windows {
  lassign $window layer owner pin sides
  foreach side $sides {
    dict lappend by_layer $layer [list {*}$side $owner $pin]
  }
}

# Shapes near the edge only: a window reaches at most 1 um into the die.
set reach [expr {round(1.0 * $dbu)}]
proc check_shape {net layer x1 y1 x2 y2} {
  upvar #0 by_layer by_layer intruders intruders die die reach reach
  if {![dict exists $by_layer $layer]} {
    return
  }
  if {$x1 > [$die xMin] + $reach && $x2 < [$die xMax] - $reach
      && $y1 > [$die yMin] + $reach && $y2 < [$die yMax] - $reach} {
    return
  }
  foreach side [dict get $by_layer $layer] {
    lassign $side sx1 sy1 sx2 sy2 owner pin
    if {$x1 >= $sx2 || $x2 <= $sx1 || $y1 >= $sy2 || $y2 <= $sy1 || $net eq $owner} {
      continue
    }
    dict lappend intruders [$net getName] "$layer beside $pin at [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
  }
}

# A via's boxes are placed by their offset from the via's own box.
proc check_via {net via x1 y1} {
  set origin [$via getBBox]
  set dx [expr {$x1 - [$origin xMin]}]
  set dy [expr {$y1 - [$origin yMin]}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      check_shape $net [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
  }
}

proc find_intruders {} {
  upvar #0 block block intruders intruders
  set intruders [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          check_via $net $via [$shape xMin] [$shape yMin]
        } else {
          check_shape $net [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  return $intruders
}

report_slack "after the third round"
set before [find_intruders]
report_line "signal pins checked: [llength $windows], nets with metal beside another net's pin: [dict size $before]"
dict for {name places} $before {
  foreach place $places {
    report_line "  $name: $place"
  }
}

# Blockages
# A window side that holds a pin of another net stays open for that pin.
set blockages {}
foreach layer [dict keys $by_layer] {
  set shape [odb::newSetFromRect 0 0 0 0]
  foreach side [dict get $by_layer $layer] {
    lassign $side x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set x2 [expr {min($x2, [$die xMax])}]
    set y2 [expr {min($y2, [$die yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      set shape [odb::orSet $shape [odb::newSetFromRect $x1 $y1 $x2 $y2]]
    }
  }
  foreach box [dict get $pin_boxes $layer] {
    set shape [odb::subtractSet $shape [odb::newSetFromRect {*}$box]]
  }
  foreach rect [odb::getRectangles $shape] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
report_line "routing blockages beside the pins: [llength $blockages]"

# Trunk corridors
# The release run's clock check found 41 of 164 trunk nets with 3 to 31 um below M6, and
# the worst clock-net slew (76.7 ps at clock_core_tap_lane3/A) on one of them: the east
# half's second driver reaches the lane 3 tap with 27 um of its 131 um on M4. Its global
# route guides are on M6 and M7 apart from the pin cells, so the detailed router left them
# where the M6 tracks of the guide were already taken by feed-through and signal wires.
# Here every other net with M6 or M7 metal in a trunk guide on those layers gets a new
# global route with those guides blocked, so that it leaves them free, and is then routed
# again together with the trunks, which keep their guides. Routed together, the detailed
# router keeps a trunk's 72 nm spacing to the nets beside it, which it does not do for a
# trunk that it leaves in place. Marking the trunks special and routing them in a second
# pass was tried first, and the router stopped in its third iteration with DRT-1231 on a
# flop's scan enable pin.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks {}
foreach net [$block getNets] {
  if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunks $net
  }
}

# Corridor index
# Guide boxes on M6 and M7, filed by 2 um tiles for the search below.
set tile [expr {round(2.0 * $dbu)}]
proc tiles {x1 y1 x2 y2} {
  set found {}
  for {set i [expr {$x1 / $::tile}]} {$i <= $x2 / $::tile} {incr i} {
    for {set j [expr {$y1 / $::tile}]} {$j <= $y2 / $::tile} {incr j} {
      lappend found $i,$j
    }
  }
  return $found
}
proc corridor_index {} {
  upvar #0 trunks trunks corridors corridors corridor_tiles corridor_tiles
  set corridors {}
  set corridor_tiles [dict create]
  foreach net $trunks {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M6 M7}} {
        continue
      }
      set box [$guide getBox]
      set entry [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend corridors $entry
      foreach key [tiles {*}[lrange $entry 1 4]] {
        dict lappend corridor_tiles $layer,$key $entry
      }
    }
  }
}
proc in_corridor {layer x1 y1 x2 y2} {
  upvar #0 corridor_tiles corridor_tiles
  foreach key [tiles $x1 $y1 $x2 $y2] {
    if {![dict exists $corridor_tiles $layer,$key]} {
      continue
    }
    foreach entry [dict get $corridor_tiles $layer,$key] {
      lassign $entry - cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
        return 1
      }
    }
  }
  return 0
}

# Nets with M6 or M7 metal in a corridor
proc corridor_nets {} {
  upvar #0 block block trunk_rule trunk_rule
  set found {}
  set decoder_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq $trunk_rule} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $decoder_shape]} {
        set shape [$decoder_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          set dx [expr {[$shape xMin] - [$origin xMin]}]
          set dy [expr {[$shape yMin] - [$origin yMin]}]
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M6 M7} && [in_corridor $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]} {
              set hit 1
            }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {M6 M7} && [in_corridor $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Trunk wire below M6, beyond a 1 um stub for each pin, as the clock check counts it
proc trunks_below {} {
  upvar #0 trunks trunks
  set found {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set below 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $layer ni {M6 M7}} {
          incr below [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$below > $::dbu * $terminals} {
      lappend found [list [$net getName] [microns $below]]
    }
  }
  return $found
}

set below [trunks_below]
report_line "trunk nets with wire below M6 beyond their pin stubs: [llength $below] of [llength $trunks]"
corridor_index
set occupants [corridor_nets]
report_line "trunk guide boxes on M6 and M7: [llength $corridors], other nets with metal in them: [llength $occupants]"

# Global route
# The blockages over the corridors come before the router's grid is built, so that their
# capacity is taken out for the other nets. A corridor box that holds a block pin stays
# open for that pin.
set corridor_blockages {}
foreach layer {M6 M7} {
  set shape [odb::newSetFromRect 0 0 0 0]
  foreach entry $corridors {
    if {[lindex $entry 0] eq $layer} {
      set shape [odb::orSet $shape [odb::newSetFromRect {*}[lrange $entry 1 4]]]
    }
  }
  if {[dict exists $pin_boxes $layer]} {
    foreach box [dict get $pin_boxes $layer] {
      set shape [odb::subtractSet $shape [odb::newSetFromRect {*}$box]]
    }
  }
  foreach rect [odb::getRectangles $shape] {
    lappend corridor_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
report_line "corridor blockages on M6 and M7: [llength $corridor_blockages]"

set reroute [lsort -unique [concat [dict keys $before] $occupants]]
report_line "fourth round reroutes [llength $reroute] nets with new guides and [llength $trunks] trunk nets on their own guides"
global_route -start_incremental
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_6_reroute_congestion.rpt
foreach blockage $corridor_blockages {
  odb::dbObstruction_destroy $blockage
}

# Detailed route
foreach net $trunks {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out_dir/reports/5_6_reroute_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 142 "The fourth ECO round left unrouted nets."
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set after [find_intruders]
report_line "nets with metal beside another net's pin after the round: [dict size $after]"
dict for {name places} $after {
  foreach place $places {
    report_line "  $name: $place"
  }
}
if {[dict size $after] > 0} {
  utl::error FLW 143 "The fourth ECO round left metal beside [dict size $after] pins."
}
set below [trunks_below]
report_line "trunk nets with wire below M6 beyond their pin stubs after the round: [llength $below] of [llength $trunks]"
foreach entry $below {
  report_line [format "  %s: %s um" {*}$entry]
}
check_placement -verbose
check_supply

write_db $out_dir/5_6_reroute.odb

# Timing after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_6_reroute.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_6_reroute.spef
}
report_slack "after the fourth round"
