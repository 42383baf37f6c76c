yosys -import

set out $::env(OUT)
set top $::env(DESIGN)

# kit cells: those the RTL instantiates and those synthesis maps to
foreach lib [concat $::env(BLACKBOX_LIBS) $::env(SYNTH_LIBS)] {
  read_liberty -lib $lib
}

# partitions stand as black boxes at the top: each is read for its ports alone
foreach module $::env(BLACKBOX_MODULES) {
  read_slang {*}$::env(COMMON_RTL) {*}$::env(BLACKBOX_FILES_$module) --top $module --ignore-assertions
  blackbox $module
}

# assertions are for simulation and formal tools
read_slang {*}$::env(RTL_FILES) --top $top --ignore-assertions
hierarchy -check -top $top

# registers that the RTL copies on purpose, which opt_merge would fold into one
foreach name $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 w:$name %ci1:+\[Q\] t:* %i
}

synth -top $top -flatten -noabc
opt_clean -purge

# register cells take the names of their outputs
yosys rename -wire -suffix _reg {t:$_*DFF*}

# only DFFHQN flops: SDFH, their scan twin, has QN alone
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) -dont_use DFFHQx4*
opt

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args

# ties and buffered port feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
setundef -zero
opt_clean -purge
check -assert

tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(SYNTH_SEQ_LIB)
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
