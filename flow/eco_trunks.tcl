# Sixth ECO round: the clock trunks routed again alone, on M6 and M7 (flow/trunk_route.py)

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

# TRUNK_STEP=repair routes the listed nets again around the held trunks, TRUNK_STEP=mark
# runs the router's own check, and TRUNK_STEP=check judges the database with the trunks
# released.
set step $::env(TRUNK_STEP)
if {$step eq "mark"} {
  read_db $::env(TRUNK_CHECKED)
  drt::check_drc -output_file $::env(TRUNK_MARKERS)
  exit
}
read_db [expr {$step eq "repair" ? $::env(TRUNK_HELD) : $::env(TRUNK_RESULT)}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $out_dir/reports/5_8_trunks.rpt
proc report_line {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 161 $line
}

# Repair
if {$step eq "repair"} {
  # The nets that the merge found too close to a trunk are routed again around it. The
  # router then works only where markers are.
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set stream [open $::env(TRUNK_HELD).conflicts]
  set conflicts [lsearch -all -inline -not -exact [split [read $stream] \n] {}]
  close $stream
  report_line "nets routed again around the trunks: [llength $conflicts]"
  if {[llength $conflicts] == 0} {
    write_db $::env(TRUNK_REPAIRED)
    exit
  }
  global_route -start_incremental
  foreach name $conflicts {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 163 "Net $name of the conflict list is not in the database."
    }
    odb::dbWire_destroy [$net getWire]
  }
  set report [file rootname [file tail $::env(TRUNK_REPAIRED)]]
  global_route -end_incremental -congestion_report_file $out_dir/reports/${report}_congestion.rpt
  detailed_route -output_drc $out_dir/reports/${report}_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  report_line "violations after the repair: $markers"
  if {$markers > 0} {
    utl::error FLW 165 "The repair around the trunks ended with $markers violations."
  }
  write_db $::env(TRUNK_REPAIRED)
  exit
}

# Connectivity
if {![design_is_routed]} {
  utl::error FLW 162 "The merged trunk wires leave unrouted nets."
}
check_placement -verbose
check_supply

# Wire below M6
# The same count as the clock check's, on the nets that carry the trunk rule.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set below_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} {
    continue
  }
  set below 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer ni $clock_layers} {
        set below [expr {$below + (abs([lindex $point 0] - [lindex $last 0])
          + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
      }
      set last $point
    }
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$below > $terminals} {
    incr below_nets
    report_line [format "trunk net %s: %.1f um below M6 for %d terminals" [$net getName] $below $terminals]
  }
}
report_line "trunk nets with more wire below M6 than their pin stubs: $below_nets"

write_db $out_dir/5_8_trunks.odb

# Timing and clock slew after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_8_trunks.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_8_trunks.spef
}
foreach clock {core_clk fabric_clk} {
  foreach delay {max min} {
    set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
    report_line [format "%s %s worst slack %.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}
set slow 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 45.0} {
      incr slow
      report_line [format "  %.1f ps at %s/%s" $slew [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
report_line "trunk net pins over 45 ps: $slow"
