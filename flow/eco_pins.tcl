# Fourth ECO round on the extracted database: clear access to the block's signal pins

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

set report_file $out_dir/reports/5_6_pins.rpt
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
  if {[$bterm getSigType] ne "SIGNAL"} {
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

# Nets to reroute
# The detailed router does not keep the 72 nm wide-wire spacing of a trunk that it leaves in
# place, so every trunk net is routed again with the changes, as in the second and third
# rounds.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set reroute [dict keys $before]
set trunk_count 0
foreach net [$block getNets] {
  if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule} {
    lappend reroute [$net getName]
    incr trunk_count
  }
}
set reroute [lsort -unique $reroute]
report_line "fourth round reroutes [llength $reroute] nets, $trunk_count of them trunk nets"

global_route -start_incremental
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_6_pins_congestion.rpt
detailed_route -output_drc $out_dir/reports/5_6_pins_drc.rpt -verbose 1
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
check_placement -verbose
check_supply

write_db $out_dir/5_6_pins.odb

# Timing after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_6_pins.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_6_pins.spef
}
report_slack "after the fourth round"
