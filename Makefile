SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS := dse_lane dse_filter dse_top
PARTITIONS := dse_lane dse_filter
STAGES := synth scan floorplan macros pins pdn global place cts grt route eco repair swap fix flat final gds abstract ir image check

RTL_ROOT ?= rtl
SDC_DIR ?= constraints
CHECKS_FATAL ?= 1
export RTL_ROOT SDC_DIR CHECKS_FATAL

ifndef LEVEL

.PHONY: all ci signoff clean setup-check-test $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

all: $(addsuffix -gds,$(LEVELS)) $(addsuffix -image,$(LEVELS)) $(addsuffix -abstract,$(PARTITIONS))

$(LEVELS): %: %-place

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

ci:
	scripts/ci

signoff:
	scripts/signoff_all

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# the global-placement stage's check_setup parse, on a tiny design with and without an unconstrained output
setup-check-test:
	$(MAKE) LEVEL=dse_lane setup_check_test

else

include flow/platform.mk
include flow/$(LEVEL).mk

export DESIGN := $(LEVEL)
export OUT := build/$(LEVEL)
export FLOW_DIR := flow
export SDC_FILE := $(SDC_DIR)/$(LEVEL)_func.sdc
SDC_SOURCES := $(SDC_DIR)/$(LEVEL).sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SYNTH_SETTINGS := RTL_FILES BLACKBOX_MODULES SYNTH_KEEP_REGISTERS CLOCK_PERIOD_PS SYNTH_LIBS SYNTH_SEQ_LIB BLACKBOX_LIBS DONT_USE_CELLS
OPEN_INPUTS := flow/setup.tcl $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS)
OPEN_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS DONT_USE_CELLS THREADS
FLOORPLAN_SETTINGS := FLOORPLAN_MODE CORE_UTILIZATION CORE_HEIGHT CORE_MARGIN STRIP_HEIGHT PARTITION_CHANNEL
MACRO_SETTINGS := MACRO_ARRANGEMENT MACRO_HALO MACRO_PIN_CHANNEL MACRO_PAIR_GAP MACRO_EAST_SPACE MACRO_BAND_GAP TAP_DISTANCE TAP_CELL
PIN_SETTINGS := PIN_ARRANGEMENT PIN_LAYER_HOR PIN_LAYER_VER PIN_EDGE_SPACE PIN_ORDER_FILE
# the top's clearance along the partitions' sides, where a level sets it
ifneq ($(PARTITION_EDGE_CLEAR_UM),)
EDGE_CLEAR_SETTINGS := PARTITION_EDGE_CLEAR_UM
endif
# strips along the partitions' west and east sides while the detailed routers run, where a
# level sets them
ifneq ($(ROUTE_EDGE_STRIPS),)
EDGE_STRIP_SETTINGS := ROUTE_EDGE_STRIPS
endif
# the legalizer's reach after the tree, where a level widens it
ifneq ($(LEGALIZE_ARGS),)
LEGALIZE_SETTINGS := LEGALIZE_ARGS
endif
PLACE_SETTINGS := SIDES_NETS CTS_SIDES_MASTER PLACE_ROUTABILITY ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_MAX_UTILIZATION PORT_BUFFERS PORT_BUFFER REPAIR_WIRE_LIMIT SCAN_GROUPS SCAN_MAX_LENGTH SCAN_INVERTER SDC_FILE $(EDGE_CLEAR_SETTINGS) \
  SETUP_UNCERTAINTY_PS HOLD_UNCERTAINTY_PS

# a stage reruns when the content of its inputs or the value of its settings changes
stamp = @scripts/stamp $(OUT)/stamps/$(1) $(2) -- $(foreach name,$(3),"$(name)=$($(name))")

# a stage runs with its log and its time
run = mkdir -p $(OUT)/logs $(OUT)/reports; start=$$(date +%s); \
  $(1) 2>&1 | tee $(OUT)/logs/$(2).log; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(OUT)/logs/times.txt

.PHONY: FORCE $(STAGES) setup_check_test
FORCE:

