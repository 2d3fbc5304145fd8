# ==============================================================================
# flow.mk : physical design stages through the flow scripts
# ==============================================================================

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME is not set; it must point at the flow scripts' flow folder)
endif

PYTHON      ?= python3
FLOW_WORK   ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_RESULT  = $(FLOW_WORK)/results/ihp-sg13g2/regen/base
FLOW_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

# A checkout gives every input a new date, so the flow's own date rules would
# rebuild all stages. The stamps compare the inputs' content instead, keep the
# results of each unchanged stage and delete those of the first changed stage
# and every later one.
FLOW_STAMP = $(PYTHON) $(CURDIR)/scripts/flow_stamp.py
STAMP_ARGS = --root $(CURDIR) --results $(FLOW_RESULT) --stamps $(FLOW_WORK)/stamps

.PHONY: synth floorplan global_place place cts global_route route finish eco eco_build eco_handover \
        eco_route eco-demo flow_clean

synth:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) synth
	$(FLOW_STAMP) record $(STAMP_ARGS)

floorplan:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) floorplan
	$(FLOW_STAMP) record $(STAMP_ARGS)

global_place:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) $(FLOW_RESULT)/3_3_place_gp.odb
	$(FLOW_STAMP) record $(STAMP_ARGS)

place:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) place
	$(FLOW_STAMP) record $(STAMP_ARGS)

cts:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) cts
	$(FLOW_STAMP) record $(STAMP_ARGS)

global_route:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) $(FLOW_RESULT)/5_1_grt.odb
	$(FLOW_STAMP) record $(STAMP_ARGS)

route:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) route
	$(FLOW_STAMP) record $(STAMP_ARGS)

finish:
	$(FLOW_STAMP) check $(STAMP_ARGS)
	$(FLOW_MAKE) finish
	$(FLOW_STAMP) record $(STAMP_ARGS)

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# The ECO writes the eco variant from the base variant's final database. The
# repair runs one session for each sign-off mode, each reading the database of
# the one before. The next session legalizes the new cells and routes the
# design globally again, and the flow's own detailed-route, fill and finish
# stages complete the variant. The thread counts are pinned, so that runs
# repeat, with six for detailed routing as in the base variant.
ECO_VARIANT   ?= eco
ECO_RESULT     = $(FLOW_WORK)/results/ihp-sg13g2/regen/$(ECO_VARIANT)
ECO_OBJECTS    = $(FLOW_WORK)/objects/ihp-sg13g2/regen/$(ECO_VARIANT)
ECO_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/regen/$(ECO_VARIANT)
ECO_MAKE       = $(FLOW_MAKE) NUM_CORES=4 FLOW_VARIANT=$(ECO_VARIANT)
ECO_BASE_ODB  ?= $(FLOW_RESULT)/6_final.odb
ECO_RUN        = ECO_BASE=$(ECO_BASE_ODB) $(ECO_MAKE) run
ECO_STAMP_ARGS = --root $(CURDIR) --results $(ECO_RESULT) --base $(FLOW_RESULT) \
                 --stamps $(FLOW_WORK)/stamps/eco

# The GDS is written last, so it marks a complete run.
eco:
	$(FLOW_STAMP) check $(ECO_STAMP_ARGS)
	test -f $(ECO_RESULT)/6_final.gds || $(MAKE) --no-print-directory eco_build
	$(FLOW_STAMP) record $(ECO_STAMP_ARGS)

eco_build:
	mkdir -p $(ECO_RESULT) $(ECO_OBJECTS)
	ECO_MODE=func ECO_INPUT=$(FLOW_RESULT)/6_final.odb ECO_OUTPUT=$(ECO_OBJECTS)/eco_func.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func
	ECO_MODE=capture ECO_INPUT=$(ECO_OBJECTS)/eco_func.odb ECO_OUTPUT=$(ECO_OBJECTS)/eco_capture.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_capture
	ECO_MODE=shift ECO_INPUT=$(ECO_OBJECTS)/eco_capture.odb ECO_OUTPUT=$(ECO_OBJECTS)/eco_shift.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	rm -f $(ECO_RESULT)/eco_unchanged
	ECO_INPUT=$(ECO_OBJECTS)/eco_shift.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place
	if test -f $(ECO_RESULT)/eco_unchanged; then $(MAKE) --no-print-directory eco_handover; \
	  else $(MAKE) --no-print-directory eco_route; fi

# A repair that changed nothing hands the base variant's final views over
# unchanged, and the reports show every slack equal.
eco_handover:
	for file in 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.def \
	  6_final.spef 6_final.gds; do cp $(FLOW_RESULT)/$$file $(ECO_RESULT)/$$file || exit 1; done
	for mode in func capture shift; do \
	  ECO_MODE=$$mode $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_report_$$mode || exit 1; \
	done
	cat $(ECO_REPORTS)/eco_timing.rpt

eco_route:
	cp $(FLOW_RESULT)/5_route.sdc $(ECO_RESULT)/5_1_grt.sdc
	ECO_ROUTE_STEP=route $(ECO_MAKE) NUM_CORES=6 RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_route run
	rm -f $(ECO_OBJECTS)/eco_rescue_done
	for round in 1 2 3 4; do \
	  test -f $(ECO_OBJECTS)/eco_rescue_done && break; \
	  ECO_ROUTE_STEP=rescue ECO_ROUTE_ROUND=$$round $(ECO_MAKE) NUM_CORES=6 \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_rescue_$$round run || \
	  { echo "eco_route: round $$round stopped, repeated with 4 threads"; \
	    ECO_ROUTE_STEP=rescue ECO_ROUTE_ROUND=$$round $(ECO_MAKE) NUM_CORES=4 \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_rescue_$${round}_again run; } || exit 1; \
	done
	ECO_BASE=$(ECO_BASE_ODB) ECO_ROUTE_STEP=finish $(ECO_MAKE) NUM_CORES=6 RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_finish run
	$(ECO_MAKE) NUM_CORES=6 do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc
	for mode in func capture shift; do \
	  ECO_MODE=$$mode $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_report_$$mode || exit 1; \
	done
	if test -f $(ECO_OBJECTS)/func/nominal.spef; then \
	  $(PYTHON) flow/eco_compare.py $(ECO_OBJECTS)/func/nominal.spef $(ECO_OBJECTS)/report_func/nominal.spef \
	    $(ECO_OBJECTS)/eco_rerouted_nets.txt >> $(ECO_REPORTS)/eco_timing.rpt || exit 1; \
	else \
	  echo "no repair session, so the kept nets' parasitics have no earlier extraction to compare" \
	    >> $(ECO_REPORTS)/eco_timing.rpt; \
	fi
	cat $(ECO_REPORTS)/eco_timing.rpt
	$(ECO_MAKE) do-6_report
	cp $(ECO_RESULT)/6_1_fill.sdc $(ECO_RESULT)/6_final.sdc
	$(ECO_MAKE) do-gds

# The ECO stage shown on the routed base database with a real change: setup
# is repaired to the ECO's margin wherever the slack is below 1 ns, in a
# variant of its own, and the change is routed incrementally.
eco-demo:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/regen/eco_demo $(FLOW_WORK)/objects/ihp-sg13g2/regen/eco_demo \
	  $(FLOW_WORK)/reports/ihp-sg13g2/regen/eco_demo $(FLOW_WORK)/logs/ihp-sg13g2/regen/eco_demo
	$(MAKE) --no-print-directory eco_build ECO_VARIANT=eco_demo ECO_SETUP_TRIGGER=1.0

flow_clean:
	rm -rf $(FLOW_WORK)
