# Fifth ECO round on the extracted database: slew on the clock nets above the leaves

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_6_pins.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_6_pins.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $out_dir/reports/5_7_clock.rpt
file delete $report_file
proc report_line {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 151 $line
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

# Trunk nets
# Every clock net above the leaf buffers carries the trunk rule from the tree stage.
set trunk_rule [$block findNonDefaultRule clock_trunk]
proc trunk_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq $::trunk_rule} {
      lappend found $net
    }
  }
  return $found
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_slew {iterm} {
  set pin [pin_of $iterm]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Input pins on trunk nets over a slew, as {slew iterm net}, worst first
proc slow_clock_pins {limit} {
  set found {}
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set slew [pin_slew $iterm]
      if {$slew > $limit} {
        lappend found [list $slew $iterm $net]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc report_clock_pins {title limit} {
  set pins [slow_clock_pins $limit]
  report_line "$title: [llength $pins] trunk net pins over $limit ps"
  foreach entry $pins {
    lassign $entry slew iterm net
    report_line [format "  %.1f ps %s/%s on %s" $slew [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}

report_slack "after the fourth round"
report_clock_pins "after the fourth round" 45.0

# Diagnosis
# The own clock check read 9 pins on the nets above the leaves over 50 ps at SS, up to
# 76.7 ps, with the core insertion delay at 347.9 of 350 ps. The drivers' own edges are 17
# to 22 ps, so the wire sets the slew, and a faster driver does not help: every upper
# buffer in SLVT took the worst pin only from 76.7 to 76.1 ps. The slow pins sit 55 to 100
# um from their driver, for three reasons. The taps of the outer lanes stand beyond their
# lane's clock gate, so that the arms run 40 um past the gate and back. The tree builder
# puts its level-two buffers at the centre of their whole branch, so that one of them
# drives loads that all lie 40 to 85 um away to one side, and so does the second driver of
# the lane 1 branch, which stands beside the first. And a net that has to pass an SRAM
# column goes round the column's end.
#
# Each slow net gets one cell moved, which adds no stage. On a trial, repeaters on the two
# arms instead made lanes 0 and 3 clock 13 to 18 ps later against the centre, and 125
# paths from the centre into the lanes missed hold by up to 14.4 ps at FF. Every buffer
# above the leaves becomes SLVT, which took 36.8 ps off the core insertion delay on the
# routed database and leaves room for the moves. The goal is 45 ps, which leaves 5 ps of
# the limit for the rerouting.
set slew_goal 45.0
set fast_master_suffix _ASAP7_75t_SL

# SLVT above the leaves
set swapped 0
foreach net [trunk_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] || ![string match BUF*_ASAP7_75t_L [$master getName]]} {
      continue
    }
    set fast [regsub {_ASAP7_75t_L$} [$master getName] $fast_master_suffix]
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
  }
}
report_line "buffers above the leaves swapped to SLVT: $swapped"
report_slack "after the swap"
report_clock_pins "after the swap" $slew_goal

# Freeze the placement
set locked {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Geometry
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Path length between two points
# The supply stacks over an SRAM leave no M6 track across it, so a trunk that has to pass
# an SRAM column goes round its end: the lane 3 branch net ran 106 um for 50 um between its
# pins. A horizontal run is taken at any height between the two points that crosses no
# SRAM, and failing that at the nearest height beyond them that does.
proc row_free {y x1 x2} {
  foreach box $::sram_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$y > $by1 && $y < $by2 && $x2 > $bx1 && $x1 < $bx2} {
      return 0
    }
  }
  return 1
}

proc path_length {a b} {
  lassign $a ax ay
  lassign $b bx by
  set x1 [expr {min($ax, $bx)}]
  set x2 [expr {max($ax, $bx)}]
  set y1 [expr {min($ay, $by)}]
  set y2 [expr {max($ay, $by)}]
  set detour ""
  foreach y [concat [list $y1 $y2] {*}$::sram_heights] {
    if {![row_free $y $x1 $x2]} {
      continue
    }
    set extra [expr {$y < $y1 ? 2 * ($y1 - $y) : ($y > $y2 ? 2 * ($y - $y2) : 0)}]
    if {$detour eq "" || $extra < $detour} {
      set detour $extra
    }
    if {$detour == 0} {
      break
    }
  }
  expr {$x2 - $x1 + $y2 - $y1 + ($detour eq "" ? 0 : $detour)}
}

# The farthest of some points from one point
proc reach {from points} {
  set longest 0
  foreach point $points {
    set longest [expr {max($longest, [path_length $from $point])}]
  }
  return $longest
}

# A clock buffer may go where a row runs, 1 um in from its ends, and outside the edge
# fences. The rows are cut round every SRAM and its halo.
proc blocked {x y} {
  set index [expr {($y - $::rows_bottom) / $::row_height}]
  if {![dict exists $::row_spans $index]} {
    return 1
  }
  set open 0
  foreach span [dict get $::row_spans $index] {
    lassign $span x1 x2
    if {$x >= $x1 + $::dbu && $x <= $x2 - $::dbu} {
      set open 1
      break
    }
  }
  if {!$open} {
    return 1
  }
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# The point, on a 1 um grid, where the longer of a cell's two nets is shortest, each net
# measured from its driver to its farthest load. The input net's driver stays where it is
# with its other loads, and the cell drives its own loads.
proc balance_point {source others loads} {
  set all [concat [list $source] $others $loads]
  set xs [lmap point $all {lindex $point 0}]
  set ys [lmap point $all {lindex $point 1}]
  set fixed [reach $source $others]
  set step $::dbu
  set best {}
  for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
    for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
      if {[blocked $x $y]} {
        continue
      }
      set point [list $x $y]
      set longer [expr {max($fixed, [path_length $source $point], [reach $point $loads])}]
      if {$best eq "" || $longer < [lindex $best 0]} {
        set best [list $longer $x $y]
      }
    }
  }
  return $best
}

proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# The root net
# The core clock port drives the root buffer, whose net feeds the bar buffers.
set port_net [[$block findBTerm core_clk] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  utl::error FLW 152 "No root buffer was found on the core clock port."
}

# Moves
# A slow arm of the H-tree keeps its bar buffer at the centre, where the root net reaches
# the bar buffers at equal delay, and its far tap moves toward it instead. Elsewhere the
# driver of a slow net moves. Either way the cell goes to the point that balances the nets
# on its two sides.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sram_heights [lmap box $sram_boxes {list [lindex $box 1] [lindex $box 3]}]
set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_bottom [[$block getCoreArea] yMin]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - $rows_bottom) / $row_height}] [list [$box xMin] [$box xMax]]
}