synth: $(OUT)/1_synth.v
scan: $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
macros: $(OUT)/4_macros.odb
pins: $(OUT)/5_pins.odb
pdn: $(OUT)/6_pdn.odb
global: $(OUT)/7_global.odb
place: $(OUT)/8_place.odb
cts: $(OUT)/9_cts.odb
grt: $(OUT)/10_global_route.odb
route: $(OUT)/11_route.odb
eco: $(OUT)/12_eco.odb
repair: $(OUT)/14_repair.odb
swap: $(OUT)/15_swap.odb
fix: $(OUT)/16_fix.odb
flat: $(OUT)/17_flat.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
ir: $(OUT)/reports/ir.txt
image: build/$(LEVEL)_place.png build/$(LEVEL)_final.png
setup_check_test:
	TEST_DIR=tests/setup_check $(OPENROAD) tests/setup_check/run.tcl
check:
	CHECK_DB=$${CHECK_DB:-$(OUT)/8_place.odb} $(OPENROAD) scripts/check_floorplan

$(OUT)/stamps/synth: FORCE
	$(call stamp,synth,flow/synth.tcl $(RTL_FILES) $(BLACKBOX_FILES_dse_lane) $(BLACKBOX_FILES_dse_filter),$(SYNTH_SETTINGS))
$(OUT)/1_synth.v: $(OUT)/stamps/synth
	$(call run,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,synth)
	grep -A3 "cells$$" $(OUT)/reports/synth_stat.txt | head -1

$(OUT)/stamps/scan: FORCE $(OUT)/1_synth.v
	$(call stamp,scan,flow/scan.tcl $(OPEN_INPUTS) $(OUT)/1_synth.v,$(OPEN_SETTINGS))
$(OUT)/2_scan.odb: $(OUT)/stamps/scan
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

$(OUT)/stamps/floorplan: FORCE $(OUT)/2_scan.odb
	$(call stamp,floorplan,flow/floorplan.tcl $(OPEN_INPUTS) $(OUT)/2_scan.odb $(BLOCK_LEFS),$(OPEN_SETTINGS) $(FLOORPLAN_SETTINGS))
$(OUT)/3_floorplan.odb: $(OUT)/stamps/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(OUT)/stamps/macros: FORCE $(OUT)/3_floorplan.odb
	$(call stamp,macros,flow/macros.tcl $(OPEN_INPUTS) $(OUT)/3_floorplan.odb,$(OPEN_SETTINGS) $(MACRO_SETTINGS))
$(OUT)/4_macros.odb: $(OUT)/stamps/macros
	$(call run,$(OPENROAD) flow/macros.tcl,macros)

$(OUT)/stamps/pins: FORCE $(OUT)/4_macros.odb
	$(call stamp,pins,flow/pins.tcl $(OPEN_INPUTS) $(OUT)/4_macros.odb $(PIN_ORDER_FILE),$(OPEN_SETTINGS) $(PIN_SETTINGS))
$(OUT)/5_pins.odb: $(OUT)/stamps/pins
	$(call run,$(OPENROAD) flow/pins.tcl,pins)

$(OUT)/stamps/pdn: FORCE $(OUT)/5_pins.odb
	$(call stamp,pdn,flow/pdn.tcl $(OPEN_INPUTS) $(OUT)/5_pins.odb,$(OPEN_SETTINGS) PDN_ARRANGEMENT MACRO_HALO)
$(OUT)/6_pdn.odb: $(OUT)/stamps/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(OUT)/stamps/global: FORCE $(OUT)/6_pdn.odb
	$(call stamp,global,flow/global.tcl flow/setup_check.tcl flow/stitch.tcl $(OPEN_INPUTS) $(OUT)/6_pdn.odb $(SDC_FILE),$(OPEN_SETTINGS) $(PLACE_SETTINGS))
$(OUT)/7_global.odb: $(OUT)/stamps/global
	$(call run,$(OPENROAD) flow/global.tcl,global)

$(OUT)/stamps/place: FORCE $(OUT)/7_global.odb
	$(call stamp,place,flow/place.tcl $(OPEN_INPUTS) $(OUT)/7_global.odb $(SDC_FILE),$(OPEN_SETTINGS) $(PLACE_SETTINGS))
$(OUT)/8_place.odb: $(OUT)/stamps/place
	$(call run,$(OPENROAD) flow/place.tcl,place)

