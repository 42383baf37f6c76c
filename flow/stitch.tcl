# chains by location after global placement; SDFH has QN alone, so a chain inverts once a flop

set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}

set chain_report [open $out/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-10s %6s  %s" chain clock flops "first .. last"]
foreach {clock first_bit last_bit} $::env(SCAN_GROUPS) {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [dict get $domains $clock]
  set chains [expr {$last_bit - $first_bit + 1}]
  set length [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    lappend failures "$clock chains hold $length flops, over $::env(SCAN_MAX_LENGTH)"
  }

  # vertical stripes of equal count, each walked from south to north
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set stripe [lsort -integer -index 1 [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    set net [port_net "scan_in\[$bit\]"]
    foreach entry $stripe {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }

    # the port leaves its tie; an odd chain gets an inverter so that the port shifts true data
    set last [lindex $stripe end 2]
    set port [$block findBTerm "scan_out\[$bit\]"]
    $port disconnect
    if {[llength $stripe] % 2} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_INVERTER)] scan_out_inv_$bit]
      lassign [$last getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_$bit"]
      [$inverter findITerm Y] connect $net
    }
    $port connect $net
    puts $chain_report [format "%-6d %-10s %6d  %s .. %s" $bit $clock [llength $stripe] \
      [[lindex $stripe 0 2] getName] [$last getName]]
  }
}
close $chain_report

# ties left driving nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

global_connect
