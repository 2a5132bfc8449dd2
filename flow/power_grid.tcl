# Power grid: M1 and M2 rails, M9 straps in VDD and VSS pairs, M8 ties under the landing pads
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Landing pads
# The SoC bumps form a 50 um grid for each rail, the VSS grid offset by half a pitch both
# ways, with a 16 um landing pad over each. The pattern is centred on the core, and a pad
# is used where its centre lies over the core. At the edges only the straps under the pad's
# inner half are fed. Pads wholly over the core alone left the west edge strip 40 um from
# the nearest VDD feed, where sign-off read 16% of drop.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set bump_pitch 50.0
set pad_size 16.0
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
foreach net {VDD VSS} shift {0.0 0.5} {
  set pads($net) {}
  for {set column -5} {$column <= 5} {incr column} {
    for {set row -5} {$row <= 5} {incr row} {
      set x [expr {$centre_x + ($column + $shift - 0.25) * $bump_pitch}]
      set y [expr {$centre_y + ($row + $shift - 0.25) * $bump_pitch}]
      if {$x >= $core_left && $x <= $core_right && $y >= $core_bottom && $y <= $core_top} {
        lappend pads($net) [list $x $y]
      }
    }
  }
}

# Core grid
# M9 pairs every 12.54 um feed every rail and every SRAM supply stripe through via stacks.
# Their phase puts a pair over the middle of every context store, as the floorplan planned.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set context_box [$inst getBBox]
  }
}
set context_middle [expr {([$context_box xMin] + [$context_box xMax]) / 2.0 / $dbu}]
set strap_offset [expr {fmod($context_middle - $pair_width / 2 - $core_left + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts per layer at each rail keep the stack's M3 and M7 pads to a few tracks. Full-width
# stacks put a 1.5 um bar across the vertical M3 tracks at every rail under every strap,
# which the detailed router could not route around, and a single cut (about 80 ohm for the
# whole stack) gave too much drop.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM grids
# Each SRAM's M4 supply stripes join the M9 straps above it by a via stack at every
# crossing. Four cuts a layer is the widest stack whose M5 and M7 pads stay within the
# deck's width rules (480 and 640 nm, and no even multiple of the minimum width). Stacks as
# wide as the strap broke M5.W.3, M7.W.2 and the V8 rules.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen

# Grid shapes
proc net_boxes {net filter} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[{*}$filter $wire]} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}
proc is_m9_strap {wire} {
  return [expr {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"}]
}

# The M8 shapes of a net: its wires and the M8 pads of its vias. A via's whole box also
# holds its M9 or M7 pad, which is wider, and taking it for M8 broke every tie at every
# strap of the other net.
proc m8_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        if {[[$wire getTechLayer] getName] eq "M8"} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        continue
      }
      set via [$wire getBlockVia]
      set via_boxes [expr {$via eq "NULL" ? [[$wire getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$wire getViaXY] x y
      foreach box $via_boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M8"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Edge crossings
# Where a strap overhangs an SRAM's edge, pdngen builds no stack or takes it out again
# (PDN-0195), and the SRAM is left with the straps that lie wholly over it. The lane 1 point
# queue then read 2.57% of VDD drop. Each such crossing gets the stack of a whole crossing,
# with as many cuts as the overlap holds and its M4 and M9 pads cut down to the cut array.
proc stack_at {net x y} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL"} {
        lassign [$wire getViaXY] via_x via_y
        if {$via_x == $x && $via_y == $y} {
          lappend found [$wire getBlockVia]
        }
      }
    }
  }
  return $found
}

proc trimmed_via {via columns} {
  set block [ord::get_db_block]
  set name [$via getName]_edge$columns
  set trimmed [$block findVia $name]
  if {$trimmed ne "NULL"} {
    return $trimmed
  }
  set params [$via getViaParams]
  $params setNumCutCols [expr {min($columns, [$params getNumCutCols])}]
  if {[[$params getBottomLayer] getName] eq "M4"} {
    $params setXBottomEnclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
  }
  if {[[$params getTopLayer] getName] eq "M9"} {
    $params setXTopEnclosure [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
  }
  set trimmed [odb::dbVia_create $block $name]
  $trimmed setViaParams $params
  return $trimmed
}

set edge_stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [net_boxes $net is_m9_strap]
  set template {}
  # Stacks that pdngen kept, by the height of the stripe that they land on
  set landings {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "M4"} {
        lassign [$wire getViaXY] via_x via_y
        dict lappend landings $via_y $via_x
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set orient [$inst getOrient]
    set master_width [[$inst getMaster] getWidth]
    set master_height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          # Pin boxes are in the master's frame, and the macros are only mirrored.
          if {$orient in {MY R180}} {
            set stripe_x0 [expr {$inst_x + $master_width - [$geometry xMax]}]
            set stripe_x1 [expr {$inst_x + $master_width - [$geometry xMin]}]
          } else {
            set stripe_x0 [expr {$inst_x + [$geometry xMin]}]
            set stripe_x1 [expr {$inst_x + [$geometry xMax]}]
          }
          if {$orient in {MX R180}} {
            set stripe_y [expr {$inst_y + $master_height - ([$geometry yMin] + [$geometry yMax]) / 2}]
          } else {
            set stripe_y [expr {$inst_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
          }
          foreach strap $straps {
            lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
            set x0 [expr {max($strap_x0, $stripe_x0)}]
            set x1 [expr {min($strap_x1, $stripe_x1)}]
            if {$x1 <= $x0 || $strap_y0 > $stripe_y || $strap_y1 < $stripe_y} {
              continue
            }
            set strap_x [expr {($strap_x0 + $strap_x1) / 2}]
            if {$x0 == $strap_x0 && $x1 == $strap_x1} {
              if {![llength $template]} {
                set template [stack_at $net $strap_x $stripe_y]
              }
              continue
            }
            set centre [expr {($x0 + $x1) / 2}]
            set covered 0
            if {[dict exists $landings $stripe_y]} {
              foreach via_x [dict get $landings $stripe_y] {
                if {$via_x >= $x0 && $via_x <= $x1} {
                  set covered 1
                }
              }
            }
            # As many cuts as the overlap holds with the M4 enclosure, up to four
            set columns [expr {min(4, int((($x1 - $x0) / double($dbu) - 0.046) / 0.114) + 1)}]
            if {!$covered && $x1 - $x0 >= round(0.046 * $dbu)} {
              set edge($net_name,$centre,$stripe_y) $columns
            }
          }
        }
      }
    }
  }
  if {![llength $template]} {
    utl::error FLW 31 "No whole SRAM crossing of $net_name to copy a stack from."
  }
  set swire [lindex [$net getSWires] 0]
  foreach key [array names edge $net_name,*] {
    lassign [split $key ,] - x y
    # Each layer between the stripe and the strap gets one rectangle over both of its via
    # pads, as pdngen draws it, since the two pads alone make a bend (M5.AUX.3) or a
    # 32 nm neck on M8 (M8.W.1).
    set stack_pads {}
    foreach via $template {
      set trimmed [trimmed_via $via $edge($key)]
      odb::dbSBox_create $swire $trimmed $x $y STRIPE
      foreach box [$trimmed getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M5 M6 M7 M8}} {
          continue
        }
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $stack_pads $layer]} {
          lassign [dict get $stack_pads $layer] x0 y0 x1 y1
          lassign $rect rx0 ry0 rx1 ry1
          set rect [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
        }
        dict set stack_pads $layer $rect
      }
    }
    dict for {layer rect} $stack_pads {
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
    }
    incr edge_stacks
  }
}
utl::info FLW 32 "Stacks added at SRAM edge crossings: $edge_stacks."

