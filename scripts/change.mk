# ==============================================================================
# change.mk : functional ECO of a released database
# ==============================================================================

# A change to a released block is made as a functional ECO when its layout
# must stay. The released sources stay as they are, and the change is a set
# of patches in eco/CHANGE (RTL, model, bench, in name order) with its new
# cases in eco/CHANGE/cases, applied to a copy in build/. The change's own
# sign-off configuration, signoff/regen_CHANGE.toml, reads that copy and the
# ECO's final database, with the locked limits and a [frozen] table against
# the start database. Release 1.2's reference mute was made this way on
# release 1.1 (eco/mute at that release's commit).
CHANGE        ?=
CHANGE_DIR        = eco/$(CHANGE)

# A change's own settings (ECO_SPARES, ECO_SPARE_REACH) with their reasons
-include $(CHANGE_DIR)/settings.mk
CHANGE_COPY       ?= build/change-$(CHANGE)
CHANGE_CONFIG     ?= signoff/regen_$(CHANGE).toml

# every target needs a change and its patches
change_guard = test -n "$(CHANGE)" && ls $(CHANGE_DIR)/*.patch > /dev/null 2>&1 \
                 || { echo "$@: name a change with patches in eco/CHANGE, e.g. make $@ CHANGE=name"; exit 1; }

.PHONY: change-copy change-cases-check change-bench change-bench-sweep

change-copy:
	$(change_guard)
	rm -rf $(CHANGE_COPY)
	mkdir -p $(CHANGE_COPY)
	cp -r rtl tb model tests design.json $(CHANGE_COPY)/
	for patch_file in $(CHANGE_DIR)/*.patch; do \
	  patch -p1 -s -N -d $(CHANGE_COPY) < $$patch_file || exit 1; \
	done
	if test -d $(CHANGE_DIR)/cases; then cp -r $(CHANGE_DIR)/cases/. $(CHANGE_COPY)/tests/cases/; fi
	$(PYTHON) scripts/change_design.py $(CHANGE_COPY)

# the patched model writes the committed cases again
change-cases-check: change-copy
	rm -rf $(CHANGE_COPY)/cases-check
	mkdir -p $(CHANGE_COPY)/cases-check
	cd $(CHANGE_COPY) && $(PYTHON) model/regen_model.py --self-test
	cd $(CHANGE_COPY) && $(PYTHON) model/regen_model.py --write cases-check
	diff -r -q $(CHANGE_COPY)/tests/cases $(CHANGE_COPY)/cases-check

change-bench: change-copy
	$(SIGNOFF) run $(CHANGE_CONFIG) -D copy=$(CHANGE_COPY) --only lock,design,bench --out build/signoff/$(CHANGE)-bench

change-bench-sweep: change-copy
	$(PYTHON) scripts/bench_sweep/bench_sweep.py --design $(CHANGE_COPY)/design.json --work $(BUILD)/sweep-$(CHANGE) \
	  --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS)

# ------------------------------------------------------------------------------
# Functional ECO on the released routed database
# ------------------------------------------------------------------------------

# The patched copy is synthesized by the flow's own synthesis step in the
# change's variant. The fan-in of every register whose next state changed,
# and of the new registers, is copied from that netlist into the released
# final database (CHANGE_START), where no routed cell moves. The repair
# sessions, the legalization and incremental route, and the finish are those
# of the ECO stage, with the start database as the base that changes are
# measured against.
CHANGE_VARIANT    = $(CHANGE)
CHANGE_START      ?= $(FLOW_WORK)/results/ihp-sg13g2/regen/eco/6_final.odb
CHANGE_RESULT     = $(FLOW_WORK)/results/ihp-sg13g2/regen/$(CHANGE_VARIANT)
CHANGE_FINAL      = $(FLOW_WORK)/results/ihp-sg13g2/regen/$(CHANGE_VARIANT)_post
CHANGE_OBJECTS    = $(FLOW_WORK)/objects/ihp-sg13g2/regen/$(CHANGE_VARIANT)
CHANGE_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/regen/$(CHANGE_VARIANT)
CHANGE_LOGS       = $(FLOW_WORK)/logs/ihp-sg13g2/regen/$(CHANGE_VARIANT)
CHANGE_SOURCES    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(CHANGE_COPY)/design.json 2>/dev/null)
ECO_SPARES        ?= 0
ECO_SPARE_REACH   ?= 150
KIT_LIBRARY       = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# A metal-only change (ECO_SPARES=1) names the region whose spares it takes
# (ECO_SPARE_REGION). The region's usable spares, free and with no kept wire
# on a pin, give the gates that synthesis may use and how many of each the
# patch may take, so that whatever the patch copies maps onto them.
ECO_SPARE_REGION  ?=
CHANGE_BUDGET     = $(CHANGE_OBJECTS)/spare_budget.txt
CHANGE_DONT_USE   = $(CHANGE_OBJECTS)/spare_dont_use.txt
CHANGE_MAKE       = $(FLOW_MAKE) NUM_CORES=4 FLOW_VARIANT=$(CHANGE_VARIANT) \
                VERILOG_FILES="$(addprefix $(CURDIR)/,$(CHANGE_SOURCES))" \
                $(if $(filter 1,$(ECO_SPARES)),DONT_USE_CELLS="$$(cat $(CHANGE_DONT_USE))")
CHANGE_RUN        = ECO_BASE=$(CHANGE_START) $(CHANGE_MAKE) run
CHANGE_LIBERTY    = $(KIT_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_512x16_c2_bm_bist,$(KIT_LIBRARY)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
CHANGE_INPUTS     = $(CHANGE_START) $(wildcard $(CHANGE_DIR)/*.patch $(CHANGE_DIR)/*.mk) \
                $(wildcard flow/eco*.tcl flow/eco*.py flow/spare_cells.tcl) \
                constraints/*.sdc constraints/*.tcl flow/config.mk flow/fastroute.tcl $(wildcard flow/final*.tcl) \
                design.json rtl/*.sv scripts/change.mk $(FLOW_RESULT)/regen.chains

.PHONY: change-synth change-eco change-build change-patch change-route

change-synth: change-copy $(if $(filter 1,$(ECO_SPARES)),change-spares)
	$(CHANGE_MAKE) $(CHANGE_RESULT)/1_2_yosys.v

.PHONY: change-spares
change-spares:
	test -n "$(ECO_SPARE_REGION)" || { echo "change-spares: a metal-only change names ECO_SPARE_REGION"; exit 1; }
	mkdir -p $(CHANGE_OBJECTS)
	ECO_START=$(CHANGE_START) ECO_SPARE_REGION=$(ECO_SPARE_REGION) ECO_BUDGET=$(CHANGE_BUDGET) \
	  ECO_DONT_USE=$(CHANGE_DONT_USE) openroad -no_init -threads 4 -exit flow/eco_spare_budget.tcl
	test -s $(CHANGE_BUDGET) && test -s $(CHANGE_DONT_USE)

# The stage is built again when the content of an input differs from the
# last build's, and the GDS, written last, marks a complete build. A
# metal-only build (ECO_SPARES=1) counts as another input.
change-eco:
	$(change_guard)
	test -f $(CHANGE_START) || { echo "change-eco: the start database $(CHANGE_START) is missing, run make eco"; exit 1; }
	$(MAKE) --no-print-directory change-copy
	digest=$$( (cat $(CHANGE_INPUTS); $(if $(filter 1,$(ECO_SPARES)),echo ECO_SPARES=1 $(ECO_SPARE_REACH) \
	  $(ECO_SPARE_REGION))) \
	  | sha256sum | cut -c1-64); \
	if test -f $(CHANGE_FINAL)/6_final.gds && test "$$(cat $(FLOW_WORK)/stamps/$(CHANGE).sha256 2>/dev/null)" = "$$digest"; then \
	  echo "change-eco: inputs unchanged, kept"; \
	else \
	  rm -rf $(CHANGE_RESULT) $(CHANGE_OBJECTS) $(CHANGE_REPORTS) $(CHANGE_LOGS) $(FLOW_WORK)/stamps/$(CHANGE).sha256 \
	    $(CHANGE_FINAL) $(CHANGE_POST_OBJECTS) $(CHANGE_POST_REPORTS) $(CHANGE_POST_LOGS); \
	  $(MAKE) --no-print-directory change-build || exit 1; \
	  mkdir -p $(FLOW_WORK)/stamps; echo $$digest > $(FLOW_WORK)/stamps/$(CHANGE).sha256; \
	fi

change-build: change-synth change-patch change-route change-post

change-patch:
	mkdir -p $(CHANGE_RESULT) $(CHANGE_OBJECTS) $(CHANGE_REPORTS)
	yosys -q -p "$(foreach lib,$(CHANGE_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(dir $(CHANGE_START))6_final.v; hierarchy -top regen; write_json $(CHANGE_OBJECTS)/routed.json"
	yosys -q -p "$(foreach lib,$(CHANGE_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(CHANGE_RESULT)/1_2_yosys.v; hierarchy -top regen; write_json $(CHANGE_OBJECTS)/patched.json"
	$(PYTHON) flow/eco_patch.py --old $(CHANGE_OBJECTS)/routed.json --new $(CHANGE_OBJECTS)/patched.json \
	  --liberty $(CHANGE_LIBERTY) --tcl $(CHANGE_OBJECTS)/eco_patch.tcl --report $(CHANGE_REPORTS)/eco_patch.rpt \
	  --work $(CHANGE_OBJECTS) --prefix eco_$(CHANGE) $(if $(filter 1,$(ECO_SPARES)),--masters "$$(cat $(CHANGE_BUDGET))")
	ECO_START=$(CHANGE_START) ECO_PATCH=$(CHANGE_OBJECTS)/eco_patch.tcl ECO_OUTPUT=$(CHANGE_OBJECTS)/eco_patch.odb \
	  ECO_SPARES=$(ECO_SPARES) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  ECO_CHAINS_IN=$(FLOW_RESULT)/regen.chains ECO_CHAINS_OUT=$(CHANGE_RESULT)/regen.chains \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_patch
ifeq ($(ECO_SPARES),1)
	ECO_INPUT=$(CHANGE_OBJECTS)/eco_patch.odb ECO_METAL_ONLY=1 \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place
else
	ECO_MODE=func ECO_INPUT=$(CHANGE_OBJECTS)/eco_patch.odb ECO_OUTPUT=$(CHANGE_OBJECTS)/eco_func.odb \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func
	ECO_MODE=capture ECO_INPUT=$(CHANGE_OBJECTS)/eco_func.odb ECO_OUTPUT=$(CHANGE_OBJECTS)/eco_capture.odb \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_capture
	ECO_MODE=shift ECO_INPUT=$(CHANGE_OBJECTS)/eco_capture.odb ECO_OUTPUT=$(CHANGE_OBJECTS)/eco_shift.odb \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	ECO_INPUT=$(CHANGE_OBJECTS)/eco_shift.odb ECO_CROSSING=pins \
	  $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place
endif

# The route, fill and finish are the ECO stage's own, with the start
# database as the base.
change-route:
	ECO_METAL_ONLY=$(ECO_SPARES) ECO_EXTRA_SDC_DIR=$(CURDIR)/$(CHANGE_DIR) \
	  $(MAKE) --no-print-directory eco_route ECO_VARIANT=$(CHANGE_VARIANT) \
	  ECO_BASE_ODB=$(CHANGE_START)

# The repair before the route reads the new nets at their placement
# estimate, which gave setup 0.60 ns better than the route on r14, and the
# legalization moved routed cells that it had upsized. A second pass puts
# every cell of the start database back at its place, repairs the routed
# result on its extracted wires, legalizes what it adds and routes only
# that, with the first pass's result as the base. Cells of the first pass
# may move here, since they are new to the start database. The nets take
# back their guides for the repair, from the first pass's global route or
# from the start database.
CHANGE_POST_VARIANT = $(CHANGE_VARIANT)_post
CHANGE_POST_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/regen/$(CHANGE_POST_VARIANT)
CHANGE_POST_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/regen/$(CHANGE_POST_VARIANT)
CHANGE_POST_LOGS  = $(FLOW_WORK)/logs/ihp-sg13g2/regen/$(CHANGE_POST_VARIANT)
CHANGE_POST_RUN   = ECO_BASE=$(CHANGE_RESULT)/6_final.odb ECO_FROZEN=$(CHANGE_START) ECO_ROUTED=1 \
                    $(FLOW_MAKE) NUM_CORES=4 FLOW_VARIANT=$(CHANGE_POST_VARIANT) run
CHANGE_FINAL_VIEWS = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds

.PHONY: change-post
ifeq ($(ECO_SPARES),1)
# A metal-only change has no repair session, so its first route is final.
change-post:
	mkdir -p $(CHANGE_FINAL)
	for file in $(CHANGE_FINAL_VIEWS) regen.chains regen.scandef; do \
	  cp $(CHANGE_RESULT)/$$file $(CHANGE_FINAL)/$$file || exit 1; \
	done
else
change-post:
	mkdir -p $(CHANGE_FINAL) $(CHANGE_POST_OBJECTS)
	ECO_MODE=func ECO_INPUT=$(CHANGE_RESULT)/6_final.odb ECO_OUTPUT=$(CHANGE_POST_OBJECTS)/eco_func.odb \
	  ECO_GUIDES="$(CHANGE_RESULT)/5_1_grt.odb $(CHANGE_START)" \
	  $(CHANGE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func
	ECO_MODE=capture ECO_INPUT=$(CHANGE_POST_OBJECTS)/eco_func.odb ECO_OUTPUT=$(CHANGE_POST_OBJECTS)/eco_capture.odb \
	  $(CHANGE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_capture
	ECO_MODE=shift ECO_INPUT=$(CHANGE_POST_OBJECTS)/eco_capture.odb ECO_OUTPUT=$(CHANGE_POST_OBJECTS)/eco_shift.odb \
	  $(CHANGE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	rm -f $(CHANGE_FINAL)/eco_unchanged
	ECO_INPUT=$(CHANGE_POST_OBJECTS)/eco_shift.odb ECO_CROSSING=pins \
	  $(CHANGE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place
	cp $(CHANGE_RESULT)/regen.chains $(CHANGE_RESULT)/regen.scandef $(CHANGE_FINAL)/
	if test -f $(CHANGE_FINAL)/eco_unchanged; then \
	  for file in $(CHANGE_FINAL_VIEWS); do cp $(CHANGE_RESULT)/$$file $(CHANGE_FINAL)/$$file || exit 1; done; \
	else \
	  $(MAKE) --no-print-directory eco_route ECO_VARIANT=$(CHANGE_POST_VARIANT) ECO_BASE_ODB=$(CHANGE_RESULT)/6_final.odb; \
	fi
endif

# Slack of the paths in eco/CHANGE/paths.txt on the start and the final
# database, with the flow's extraction, for the change's record
.PHONY: change-paths
change-paths:
	$(change_guard)
	test -f $(CHANGE_DIR)/paths.txt || { echo "change-paths: no $(CHANGE_DIR)/paths.txt"; exit 1; }
	mkdir -p build/checks
	for side in start final; do \
	  database=$$(test $$side = start && echo $(CHANGE_START) || echo $(CHANGE_FINAL)/6_final.odb); \
	  ECO_INPUT=$$database ECO_PATHS=$(CURDIR)/$(CHANGE_DIR)/paths.txt \
	    ECO_PATHS_OUT=$(CURDIR)/build/checks/$(CHANGE)-paths-$$side.txt ECO_EXTRA_SDC_DIR=$(CURDIR)/$(CHANGE_DIR) \
	    $(CHANGE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=6_0_paths_$$side || exit 1; \
	done
	paste build/checks/$(CHANGE)-paths-start.txt build/checks/$(CHANGE)-paths-final.txt

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# The own checks read the ECO's final database, netlist, GDS and chains. The
# starting utilization is a property of the floorplan, which the ECO leaves
# as it is, so that check reads the floorplan database as for the release.
CHANGE_OWN_CHECKS := occ-sim-netlist shift-sim fourstate-netlist check-clocks check-chains check-utilization \
                     check-topmetal2 change-bench-sweep

.PHONY: change-own-checks change-signoff

change-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(CHANGE_FINAL) CHAINS=$(CHANGE_FINAL)/regen.chains \
	  PLACED_ODB=$(CHANGE_FINAL)/6_final.odb \
	  OWN_LOGS=build/checks/$(CHANGE)-own OWN_CHECKS="$(CHANGE_OWN_CHECKS)"

.NOTPARALLEL: change-signoff

change-signoff: finish eco change-eco
	mkdir -p build/checks
	failed=0; \
	(set -o pipefail; $(SIGNOFF) run $(CHANGE_CONFIG) -j 6 --record --out $(BUILD)/signoff/change-full 2>&1 \
	  | tee build/checks/signoff_$(CHANGE).log); \
	verdict=$$(tail -n 1 build/checks/signoff_$(CHANGE).log); \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) echo "change-signoff: $$verdict" ;; \
	  *) echo "change-signoff: FAIL, the verdict is '$$verdict'"; failed=1 ;; \
	esac; \
	$(MAKE) --no-print-directory change-own-checks || failed=1; \
	exit $$failed

# Hand-off views of the change, read back against the chain views kept in
# handoff/$(CHANGE)
.PHONY: change-handoff
change-handoff:
	$(change_guard)
	$(MAKE) --no-print-directory handoff RESULTS=$(CHANGE_FINAL) CHAINS=$(CHANGE_FINAL)/regen.chains \
	  HANDOFF=build/handoff-$(CHANGE) HANDOFF_EXTRA_SDC_DIR=$(CHANGE_DIR) \
	  HANDOFF_COMMITTED=$(if $(filter 1,$(ECO_SPARES)),handoff,handoff/$(CHANGE)) \
	  $(if $(filter 1,$(ECO_SPARES)),SPARE_REPORT=$(CHANGE_REPORTS)/eco_spares.rpt)
	$(MAKE) --no-print-directory change-masks

# Mask layers of the change against the start's GDS. A metal-only change
# fails here when any other layer differs.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: change-masks mask-self-test
change-masks:
	$(change_guard)
	mkdir -p build/handoff-$(CHANGE)
	$(PYTHON_EXE) scripts/mask_compare.py --properties $(KIT_LAYERS) $(if $(filter 1,$(ECO_SPARES)),--metal-only) \
	  --out build/handoff-$(CHANGE)/regen.masks $(dir $(CHANGE_START))6_final.gds $(CHANGE_FINAL)/6_final.gds

mask-self-test:
	$(PYTHON_EXE) scripts/mask_compare.py --properties $(KIT_LAYERS) --self-test

# The frozen table lists the cells that the patch removes, from its report
.PHONY: change-frozen
change-frozen:
	$(change_guard)
	$(PYTHON) scripts/change_frozen.py $(CHANGE_REPORTS)/eco_patch.rpt $(CHANGE_START) signoff/regen_$(CHANGE)_frozen.toml
