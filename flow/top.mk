# Top level flow targets, included by the root Makefile
TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_ENTRIES ?= 4096
TOP_WORK ?= $(TOP_HOME)/build/topflow
# Runs 5 and 6 were routed on 12 threads; the router's result depends on the count.
TOP_THREADS ?= 12
TOP_VARIANT = entries$(TOP_ENTRIES)
TOP_CONFIG = $(TOP_HOME)/flow/top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/gsu_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/gsu_top/$(TOP_VARIANT)
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/gsu_top/$(TOP_VARIANT)
TOP_VIEWS = $(TOP_WORK)/bank/$(TOP_VARIANT)
TOP_PLAN_DIR = $(TOP_WORK)/plan/$(TOP_VARIANT)

# Same cell choice as the bank. The platform sets DONT_USE_CELLS itself, so
# ours goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	TOP_WORK=$(TOP_WORK) \
	TOP_ENTRIES=$(TOP_ENTRIES) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# bank views
# The top reads the bank's committed hand-off views (views/gsu_bank), which
# sign-off's rebuilt check holds equal to the views that make bank-views
# builds from the routed bank (flow/handoff.mk). The top therefore does not
# wait for the bank's flow up to its detailed route; its ECO stage (the
# budget check's flat sessions) and its GDS merge read the routed bank.
TOP_BANK_VIEW_FILES = gsu_bank.lef gsu_bank_slow.lib gsu_bank_fast.lib gsu_bank_typical.lib

$(addprefix $(TOP_VIEWS)/,$(TOP_BANK_VIEW_FILES)): $(TOP_VIEWS)/%: | $(TOP_HOME)/views/gsu_bank/%
	mkdir -p $(dir $@)
	cp $(TOP_HOME)/views/gsu_bank/$* $@

bank-abstract: $(addprefix $(TOP_VIEWS)/,$(TOP_BANK_VIEW_FILES))

# ORFS and make compare dates, and a fresh checkout has new ones. The stages
# up to the detailed route keep a digest of their inputs' contents and are
# removed when it changes; the ECO and touch-up stages keep their own
# (top-eco, top-touch). What is kept then gets new dates in its old order.
TOP_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(TOP_WORK)/$(kind)/asap7/gsu_top/$(TOP_VARIANT))
TOP_ECO_ONLY = eco.tcl eco_before.tcl eco_touch.tcl bank_arrivals.py hold_report.tcl image.py report.tcl \
	sources.tcl ir_estimate.tcl
