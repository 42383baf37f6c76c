# synthesis
RTL_FILES := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/filter/*.sv))
export BLACKBOX_MODULES :=
export CLOCK_PERIOD_PS := 943

# floorplan: as tall as two lanes and the channel between them
export FLOORPLAN_MODE := utilization
export CORE_UTILIZATION := 54
export CORE_HEIGHT := 203.04
export CORE_MARGIN := 1.08

# macros: a row buffer beside each lane, the two of a side apart by MACRO_BAND_GAP
export MACRO_ARRANGEMENT := filter
export MACRO_HALO := 1.08 1.08
export MACRO_BAND_GAP := 12.96
export TAP_DISTANCE := 25

# pins
export PIN_ARRANGEMENT := filter
export PIN_LAYER_HOR := M4
# the south edge carries the slots and the register bus on two layers
export PIN_LAYER_VER := M3 M5
export NUM_LANES := 4

# power grid
export PDN_ARRANGEMENT := partition

# scan: six clk chains on scan_in/scan_out[5:0]
export SCAN_GROUPS := clk 0 5

# placement
# detailed routing of full passes 2 to 4 stalled on M3 in the term evaluation's field selects
# beside the lower row buffers (1,024 markers after six iterations, all within x 8 to 26 um,
# y 60 to 72 um): the placer spreads by congestion and to a lower density there
export PLACE_DENSITY := 0.60
export PLACE_ROUTABILITY := 1
export PLACE_MAX_UTILIZATION := 75
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# routing: the outline is tall and every slot leaves south, so the vertical layers
# carry most of the wire. M3 at its whole capacity left 10 spacing and short markers on
# M3 that 43 iterations of detailed routing did not clear (full pass 3), so it keeps 12%
# for pin access and vias; the global route still has no overflow.
export ROUTE_ADJUSTMENT := M2 0.2 M3 0.12 M4 0.2 M5 0 M6 0.2

# full pass 7's detailed routing reached 4 markers at its 41st iteration and held them for
# ten more (each of the large-window iterations took 8 to 19 minutes); the router stops at
# its 44th and the repair stage reroutes the nets at what is left
export ROUTE_ITERATIONS := 44

# hold repair on global-route wires with the platform's 20 ps margin added 3,783 buffers, and
# detailed routing then converged slowly on M3; the ECO stage repairs hold on extracted wires
export ROUTE_HOLD_MARGIN_PS := 5

# ports: the 466 south pins lie within 29 um, so a port gets a buffer only where its net
# meets logic (full pass 2 buffered all 817 and detailed routing stalled on M3 there)
export PORT_BUFFERS := needed

# ECO hold margin: 20 ps found 6,331 endpoints and added 5,982 hold buffers in the lane's
# ECO stage (full pass 3), all of them rerouted; the filter keeps the 10 ps of full pass 2
export ECO_HOLD_MARGIN_PS := 10
# the filter's round moves flavour swaps as before (flow/eco.tcl): with them kept in place
# its round of full pass 11 took back 7.5 ps, and sign-off failed at -5.5 ps setup on the
# key select broadcast from cfg_key_sel[0], whose cells are all SLVT already so that the
# swap stage cannot take it back; the round it replaced signed off at +2.0 ps, and the
# filter's router converges in 12 iterations either way
export ECO_KEEP_FLAVOUR := 0
# one ECO round, timed without the clock port's driving cell: the rounds timed with it left
# the key select broadcast from cfg_key_sel[0] at -3.7 ps after one round (full pass 14) and
# at -32.6 ps after two (full pass 15), with the driver, where full pass 13's round without
# it signed off at +2.0 ps. Sign-off and the swap stage still time the filter with it.
export ECO_CLOCK_DRIVER := 0
