# ORFS configuration of the top level gsu_top
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_ENTRIES ?= 4096
TOP_WORK ?= $(TOP_ROOT)/build/topflow
export TOP_ROOT

export PLATFORM = asap7
export DESIGN_NAME = gsu_top
export DESIGN_NICKNAME = gsu_top
export FLOW_VARIANT = entries$(TOP_ENTRIES)
export NUM_CORES ?= 4

# sources
# The bank is a hardened block: its Liberty view stands for gsu_bank, and
# the RTL below it is never elaborated here.
export VERILOG_FILES = $(filter-out $(TOP_ROOT)/rtl/gsu_bank.v,$(sort $(wildcard $(TOP_ROOT)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(TOP_ROOT)/rtl
export VERILOG_DEFINES = -DGSU_ENTRIES=$(TOP_ENTRIES)
export SYNTH_BLACKBOXES = gsu_bank

# The shared SDC, or a local one where it is missing
export TOP_SDC ?= $(firstword $(wildcard $(TOP_ROOT)/constraints/gsu_top.sdc) $(TOP_WORK)/gsu_top.sdc)
export SDC_FILE = $(TOP_SDC)

# bank views
export TOP_BANK_VIEWS = $(TOP_WORK)/bank/$(FLOW_VARIANT)
export TOP_BANK_LEF = $(TOP_BANK_VIEWS)/gsu_bank.lef
export TOP_BANK_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_VIEWS)/gsu_bank_slow.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/gsu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/gsu_bank_fast.lib

# synthesis, as for the bank
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export TOP_PLAN = $(TOP_WORK)/plan/$(FLOW_VARIANT)
-include $(TOP_PLAN)/plan.mk
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/macros.tcl
export TOP_ROW_HALO = 1.08
export MACRO_PLACE_HALO = $(TOP_ROW_HALO) $(TOP_ROW_HALO)
export MACRO_ROWS_HALO_X = $(TOP_ROW_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_ROW_HALO)
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/top/pdn_pins.tcl

# placement
export PLACE_DENSITY ?= 0.60
# With the fences and a sparse L the placer diverged at the default step
# (GPL-0307 without IOs, GPL-0998 with them). A smaller step converges in
# every region.
export MAX_PLACE_STEP_COEF = 1.02
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.02
# The L is 12% full, so congestion is no concern yet. In routability mode
# the placer kept re-inflating the cells and stopped unconverged after
# 31 minutes (overflow 0.19); without it, it converges in 8.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/top/fences.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/io.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/post_place.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# Repair puts buffers on long nets over the banks; the legalizer needs the
# reach to carry them to a channel (see dpl_reach.tcl).
export DETAIL_PLACEMENT_ARGS = -max_displacement {160 80}
# Cells that repair put inside a fence join it before legalization.
export PRE_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/top/dpl_reach.tcl

# clock tree
# As in the bank, the SDC is read again after the tree, since the ports'
# budgets follow it.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC = $(TOP_SDC)
export CTS_BUF_DISTANCE = 60
# clock plan (clock_plan.tcl): branch buffers as the tree's, pads before
# the bank pins
export TOP_CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_L
export TOP_CLOCK_PAD_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_CLOCK_PLAN_LAYER = M7
export TOP_CLOCK_PAD_BANKS ?= 1
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/grt_pre.tcl
# Capacity held back on M2 to M7 by the global router (grt_pre.tcl, eco.tcl).
# At 0.15 the rebuilt top kept one overflow at the foot of the west spine,
# beside u_bank_v0's south-east corner, where the west arm's buses turn up
# the spine, and the incremental route after the timing repair stopped
# (GRT-0232). At 0.10 it routed with none after 22 iterations and passed
# both incremental routes; M2 to M7 are 8.4% used (runs/top-route-05.rst).
export TOP_GRT_ADJUST ?= 0.10
# Global routing leaves its last few overflows to detailed routing; the
# hook after it judges what is left (grt_post.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/top/drt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Detailed routing reached 57 violations in its fifth iteration and kept
# them: shorts between gradient pins and the power grid's vias at the
# notch's edge, which no route can move (runs/top-route-02.rst). Later
# iterations take two minutes each, so it stops at the eighth.
export DETAILED_ROUTE_END_ITERATION = 8
# The ECO stage (eco.tcl) routes the top again with the pins clear of the
# straps, so its router gets twice the iterations.
export ECO_ROUTE_END_ITERATION = 16
# The ECO stage routes again only the nets it changed, on top of every other
# wire; its full route of every signal net took 3 h 16 min on 12 threads on
# run 5, nearly twice the flow's own detailed route (runs/top-route-09.rst).
export TOP_ECO_REROUTE ?= changed
export TOP_ECO_SPEF = $(OBJECTS_DIR)/5_eco_before.spef
export TOP_ECO_ARRIVALS = $(OBJECTS_DIR)/bank_arrivals.tcl
# The touch-up ECO stage (eco_touch.tcl) routes again the nets its slew
# buffers cut. The router still visits the whole top in its first two
# iterations and disturbs the elbow's corner; four iterations took it back
# to 16 violations in 41 minutes on 12 threads (runs/top-route-07.rst).
export TOUCH_ROUTE_END_ITERATION = 8
export TOUCH_DRC = $(REPORTS_DIR)/5_eco_drc.rpt
export TOUCH_STACK_CUTS = 2
export TOUCH_BUFFER = BUFx12f_ASAP7_75t_R
# Hold to the bank budgets on the ECO stage's routed wires, as in the
# bank's touch-up: one buffer a round in front of each endpoint short of
# the margin. Each costs about 25 ps of setup at the slow corner.
export TOUCH_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export TOUCH_HOLD_MARGIN = 2
export TOUCH_HOLD_ROUNDS = 6
export TOUCH_UNBUFFER = hold12432 u_reset_sync/hold12433
export TOUCH_CLEAR_LENGTH = 0.4
export TOUCH_SPLIT = u_fifo/place4473

# final
# M8 and M9 carry only the power mesh, and the platform gives them no
# resistance, which stops the final report's IR analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/final_pre.tcl
# The elbow's bottom VSS rail lies on the die's edge with no via to the
# straps, as the bank's did (runs/top-route-01.rst), and the final report's
# own drop analysis would stop there (PSM-0069) before the GDS. It is left
# out here; sign-off's grid and ir checks judge the grid.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export TOP_BANK_GDS ?= $(TOP_ROOT)/build/bankflow/results/asap7/gsu_bank/$(FLOW_VARIANT)/6_final.gds
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
