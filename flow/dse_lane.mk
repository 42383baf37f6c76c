# synthesis
RTL_FILES := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/lane/*.sv))
export BLACKBOX_MODULES :=
export CLOCK_PERIOD_PS := 943

# floorplan: the height leaves the engine about twice as wide as tall with the lane's
# synthesized area; the two window rows (67.2 um) stand at its south and north edges
export FLOORPLAN_MODE := utilization
export CORE_UTILIZATION := 52
export CORE_HEIGHT := 95.04
export CORE_MARGIN := 1.08

# macros: window array at the east, output stage between it and the dec_ edge
export MACRO_ARRANGEMENT := lane
export MACRO_HALO := 1.08 1.08
export MACRO_PIN_CHANNEL := 10.8
export MACRO_PAIR_GAP := 4.32
export MACRO_EAST_SPACE := 12.96
export TAP_DISTANCE := 25

# pins
export PIN_ARRANGEMENT := lane
export PIN_LAYER_HOR := M4
export PIN_LAYER_VER := M5

# clock leaves: full pass 8 bounded each leaf to 30 um (a leaf of full pass 7 spread its 20
# registers over 41 um, and those 17 to 25 um from the buffer saw 92.8 ps of clock slew at
# TT against 60 ps) and sized scan flops from the tree on; its detailed routing stood at 221
# violations after 21 iterations and 3 h 10 min, where full pass 7's tree routed clean in 35.
# The lane keeps full pass 7's tree and placement; the ECO stage splits leaves over the slew
# limit on extracted wires and sizes scan flops
export LATE_SIZING_CELLS :=
export ECO_SIZING_CELLS := SDFH*

# power grid
export PDN_ARRANGEMENT := partition

# scan: twelve clk chains on scan_in/scan_out[11:0]
export SCAN_GROUPS := clk 0 11

# placement
export PLACE_DENSITY := 0.62
export PLACE_MAX_UTILIZATION := 75
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# routing: hold repair on global-route wires with the platform's 20 ps margin ran for an
# hour on thousands of link FIFO entries within 20 ps; the ECO stage repairs hold on
# extracted wires, so this stage keeps a small margin
export ROUTE_HOLD_MARGIN_PS := 5

# one ECO round. Full pass 9's first round, rerouting only the nets that it touched, went
# from -56.0 ps of setup on the routed wires to -16.0 ps on its own and routed clean in 20
# iterations. Its second round first stood at 4,378 violations after 12 iterations, since
# the router, stopped by DRT-1231, began again in the same session with its markers (the
# retry now runs in a new process, flow/eco.tcl). With that, full pass 10's second round,
# which also trimmed the port registers' clock branches (flow/port_trim.tcl), ended with two
# 3 nm M3 shorts between net11218 and VDD that sign-off's lvs reads as a short, and with 16
# pins over the slew limit at SS where its first round's wires had one: its repair estimates
# the nets it changes on placement, which put a 338 ps pin under the limit. Full pass 14's
# first round, timed with the clock port's driver, read +5.7 ps after its repair on the
# enables of the link entry gate clones from lnk_first, and -13.6 ps once those nets were
# routed, with seven scan_en pins over the slew limit, so a second round repaired on the
# first one's extracted wires in full pass 15 (-1.0 ps at sign-off). With the link register
# (full pass 16) the second round's setup repair stopped on RSZ-0074, a net whose global
# route reached one of its eight pins, so the lane runs one round again
export ECO_ROUNDS := 1

# port-register clock trim in that round (flow/port_trim.tcl): port skew read 81.5 ps (full
# pass 9) and 85.2 ps (full pass 10) at SS against 5% of the period, 47.2 ps. In full pass
# 10's second round the trim took it to 54.4 ps, where its own estimate had put every port
# register within 40.8 ps of the mean, about 14 ps short; so it trims branches later than
# the band less 15 ps
export PORT_TRIM_ROUND := eco
export PORT_TRIM_PS := 15

# ECO hold margin: 20 ps found 6,331 endpoints, mostly link FIFO scan inputs, and added
# 5,982 hold buffers whose full reroute had not converged after an hour (full pass 3)
export ECO_HOLD_MARGIN_PS := 10
# ECO rounds' routers stop after 40 iterations: full pass 10's second round stood at 2
# violations from its 28th iteration on, single iterations taking 15 minutes and more on
# about one core, and was stopped in its 51st after 45 minutes; its first round reached 0
# after 33
export ECO_ROUTE_ITERATIONS := 40
# the route stage's router stops after 40 iterations too: full pass 11's lane, from its own
# global route, stood at 7 violations from about its 28th iteration to its 51st and more,
# single iterations taking up to 24 minutes, where full pass 7's reached 0 after its 36th;
# the ECO round's router then works on whatever markers the route stage leaves, as the top's
# first round of full pass 10 did on its route stage's three
export ROUTE_ITERATIONS := 40
# the routing repair stage reroutes the nets that the ECO round's markers name, in up to two
# rounds (flow/repair.tcl): the lane's ECO round of full pass 11, with flavour swaps kept in
# place, stood at 6 violations from its 34th iteration, where the route stage had left 7;
# in that pass's top trial the stage rerouted the nets of 7 markers and left 4, all of the
# kind that the global route's guides asked for (flow/edge_band.tcl)
export REPAIR_ROUNDS := 2
# no named nets: full pass 13's ECO round, which ran the port trim before the incremental
# global route started, left a delay net of the port trim (port_trim_delay_3_net13840) with
# no guides and no wires, and this setting named it until the ECO round took the trim
# behind that start
export REPAIR_NETS :=
