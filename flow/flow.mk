# Bank partition flow targets, included by the root Makefile
BANK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_ENTRIES ?= 4096
BANK_WORK ?= $(BANK_HOME)/build/bankflow
BANK_THREADS ?= 8
# The ECO and touch-up stages route on more threads (run 8c of
# runs/bank-route-02.rst). The router's result depends on the count: keep both pinned.
BANK_ECO_THREADS ?= 12
BANK_RESULTS = $(BANK_WORK)/results/asap7/gsu_bank/entries$(BANK_ENTRIES)
BANK_SIGNOFF ?= $(firstword $(wildcard $(BANK_HOME)/signoff/gsu_bank.toml) $(BANK_WORK)/gsu_bank.toml)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BANK_HOME)/flow/bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	BANK_ENTRIES=$(BANK_ENTRIES) \
	NUM_CORES=$(BANK_THREADS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)' \
	$(BANK_FLOW_ARGS)

.PHONY: bank-synth bank-floorplan bank-place bank-legal bank-cts bank-route bank-final bank-eco bank-touch bank-check bank-early bank-clean bank-hooks

# ORFS compares dates, and a fresh checkout has new ones. Each group of
# stages keeps a digest of its inputs' contents and is removed when it
# changes; what is kept then gets new dates in its old order (refresh.sh).
BANK_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(BANK_WORK)/$(kind)/asap7/gsu_bank/entries$(BANK_ENTRIES))
BANK_SYNTH_INPUTS = $(sort $(wildcard $(addprefix $(BANK_HOME)/rtl/,gsu_bank.v gsu_bank_*.v gsu_weight.v \
	gsu_lzc16.v gsu_fp16_*.v gsu_sram.v gsu_clock_gate.v *.vh))) \
	$(BANK_HOME)/flow/bank/config.mk $(BANK_HOME)/constraints/gsu_bank.sdc
BANK_FLOORPLAN_INPUTS = $(addprefix $(BANK_HOME)/flow/scripts/,bank_floorplan.tcl \
	bank_scan.tcl bank_macros.tcl bank_rows.tcl bank_pdn.tcl bank_pins.tcl bank_fastroute.tcl)
BANK_PLACE_INPUTS = $(addprefix $(BANK_HOME)/flow/scripts/,bank_scan_chain.tcl bank_ft_buffers.tcl)
BANK_BACKEND_INPUTS = $(BANK_HOME)/flow/bank/backend.mk \
	$(addprefix $(BANK_HOME)/flow/scripts/,bank_cts_pre.tcl bank_cts_post.tcl cts_repair.tcl bank_grt_pre.tcl)
BANK_LATER = $(foreach stage,4 5 6,'$(BANK_RESULTS)/$(stage)_*')

bank-hooks:
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) synth "$(BANK_DONT_USE) $(BANK_FLOW_ARGS)" \
		$(BANK_SYNTH_INPUTS) -- $(foreach dir,$(BANK_VARIANT_DIRS),'$(dir)/*')
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) floorplan "" \
		$(BANK_FLOORPLAN_INPUTS) -- '$(BANK_RESULTS)/2_*' '$(BANK_RESULTS)/3_*' $(BANK_LATER)
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) place "" \
		$(BANK_PLACE_INPUTS) -- '$(BANK_RESULTS)/3_*' $(BANK_LATER)
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) backend "" \
		$(BANK_BACKEND_INPUTS) -- $(BANK_LATER)
	@$(BANK_HOME)/flow/scripts/refresh.sh $(BANK_VARIANT_DIRS)

bank-synth: bank-hooks
	$(BANK_ORFS) synth

bank-floorplan: bank-hooks
	$(BANK_ORFS) floorplan

bank-place: bank-hooks
	$(BANK_ORFS) 3_3_place_gp

bank-cts: bank-hooks
	$(BANK_ORFS) cts

bank-route: bank-hooks
	$(BANK_ORFS) route

