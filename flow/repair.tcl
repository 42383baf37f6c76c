source $::env(FLOW_DIR)/setup.tcl

# Routing repair: the last routing stage's own markers are cleared by rerouting only the
# nets named in them. Their wires go, the other nets keep theirs, and detailed routing
# runs again on the stored guides; where the router then finds a pin without an access
# point (DRT-1231), that pin's net is rerouted as well. A stage that ended clean is saved
# unchanged, and so is every stage while REPAIR_ROUNDS is 0.
#
# It is off: in full pass 7's trials, stopped when they no longer improved, the top's 2
# markers became 16 over nine iterations (after two pins without access points, each
# followed by a new attempt in the same session), and the filter's 4 became 36 over four
# with the stored access points (REPAIR_ROUTE_ARGS = -no_pin_access). In one session, a
# detailed route after DRT-1231 begins with the stopped attempt's markers (full pass 10,
# flow/eco.tcl), so each attempt now runs in a process of its own: a process routes once,
# and then saves the stage, or saves its database and hands the next attempt to a new
# process (REPAIR_RESUME) and leaves at once. Not yet tried on a level.
set repair_input $::env(REPAIR_INPUT)
set marker_file $out/reports/$::env(REPAIR_MARKERS)_drc.rpt
set rounds $::env(REPAIR_ROUNDS)
set resume [expr {[info exists ::env(REPAIR_RESUME)] ? $::env(REPAIR_RESUME) : ""}]
load_stage [expr {$resume ne "" ? $resume : "$repair_input.odb"}]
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

set report $out/reports/repair.txt
set named {}
if {$resume eq ""} {
  lassign [marker_nets $marker_file] count nets
  set nets [signal_nets $block $nets]
  puts "repair: $count markers in $marker_file, nets: $nets"
  set summary [open $report w]
  puts $summary "input $repair_input.odb, $count markers in $::env(REPAIR_MARKERS)_drc.rpt"
  # nets that sign-off found open, which the router reports no marker for
  foreach name $::env(REPAIR_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      puts $summary "REPAIR_NETS: no net $name in this database, left out"
    } else {
      lappend named $name
    }
  }
  if {[llength $named]} {
    puts $summary "REPAIR_NETS: rerouting [join $named { }]"
    set nets [lsort -unique [concat $nets [signal_nets $block $named]]]
    incr count [llength $named]
  }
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
  set round 1
  set attempt 1
} else {
  file delete $out/$resume
  set summary [open $report a]
  set round $::env(REPAIR_ROUND)
  set attempt $::env(REPAIR_ATTEMPT)
  set stream [open $out/reports/repair_nets_$attempt.txt]
  set nets [read -nonewline $stream]
  close $stream
}

# the next attempt in a new process, on this one's database
proc hand_over {round attempt nets} {
  global out summary
  close $summary
  set stream [open $out/reports/repair_nets_$attempt.txt w]
  puts $stream $nets
  close $stream
  set resume 14_repair_resume$attempt.odb
  save_stage $resume
  file delete -force $out/14_repair.odb
  puts "repair: attempt $attempt in a new process on $resume"
  exec env REPAIR_RESUME=$resume REPAIR_ROUND=$round REPAIR_ATTEMPT=$attempt \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/repair.tcl >@ stdout 2>@ stderr &
  exit
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$attempt > 3 * $rounds} {
  puts "FAIL repair: $attempt attempts without a clean route"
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
# A named net may have no guides, which leaves it without wires after the router too: a net
# that the ECO round's port trim adds before its incremental global route starts is never
# marked changed there. Such a net gets guides on the lowest signal layers over the box of
# its pins, widened by a routing cell on every side.
if {$resume eq ""} {
  set gcells [$block getGCellGrid]
  set step [expr {[lindex [$gcells getGridX] 1] - [lindex [$gcells getGridX] 0]}]
  foreach name $named {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
      lappend ys [$pin yMin] [$pin yMax]
    }
    set guide [odb::Rect]
    $guide init [expr {[tcl::mathfunc::min {*}$xs] - $step}] [expr {[tcl::mathfunc::min {*}$ys] - $step}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $step}] [expr {[tcl::mathfunc::max {*}$ys] + $step}]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 4} {
        odb::dbGuide_create $net $layer $layer $guide 0
        lappend layers [$layer getName]
      }
    }
    puts $summary "REPAIR_NETS: $name had no guides; guides on $layers over [$guide xMin] [$guide yMin] [$guide xMax] [$guide yMax]"
  }
}
puts $summary "round $round, attempt $attempt: rerouting [llength $nets] nets: $nets"
set start [clock seconds]
# the router's messages go to a file as well, since an error returns only its code
set messages $out/logs/repair_route_$attempt.txt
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
  hand_over $round [expr {$attempt + 1}] [lsort -unique [concat $nets $added]]
}
lassign [marker_nets $out/reports/repair_drc.rpt] count new_nets
puts $summary "  routed in [expr {[clock seconds] - $start}] s, $count markers left"
set nets [signal_nets $block $new_nets]
if {$count > 0 && [llength $nets] == 0} {
  puts $summary "  the markers left name no signal net"
} elseif {$count > 0 && $round < $rounds} {
  hand_over [expr {$round + 1}] [expr {$attempt + 1}] $nets
}
close $summary
save_stage 14_repair.odb
