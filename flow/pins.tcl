source $::env(FLOW_DIR)/setup.tcl

read_db $out/4_macros.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set hor_layer $::env(PIN_LAYER_HOR)
set ver_layer $::env(PIN_LAYER_VER)

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc macro_span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_names {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

lassign $::env(MACRO_HALO) halo_x halo_y
set edge_ports {}

switch $::env(PIN_ARRANGEMENT) {
  lane {
    # link, configuration, clock, reset and scan on the south edge west of the window array
    set array_left $die_width
    foreach name [macro_names] {
      set array_left [expr {min($array_left, [lindex [macro_span $name] 0] - $halo_x)}]
    }
    set south [ports_matching {lnk_* cfg_* clk rst_n scan_*}]
    set east [ports_matching {dec_*}]
    set_io_pin_constraint -pin_names $south -region bottom:0-$array_left
    set_io_pin_constraint -pin_names $east -region right:*
    set edge_ports [concat $south $east]
  }
  filter {
    # each lane's dec_ bits on its own side, clear of that side's row buffer; the rest south
    set buffers [macro_names]
    set lane_ports [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(dec_[a-z]+)\[([0-9]+)\]$} $name -> bus bit]} {
        continue
      }
      set width [llength [ports_matching [list "$bus\\\[*"]]]
      set lane [expr {$bit / ($width / $::env(NUM_LANES))}]
      dict lappend lane_ports $lane $name
    }
    dict for {lane names} $lane_ports {
      lassign [macro_span [lindex $buffers $lane]] left bottom right top
      set side [expr {$lane < 2 ? "left" : "right"}]
      if {$lane % 2} {
        set range "[expr {$top + $halo_y}]-$die_height"
      } else {
        set range "0-[expr {$bottom - $halo_y}]"
      }
      set_io_pin_constraint -pin_names $names -region $side:$range
      set edge_ports [concat $edge_ports $names]
    }
    set south {}
    foreach bterm [$block getBTerms] {
      if {[lsearch -exact $edge_ports [$bterm getName]] < 0} {
        lappend south [$bterm getName]
      }
    }
    set_io_pin_constraint -pin_names $south -region bottom:*
    set edge_ports [concat $edge_ports $south]
  }
  top {
    # south edge in the router's order, read from the interface table
    set order {}
    set table [open $::env(PIN_ORDER_FILE)]
    set section ""
    set previous ""
    set rules 0
    while {[gets $table line] >= 0} {
      # a title is the line above its underline
      if {[regexp {^([-=~^])\1+$} $line] && $previous ne ""} {
        set section [string trim $previous]
        set rules 0
      } elseif {$section eq "South edge pin order" && [regexp {^=+\s+=+$} $line]} {
        incr rules
      } elseif {$section eq "South edge pin order" && $rules == 2 && [regexp {^([0-9]+)\s+(.+)$} $line -> group pins]} {
        foreach token [split $pins ,] {
          set token [string trim $token]
          if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $token -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
              lappend order "$bus\[$bit\]"
            }
          } elseif {[$block findBTerm $token] ne "NULL"} {
            lappend order $token
          } else {
            set bits [lsort -dictionary [ports_matching [list "$token\\\[*"]]]
            if {$bits eq ""} {
              error "pin order names $token, which is not a port"
            }
            lappend order {*}$bits
          }
        }
      }
      set previous $line
    }
    close $table
    if {[llength $order] == 0} {
      error "no south edge pin order in $::env(PIN_ORDER_FILE)"
    }

    set layer [[ord::get_db_tech] findLayer [lindex $ver_layer end]]
    set pin_width [expr {[$layer getWidth] / double($dbu)}]
    set pitch [expr {($die_width - 2 * $::env(PIN_EDGE_SPACE)) / [llength $order]}]
    set track [expr {[$layer getPitch] / double($dbu)}]
    set index 0
    foreach name $order {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which is not a port"
      }
      set x [expr {$::env(PIN_EDGE_SPACE) + ($index + 0.5) * $pitch}]
      set x [expr {round($x / $track) * $track + 0.012}]
      place_pin -pin_name $name -layer [lindex $ver_layer end] -location [list $x 0] \
        -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
      incr index
    }
    set west [ports_matching {clk ctrl_clk rst_n ctrl_rst_n s_axi_* irq scan_*}]
    set_io_pin_constraint -pin_names $west -region left:*
    set edge_ports [concat $order $west]
  }
}

# every port has its edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $edge_ports $name] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "port $name has no edge"
  }
}

place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

save_stage 5_pins.odb