proc other_pins {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [pin_point $iterm]
    }
  }
  return $points
}

global_route -start_incremental
set moved {}
foreach entry [slow_clock_pins $slew_goal] {
  lassign $entry slew far net
  if {[info exists done([$net getName])]} {
    continue
  }
  set done([$net getName]) 1
  set driver [[$net getFirstOutput] getInst]
  set input_net [[$driver findITerm A] getNet]
  set inst [expr {$input_net eq $root_net ? [$far getInst] : $driver}]
  if {$inst in $moved} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set source [pin_point [$input_net getFirstOutput]]
  set others {}
  foreach iterm [$input_net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      lappend others [pin_point $iterm]
    }
  }
  set loads [other_pins [[$inst findITerm Y] getNet] $inst]
  set here [pin_point [$inst findITerm A]]
  set old_longer [expr {max([reach $source [concat $others [list $here]]], [reach $here $loads])}]
  lassign [balance_point $source $others $loads] longer x y
  lassign [$inst getLocation] old_x old_y
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  lappend moved $inst
  report_line [format "net %s: %.1f ps at %s/%s, %s moved from %s %s to %s %s, longest reach %s to %s um" \
    [$net getName] $slew [[$far getInst] getName] [[$far getMTerm] getName] \
    [$inst getName] [microns $old_x] [microns $old_y] [microns $x] [microns $y] \
    [microns $old_longer] [microns $longer]]
}
report_line "buffers moved: [llength $moved]"
global_connect

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  report_line "[$inst getName] placed at [microns $x] [microns $y]"
}

# Nets to reroute
# Every trunk net is routed again with the changes, as in the earlier rounds, because the
# detailed router does not keep the 72 nm wide-wire spacing of a trunk that it leaves in
# place.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists before($name)] || [lrange $before($name) 1 end] ne [lrange $now 1 end]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set changed_net([$net getName]) $net
      }
    }
    lappend changed $name
  }
}
foreach net [trunk_nets] {
  set changed_net([$net getName]) $net
}
report_line "fifth round placed or moved [llength $changed] cells and reroutes [array size changed_net] nets"
foreach {name net} [array get changed_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_7_clock_congestion.rpt
detailed_route -output_drc $out_dir/reports/5_7_clock_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 153 "The fifth ECO round left unrouted nets."
}
check_placement -verbose
check_supply

write_db $out_dir/5_7_clock.odb

# Timing and clock slew after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_7_clock.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_7_clock.spef
}
report_slack "after the fifth round"
report_clock_pins "after the fifth round" $slew_goal