bank-final: bank-touch
	$(BANK_ORFS) finish
	$(BANK_HOME)/flow/scripts/check_merge.sh $(BANK_WORK)/logs/asap7/gsu_bank/entries$(BANK_ENTRIES)/6_1_merge.log

# ECO on the routed bank (bank_eco.tcl): slew repair, the scan_out buffer
# and setup repair on extracted parasitics, then a detailed route from the
# global routes (runs/bank-route-01.rst). It starts from the router's own
# database and writes 5_route.odb, which the finish stage reads.
BANK_ECO_DONE = $(BANK_RESULTS)/5_4_eco.done

$(BANK_ECO_DONE): $(BANK_RESULTS)/5_3_fillcell.odb
	$(BANK_ORFS) NUM_CORES=$(BANK_ECO_THREADS) run RUN_SCRIPT=$(BANK_HOME)/flow/scripts/bank_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_ROUTE_END_ITERATION=64
	cp -a $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_4_eco.odb
	touch $@

bank-eco: bank-route
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) eco "" \
		$(BANK_HOME)/flow/scripts/bank_eco.tcl $(BANK_HOME)/flow/scripts/eco_route.tcl -- '$(BANK_RESULTS)/5_4_eco.done' \
		'$(BANK_RESULTS)/5_route.odb' '$(BANK_RESULTS)/6_*'
	$(MAKE) --no-print-directory $(BANK_ECO_DONE)

# The legalized placement, which bank-check reads: global placement still
# leaves cells on the macros and in their halos.
bank-legal: bank-place
	$(BANK_ORFS) place

bank-check: bank-legal
	$(BANK_ORFS) vars
	BANK_ODB=$(BANK_RESULTS)/3_place.odb \
	BANK_VARS=$(BANK_WORK)/objects/asap7/gsu_bank/entries$(BANK_ENTRIES)/vars.tcl \
	openroad -no_init -no_splash -exit -threads 4 $(BANK_HOME)/tests/checks/check_floorplan.tcl

bank-early: bank-place
	cd $(BANK_HOME) && signoff run $(BANK_SIGNOFF) --early $(BANK_RESULTS)/3_3_place_gp.odb

bank-clean:
	rm -rf $(BANK_WORK)/results/asap7/gsu_bank/entries$(BANK_ENTRIES) \
		$(BANK_WORK)/objects/asap7/gsu_bank/entries$(BANK_ENTRIES) \
		$(BANK_WORK)/logs/asap7/gsu_bank/entries$(BANK_ENTRIES) \
		$(BANK_WORK)/reports/asap7/gsu_bank/entries$(BANK_ENTRIES)

# Touch-up ECO (bank_touch.tcl): hold on the ECO stage's extraction, with
# only the nets that its buffers cut routed again. It reads 5_4_eco.odb and
# writes 5_route.odb, which the finish stage reads.
BANK_TOUCH_DONE = $(BANK_RESULTS)/5_5_touch.done

$(BANK_TOUCH_DONE): $(BANK_ECO_DONE)
	$(BANK_ORFS) NUM_CORES=$(BANK_ECO_THREADS) run RUN_SCRIPT=$(BANK_HOME)/flow/scripts/bank_touch.tcl RUN_LOG_NAME_STEM=5_5_touch \
		ECO_ROUTE_END_ITERATION=64 BANK_TOUCH_BUFFER=BUFx2_ASAP7_75t_R BANK_TOUCH_HOLD_MARGIN=2
	touch $@

bank-touch: bank-eco
	@$(BANK_HOME)/flow/scripts/stamp.sh $(BANK_RESULTS) touch "BUFx2_ASAP7_75t_R 2" \
		$(BANK_HOME)/flow/scripts/bank_touch.tcl $(BANK_HOME)/flow/scripts/hold_buffers.tcl $(BANK_HOME)/flow/scripts/eco_route.tcl -- \
		'$(BANK_RESULTS)/5_5_touch.done' '$(BANK_RESULTS)/6_*'
	$(MAKE) --no-print-directory $(BANK_TOUCH_DONE)
