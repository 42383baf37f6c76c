# one view a session: several corners loaded give every view the slow clock-to-output
switch $::env(VIEW) {
  fast {
    set corner_libs $::env(FAST_LIBS)
  }
  typical {
    set corner_libs $::env(TYPICAL_LIBS)
  }
}
source $::env(FLOW_DIR)/setup.tcl

# views from the routed database by default; an earlier stage lets the top start sooner
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  load_stage final.odb
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
} else {
  load_stage $::env(ABSTRACT_SOURCE).odb
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  }
  slow -
  typical -
  fast {
    write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
      $out/$::env(DESIGN)_$::env(VIEW).lib
  }
}