# at the top, the partitions' pins and the control clock are delayed after the tree to
# the registers' insertion delay, in a session of its own
ifneq ($(CTS_HELD_MASTERS),)
ALIGN_INPUTS := flow/align.tcl
ALIGN_SETTINGS := ALIGN_BUFFER ALIGN_STEP_PS PARTITION_CLOCK_BUFFER CTS_MACRO_CLUSTERING CTS_SIDES_MASTER CTS_SIDES_CLOCKS
endif
# chain ends near the port registers' mean clock arrival, where a level asks for it
ifneq ($(SCAN_END_BAND_PS),)
SCAN_END_SETTINGS := SCAN_END_BAND_PS SCAN_END_SKIP
endif
CTS_SETTINGS := MIN_CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_HELD_MASTERS \
  CTS_HELD_PIN GATE_CLUSTER_SIZE GATE_CLUSTER_SPAN GATE_MASTER GATE_MACRO_MASTER SETUP_MARGIN_PS HOLD_MARGIN_PS FAST_LIBS SCAN_LATENCY_BAND SCAN_PORT_BUFFER $(ALIGN_SETTINGS) CTS_SINK_REACH LATE_SIZING_CELLS $(SCAN_END_SETTINGS)
ROUTE_SETTINGS := ROUTE_ADJUSTMENT ROUTE_SHADOW_LAYER ROUTE_EDGE_BAND PARTITION_KEEPOUT GRT_EDGE_OVERFLOW GRT_EDGE_REACH ROUTE_SLEW_MARGIN ROUTE_WIRE_LIMIT ECO_SLEW_MARGIN ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ROUTE_HOLD_REPAIR LEAF_ALIGN LEAF_ALIGN_MAX_BUFFERS
FINAL_SETTINGS := FILL_CELLS RCX_RULES $(EDGE_CLEAR_SETTINGS)
GDS_SETTINGS := KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY BLOCK_GDS

$(OUT)/stamps/cts: FORCE $(OUT)/8_place.odb
	$(call stamp,cts,flow/cts.tcl flow/gates.tcl flow/restitch.tcl $(ALIGN_INPUTS) $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/8_place.odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS))
$(OUT)/9_tree.odb: $(OUT)/stamps/cts
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
ifneq ($(CTS_HELD_MASTERS),)
	$(call run,$(OPENROAD) flow/align.tcl,align)
endif
$(OUT)/stamps/cts_repair: FORCE $(OUT)/9_tree.odb
	$(call stamp,cts_repair,flow/cts_repair.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/9_tree.odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(LEGALIZE_SETTINGS))
$(OUT)/9_cts.odb: $(OUT)/stamps/cts_repair
	$(call run,$(OPENROAD) flow/cts_repair.tcl,cts_repair)

$(OUT)/stamps/grt: FORCE $(OUT)/9_cts.odb
	$(call stamp,grt,flow/global_route.tcl flow/grt_overflow.tcl flow/edge_band.tcl flow/leaf_align.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/9_cts.odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(LEGALIZE_SETTINGS))
$(OUT)/10_global_route.odb: $(OUT)/stamps/grt
	$(call run,$(OPENROAD) flow/global_route.tcl,grt)

$(OUT)/stamps/route: FORCE $(OUT)/10_global_route.odb
	$(call stamp,route,flow/detail_route.tcl flow/keepout.tcl $(OPEN_INPUTS) $(OUT)/10_global_route.odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ITERATIONS ROUTE_KEEPOUT CTS_HELD_MASTERS $(EDGE_STRIP_SETTINGS))
$(OUT)/11_route.odb: $(OUT)/stamps/route
	$(call run,$(OPENROAD) flow/detail_route.tcl,route)

$(OUT)/stamps/extract: FORCE $(OUT)/11_route.odb
	$(call stamp,extract,flow/extract.tcl $(OPEN_INPUTS) $(OUT)/11_route.odb,$(OPEN_SETTINGS) RCX_RULES)
$(OUT)/11_route.spef: $(OUT)/stamps/extract
	$(call run,$(OPENROAD) flow/extract.tcl,extract)

