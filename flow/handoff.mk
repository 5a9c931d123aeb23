# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF ?= $(BANK_HOME)/build/handoff
HANDOFF_BANK = $(HANDOFF)/gsu_bank
HANDOFF_TOP = $(HANDOFF)/gsu_top
TOP_VIEW_LIBS = $(TOP_VIEWS)/gsu_bank_CORNER.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: views bank-views top-views

# Each level in a make of its own, so that the top takes its bank views from
# the routed bank that the make before it built.
views:
	$(MAKE) bank-final
	$(MAKE) top-final
	$(MAKE) bank-views top-views

bank-views: bank-abstract
	mkdir -p $(HANDOFF_BANK)
	for kind in gds v spef; do cp $(BANK_RESULTS)/6_final.$$kind $(HANDOFF_BANK)/gsu_bank.$$kind || exit 1; done
	cp $(BANK_HOME)/constraints/gsu_bank.sdc $(HANDOFF_BANK)/gsu_bank.sdc
	cp $(TOP_VIEWS)/gsu_bank.lef $(TOP_VIEWS)/gsu_bank_slow.lib $(TOP_VIEWS)/gsu_bank_fast.lib \
		$(TOP_VIEWS)/gsu_bank_typical.lib $(HANDOFF_BANK)/

# The top's own views, one corner a session, from its SDC without
# set_driving_cell, as for the bank.
top-views:
	mkdir -p $(HANDOFF_TOP)
	for kind in gds v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(HANDOFF_TOP)/gsu_top.$$kind || exit 1; done
	cp $(BANK_HOME)/constraints/gsu_top.sdc $(HANDOFF_TOP)/gsu_top.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $(BANK_HOME)/constraints/gsu_top.sdc > $(HANDOFF_TOP)/gsu_top_views.sdc
	for corner in slow fast typical; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(BANK_HOME)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=top_views_$$corner \
			VIEW_NAME=gsu_top VIEW_CORNER=$$corner VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_OUT=$(HANDOFF_TOP) \
			VIEW_PIN_LAYER=M9 VIEW_MACRO_LIBS='$(TOP_VIEW_LIBS)' \
			VIEW_SDC=$(HANDOFF_TOP)/gsu_top_views.sdc || exit 1; \
	done
	rm $(HANDOFF_TOP)/gsu_top_views.sdc