# M8 ties
# M8 runs along the rails, so the M9 straps of one net are joined by thin M8 ties across the
# whole core, each midway between two rails, where it clears the via stacks of both nets.
# VDD has a tie in every other row and VSS in the rows between. Ties only under the landing pads
# left every strap outside a pad to be fed through the rails alone, and sign-off read 130%
# of drop there. A tie is broken where an SRAM stack of either net lands on M8, and it
# takes a row of cuts to every strap of its own net that it crosses.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set tie_via [$tech findVia VIA89]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set tie_width 0.144
set tie_clearance [expr {round(0.04 * $dbu)}]
set via_step [expr {round(0.114 * $dbu)}]
set via_inset [expr {round(0.04 * $dbu)}]
set rows [expr {round(($core_top - $core_bottom) / $row_height)}]
set x_left [$core xMin]
set x_right [$core xMax]

# The SRAM stacks of both nets are obstacles. A tie that ran into a stack of its own net
# left short M8 pieces and V8 cuts too close to the stack's.
set stack_m8 [concat [m8_boxes [$block findNet VDD]] [m8_boxes [$block findNet VSS]]]
foreach net {VDD VSS} other {VSS VDD} first {0 1} {
  set straps [net_boxes [$block findNet $net] is_m9_strap]
  set obstacles [concat $stack_m8 [m8_boxes [$block findNet $other]]]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set ties($net) {}
  for {set row $first} {$row < $rows} {incr row 2} {
    set tie_y [expr {$core_bottom + ($row + 0.5) * $row_height}]
    set y0 [expr {round(($tie_y - $tie_width / 2) * $dbu)}]
    set y1 [expr {round(($tie_y + $tie_width / 2) * $dbu)}]
    lappend ties($net) $tie_y

    # Segments between the other net's M8 shapes
    set cuts {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 + $tie_clearance && $by1 > $y0 - $tie_clearance} {
        lappend cuts [list [expr {$bx0 - $tie_clearance}] [expr {$bx1 + $tie_clearance}]]
      }
    }
    set segments {}
    set x $x_left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend segments [list $x $cx0]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x_right} {
      lappend segments [list $x $x_right]
    }

    foreach segment $segments {
      lassign $segment x0 x1
      set reached {}
      foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        if {$strap_x0 >= $x0 && $strap_x1 <= $x1 && $strap_y0 <= $y0 && $strap_y1 >= $y1} {
          lappend reached $strap
        }
      }
      if {[llength $reached] == 0} {
        continue
      }
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      foreach strap $reached {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        for {set via_x [expr {$strap_x0 + $via_inset}]} {$via_x <= $strap_x1 - $via_inset} {incr via_x $via_step} {
          odb::dbSBox_create $swire $tie_via $via_x [expr {round($tie_y * $dbu)}] STRIPE
        }
      }
    }
  }
}

# Feed points
# Several points under each landing pad, on the M9 straps of its own net at the heights of
# its M8 ties.
set sources [open $out_dir/power_sources.toml w]
puts $sources "# Bump feed points on M9, written by flow/power_grid.tcl (make power-grid)"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach strap [net_boxes [$block findNet $net] is_m9_strap] {
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    set strap_x [expr {($strap_x0 + $strap_x1) / 2.0 / $dbu}]
    foreach pad $pads($net) {
      lassign $pad x y
      if {abs($strap_x - $x) > ($pad_size - $strap_width) / 2} {
        continue
      }
      foreach tie_y $ties($net) {
        if {abs($tie_y - $y) <= $pad_size / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $tie_y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
  utl::info FLW 30 "$net: [llength $pads($net)] landing pads, [llength $points] feed points."
}
close $sources

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out_dir/2_2_power_grid.odb