$(OUT)/stamps/eco: FORCE $(OUT)/11_route.odb $(OUT)/11_route.spef
	$(call stamp,eco,flow/eco.tcl flow/grt_overflow.tcl flow/edge_band.tcl flow/clock_split.tcl flow/port_trim.tcl flow/keepout.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/11_route.odb $(OUT)/11_route.spef $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ITERATIONS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_REROUTE ECO_KEEP_FLAVOUR ECO_CLOCK_DRIVER ECO_SIZING_CELLS ECO_CLOCK_SLEW_PS PORT_TRIM_ROUND PORT_TRIM_PS PORT_TRIM_SKIP CLOCK_PERIOD_PS ROUTE_KEEPOUT ECO_ROUTE_ITERATIONS $(LEGALIZE_SETTINGS) $(EDGE_STRIP_SETTINGS))
$(OUT)/12_eco.odb: $(OUT)/stamps/eco
	$(call run,$(OPENROAD) flow/eco.tcl,eco)

# a second ECO round, where a level asks for it, on the first round's extracted wires
$(OUT)/stamps/extract2: FORCE $(OUT)/12_eco.odb
	$(call stamp,extract2,flow/extract.tcl $(OPEN_INPUTS) $(OUT)/12_eco.odb,$(OPEN_SETTINGS) RCX_RULES)
$(OUT)/12_eco.spef: $(OUT)/stamps/extract2
	$(call run,EXTRACT_INPUT=12_eco $(OPENROAD) flow/extract.tcl,extract2)

$(OUT)/stamps/eco2: FORCE $(OUT)/12_eco.odb $(OUT)/12_eco.spef
	$(call stamp,eco2,flow/eco.tcl flow/grt_overflow.tcl flow/edge_band.tcl flow/clock_split.tcl flow/port_trim.tcl flow/keepout.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/12_eco.odb $(OUT)/12_eco.spef $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ITERATIONS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_REROUTE ECO_KEEP_FLAVOUR ECO_CLOCK_DRIVER ECO_SIZING_CELLS ECO_CLOCK_SLEW_PS PORT_TRIM_ROUND PORT_TRIM_PS PORT_TRIM_SKIP CLOCK_PERIOD_PS ROUTE_KEEPOUT ECO_ROUTE_ITERATIONS $(LEGALIZE_SETTINGS) $(EDGE_STRIP_SETTINGS))
$(OUT)/13_eco2.odb: $(OUT)/stamps/eco2
	$(call run,ECO_INPUT=12_eco ECO_OUTPUT=13_eco2 ECO_NAME=eco2 $(OPENROAD) flow/eco.tcl,eco2)

ECO_LAST := $(if $(filter 2,$(ECO_ROUNDS)),13_eco2,12_eco)
ECO_LAST_NAME := $(if $(filter 2,$(ECO_ROUNDS)),eco2,eco)

# routing repair: reroutes the nets that the last round's own markers name
$(OUT)/stamps/repair: FORCE $(OUT)/$(ECO_LAST).odb
	$(call stamp,repair,flow/repair.tcl $(OPEN_INPUTS) $(OUT)/$(ECO_LAST).odb $(OUT)/reports/$(ECO_LAST_NAME)_drc.rpt $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ITERATIONS REPAIR_ROUNDS REPAIR_ROUTE_ARGS REPAIR_NETS)
$(OUT)/14_repair.odb: $(OUT)/stamps/repair
	$(call run,REPAIR_INPUT=$(ECO_LAST) REPAIR_MARKERS=$(ECO_LAST_NAME) $(OPENROAD) flow/repair.tcl,repair)

# the last setup misses on the routed database: faster flavours of the same cells
$(OUT)/stamps/extract_last: FORCE $(OUT)/14_repair.odb
	$(call stamp,extract_last,flow/extract.tcl $(OPEN_INPUTS) $(OUT)/14_repair.odb,$(OPEN_SETTINGS) RCX_RULES)
$(OUT)/14_repair.spef: $(OUT)/stamps/extract_last
	$(call run,EXTRACT_INPUT=14_repair $(OPENROAD) flow/extract.tcl,extract_last)

$(OUT)/stamps/swap: FORCE $(OUT)/14_repair.odb $(OUT)/14_repair.spef
	$(call stamp,swap,flow/swap.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/14_repair.odb $(OUT)/14_repair.spef $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) FAST_LIBS SWAP_SETUP_MARGIN_PS)
