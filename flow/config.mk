# pst flow settings

PST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PST_ROOT

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = pst
export DESIGN_NICKNAME  = pst
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES    = $(sort $(wildcard $(PST_ROOT)/rtl/*.sv))
export SDC_FILE         = $(PST_ROOT)/constraints/pst_flow.sdc
# The flow unsets SDC_FILE after synthesis; later hooks read this name.
export PST_SDC_FILE     = $(SDC_FILE)
# The scheduled SRAM clock offsets, which the flow constraints set before the tree
export PST_CLOCK_SCHEDULE = $(PST_ROOT)/constraints/clock_schedule.csv

# Macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Threshold voltages and corners
# LVT comes first, so it gives the flops and the clock buffers.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# DONT_USE_CELLS is given on make's command line by the top Makefile,
# because the platform assigns it after this file is read.
export SYNTH_SCRIPT     = $(PST_ROOT)/flow/synth.tcl
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export PST_CLOCK_GATE   = ICGx1_ASAP7_75t_L
export PST_CLOCK_GATE_MIN_FLOPS = 8
# Delay target for ABC (ps): the period less clock-to-output, setup and
# uncertainty, and about 100 ps for wires and placement buffers
export PST_ABC_DELAY    = 580
# One restructuring round after the first mapping: on the mended extrapolator
# the best delay of ABC's mapper went 21, 18, 19, 20, 23, 24 units over the
# first mapping and five rounds, with no area gained after the first round,
# and every path is relaxed to the last. With one round ABC's final delay was
# 578.7 ps (five rounds: 758.3 ps) and the netlist's worst register path
# outside the SRAM reads had 240.6 ps of slack in OpenSTA without wires
# (five rounds: 43.1 ps).
export PST_ABC_ROUNDS   = 1

# Floorplan
# The stock sizing below only opens the database; flow/floorplan.tcl
# sizes the core again from the netlist and the macros.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export PST_UTILIZATION  = 54
export PST_ASPECT_RATIO = 1.6
# Placement added 4.6% to 7.9% to the standard-cell area after the scan swap in runs 01, 02 and 06
export PST_PLACE_GROWTH = 6
# The frozen outline: 666 rows give a core of 287.712 x 179.820 um, which
# the cells, taps and macros of run 19 after global-route repair (27,906 um2)
# fill to 53.9%. Unset, the rows follow the estimate above.
export PST_CORE_ROWS    = 666
export FOOTPRINT_TCL    = $(PST_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PST_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PST_ROOT)/flow/macros.tcl
# Rows stop 0.45 um short of a macro, so that rows in a 15 um channel
# stay 14 um long after snapping to sites
export MACRO_ROWS_HALO_X = 0.45
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL          = $(PST_ROOT)/flow/pdn.tcl

# Remove the synthesis buffers only; setup repair at the floorplan, on
# ideal wires, gained little and took minutes
export REMOVE_ABC_BUFFERS = 1

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PST_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PST_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PST_ROOT)/flow/detail_place.tcl
# Standard cells fill about 41% of the core outside the macros; a target
# density of 0.60 keeps each unit compact and leaves routing space between.
export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The tree builder starts at the clk_dsp mux, moved to the south-centre
# port; the SRAMs are taken off before it and hung on the root gates' nets
# after it. Timing is repaired in the hook, on the SDC sourced again with
# the tree built, because the port budgets follow the tree.
export PRE_CTS_TCL      = $(PST_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL     = $(PST_ROOT)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Copies of the large root gates, each for the registers of one region,
# so that no gate drives more than three tree levels
export PST_ROOT_GATE_COPIES = u_cache_gate.u_gate 4 u_stokes_gate.u_gate 4 \
                              u_loop_gate.u_gate 4
# Scheduled SRAM clock offsets against the mean register arrival (ps),
# kept in the specification's clock schedule table
export PST_CACHE_CLOCK_OFFSET = -100
export PST_TBUF_CLOCK_OFFSET = -60
# Clusters of up to 30 registers within 60 um take one tree level off the
# default clustering, and BUFx24 at the root drives the long run from the mux.
# Dummy loads are left out: about 440 cells, 15 of them on always-on nets.
# The builder takes SLVT buffers from the start, so that it sizes and
# balances the tree with the delays it ends with; before, it built with LVT
# buffers that the hook then swapped to SLVT.
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                          -dont_use_dummy_load \
                          -root_buf BUFx24_ASAP7_75t_SL \
                          -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The tree builder's delay buffers each take the first of these cells,
# smallest first, that keeps the clock arrival at their loads' outputs
# within 2 ps.
export PST_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL \
                               BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL \
                               BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL \
                               BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL \
                               BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PST_CLOCK_DELAY_TOLERANCE = 2
# and that keeps the slew at their loads within this many ps at the slow
# corner on placement parasitics (sign-off's clock slew limit is 60 ps)
export PST_CLOCK_DELAY_SLEW = 45
# Gate balancing (flow/clock_balance.tcl), on placement parasitics after the
# tree and on global-route parasitics before route repair. Gates whose latest
# register lies within PST_CLOCK_PULL ps of the latest of all try these
# sizes; gates whose earliest register lies more than the window before the
# latest get a BUFx2 ahead of their clock pin. Run 29 met the 80 ps skew
# limit at 72.5 ps with a 72 ps window on the routed extraction; 75 ps
# leaves 5 ps for the change from these parasitics to the routed ones.
export PST_CLOCK_PULL = 15
export PST_CLOCK_GATE_SIZES = x1 x2 x3 x4 x5
export PST_CLOCK_SKEW_BUFFER = BUFx2_ASAP7_75t_L
export PST_CLOCK_SKEW_WINDOW = 75
export PST_ROUTE_SKEW_WINDOW = 75
# SRAM clock pins more than 140 ps ahead of the mean register latency get
# BUFx2 delay buffers at global route, counted at 15 ps each to bring them
# to 130 ps ahead. With their wires they came to about 38 ps each on run 26.
export PST_CLOCK_OFFSET_LIMIT = 140
export PST_CLOCK_OFFSET_FLOOR = 130
export PST_CLOCK_OFFSET_STEP = 15
export PST_CLOCK_OFFSET_BUFFER = BUFx2_ASAP7_75t_L

# Global route
# Timing is repaired in the hook, with bounded setup effort. A setup
# iteration costs about 10 s with incremental routing (run 17).
export PRE_GLOBAL_ROUTE_TCL = $(PST_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PST_ROOT)/flow/route_repair.tcl
# Resistance-aware layer assignment puts long and critical nets on M4 to M7.
# On M2 and M3 alone, run 18 read -218.9 ps setup and -175.7 ps hold (FF)
# before repair; with it, the same tree read -44.7 ps and -5.9 ps.
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 1
# Setup is repaired 10 ps above zero and hold 15 ps above zero, because run
# 24's routed extraction read setup 21.7 ps below its global route; what
# the margin leaves is met on the route by threshold swaps, which need no
# new route. The effort stays bounded: run 24's repair stalled at -18.8 ps
# on one loop path for its last 130 iterations, about 10 s each.
export PST_ROUTE_SETUP_MARGIN = 10
export PST_ROUTE_HOLD_MARGIN = 15
export PST_ROUTE_REPAIR_TNS = 30
export PST_ROUTE_REPAIR_ITERATIONS = 150
# Hold repair at global route and in the ECO runs in rounds of this many
# passes and stops after a round that gains nothing (flow/hold_repair.tcl);
# one pass repairs every endpoint under the margin (run 30's global route:
# 2,024 endpoints in 2,060 iterations of one call).
export PST_HOLD_ROUND_PASSES = 100
export PST_HOLD_MAX_ROUNDS = 40

# Residual timing ECO on the routed database (flow/eco_extract.tcl,
# flow/eco.tcl, then flow/eco_route.tcl, make eco)
# Setup below a 5 ps margin is repaired by threshold swaps, which need no
# route, then by sizing; capacitance and slew with a 5% margin; hold below
# zero only, since every hold buffer needs a new route and the global-route
# repair already kept 15 ps; run 27's sign-off read hold as the flow's
# extraction did (+1.6 ps). The route step routes only the nets of the cells
# that the ECO added, resized or moved, and none if there are none.
export PST_ECO_SETUP_MARGIN = 5
export PST_ECO_HOLD_MARGIN = 0
# Hold misses after the route are repaired first by slower thresholds, which
# keep the wires: each path is lifted to 3 ps, through cells whose outputs
# have 30 ps of setup slack to spare
export PST_ECO_HOLD_SWAP_TARGET = 3
export PST_ECO_HOLD_SWAP_SETUP = 30
# Inputs still under PST_ECO_HOLD_SWAP_TARGET after the ECO route and its
# trim get one hold buffer each, of the kind the flow's hold repair uses,
# where setup keeps PST_ECO_HOLD_SWAP_SETUP ps (flow/eco_hold.tcl)
export PST_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export PST_ECO_CAP_MARGIN = 5
export PST_ECO_SLEW_MARGIN = 5
export PST_ECO_ITERATIONS = 100
# Registers whose clock slew on the routed extraction exceeds 55 ps at the
# slow corner get a buffer of their own, of the tree builder's smallest
# size, if they lie within 60 um of each other (flow/eco_clock.tcl). It is
# driven by the net above their leaf buffer (parent), a sibling of that
# buffer, so that their clock stays within the tree's skew.
export PST_ECO_CLOCK_DRIVER = parent
export PST_ECO_CLOCK_SLEW = 55
export PST_ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export PST_ECO_CLOCK_SPAN = 60
# The ECO route keeps every wire it is given and routes the nets without
# one, but each of its passes visits every region of the die (26 min at 14
# threads). On run 35's database, with three clock nets to route, its first
# pass read 673 markers and its second 661 at 90% of the way, so it stops
# after its second pass (-droute_end_iter 1 runs passes 0 and 1). Sign-off's
# routing check runs the router's checker afresh on the final database and
# judges the markers left.
export PST_ECO_ROUTE_END_ITER = 1

# Run
# The metrics reports trace the clock muxes without end, so timing is
# reported by flow/report_timing.tcl instead.
export SKIP_REPORT_METRICS = 1

# Pin the thread count so that runs repeat
# A release run has the machine to itself (15 cores, 47 GiB). Detailed
# routing took 1 h 30 min at 14 threads against 3 h 0 min at 8 (runs 30 and
# 24), and its memory grows with the routed share of the die, not with the
# threads: 22.2 and 22.8 GB at a fifth of the first pass with 8 and 12
# threads, 45.97 GB at the peak with 14 (run 30, 42.2 GiB with 8 on run 24).
export NUM_CORES        = 14
