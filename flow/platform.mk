# installed kit, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# RTL shared by every level
export COMMON_RTL := rtl/dse_pkg.sv $(sort $(wildcard rtl/common/*.sv))

# kit views, read in place
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# liberty by corner and threshold voltage
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(call corner_libs,SS,$(vt))) $(MACRO_LIBS)
export FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(call corner_libs,FF,$(vt))) $(MACRO_LIBS)
export TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(call corner_libs,TT,$(vt))) $(MACRO_LIBS)

# synthesis maps to LVT at the slow corner; repair may pick other flavours
export SYNTH_LIBS := $(call corner_libs,SS,LVT)
export SYNTH_SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export BLACKBOX_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

# DFFHQx4 has no scan twin; scan and clock gate cells come only from the scan stage and the RTL
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# scan flops may be sized from the clock tree on (repair after the tree, on global-route
# wires and in the ECO stage): with every SDF cell out of use, repair left a scan flop's QN
# driving 16.6 fF at 210 ps of slew on the lane's worst path (full pass 7)
export LATE_SIZING_CELLS := SDFH*

export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export SCAN_CELL_VT := L
export THREADS := 8

# partitions have no views of their own below them
export BLOCK_LEFS :=
export BLOCK_SLOW_LIBS :=
export BLOCK_FAST_LIBS :=
export BLOCK_TYPICAL_LIBS :=
# and none of the top's own settings, which its make exports to the partitions' makes
export SYNTH_KEEP_REGISTERS :=
export BLACKBOX_FILES_dse_lane :=
export BLACKBOX_FILES_dse_filter :=
export STRIP_HEIGHT :=
export PARTITION_CHANNEL :=
export PIN_ORDER_FILE :=
export PIN_EDGE_SPACE :=

# scan
export SCAN_MAX_LENGTH := 1000
export SCAN_INVERTER := INVx1_ASAP7_75t_L
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L
# port buffers at placement: all (every port) or needed (ports whose net meets logic)
export PORT_BUFFERS := all
export PORT_BUFFER := BUFx2_ASAP7_75t_L
# clock-arrival bands in which chains are reordered after the tree, in ps
export SCAN_LATENCY_BAND := 15

# the specification's clock uncertainty
export SETUP_UNCERTAINTY_PS := 28
export HOLD_UNCERTAINTY_PS := 8

# static drop: each macro at 2.5 mW, typical supply, 1% a partition
export IR_MACRO_MW := 2.5
export IR_SUPPLY_V := 0.7
export IR_LIMIT_PCT := 1.0
export IR_INPUT_ACTIVITY := 0.2

# clock tree
export MIN_CLOCK_LAYER := M4
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 50
# flags for the tree of clock gates and macros; the builder's own choice serves a partition
export CTS_MACRO_CLUSTERING :=
export CTS_HELD_MASTERS :=
export CTS_HELD_PIN := clk
# a register farther than this (um) from its clock net's driver after the tree gets a buffer beside it; empty: none
export CTS_SINK_REACH :=
# scan chain ends picked within this band (ps) of the mean clock arrival of the functional
# port registers, and the ports that are not functional (flow/restitch.tcl); empty: off
export SCAN_END_BAND_PS :=
export SCAN_END_SKIP :=
# a block whose west and east sinks get trees of their own (none in a partition)
export CTS_SIDES_MASTER :=
export CTS_SIDES_CLOCKS := clk
# options of the legalizer after the tree (cts_repair, global route, ECO and fix stages);
# empty: the tool's reach of 500 sites and 100 rows
export LEGALIZE_ARGS :=
# clearance (um) from the partitions' west and east sides in which no top cell stands
# (flow/global.tcl); empty in the partitions
export PARTITION_EDGE_CLEAR_UM :=
# nets whose sinks beyond the block get a buffer of their own at placement
export SIDES_NETS :=
# global placement also spreads cells where the global router finds congestion
export PLACE_ROUTABILITY := 0
# drives a held partition pin from just outside its edge, and roots the top's own tree
export PARTITION_CLOCK_BUFFER := BUFx16f_ASAP7_75t_L
# clock gates are split into clones of at most this many registers
export GATE_CLUSTER_SIZE := 16
# and span at most this many um in each direction
export GATE_CLUSTER_SPAN := 20
export GATE_MASTER := ICGx2_ASAP7_75t_L
export GATE_MACRO_MASTER := ICGx4_ASAP7_75t_L
# delay cells that align the partitions and the control clock, and their delay at SS
export ALIGN_BUFFER := BUFx4_ASAP7_75t_L
export ALIGN_STEP_PS := 18

# repair_design flags for long wires (the tool's own limit where empty)
export REPAIR_WIRE_LIMIT :=

# repair margins after the tree, in ps
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 10
# and on extracted wires in the ECO stage, whose full reroute moves slack (lane, full
# pass 2: +10.3 ps of setup and +10.0 ps of hold after repair came out at -8.7 and -0.5
# once rerouted, and sign-off read -14.2 and -1.2)
export ECO_SETUP_MARGIN_PS := 30
export ECO_HOLD_MARGIN_PS := 20
# ECO rounds on extracted wires before fill (1 or 2)
export ECO_ROUNDS := 1
# the rounds time the level with the clock port's driving cell that sign-off adds (1) or
# without it (0); full pass 13's lane, repaired without it, read +2.4 ps in the flow and
# -8.5 ps at sign-off
export ECO_CLOCK_DRIVER := 1

# routing and fill
export ROUTE_ADJUSTMENT := M2-M6 0.15
# a layer above the top routing layer, given no capacity, where partitions lie below
export ROUTE_SHADOW_LAYER :=
export ROUTE_ITERATIONS := 64
# rounds of the routing repair stage, each on the markers that the one before left; 0 passes
# the last round's database through with its markers (flow/repair.tcl says why)
export REPAIR_ROUNDS := 0
# further options of the repair stage's detailed routing
export REPAIR_ROUTE_ARGS :=
export REPAIR_NETS :=
export ROUTE_SLEW_MARGIN := 25
# setup margin of the threshold swap on the routed database: the filter's final stage read
# +4.2 ps where sign-off, with the clock port's driving cell, read -1.3 ps (full pass 8)
export SWAP_SETUP_MARGIN_PS := 10
# repair_design flags for long wires on global-route wires and in the ECO stage
export ROUTE_WIRE_LIMIT :=
# slew margin of the ECO stage's repair in percent: with 10, the full reroute left scan
# enables of the filter's clock gate clones at 324 ps against 320 (full pass 7)
export ECO_SLEW_MARGIN := 20
# ECO reroute: touched (changed nets and nets crossing new or resized cells) or all
export ECO_REROUTE := touched
# cells that repair only swaps to another threshold flavour keep their place and wires
# (flow/eco.tcl): the lane's round of full pass 11 otherwise moved 1,088 cells and rerouted
# 2,278 nets, and its router ran on one core at 7 to 12 minutes an iteration
export ECO_KEEP_FLAVOUR := 1
# routing keep-out along partition edges at the top (um; empty for none): in the global
# route stage's database (PARTITION_KEEPOUT), or only while the detailed router runs in the
# route and ECO stages (ROUTE_KEEPOUT, flow/keepout.tcl)
export PARTITION_KEEPOUT :=
export ROUTE_KEEPOUT :=
# masters of the partitions at whose edges global-route overflow is allowed, and how far
# from an edge (um) a congested gcell may lie (flow/grt_overflow.tcl); empty: none anywhere
export GRT_EDGE_OVERFLOW :=
export GRT_EDGE_REACH := 1.2
# the top's layer over the partitions closed to the global router along their west and
# east edges, as layer and width in um (flow/edge_band.tcl); empty in the partitions
export ROUTE_EDGE_BAND :=
# a layer closed along the partitions' west and east sides while the route and ECO stages'
# detailed routers run, as layer and width inside each side in um (flow/keepout.tcl); empty
# in the partitions
export ROUTE_EDGE_STRIPS :=
# detailed routing iterations of an ECO round (empty: ROUTE_ITERATIONS)
export ECO_ROUTE_ITERATIONS :=
# cells freed for sizing from the ECO stage on, beside LATE_SIZING_CELLS
export ECO_SIZING_CELLS :=
# port-register clock trim (flow/port_trim.tcl): the ECO round that runs it (eco or eco2;
# empty for none), its margin inside sign-off's band, and the ports it leaves out
export PORT_TRIM_ROUND :=
export PORT_TRIM_PS := 5
export PORT_TRIM_SKIP := clk scan_en
# clock pins over this slew (ps, worst loaded corner) on extracted wires get their leaf split
# in the ECO stage (flow/clock_split.tcl); sign-off's clock slew limit is 60 ps at typical
export ECO_CLOCK_SLEW_PS := 55
export ROUTE_SETUP_MARGIN_PS := 10
export ROUTE_HOLD_MARGIN_PS := 20
# hold repair in the route and ECO stages
export ROUTE_HOLD_REPAIR := 1
# clock leaves aligned on global-route wires (flow/leaf_align.tcl), at most this many buffers
export LEAF_ALIGN := 0
export LEAF_ALIGN_MAX_BUFFERS := 4000
# fill of every flavour, since the placer fills beside each threshold's own implant
export FILL_CELLS := $(foreach vt,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
  FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# stream out: the kit's layer map and cell layouts; the window macros have an abstract only
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeregfile_128x64
export BLOCK_GDS :=

# the fix stage (flow/fix.tcl), the last scripted ECO on the routed database: off where empty
export FIX_ROUND :=
# threshold swaps chosen on the level timed flat with its partitions' netlists, after the fix
# stage (flow/flat_swap.tcl): off where empty; the partitions as instance:master, and the
# setup margin of the flat paths whose top cells are swapped
export FLAT_SWAP :=
export FLAT_PARTITIONS :=
export FLAT_SWAP_MARGIN_PS := 10
export FIX_PORT_SKIP := clk
export FIX_PORT_MARGIN_PS := 15
export FIX_BOUNDARY_SETUP_PS := 0
export FIX_BOUNDARY_HOLD_PS := 0
export FIX_EARLY_MIN_PS := 10
export FIX_CLOCK_REACH_UM := 30
export FIX_HOLD_BUFFER := BUFx2_ASAP7_75t_R
export FIX_VIA_GAP_UM := 0.06
export FIX_EDGE_SPAN_UM := 1.0
export FIX_EDGE_INSIDE_UM := 0.4
# cells of edge nets and new cells keep this far from a partition's west and east edges
export FIX_EDGE_CLEAR_UM := 3.0
# the second pass, on extracted wires: hold below this at either corner gets a delay buffer
# where setup keeps FIX_POST_SETUP_PS at SS. The margin is small, since the extraction is
# sign-off's own to within a tenth of a picosecond (the fix stage's first trial: -4.31 ps
# at FF both ways) and repair before kept 10 ps on estimates
export FIX_POST_HOLD_PS := 5
export FIX_POST_SETUP_PS := 40