$(OUT)/15_swap.odb: $(OUT)/stamps/swap
	$(call run,$(OPENROAD) flow/swap.tcl,swap)

# the last scripted ECO on the routed database, where a level sets FIX_ROUND (flow/fix.tcl):
# grid via pairs, port registers and boundary paths to an earlier clock or a delay, edge wires
FIX_SETTINGS := FIX_PORT_SKIP FIX_PORT_MARGIN_PS FIX_BOUNDARY_SETUP_PS FIX_BOUNDARY_HOLD_PS FIX_EARLY_MIN_PS \
  FIX_CLOCK_REACH_UM FIX_HOLD_BUFFER FIX_VIA_GAP_UM FIX_EDGE_SPAN_UM FIX_EDGE_INSIDE_UM FIX_EDGE_CLEAR_UM FIX_POST_HOLD_PS FIX_POST_SETUP_PS RCX_RULES
$(OUT)/stamps/fix: FORCE $(OUT)/15_swap.odb $(OUT)/14_repair.spef
	$(call stamp,fix,flow/fix.tcl flow/extract.tcl flow/port_trim.tcl flow/edge_band.tcl flow/grt_overflow.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/15_swap.odb $(OUT)/14_repair.spef $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_CLOCK_DRIVER ECO_SIZING_CELLS CLOCK_PERIOD_PS $(FIX_SETTINGS) $(LEGALIZE_SETTINGS) $(EDGE_STRIP_SETTINGS))
# in three processes: the edits and their routing, the extraction of that, and a second
# pass on the extracted wires
$(OUT)/16_fix.odb: $(OUT)/stamps/fix
	$(call run,FIX_INPUT=15_swap FIX_SPEF=14_repair FIX_OUTPUT=16_fix_route $(OPENROAD) flow/fix.tcl,fix)
	$(call run,EXTRACT_INPUT=16_fix_route $(OPENROAD) flow/extract.tcl,fix_extract)
	$(call run,FIX_PASS=post FIX_NAME=fix_post FIX_INPUT=16_fix_route $(OPENROAD) flow/fix.tcl,fix_post)

# threshold swaps chosen on the level timed flat with the partitions' netlists, where a level
# sets FLAT_SWAP (flow/flat_swap.tcl): a netlist and extraction of the fix stage's database,
# the choice at the slow corner, the check at the fast corner, and the swaps on the database
FLAT_INPUTS := $(foreach master,$(sort $(foreach item,$(FLAT_PARTITIONS),$(lastword $(subst :, ,$(item))))),build/$(master)/final.v build/$(master)/final.spef)
STA := sta -no_init -no_splash -exit -threads $(THREADS)
$(OUT)/stamps/flat: FORCE $(OUT)/16_fix.odb
	$(call stamp,flat,flow/flat_swap.tcl $(OPEN_INPUTS) $(FLAT_INPUTS) $(OUT)/16_fix.odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) FAST_LIBS RCX_RULES FLAT_SWAP_MARGIN_PS FLAT_PARTITIONS)
$(OUT)/17_flat.odb: $(OUT)/stamps/flat
	rm -f $@
	$(call run,FLAT_STEP=netlist FLAT_INPUT=16_fix $(OPENROAD) flow/flat_swap.tcl,flat_netlist)
	$(call run,FLAT_STEP=choose FLAT_INPUT=16_fix $(STA) flow/flat_swap.tcl,flat_choose)
	$(call run,FLAT_STEP=check FLAT_INPUT=16_fix $(STA) flow/flat_swap.tcl,flat_check)
	$(call run,FLAT_STEP=apply FLAT_INPUT=16_fix FLAT_OUTPUT=17_flat $(OPENROAD) flow/flat_swap.tcl,flat_apply)
	test -f $@

FINAL_FROM := $(if $(filter 1,$(FLAT_SWAP)),17_flat,$(if $(filter 1,$(FIX_ROUND)),16_fix,15_swap))
$(OUT)/stamps/final: FORCE $(OUT)/$(FINAL_FROM).odb
	$(call stamp,final,flow/final.tcl $(OPEN_INPUTS) $(BLOCK_FAST_LIBS) $(OUT)/$(FINAL_FROM).odb $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) $(FINAL_SETTINGS))
