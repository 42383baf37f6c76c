# synthesis: partitions are black boxes
RTL_FILES := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
export BLACKBOX_MODULES := dse_lane dse_filter
export BLACKBOX_FILES_dse_lane := $(sort $(wildcard $(RTL_ROOT)/lane/*.sv))
export BLACKBOX_FILES_dse_filter := $(sort $(wildcard $(RTL_ROOT)/filter/*.sv))
export CLOCK_PERIOD_PS := 943
# the reset copies for the partitions and the top's own logic
export SYNTH_KEEP_REGISTERS := core_rst_n lane_rst_n filter_rst_n *g_select*.word_select

# partition views from their placed databases
export LANE_MASTER := dse_lane
export FILTER_MASTER := dse_filter
export BLOCK_LEFS := build/dse_lane/dse_lane.lef build/dse_filter/dse_filter.lef
export BLOCK_SLOW_LIBS := build/dse_lane/dse_lane_slow.lib build/dse_filter/dse_filter_slow.lib
export BLOCK_FAST_LIBS := build/dse_lane/dse_lane_fast.lib build/dse_filter/dse_filter_fast.lib
export BLOCK_TYPICAL_LIBS := build/dse_lane/dse_lane_typical.lib build/dse_filter/dse_filter_typical.lib

# floorplan: partitions in their arrangement over a strip along the south edge. The strip
# holds most of the top's cells and all of its east-west wiring, since the filter stands
# across the full height and no top layer crosses it east to west: at 20.25 um its global
# route overflowed by over 10,000 on M2 to M6.
export FLOORPLAN_MODE := arrangement
export STRIP_HEIGHT := 40.5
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
export SCAN_GROUPS := clk 54 63 ctrl_clk 64 64

# placement
export PLACE_DENSITY := 0.60
# the partitions count in the core, so the bar sits above their share
export PLACE_MAX_UTILIZATION := 95
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# no top cell within 3 um of a partition's west or east side (flow/global.tcl): the fix
# stage's runs on full pass 16 moved the edge nets' channel cells 3 um off those sides, which
# took five of seven such nets out of lane 0's obstruction and, in its third run, left no
# marker (runs/routing.rst, Top, fix stage)
export PARTITION_EDGE_CLEAR_UM := 3
# a buffer that repair puts over a partition must reach the channel beyond that clearance:
# after the tree, wire8246 stood 27.3 um from lane 0's east clearance and 29.8 um below the
# channel north of it, beyond the legalizer's default reach of 500 sites and 100 rows
export LEGALIZE_ARGS := -max_displacement {500 500}

# scan_en's sinks east of the filter are fed from a buffer in the strip beside it
export SIDES_NETS := scan_en

# repair after placement and after the tree: a scan input to lane 3 crossed 400 um with
# 369 ps on its last wire after repair at global route (full pass 3), since the tool's own
# wire limit let one buffer drive from the strip to the lane's pin in the channel. Global
# route and ECO repair keep the tool's limit: with 100 um there, repair legalized after
# every few buffers and the stage had not ended after 60 minutes.
export REPAIR_WIRE_LIMIT := -max_wire_length 100

# routing
# M7 carries only the top's own wires over the partitions
export ROUTE_ADJUSTMENT := M2-M6 0.15 M7 0
# M8 carries no signal: it only keeps the global router's M7 open over the partitions
export ROUTE_SHADOW_LAYER := M8
# keep-out strips along the partitions' edges (flow/global_route.tcl) are off: with 0.1 um
# strips, full pass 9's global route stopped during hold repair on a maze routing heap
# underflow (GRT-0183 on a new repair net) and then on an edge usage of 65535 (GRT-0228);
# every top marker of full passes 3 to 7 was a spacing marker against a partition's obstruction
export PARTITION_KEEPOUT :=
# the same strips only while the detailed router runs (flow/keepout.tcl): full pass 10's
# route left three M6 shorts 0.04 to 0.09 um inside the filter's edges, as every top route
# of full passes 3 to 9 left its markers at partition edges
# off again: full pass 11's top trial with them ended its route with 47 markers, 41 of them
# shorts of top nets with the strips (30 on M2 at x 2.06 to 2.16 um, the lanes' west edges,
# where the west ports' nets cross; the rest on M6 at the filter's edges), which vanish with the strips but held
# the router, and 6 real M6 shorts at the filter's edges, where full pass 10 had 3 without them
export ROUTE_KEEPOUT :=
# M7 closed to the global router within 1.2 um inside each partition's west and east edges
# (flow/edge_band.tcl): the shorts that the strips were to keep off came from M7 wires on
# tracks just inside the filter's edges whose vias to M6 landed in its obstruction. Full pass
# 11's top trial, global route run again from its repaired database with the band, routed
# to 0 violations after 25 iterations in 28 minutes on 7 threads, where the same database
# with strips had ended at 47 markers after 64 iterations (127 minutes), and a rerouting of
# the marked nets alone on the old guides had ended at 4 such shorts
export ROUTE_EDGE_BAND := M7 1.2
# M7 closed from 1.2 um inside each partition's west and east sides to just outside them
# while the route stage's and the ECO rounds' detailed routers run (flow/keepout.tcl), as
# the band above closes it to the global router: full pass 17's top route left four M6
# shorts inside lane 0's east edge, each from an M7 wire on a track on or just inside the
# edge that dropped by a V6 to an M6 stub starting in the lane's obstruction
export ROUTE_EDGE_STRIPS := M7 1.2
# global-route overflow only at the partitions' pin edges (flow/grt_overflow.tcl): a build
# against the lane's global-route views of full pass 11 stopped with three gcell edges into
# the filter's west pins over by one (GRT-0116), and with M4's adjustment at 0 one remained
export GRT_EDGE_OVERFLOW := dse_lane dse_filter
# hold on global-route and extracted wires with 10 ps of margin, as in the partitions;
# hold repair was skipped in full pass 3, whose misses were clock skew
export ROUTE_HOLD_MARGIN_PS := 10
# setup read +9.5 ps at global route and -65.7 ps on the extracted wires (full pass 5), on
# link words from the strip to lanes 1 and 3, so repair at global route keeps that gap
export ROUTE_SETUP_MARGIN_PS := 75
export ECO_HOLD_MARGIN_PS := 10
# ECO rounds' routers stop after 40 iterations: full pass 10's first top round stood at 2
# violations from its 33rd iteration to its 52nd, single iterations taking up to 18 minutes
export ECO_ROUTE_ITERATIONS := 40
# two ECO rounds. A second round was first added when the first one's full reroute sent a
# link word to lane 1 round the filter through the strip, 352 um on M3 to M5 with 614 ps of
# slew (full pass 5). Full pass 9 ran one: the first round's repair buffers get no extracted
# wire in that round, and on its routed wires 21 scan_en pins of lane 3's context gate clones
# stood at up to 351 ps of slew (one BUFx24 from the round's repair driving 88 of them), while
# the rerouted clock nets left hold at -16.5 ps (FF) and -9.9 ps (SS) against the round's
# +10.0 ps. The lane keeps one round: its second round of full pass 9 did not converge in
# detailed routing (4,378 violations after 12 iterations); the top's converged in full pass 7.
export ECO_ROUNDS := 2

# clock leaves split only above 70 ps at SS, about 52 ps at typical against sign-off's 60:
# a twin placed at 55 ps in full pass 12's second round clocked four gate clones 58 ps later
# after that round's hold repair, leaving -14.9 ps of hold on shift paths
export ECO_CLOCK_SLEW_PS := 70

# port-register clock trim in the first round, after its side step (flow/port_trim.tcl),
# each clock on its own: full pass 9's top read 81.2 ps of port skew on clk at SS against
# 47.2 ps, and full pass 11's top trial, within 36.0 ps of the mean on its routed wires, had
# its clk port registers 46.3 ps early after the first round's side step took out the west
# side's delay buffer. The scan inputs only reach registers through their scan pins, which
# the functional mode holds off
export PORT_TRIM_ROUND := eco
export PORT_TRIM_PS := 15
export PORT_TRIM_SKIP := clk ctrl_clk scan_en scan_in*

# the fix stage after the swap (flow/fix.tcl). Sign-off's port skew also counts the scan
# chain heads, whose paths from scan_in it times in every mode: full pass 16's top had three
# of them (reg_addr[5], reg_addr[2], reg_wdata[4]) 56.7 ps after the mean at SS, behind a
# leaf whose net spans 77 um, which the ECO round's trim had left out. The stage moves such
# registers to an earlier clock, and adds margin across the partition boundaries, where flat
# timing of full pass 16 read setup into the filter's reg_addr pins up to 65.6 ps worse than
# the top did with the views (-1.3 ps flat) and hold from its slot_data pins 19.7 ps worse
# (-2.6 ps flat); it also takes out V8 array pairs of the grid and routes again the wires
# at partition edges (full pass 16: 2,309 V8 markers, seven edge markers)
# The stage closes M7 and M6 along each partition's whole west and east sides while its
# router runs, moves the edge nets' cells and its new cells 3 um off those sides, and
# ends with a second pass on the extraction of its routed database for hold; its runs on
# full pass 16's top are in runs/routing.rst (Top, fix stage)
export FIX_ROUND := 1
# threshold swaps on the fix stage's database chosen on the top timed flat (flow/flat_swap.tcl):
# full pass 19's top passed sign-off's slack with the partitions' views and missed flat setup
# by 39.4 ps, on 17 paths from key_sel[0]_reg into the filter, whose view does not see the
# slew at its input pins
export FLAT_SWAP := 1
export FLAT_PARTITIONS := u_lane0:dse_lane u_lane1:dse_lane u_lane2:dse_lane u_lane3:dse_lane u_filter:dse_filter
export FIX_PORT_SKIP := clk ctrl_clk scan_en
export FIX_BOUNDARY_SETUP_PS := 70
export FIX_BOUNDARY_HOLD_PS := 30

# each chain's first and last flop within 5 ps of the functional port registers' mean
# clock arrival (flow/restitch.tcl): sign-off counts them as port registers, and the chains
# of full pass 16 began on their latest leaves, whose heads (reg_addr[5], reg_addr[2],
# reg_wdata[4]) were the port registers over its port skew limit, 55.5 ps after the mean
export SCAN_END_BAND_PS := 5
export SCAN_END_SKIP := clk ctrl_clk scan_en scan_in* scan_out*

# clock tree: the partitions' pins stay off the builder's macro tree, whose balancing
# against their views' insertion delay strings hundreds of delay buffers ahead of the
# top's registers
export CTS_HELD_MASTERS := dse_lane dse_filter
# the builder balanced branches across the filter on straight lines, and their wires then
# detoured through the strip: clock leaves spread from 631 to 1,010 ps at SS on routed
# wires (full pass 3). Each side of the filter gets a tree of its own, which at placement
# took the spread from 567-749 to 559-664 ps.
export CTS_SIDES_MASTER := dse_filter
# ctrl_clk too: its registers east of the filter were 127.5 ps late on a branch that crossed
# it through the strip (full pass 4)
export CTS_SIDES_CLOCKS := clk ctrl_clk
# the gates' clones are the top's macro sinks: the builder's default clusters four of them
# across the whole die, so they are clustered like registers
export CTS_MACRO_CLUSTERING := -macro_clustering_size 16 -macro_clustering_max_diameter 50
# full pass 6 left lane_rst_n[3]_reg on a branch net 144 um from its driver (91.9 ps of clock
# slew at TT); the next farthest register was 64 um away and met the slew limit
export CTS_SINK_REACH := 80

# stream out with the partitions' layouts
export BLOCK_GDS := build/dse_lane/final.gds build/dse_filter/final.gds
