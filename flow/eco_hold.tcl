# Second ECO round on the extracted database: hold and slew

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc report_slack {title} {
  set report [open $::out_dir/reports/5_4_hold_timing.rpt a]
  foreach clock {core_clk fabric_clk} {
    foreach delay {max min} {
      set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
      puts $report [format "%s: %s %s worst slack %.1f ps" $title $clock \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
  }
  close $report
}
file delete $out_dir/reports/5_4_hold_timing.rpt
report_slack "after the first ECO"

# Freeze the placement
# The first round repaired hold on the parasitics of the routed database, before its own
# clock buffers and rerouting, and the extraction after it showed -18.4 ps at FF. This round
# repairs on that extraction, and only the cells that it adds or resizes may move. The trunks
# are rerouted after the repair, which moved hold by up to 8 ps on a trial (a 5 ps margin
# left -2.7 ps), so the margin is 15 ps.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin 15

# Trunk spacing
# The trunk rule of the tree stage asks for 64 nm beside its triple-width wires, but the
# technology LEF's spacing table wants 72 nm beside any wire wider than 33 nm on M6 and M7,
# and sign-off's routing check found 11 such spacing faults on the first routed pass. The
# rule is raised here and every trunk net is routed again under it.
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach layer_name {M6 M7} {
  set layer_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
  $layer_rule setSpacing [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets $net
  }
}

# Fences for new cells
set grouped 1
while {$grouped > 0} {
  set grouped 0
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set group [[$load getInst] getGroup]
        if {$group ne "NULL"} {
          $group addInst $inst
          incr grouped
          break
        }
      }
    }
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists before($name)] || $before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set changed_net([$net getName]) $net
      }
    }
    lappend changed $name
  }
}
foreach net $trunk_nets {
  set changed_net([$net getName]) $net
}
utl::info FLW 114 "Second ECO round changed [llength $changed] cells, and reroutes [array size changed_net] nets with [llength $trunk_nets] trunk nets."
foreach {name net} [array get changed_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_4_hold_congestion.rpt

# Route
if {[array size changed_net] > 0} {
  detailed_route -output_drc $out_dir/reports/5_4_hold_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 115 "The second ECO round left unrouted nets."
}
check_placement -verbose
check_supply

write_db $out_dir/5_4_hold.odb

# Timing after the round
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_hold.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_4_hold.spef
}
report_slack "after the second round"
