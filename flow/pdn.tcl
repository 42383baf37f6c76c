source $::env(FLOW_DIR)/setup.tcl

read_db $out/5_pins.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$::env(PDN_ARRANGEMENT) eq "partition"} {
  # rails, M5 and M6 straps; the supply pins are the M6 straps, at the density that holds the
  # lane under its 1% static drop with every window at 2.5 mW
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # macro supply pins are M4 bars across the whole width: dense M5 straps reach them, and the
  # core M6 straps pick those up
  lassign $::env(MACRO_HALO) halo_x halo_y
  define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
} else {
  # top: rails in the strip and channels, an M8 and M9 mesh, partitions joined from M9 to their M6 pins
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
  # wide M9 straps: the static drop is mostly on M9 between the bumps, and at 1.6 um no VDD
  # bump landed on a strap over the filter (179% drop at its supply pin, full pass 5)
  add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # the deck wants wider cut spacing than pdngen's default arrays above M6, and M6 and M7
  # no wider than 640 nm across their direction: a full-width array under a 1.6 um strap
  # left M6 and M7 pads as wide as the strap, and V8 at 78 nm broke its 57 nm spacing
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.114} -max_rows 4
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -macro -cells [list $::env(LANE_MASTER) $::env(FILTER_MASTER)] -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
}

pdngen

if {$::env(PDN_ARRANGEMENT) ne "partition"} {
  # M8 over the partitions, which pdngen leaves out of the core grid, so that the M9 straps
  # over a partition also meet each other and not only through its M6 pins. The stripes lie
  # in the gaps between the partition's M6 strap pairs, clear of the M6 to M9 stacks, and
  # take the via of the core grid's M8 and M9 crossings.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set m8 [$tech findLayer M8]
  set width [expr {round(1.6 * $dbu)}]
  set inset [expr {round(1.0 * $dbu)}]

  set crossing_via {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_* [[$box getBlockVia] getName]] &&
          [$box getDY] == $width && [$box getDX] == round(4.0 * $dbu)} {
        set crossing_via [$box getBlockVia]
        lassign [$box getViaXY] via_x via_y
        set via_dx [expr {$via_x - ([$box xMin] + [$box xMax]) / 2}]
        set via_dy [expr {$via_y - ([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    if {$crossing_via ne ""} {
      break
    }
  }
  if {$crossing_via eq ""} {
    puts "FAIL no M8 and M9 crossing via in the core grid"
    exit 1
  }

  # the crossing via's array cut down to the columns that fit between x0 and x1, centred there
  proc partial_crossing {swire via x0 x1 y} {
    set block [ord::get_db_block]
    set params [$via getViaParams]
    set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set columns [expr {($x1 - $x0 - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
    if {$columns < 2} {
      return
    }
    set name "[$via getName]_c$columns"
    set partial [$block findVia $name]
    if {$partial eq "NULL"} {
      set partial [odb::dbVia_create $block $name]
      $params setNumCutCols $columns
      $partial setViaParams $params
    }
    odb::dbSBox_create $swire $partial [expr {($x0 + $x1) / 2}] $y STRIPE
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact [list $::env(LANE_MASTER) $::env(FILTER_MASTER)] [$master getName]] < 0} {
      continue
    }
    set box [$inst getBBox]

    # M6 supply pins, in die coordinates
    set edges {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M6"} {
            lappend edges [list [expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]]
          }
        }
      }
    }
    set edges [lsort -integer -index 0 $edges]

    # gaps wider than a stripe and its spacing, VSS and VDD in turn; with every other gap
    # (full pass 6) the drop read 2.46% on VSS at u_lane1 and 2.02% on VDD at u_filter, most
    # of it on M8 and M9 between the partitions' M6 to M9 stacks and the bumps' straps
    set gaps {}
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set low [lindex $edges [expr {$i - 1}] 1]
      set high [lindex $edges $i 0]
      if {$high - $low >= $width + round(0.2 * $dbu)} {
        lappend gaps [expr {($low + $high) / 2}]
      }
    }
    # Each stripe reaches out over the halo on both sides, up to a gap from the other rail's
    # M8 in the channel, so that it also meets the nearest M9 straps beside the partition.
    # Inset by 1 um, full pass 9's filter stripes ended 64 nm short of the bump strap to its
    # west: the filter's VDD then fed only through the strip's M8, and the drop read 14.06%
    # at u_filter (1.93% on VSS, whose bumps stand over it).
    set reach [expr {round(3.0 * $dbu)}]
    set gap [expr {round(0.4 * $dbu)}]
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      set net [$block findNet [expr {$i % 2 ? "VDD" : "VSS"}]]
      set center [lindex $gaps $i]
      set y0 [expr {$center - $width / 2}]
      set y1 [expr {$center + $width / 2}]
      set x0 [expr {max([$box xMin] - $reach, [[$block getCoreArea] xMin])}]
      set x1 [expr {min([$box xMax] + $reach, [[$block getCoreArea] xMax])}]
      foreach other_net {VDD VSS} {
        if {$other_net eq [$net getName]} {
          continue
        }
        foreach other [[$block findNet $other_net] getSWires] {
          foreach shape [$other getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
              continue
            }
            if {[$shape yMax] + $gap <= $y0 || [$shape yMin] - $gap >= $y1} {
              continue
            }
            if {[$shape xMax] <= [$box xMin] + $inset} {
              set x0 [expr {max($x0, [$shape xMax] + $gap)}]
            } elseif {[$shape xMin] >= [$box xMax] - $inset} {
              set x1 [expr {min($x1, [$shape xMin] - $gap)}]
            }
          }
        }
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      foreach other [$net getSWires] {
        foreach strap [$other getWires] {
          if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M9"} {
            continue
          }
          if {[$strap getDX] != round(4.0 * $dbu) || [$strap yMin] >= $center || [$strap yMax] <= $center} {
            continue
          }
          set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
          if {[$strap xMin] >= $x0 && [$strap xMax] <= $x1} {
            odb::dbSBox_create $swire $crossing_via [expr {$x + $via_dx}] [expr {$center + $via_dy}] STRIPE
          } elseif {[$strap xMax] > $x0 && [$strap xMin] < $x1} {
            # a strap that the stripe only partly covers gets an array over the overlap
            partial_crossing $swire $crossing_via [expr {max($x0, [$strap xMin])}] [expr {min($x1, [$strap xMax])}] \
              [expr {$center + $via_dy}]
          }
        }
      }
    }
  }
}

save_stage 6_pdn.odb
