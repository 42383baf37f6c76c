# Flat swap stage (where a level sets FLAT_SWAP = 1): threshold swaps on the fix stage's
# routed database, chosen on the top timed flat with the partitions' own netlists and
# parasitics rather than their timing views. The views' input constraints are scalars
# written with the partitions' input driving cell, so they do not see the slew that the top
# brings to a partition pin: full pass 19's top passed sign-off's slack with the filter's
# view (+17.9 ps at SS, key_sel[0]_reg into u_filter/cfg_key_sel[0]) and missed flat setup
# by 39.4 ps on the same path, where a top INVx1 drove the pin with 117 ps of slew and the
# filter's input buffer took 62 ps. As in the swap stage (flow/swap.tcl), each top cell on a
# flat path within FLAT_SWAP_MARGIN_PS of setup takes the fastest threshold flavour of its
# own function, whose footprint and pins are the same, so that the routing stands.
# Three steps, in sessions of their own (the Makefile runs them):
#   FLAT_STEP = netlist (openroad): the fix stage's database's netlist and extraction
#   FLAT_STEP = choose (sta): flat at the slow corner, the swaps chosen
#   FLAT_STEP = check (sta): the fast corner read flat again with those swaps
#   FLAT_STEP = apply (openroad): the swaps made on the database, once both corners' checks
#     have passed
# A corner's check fails where flat hold after the swaps is below zero and worse than before
# them; the endpoint's own register is not swapped, as in the swap stage.
set step $::env(FLAT_STEP)
set out $::env(OUT)
set input $::env(FLAT_INPUT)
set list_file $out/reports/flat_swap_list.txt
set report_file $out/reports/flat_swap.txt
set checked_file $out/reports/flat_swap_checked.txt

proc fail {text} {
  puts "flat swap: error: $text"
  exit 1
}

switch $step {
  netlist {
    source $::env(FLOW_DIR)/setup.tcl
    read_db $out/$input.odb
    write_verilog $out/${input}_flat.v
    define_process_corner -ext_model_index 0 $::env(RCX_RULES)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/${input}_flat.spef
  }
  choose -
  check {
    # the top's instances are those without a hierarchy separator; the partitions' cells
    # stand under their instance names
    set partitions {}
    foreach item $::env(FLAT_PARTITIONS) {
      lassign [split $item :] instance master
      lappend partitions $instance $master
    }
    set corner [expr {$step eq "choose" ? "slow" : "fast"}]
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    suppress_msg 1212
    foreach library $libs {
      read_liberty $library
    }
    foreach master [lsort -unique [dict values $partitions]] {
      read_verilog build/$master/final.v
    }
    read_verilog $out/${input}_flat.v
    link_design $::env(DESIGN)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    if {![read_spef $out/${input}_flat.spef]} {
      fail "read_spef of the top failed"
    }
    foreach {instance master} $partitions {
      if {![read_spef -path $instance build/$master/final.spef]} {
        fail "read_spef -path $instance failed"
      }
    }
    set report [open $report_file [expr {$step eq "choose" ? "w" : "a"}]]
    proc note {text} {
      puts $::report $text
      flush $::report
      puts "flat swap: $text"
    }
    proc ps {value} {
      return [format %.1f [expr {$value}]]
    }
    if {$step eq "choose"} {
      file delete $checked_file $list_file
    }
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    note "$corner, flat, before: setup [ps $setup_before] ps, hold [ps $hold_before] ps"
    if {$step eq "choose"} {
      set margin $::env(FLAT_SWAP_MARGIN_PS)
      set swapped [dict create]
      for {set pass 1} {$pass <= 12} {incr pass} {
        set count 0
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
          set names {}
          set end_pin [get_property $path endpoint]
          foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_full_name $pin] eq [get_full_name $end_pin]} {
              continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[string first / $name] >= 0 || [dict exists $swapped $name]} {
              continue
            }
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
              continue
            }
            set fast [get_lib_cells -quiet */${stem}SL]
            if {![llength $fast]} {
              continue
            }
            replace_cell $cell [lindex $fast 0]
            dict set swapped $name [list $master ${stem}SL]
            lappend names $name
            incr count
          }
          if {[llength $names]} {
            note "  pass $pass: [ps [get_property $path slack]] ps, $start -> $end: [join $names {, }]"
          }
        }
        if {$count == 0} {
          break
        }
      }
      set setup_after [sta::worst_slack -max]
      set hold_after [sta::worst_slack -min]
      note "slow, flat, after [dict size $swapped] swaps: setup [ps $setup_after] ps, hold [ps $hold_after] ps"
      set file [open $list_file w]
      dict for {name item} $swapped {
        puts $file "$name [lindex $item 0] [lindex $item 1]"
      }
      close $file
    } else {
      set file [open $list_file]
      set count 0
      foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
          continue
        }
        lassign $line name from to
        set cell [get_cells $name]
        if {[get_property $cell ref_name] ne $from} {
          fail "$name is [get_property $cell ref_name], not $from"
        }
        replace_cell $cell [lindex [get_lib_cells */$to] 0]
        incr count
      }
      close $file
      set hold_after [sta::worst_slack -min]
      note "fast, flat, after $count swaps: setup [ps [sta::worst_slack -max]] ps, hold [ps $hold_after] ps"
    }
    if {$hold_after < 0 && $hold_after < $hold_before} {
      fail "flat hold at the $corner corner fell from [ps $hold_before] to [ps $hold_after] ps"
    }
    close $report
    if {$step eq "check"} {
      set file [open $checked_file w]
      puts $file "both corners checked"
      close $file
    }
  }
  apply {
    set repair_corners {slow fast}
    source $::env(FLOW_DIR)/setup.tcl
    if {![file isfile $checked_file]} {
      fail "the swaps were not checked at both corners"
    }
    load_stage $input.odb
    set db [ord::get_db]
    set block [ord::get_db_block]
    set file [open $list_file]
    set count 0
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line name from to
      # the database keeps a bus bit's brackets escaped in an instance name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        fail "no instance $name in $input.odb"
      }
      if {[[$inst getMaster] getName] ne $from} {
        fail "$name is [[$inst getMaster] getName], not $from"
      }
      set master [$db findMaster $to]
      if {$master eq "NULL"} {
        fail "no master $to"
      }
      $inst swapMaster $master
      incr count
    }
    close $file
    set report [open $report_file a]
    puts $report "swaps made on $input.odb: $count"
    close $report
    save_stage $::env(FLAT_OUTPUT).odb
  }
  default {
    fail "FLAT_STEP $step"
  }
}