$(OUT)/final.odb: $(OUT)/stamps/final
	$(call run,FINAL_INPUT=$(FINAL_FROM) $(OPENROAD) flow/final.tcl,final)

$(OUT)/stamps/gds: FORCE $(OUT)/final.odb
	$(call stamp,gds,flow/gds.py $(OUT)/final.def $(BLOCK_LEFS) $(BLOCK_GDS),$(OPEN_SETTINGS) $(GDS_SETTINGS))
$(OUT)/final.gds: $(OUT)/stamps/gds
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

# partition views for the top, one corner a session
abstract: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_typical.lib $(OUT)/$(LEVEL)_fast.lib
$(OUT)/final.spef: $(OUT)/final.odb

ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE
ABSTRACT_INPUTS := $(OUT)/$(ABSTRACT_SOURCE).odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(OUT)/final.spef)
$(OUT)/stamps/abstract: FORCE $(ABSTRACT_INPUTS)
	$(call stamp,abstract,flow/abstract.tcl $(OPEN_INPUTS) $(ABSTRACT_INPUTS) $(SDC_FILE) $(SDC_SOURCES),$(OPEN_SETTINGS) FAST_LIBS TYPICAL_LIBS ABSTRACT_SOURCE)
$(OUT)/$(LEVEL).lef: $(OUT)/stamps/abstract
	$(call run,VIEW=lef $(OPENROAD) flow/abstract.tcl,abstract_lef)
$(OUT)/$(LEVEL)_slow.lib: $(OUT)/stamps/abstract
	$(call run,VIEW=slow $(OPENROAD) flow/abstract.tcl,abstract_slow)
$(OUT)/$(LEVEL)_typical.lib: $(OUT)/stamps/abstract
	$(call run,VIEW=typical $(OPENROAD) flow/abstract.tcl,abstract_typical)
$(OUT)/$(LEVEL)_fast.lib: $(OUT)/stamps/abstract
	$(call run,VIEW=fast $(OPENROAD) flow/abstract.tcl,abstract_fast)

$(OUT)/stamps/ir: FORCE $(OUT)/8_place.odb
	$(call stamp,ir,flow/ir.tcl $(OPEN_INPUTS) $(OUT)/8_place.odb $(SDC_FILE),$(OPEN_SETTINGS) TYPICAL_LIBS IR_MACRO_MW IR_SUPPLY_V IR_LIMIT_PCT IR_INPUT_ACTIVITY)
$(OUT)/reports/ir.txt: $(OUT)/stamps/ir
	$(call run,$(OPENROAD) flow/ir.tcl,ir)

# the viewer draws without a display; a palette keeps the picture to a few hundred kB
$(OUT)/stamps/image_place: FORCE $(OUT)/8_place.odb
	$(call stamp,image_place,flow/image.tcl scripts/palette_png $(OUT)/8_place.odb,TECH_LEF)
build/$(LEVEL)_place.png: $(OUT)/stamps/image_place
	$(call run,IMAGE_DB=8_place.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) $(OPENROAD) flow/image.tcl,image)
	scripts/palette_png $@

$(OUT)/stamps/image_final: FORCE $(OUT)/final.odb
	$(call stamp,image_final,flow/image.tcl scripts/palette_png $(OUT)/final.odb,TECH_LEF)
build/$(LEVEL)_final.png: $(OUT)/stamps/image_final
	$(call run,IMAGE_DB=final.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) $(OPENROAD) flow/image.tcl,image)
	scripts/palette_png $@

# the top places the partitions from their views
# (PARTITION_VIEWS=keep takes the views as they stand, while a partition is being rebuilt)
PARTITION_VIEWS ?= rebuild
ifeq ($(LEVEL),dse_top)
$(addprefix $(OUT)/stamps/,scan floorplan macros pins pdn global place abstract ir): $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS)
ifeq ($(PARTITION_VIEWS),rebuild)
# a partition's make takes none of the top's command-line settings, and its own files
# set every other setting that the top's make exports
MAKEOVERRIDES :=
$(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS): FORCE
	$(MAKE) LEVEL=$(notdir $(@D)) abstract
endif
endif

endif
