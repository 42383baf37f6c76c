# Failures that check_setup reports, from its printed log. OpenSTA writes the singular for
# one ("There is 1 unconstrained endpoint.") and the plural for more, so both forms count.
# A line that names unconstrained endpoints or unclocked registers without a count fails too.
proc setup_check_failures {setup_log} {
  set failures {}
  set counted 0
  foreach {pattern what} {
    {([0-9]+) unconstrained endpoints?\M} "unconstrained endpoints"
    {([0-9]+) unclocked registers?\M} "unclocked registers"
  } {
    foreach {match count} [regexp -all -inline $pattern $setup_log] {
      incr counted
      if {$count > 0} {
        lappend failures "$count $what"
      }
    }
  }
  set mentioned [regexp -all -nocase {unconstrained endpoint|unclocked register} $setup_log]
  if {$mentioned > $counted} {
    lappend failures "[expr {$mentioned - $counted}] check_setup lines without a count"
  }
  return $failures
}