TOP_FLOW_INPUTS = $(sort $(wildcard $(TOP_HOME)/rtl/*.v $(TOP_HOME)/rtl/*.vh)) \
	$(TOP_HOME)/constraints/gsu_top.sdc $(addprefix $(TOP_HOME)/views/gsu_bank/,$(TOP_BANK_VIEW_FILES)) \
	$(filter-out $(addprefix $(TOP_HOME)/flow/top/,$(TOP_ECO_ONLY) config.mk), \
		$(sort $(wildcard $(TOP_HOME)/flow/top/*.tcl $(TOP_HOME)/flow/top/*.py))) \
	$(addprefix $(TOP_HOME)/flow/scripts/,bank_scan.tcl cts_repair.tcl)
# config.mk without the ECO and touch-up stages' settings, and the settings
# that come from the command line
TOP_FLOW_SETTINGS = $(shell grep -v "^export \(TOP_ECO_\|TOUCH_\|ECO_ROUTE_\)" $(TOP_CONFIG) | sha1sum) \
	$(TOP_DONT_USE) $(TOP_THREADS) $(TOP_ENTRIES) $(TOP_GRT_ADJUST) $(PLACE_DENSITY) $(TOP_CLOCK_PAD_BANKS)

top-hooks:
	@$(TOP_HOME)/flow/scripts/stamp.sh $(TOP_RESULTS) flow "$(TOP_FLOW_SETTINGS)" $(TOP_FLOW_INPUTS) -- \
		$(foreach dir,$(TOP_VARIANT_DIRS),'$(dir)/*') '$(TOP_VIEWS)/*' '$(TOP_PLAN_DIR)/*'
	@$(TOP_HOME)/flow/scripts/refresh.sh $(TOP_VARIANT_DIRS) $(TOP_PLAN_DIR)

# floorplan plan from the bank outline
# Order-only: the top's digest removes the plan when plan.py or the views change.
$(TOP_PLAN_DIR)/plan.mk: | $(TOP_VIEWS)/gsu_bank.lef $(TOP_HOME)/flow/top/plan.py
	python3 $(TOP_HOME)/flow/top/plan.py --bank-lef $(TOP_VIEWS)/gsu_bank.lef \
		--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		--cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
		--out $(TOP_PLAN_DIR)

top-plan: $(TOP_PLAN_DIR)/plan.mk

# flow stages
top-synth: top-hooks
	$(MAKE) --no-print-directory bank-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(MAKE) --no-print-directory top-plan
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) vars

# the legalized placement, which top-check and top-ir read
top-legal: top-place
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-touch
	$(TOP_ORFS) finish
	$(TOP_HOME)/flow/scripts/check_merge.sh $(TOP_WORK)/logs/asap7/gsu_top/$(TOP_VARIANT)/6_1_merge.log

# The legalized placement is held to the floorplan: top run 6's global
# placement left 11 station registers in the notch, which legalization
# moved out.
top-check: top-legal
	openroad -python -no_splash -exit -threads $(TOP_THREADS) \
		$(TOP_HOME)/tests/checks/check_top_floorplan.py \
		$(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/report.tcl RUN_LOG_NAME_STEM=top_report \
		REPORT_DB=$(TOP_RESULTS)/3_3_place_gp.odb REPORT_DIR=$(TOP_WORK)/report/$(TOP_VARIANT)
	$(PYTHON_EXE) $(TOP_HOME)/flow/top/image.py --shapes $(TOP_WORK)/report/$(TOP_VARIANT)/shapes.txt \
		--out $(TOP_WORK)/gsu_top_place.png

# IR drop of the placed top, from the sign-off sources and the bank's
# sign-off power (flow/top/ir_estimate.tcl)
TOP_IR_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_IR_SOURCES ?= $(TOP_HOME)/signoff/gsu_top.sources.toml
TOP_IR_BANK_MW ?= $(shell awk -F, '$$1 == "gsu_bank" && $$2 == "power_mw" {print $$3}' $(TOP_HOME)/runs/signoff.csv)

top-ir: top-legal
	test -n "$(TOP_IR_BANK_MW)"
	mkdir -p $(TOP_WORK)/ir/$(TOP_VARIANT)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/ir_estimate.tcl RUN_LOG_NAME_STEM=top_ir \
		IR_DB=$(TOP_IR_DB) IR_SOURCES=$(TOP_IR_SOURCES) IR_BANK_MW=$(TOP_IR_BANK_MW) \
		IR_SDC=$(TOP_HOME)/constraints/gsu_top.sdc IR_SUPPLY=0.7 IR_LIMIT_PCT=2.0 \
		IR_OUT=$(TOP_WORK)/ir/$(TOP_VARIANT)

top-sources:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/sources.tcl RUN_LOG_NAME_STEM=top_sources \
		SOURCES_DB=$(TOP_RESULTS)/2_floorplan.odb SOURCES_OUT=$(TOP_WORK)/gsu_top.sources.toml

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_OBJECTS) $(TOP_REPORTS) \
		$(TOP_WORK)/logs/asap7/gsu_top/$(TOP_VARIANT) $(TOP_PLAN_DIR)

# ECO on the routed top
# Hold on extracted parasitics, gradient pins off the straps, and the nets
# with a violation routed again (flow/top/eco.tcl). It starts from the
# router's own database each time and writes 5_route.odb, which the finish
# stage then reads.
TOP_ECO_DONE = $(TOP_RESULTS)/5_4_eco.done

# The routed wires are extracted in a session of their own, since
# extract_parasitics drops the router's patch shapes from the wires that
# the ECO keeps. The budget check's flat sessions on that extraction give
# each bank's register clock arrival, which the hold repair counts the
# bank pins' budgets from (budget_arcs.tcl); its misses (exit 1) are what
# the ECO repairs.
TOP_ECO_BUDGETS = $(TOP_OBJECTS)/eco_budgets

$(TOP_ECO_DONE): $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/eco_before.tcl RUN_LOG_NAME_STEM=5_4_eco_before
	$(TOP_HOME)/tests/budgets/run.sh --top-netlist $(TOP_OBJECTS)/5_eco_before.v \
		--top-spef $(TOP_OBJECTS)/5_eco_before.spef --modes func --out $(TOP_ECO_BUDGETS); \
		test $$? -le 1
	python3 $(TOP_HOME)/flow/top/bank_arrivals.py $(TOP_ECO_BUDGETS)/result.json > $(TOP_OBJECTS)/bank_arrivals.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp -a $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	touch $@

# Touch-up ECO (flow/top/eco_touch.tcl): the rail stacks' V2 to V4 cut to
# two cuts (TOUCH_STACK_CUTS), a buffer halfway along each wire whose end
# is over the slew limit on the ECO stage's extraction, hold buffers to the
# bank budgets, and a detailed route of the nets that the ECO stage's last
# routing report names (TOUCH_DRC) and of the nets the buffers cut, with
# every other wire kept. It reads 5_4_eco.odb and writes 5_route.odb, which
# the finish stage reads. With the stacks at full width, routing the
# report's nets again, or moving hold buffers off the stacks
# (TOUCH_SPREAD_BOX), ended with more violations (runs/top-route-07.rst):
# the stacks' seven-cut rows close every M3 track under a strap
# (runs/signoff-02.rst). Those nets take up to eight iterations
# (TOUCH_ROUTE_END_ITERATION in config.mk).
TOP_TOUCH_DONE = $(TOP_RESULTS)/5_5_touch.done

$(TOP_TOUCH_DONE): $(TOP_ECO_DONE)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOME)/flow/top/eco_touch.tcl RUN_LOG_NAME_STEM=5_5_touch \
		TOUCH_SPEF=$(TOP_OBJECTS)/5_eco_after.spef
	touch $@

# The ECO runs again when its scripts' contents change, not their dates.
top-eco: top-route
	@$(TOP_HOME)/flow/scripts/stamp.sh $(TOP_RESULTS) eco "$(shell grep "^export \(TOP_ECO_\|ECO_ROUTE_\)" $(TOP_CONFIG))" \
		$(addprefix $(TOP_HOME)/flow/top/,eco.tcl eco_before.tcl pin_clear.tcl dpl_reach.tcl budget_arcs.tcl bank_arrivals.py) \
		$(TOP_HOME)/constraints/gsu_bank.sdc $(TOP_HOME)/flow/scripts/eco_route.tcl -- \
		'$(TOP_RESULTS)/5_4_eco.done' '$(TOP_RESULTS)/5_route.odb' '$(TOP_RESULTS)/6_*'
	$(MAKE) --no-print-directory $(TOP_ECO_DONE)

# The touch-up runs again when its scripts' contents change.
top-touch: top-eco
	@$(TOP_HOME)/flow/scripts/stamp.sh $(TOP_RESULTS) touch "$(shell grep "^export TOUCH_" $(TOP_CONFIG))" \
		$(addprefix $(TOP_HOME)/flow/top/,eco_touch.tcl dpl_reach.tcl budget_arcs.tcl) \
		$(addprefix $(TOP_HOME)/flow/scripts/,hold_buffers.tcl eco_route.tcl) -- \
		'$(TOP_RESULTS)/5_5_touch.done' '$(TOP_RESULTS)/6_*'
	$(MAKE) --no-print-directory $(TOP_TOUCH_DONE)
