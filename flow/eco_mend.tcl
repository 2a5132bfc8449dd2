# Seventh ECO round: other nets' wires too close to a trunk stub
set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_8_trunks.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file $out_dir/reports/5_9_mend.rpt
file delete $report_file
proc report_line {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 171 $line
}

# Trunk nets
# Found as the clock check finds them: the tree from each clock port through buffers,
# inverters and clock gates, less every net that drives a register or an SRAM.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[tree_nets [$out getNet]]
        }
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[tree_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}
set trunks {}
foreach port {core_clk fabric_clk} {
  foreach net [lsort -unique [tree_nets [[$block findBTerm $port] getNet]]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && ([$inst isBlock] || [string match *DF* [[$inst getMaster] getName]])} {
        set leaf 1
      }
    }
    if {!$leaf} {
      dict set trunks [$net getName] $net
    }
  }
}
report_line "trunk nets: [dict size $trunks]"

# Markers at the trunks
# The repair saw the held trunks as special shapes, and the router does not apply the
# corner rule of M2 and M3 between a special shape and a wire, so a few rerouted nets end
# 10 to 20 nm from a trunk stub's corner. Each marker between a trunk and another net is
# mended by routing the other net again, with the trunks now ordinary wires. Markers
# between other nets alone are older than this round and are left as they are.
proc trunk_markers {name} {
  set file $::out_dir/reports/5_9_mend_$name.rpt
  drt::check_drc -output_file $file -marker_name mend_$name
  set stream [open $file]
  set others {}
  set count 0
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set names [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]
    set trunk_names [lmap net $names {expr {[dict exists $::trunks $net] ? $net : [continue]}}]
    if {[llength $trunk_names] == 0 || [llength $trunk_names] == [llength $names]} {
      continue
    }
    incr count
    foreach net $names {
      if {![dict exists $::trunks $net] && $net ni {VDD VSS}} {
        lappend others $net
      }
    }
  }
  close $stream
  set total [[$::block findMarkerCategory mend_$name] getMarkerCount]
  return [list $count [lsort -unique $others] $total]
}
lassign [trunk_markers before] count others total_before
report_line "markers in all: $total_before, between a trunk and another net: $count, nets to route again: [llength $others]"

# Route again
if {[llength $others] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  global_route -start_incremental
  foreach name $others {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 172 "Net $name of a marker is not in the database."
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/5_9_mend_congestion.rpt
  detailed_route -output_drc $out_dir/reports/5_9_mend_drc.rpt -verbose 1
  # The router's own count takes in older markers wherever it worked, such as a spacing
  # fault inside one trunk that sign-off does not judge, so the checks below decide.
  report_line "router violations after the route: [detailed_route_num_drvs]"
  lassign [trunk_markers after] count others total_after
  report_line "markers in all after the route: $total_after, between a trunk and another net: $count"
  if {$count > 0} {
    utl::error FLW 174 "$count markers between a trunk and another net are left."
  }
  if {$total_after > $total_before} {
    utl::error FLW 173 "The route added markers: $total_after against $total_before before."
  }
}
if {![design_is_routed]} {
  utl::error FLW 175 "The mended database has unrouted nets."
}

# Wire below M6
# The route may touch a trunk near a marker, so the trunks are measured again.
set dbu [$block getDbUnitsPerMicron]
set below_nets 0
dict for {name net} $trunks {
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
    report_line [format "trunk net %s: %.1f um below M6 for %d terminals" $name $below $terminals]
  }
}
report_line "trunk nets with more wire below M6 than their pin stubs: $below_nets"

write_db $out_dir/5_9_mend.odb

# Timing after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_9_mend.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_9_mend.spef
}
foreach clock {core_clk fabric_clk} {
  foreach delay {max min} {
    set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
    report_line [format "%s %s worst slack %.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}
