# ORFS configuration of the bank partition gsu_bank
BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BANK_ROOT
BANK_ENTRIES ?= 4096

export PLATFORM = asap7
export DESIGN_NAME = gsu_bank
export DESIGN_NICKNAME = gsu_bank
export FLOW_VARIANT = entries$(BANK_ENTRIES)
export NUM_CORES ?= 8

# sources
export VERILOG_FILES = $(BANK_ROOT)/rtl/gsu_bank.v \
                       $(wildcard $(BANK_ROOT)/rtl/gsu_bank_*.v) \
                       $(BANK_ROOT)/rtl/gsu_weight.v \
                       $(BANK_ROOT)/rtl/gsu_lzc16.v \
                       $(wildcard $(BANK_ROOT)/rtl/gsu_fp16_*.v) \
                       $(BANK_ROOT)/rtl/gsu_sram.v \
                       $(BANK_ROOT)/rtl/gsu_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(BANK_ROOT)/rtl
export VERILOG_DEFINES = -DGSU_ENTRIES=$(BANK_ENTRIES)
export SDC_FILE = $(BANK_ROOT)/constraints/gsu_bank.sdc

# register files
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# synthesis
# With SLVT in the list the mapper gave it a third of the cells, over the
# 28% allowed, so we map to LVT and RVT. LVT comes first for the flops and
# clock buffers.
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
# Booth multipliers: the weight's 25 x 13 product missed by 61 ps at
# global placement with the plain array.
export SYNTH_ARGS = -noabc -booth
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export BANK_UTILIZATION = 53
export BANK_ASPECT = 2.0
export BANK_BAND_MIN = 10
export PRE_FLOORPLAN_TCL = $(BANK_ROOT)/flow/scripts/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_ROOT)/flow/scripts/bank_scan.tcl
export MACRO_PLACEMENT_TCL = $(BANK_ROOT)/flow/scripts/bank_macros.tcl
export PRE_TAPCELL_TCL = $(BANK_ROOT)/flow/scripts/bank_rows.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_ROOT)/flow/scripts/bank_pdn.tcl
export POST_PDN_TCL = $(BANK_ROOT)/flow/scripts/bank_pins.tcl
export FASTROUTE_TCL = $(BANK_ROOT)/flow/scripts/bank_fastroute.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(BANK_ROOT)/flow/scripts/bank_scan_chain.tcl
export PRE_RESIZE_TCL = $(BANK_ROOT)/flow/scripts/bank_ft_buffers.tcl

# repair
# Routing took 22 ps from the weight product's paths that global routing
# had left at +0.2 ps, so every repair keeps a setup margin for it.
export SETUP_SLACK_MARGIN = 30

# clock tree, routing and the rest: flow/bank/backend.mk
include $(BANK_ROOT)/flow/bank/backend.mk
