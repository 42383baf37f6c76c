# synthesis: partitions are black boxes
RTL_FILES := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
export BLACKBOX_MODULES := dse_lane dse_filter
export BLACKBOX_FILES_dse_lane := $(sort $(wildcard $(RTL_ROOT)/lane/*.sv))
export BLACKBOX_FILES_dse_filter := $(sort $(wildcard $(RTL_ROOT)/filter/*.sv))
export CLOCK_PERIOD_PS := 943

# partition views from their placed databases
export LANE_MASTER := dse_lane
export FILTER_MASTER := dse_filter
export BLOCK_LEFS := build/dse_lane/dse_lane.lef build/dse_filter/dse_filter.lef
export BLOCK_SLOW_LIBS := build/dse_lane/dse_lane_slow.lib build/dse_filter/dse_filter_slow.lib
export BLOCK_FAST_LIBS := build/dse_lane/dse_lane_fast.lib build/dse_filter/dse_filter_fast.lib
export BLOCK_TYPICAL_LIBS := build/dse_lane/dse_lane_typical.lib build/dse_filter/dse_filter_typical.lib

# floorplan: partitions in their arrangement over a strip along the south edge
export FLOORPLAN_MODE := arrangement
export STRIP_HEIGHT := 20.25
export PARTITION_CHANNEL := 10.8
export CORE_MARGIN := 2.16

# macros
export MACRO_ARRANGEMENT := top
export MACRO_HALO := 1.08 1.08
export TAP_DISTANCE := 25

# pins: south edge from the interface document, the rest west
export PIN_ARRANGEMENT := top
export PIN_ORDER_FILE := doc/interface.rst
export PIN_EDGE_SPACE := 4.32
export PIN_LAYER_HOR := M4
export PIN_LAYER_VER := M5

# power grid
export PDN_ARRANGEMENT := top

# scan: eight clk chains on bits 54 to 61, one ctrl_clk chain on bit 62
export SCAN_GROUPS := clk 54 61 ctrl_clk 62 62

# placement
export PLACE_DENSITY := 0.60
# the partitions count in the core, so the bar sits above their share
export PLACE_MAX_UTILIZATION := 95
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# routing
export ROUTE_ADJUSTMENT := M2-M7 0.15

# clock tree: the partitions' pins stay off the builder's macro tree, whose balancing
# against their views' insertion delay strings hundreds of delay buffers ahead of the
# top's registers
export CTS_HELD_MASTERS := dse_lane dse_filter

# stream out with the partitions' layouts
export BLOCK_GDS := build/dse_lane/final.gds build/dse_filter/final.gds
