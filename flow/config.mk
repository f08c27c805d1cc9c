# ============================================================================
# config.mk : OpenROAD flow settings for txarb
# ============================================================================

export TXARB_ROOT             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME            = txarb
export PLATFORM               = asap7
export PLATFORM_DIR           = $(TXARB_ROOT)/build/platform/asap7_m7
export VERILOG_FILES          ?= $(sort $(wildcard $(TXARB_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(TXARB_ROOT)/flow/txarb.sdc
export TXARB_SDC              = $(TXARB_ROOT)/flow/txarb.sdc

# Macros, from the platform's abstract views
TXARB_MACROS                  = fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS        = $(foreach macro,$(TXARB_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(TXARB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY        = fake.*

# Libraries and corners. The first threshold voltage named gives the flops,
# ties and clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map puts carry chains on FAx1 and HAxp5, slow cells at this
# clock, so adders are left to the final ABC run. Yosys's own early ABC pass
# is skipped. ABC's speed script stays: on the first full netlist it left
# -263 ps before repair at the floorplan, the area script -376 ps, at the
# same area.
export SYNTH_SCRIPT           = $(TXARB_ROOT)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Floorplan, macros and power grid
# ----------------------------------------------------------------------------
# Fixed outline, from the synthesis of the frozen RTL: 13,752 um2 of standard
# cells and 16,621 um2 of macros at 52% need a core of 58,409 um2. A 4:1 die
# with 2 um margins is then 493.4 x 123.3 um; the core is rounded to whole
# rows (441 of 0.27 um) and sites (9,064 of 0.054 um), which gives a die of
# 493.56 x 123.39 um (60,900 um2) and 52.1% at the floorplan.
export DIE_AREA               = 0 0 493.56 123.39
export CORE_AREA              = 2.052 2.16 491.508 121.23

# The stock floorplan step repairs setup on the unplaced netlist. On the first
# full netlist that took 11 of the 33 minutes to global placement, and after
# placement WNS was -632 ps with it and -607 ps without (TNS -1598 and
# -2044 ns). The floorplan therefore only strips the synthesis buffers, which
# keeps CI near its 20 minutes; setup is repaired after the clock tree.
export REMOVE_ABC_BUFFERS     = 1
# The stock metrics report at the end of each stage took about five minutes
# at this size; timing is reported by the project's own scripts instead.
export SKIP_REPORT_METRICS    = 1
export POST_FLOORPLAN_TCL     = $(TXARB_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(TXARB_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL   = $(TXARB_ROOT)/flow/channel_blockages.tcl
export MACRO_ROWS_HALO_X      = 1
export MACRO_ROWS_HALO_Y      = 1
export PDN_TCL                = $(TXARB_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# floorplan.tcl fixes every macro. The stock step then still runs
# rtl_macro_placer, which finds nothing to place, but whose fit check refuses
# this core at the placement density (MPL-0065), so it gets a nominal target.
export RTLMP_ARGS             = -halo_width 1 -halo_height 1 -target_util 0.95

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Movable cells take about 42% of the core left beside the macros. At a target
# density of 0.62 they packed into the west half: the global placement of run
# full4 ended with a routing overflow of 1,517 and a weighted congestion of
# 1.68, and 11,400 of the 16,781 router markers of run full2 lay between x 100
# and 225 um, in that packed logic, while rows further west and north-east
# stayed nearly empty. 0.50 spreads the cells over those rows.
export PLACE_DENSITY          = 0.50
# Output registers are moved to their pins after global placement, and the
# scan chains are then stitched by location.
export POST_GLOBAL_PLACE_TCL  = $(TXARB_ROOT)/flow/post_global_place.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_tree.tcl holds the macro clock pins off core_clk and sets the tree
# builder's options; post_cts.tcl joins the macro clocks, reorders the scan
# chains by clock leaf, re-reads the constraints with the tree and repairs
# setup and hold. The stock repair after the tree would run
# before the port delays follow the tree, so it is skipped.
export PRE_CTS_TCL            = $(TXARB_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL           = $(TXARB_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Register leaves of at most 12 sinks within 25 um, and gated branches
# balanced level by level against the free ones.
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25
export CTS_BALANCE_LEVELS     = 1
# Setup met with 10 ps after the tree of run full2 and then missed on 4,378
# endpoints with the global route's parasitics, so the tree repair keeps more.
export SETUP_SLACK_MARGIN     = 25
# A 15 ps hold margin put 12,860 endpoints, most of them scan inputs, under
# repair after the tree of the first full pass. 5 ps covers the step from the
# flow's estimate to extraction.
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The stock repair with global-route parasitics ran 25 minutes for 420 of
# 3,810 hold endpoints in run full2, so it is skipped. global_route_repair.tcl
# repairs slew, load and setup on the global routes instead, and hold is left
# to the tree's repair and the routed ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# The global route of run final1 swung between 175 and 8,194 overflows over
# 30 passes and began a second round, so it may end with overflow left over
# and hand that to the detailed router, which clears it by detours
# (global_route_layers.tcl also sets the layer capacity).
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL   = $(TXARB_ROOT)/flow/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TXARB_ROOT)/flow/global_route_repair.tcl
# Detailed routing: run final1 went from 103,405 markers after the first pass
# to 48 after the twelfth, in 57 minutes. Run final4 went from 107,517 to
# 1,003 in six passes (about 45 minutes), and then its passes took 4 to 21
# minutes each, growing, on a few threads, for 20 to 110 markers a pass (605
# after the fifteenth). The router is stopped after pass 6 (passes 0 to 6, 977
# markers and about 55 minutes in final4's resumed stage); the markers left
# are reported by sign-off, and their places are the input to the next
# floorplan and placement fixes. Run final7's passes 4 to 6 took 4, 3 and
# 3 minutes for 1,144, 884 and 730 markers, nearly all of them at the
# register-file pair that the floorplan's column gap now opens, so the router
# may go on to pass 10. Run final10's passes 5 to 10 still took its markers
# from 309 to 240, 203, 162, 108 and 103, in 4 to 8 minutes each, so the
# router may go on to pass 14 (it stops earlier once no marker is left).
# Run mend3 still took its markers from 101 to 87, 72 and 29 in passes 10 to
# 13, all of them in one pin-access window, so the router may go on to pass 20.
export DETAILED_ROUTE_END_ITERATION = 20
# Markers left after the last pass are rerouted once or twice with their
# neighbourhood (route_repair.tcl).
export POST_DETAIL_ROUTE_TCL  = $(TXARB_ROOT)/flow/route_repair.tcl
# The routed block's last setup, slew and hold misses are repaired before the
# fill step by threshold-voltage swaps only (vt_eco.tcl), which change no
# wire. On run final7's route, with the flow's own extraction, 1,240 setup
# swaps took the slow corner from -58.1 ps on 612 endpoints to +3.3 ps, and
# 705 hold swaps (logic cells and launching flops made slower) took hold at
# the fast corner from -7.8 ps to -0.3 ps and at the slow corner from -2.0
# to +10.7 ps, in 204 s. The swaps are picked in a child session, since
# extraction drops the router's patch wires (run final7 lost all of them: 0
# patch rectangles in its final DEF, final4 211,593).
export PRE_FILLCELL_TCL       = $(TXARB_ROOT)/flow/vt_eco.tcl
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10
# Critical nets go to the upper layers, whose resistance is a third to a
# half of M2's.
export ENABLE_RESISTANCE_AWARE = 1
# Clock nets share the signal layers. A non-default rule of double width and
# spacing on M6 and M7 for every clock net raised the global route's
# overflow after five passes from 6,788 to 59,051 (runs placeB3 and placeB),
# and a layer range of their own changed nothing, so neither is used. The
# clock split keeps each leaf within 50 um instead.
