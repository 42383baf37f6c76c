source $::env(FLOW_DIR)/setup.tcl

read_db $out/3_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign $::env(MACRO_HALO) halo_x halo_y

switch $::env(MACRO_ARRANGEMENT) {
  lane {
    # windows in two rows of four, as facing pairs: MY on the west and R0 on the east of
    # each pin channel, so that both macros' M4 pins open into the same channel
    set banks [instances_of fakeregfile_128x64]
    lassign [size_of fakeregfile_128x64] width height
    set channel $::env(MACRO_PIN_CHANNEL)
    set pair_gap $::env(MACRO_PAIR_GAP)
    set pair_width [expr {2 * $width + $channel}]
    set array_width [expr {2 * $pair_width + $pair_gap}]
    set array_left [expr {$core_right - $::env(MACRO_EAST_SPACE) - $array_width}]
    # place_macro rounds up onto the pin tracks, so the north row starts a little low
    set row_bottom [list $core_bottom [expr {$core_top - $height - 0.1}]]
    foreach name $banks {
      set index [lsearch -exact $banks $name]
      set row [expr {$index / 4}]
      set column [expr {$index % 4}]
      set pair [expr {$column / 2}]
      set x [expr {$array_left + $pair * ($pair_width + $pair_gap)}]
      if {$column % 2} {
        set x [expr {$x + $width + $channel}]
        set orientation R0
      } else {
        set orientation MY
      }
      place_macro -macro_name $name -location [list $x [lindex $row_bottom $row]] -orientation $orientation
    }
  }
  filter {
    # row buffers in name order (lane 0 first): lanes 0 and 1 on the west edge, 2 and 3 on the
    # east, each near the middle of its lane's band so that its dec_ pins keep the outer edge.
    # Lane 0's buffer stands one buffer height lower than lane 2's, so that no band of the
    # filter is narrowed from both sides below the middle: every wire from the upper half to the
    # south pins passes there, and detailed routing stalled on M3 between the lower pair
    # (full passes 2 to 6, markers at x 8 to 30 um, y 60 to 90 um).
    set buffers [instances_of fakeregfile_128x64]
    lassign [size_of fakeregfile_128x64] width height
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    set gap [expr {$::env(MACRO_BAND_GAP) / 2.0}]
    foreach name $buffers {
      set lane [lsearch -exact $buffers $name]
      if {$lane % 2} {
        set y [expr {$middle + $gap}]
      } elseif {$lane == 0} {
        set y [expr {$middle - $gap - 2 * $height}]
      } else {
        set y [expr {$middle - $gap - $height}]
      }
      if {$lane < 2} {
        place_macro -macro_name $name -location [list $core_left $y] -orientation MY
      } else {
        place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
      }
    }
  }
  top {
    # lanes 0 and 1 west, 2 and 3 east and mirrored so that every dec_ edge faces the filter;
    # the south lanes and the filter stand on the strip
    lassign [size_of $::env(LANE_MASTER)] lane_width lane_height
    lassign [size_of $::env(FILTER_MASTER)] filter_width filter_height
    set channel $::env(PARTITION_CHANNEL)
    set base [expr {$core_bottom + $::env(STRIP_HEIGHT)}]
    set upper [expr {$base + $lane_height + $channel}]
    set filter_x [expr {$core_left + $lane_width + $channel}]
    set east_x [expr {$filter_x + $filter_width + $channel}]
    place_macro -macro_name u_lane0 -location [list $core_left $base] -orientation R0
    place_macro -macro_name u_lane1 -location [list $core_left $upper] -orientation R0
    place_macro -macro_name u_filter -location [list $filter_x $base] -orientation R0
    place_macro -macro_name u_lane2 -location [list $east_x $base] -orientation MY
    place_macro -macro_name u_lane3 -location [list $east_x $upper] -orientation MY
  }
}

# halos, kept as instance halos and as cut rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
  # global placement ignores halos, so a blockage covers each one too, over every row that
  # the halo touches
  set box [$inst getBBox]
  set row_origin [[lindex [$block getRows] 0] getBBox]
  set row_origin [$row_origin yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low [expr {[$box yMin] - $margin_y}]
  set high [expr {[$box yMax] + $margin_y}]
  set low [expr {$row_origin + (($low - $row_origin) / $row_height) * $row_height}]
  set high [expr {$row_origin + (($high - $row_origin + $row_height - 1) / $row_height) * $row_height}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin_x}] $low [expr {[$box xMax] + $margin_x}] $high
}

# rows are cut one row beyond the halo: the grid's straps stop at the halo, so the rail on
# its edge gets no via, and the row along it was fed from the channels alone (46% static
# drop at the top, full passes 4 and 5). The row cut follows the instances' halos, which
# are widened for it and then restored for the grid.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu) + $row_height}] \
      [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu) + $row_height}]
  }
}
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x \
  -halo_width_y [expr {$halo_y + $row_height / double($dbu)}]
foreach inst $blocks {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

save_stage 4_macros.odb
