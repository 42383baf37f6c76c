source $::env(FLOW_DIR)/setup.tcl

# Routing repair: the last routing stage's own markers are cleared by rerouting only the
# nets named in them. Their wires go, the other nets keep theirs, and detailed routing
# runs again on the stored guides; where the router then finds a pin without an access
# point (DRT-1231), that pin's net is rerouted as well. A stage that ended clean is saved
# unchanged, and so is every stage while REPAIR_ROUNDS is 0.
#
# It is off: on the reloaded database the router sees violations that its own run did
# not report. In full pass 7's trials, stopped when they no longer improved, the top's 2
# markers became 16 over nine iterations (after two pins without access points), and the
# filter's 4 became 36 over four with the stored access points (REPAIR_ROUTE_ARGS =
# -no_pin_access).
set repair_input $::env(REPAIR_INPUT)
set marker_file $out/reports/$::env(REPAIR_MARKERS)_drc.rpt
set rounds $::env(REPAIR_ROUNDS)
load_stage $repair_input.odb
set block [ord::get_db_block]

# the router's marker report: 'violation type: T', 'srcs: net:A inst:B', 'bbox = ... on Layer L'
proc marker_nets {file} {
  if {![file exists $file]} {
    puts "FAIL repair: no marker report $file"
    exit 1
  }
  set stream [open $file]
  set nets {}
  set count 0
  set parsed 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr count
      continue
    }
    if {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string map {\\ {}} [string range $source 4 end]]
        }
      }
      incr parsed
      continue
    }
    if {[string match "bbox = *" $line]} {
      continue
    }
    puts "FAIL repair: unparsed line in $file: $line"
    exit 1
  }
  close $stream
  if {$parsed != $count} {
    puts "FAIL repair: $count markers but $parsed source lines in $file"
    exit 1
  }
  return [list $count [lsort -unique $nets]]
}

# nets of the markers that can be rerouted: supplies and other special nets stay
proc signal_nets {block names} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "FAIL repair: no net $name"
      exit 1
    }
    if {![$net isSpecial]} {
      lappend nets $name
    }
  }
  return $nets
}

lassign [marker_nets $marker_file] count nets
set nets [signal_nets $block $nets]
puts "repair: $count markers in $marker_file, nets: $nets"
set report $out/reports/repair.txt
set summary [open $report w]
puts $summary "input $repair_input.odb, $count markers in $::env(REPAIR_MARKERS)_drc.rpt"
if {$count == 0 || $rounds == 0} {
  puts $summary [expr {$count == 0 ? "nothing to repair" : "repair is off (REPAIR_ROUNDS = 0): the markers stand"}]
  close $summary
  save_stage 14_repair.odb
  exit
}
if {[llength $nets] == 0} {
  puts "FAIL repair: markers name no signal net"
  exit 1
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set round 0
set attempts 0
while {$count > 0 && $round < $rounds} {
  incr round
  set routed 0
  while {!$routed} {
    incr attempts
    if {$attempts > 3 * $rounds} {
      puts "FAIL repair: $attempts attempts without a clean route"
      exit 1
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "FAIL repair: no net $name"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $summary "round $round: rerouting [llength $nets] nets: $nets"
    set start [clock seconds]
    # the router's messages go to a file as well, since an error returns only its code
    set messages $out/logs/repair_route_$attempts.txt
    set command [list detailed_route -output_drc $out/reports/repair_drc.rpt \
                   -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 {*}$::env(REPAIR_ROUTE_ARGS)]
    if {[catch {tee -file $messages $command} message]} {
      # a pin that the router finds without an access point: its net goes too
      set added {}
      set stream [open $messages]
      foreach line [split [read $stream] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
          set iterm [$block findITerm $pin]
          if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
          }
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend added [[$iterm getNet] getName]
          }
        }
      }
      close $stream
      if {[llength $added] == 0} {
        puts "FAIL repair: detailed routing stopped: $message"
        exit 1
      }
      puts $summary "  stopped after [expr {[clock seconds] - $start}] s: $message; adding $added"
      set nets [lsort -unique [concat $nets $added]]
    } else {
      set routed 1
    }
  }
  lassign [marker_nets $out/reports/repair_drc.rpt] count new_nets
  puts $summary "  routed in [expr {[clock seconds] - $start}] s, $count markers left"
  set nets [signal_nets $block $new_nets]
  if {$count > 0 && [llength $nets] == 0} {
    puts $summary "  the markers left name no signal net"
    break
  }
}
close $summary
save_stage 14_repair.odb
