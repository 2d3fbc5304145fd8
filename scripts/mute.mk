# ==============================================================================
# mute.mk : patched copy for the reference mute ECO
# ==============================================================================

# Release 1.2 adds the reference mute as a functional ECO on release 1.1. The
# frozen sources stay as they are, and the patches in eco/mute are applied
# to a copy in build/, which the regen-mute sign-off configuration reads.
MUTE_COPY ?= build/mute
MUTE_CONFIG := signoff/regen_mute.toml

.PHONY: mute-copy mute-cases-check mute-bench

mute-copy:
	rm -rf $(MUTE_COPY)
	mkdir -p $(MUTE_COPY)
	cp -r rtl tb model tests design.json $(MUTE_COPY)/
	for patch_file in eco/mute/*.patch; do \
	  patch -p1 -s -N -d $(MUTE_COPY) < $$patch_file || exit 1; \
	done
	cp -r eco/mute/cases/. $(MUTE_COPY)/tests/cases/
	$(PYTHON) scripts/mute_design.py $(MUTE_COPY)

# the patched model writes the committed cases again
mute-cases-check: mute-copy
	rm -rf $(MUTE_COPY)/cases-check
	mkdir -p $(MUTE_COPY)/cases-check
	cd $(MUTE_COPY) && $(PYTHON) model/regen_model.py --self-test
	cd $(MUTE_COPY) && $(PYTHON) model/regen_model.py --write cases-check
	diff -r -q $(MUTE_COPY)/tests/cases $(MUTE_COPY)/cases-check

mute-bench: mute-copy
	$(SIGNOFF) run $(MUTE_CONFIG) -D copy=$(MUTE_COPY) --only lock,design,bench --out build/signoff/mute-bench

# ------------------------------------------------------------------------------
# Functional ECO on release 1.1's routed database
# ------------------------------------------------------------------------------

# The patched copy is synthesized by the flow's own synthesis step in the mute
# variant. The fan-in of every register whose next state changed, and of the
# new registers, is copied from that netlist into release 1.1's final
# database, where no routed cell moves. The repair sessions, the legalization
# and incremental route, and the finish are those of the ECO stage, with
# release 1.1's final database as the base that changes are measured
# against.
MUTE_VARIANT  = mute
MUTE_START   ?= $(FLOW_WORK)/results/ihp-sg13g2/regen/eco/6_final.odb
MUTE_RESULT   = $(FLOW_WORK)/results/ihp-sg13g2/regen/$(MUTE_VARIANT)
MUTE_FINAL    = $(FLOW_WORK)/results/ihp-sg13g2/regen/$(MUTE_VARIANT)_post
MUTE_OBJECTS  = $(FLOW_WORK)/objects/ihp-sg13g2/regen/$(MUTE_VARIANT)
MUTE_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/regen/$(MUTE_VARIANT)
MUTE_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/regen/$(MUTE_VARIANT)
MUTE_SOURCES  = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(MUTE_COPY)/design.json 2>/dev/null)
MUTE_MAKE     = $(FLOW_MAKE) NUM_CORES=4 FLOW_VARIANT=$(MUTE_VARIANT) \
                VERILOG_FILES="$(addprefix $(CURDIR)/,$(MUTE_SOURCES))"
MUTE_RUN      = ECO_BASE=$(MUTE_START) $(MUTE_MAKE) run
KIT_LIBRARY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTE_LIBERTY  = $(KIT_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_512x16_c2_bm_bist,$(KIT_LIBRARY)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
MUTE_INPUTS   = $(MUTE_START) $(wildcard eco/mute/*.patch) $(wildcard flow/eco*.tcl flow/eco*.py) \
                constraints/*.sdc constraints/*.tcl flow/config.mk flow/fastroute.tcl $(wildcard flow/final*.tcl) \
                design.json rtl/*.sv scripts/mute.mk $(FLOW_RESULT)/regen.chains

.PHONY: mute-synth mute-eco mute-build mute-patch mute-route

mute-synth: mute-copy
	$(MUTE_MAKE) $(MUTE_RESULT)/1_2_yosys.v

# The stage is built again when the content of an input differs from the
# last build's, and the GDS, written last, marks a complete build.
mute-eco:
	test -f $(MUTE_START) || { echo "mute-eco: release 1.1's database $(MUTE_START) is missing, run make eco"; exit 1; }
	$(MAKE) --no-print-directory mute-copy
	digest=$$(cat $(MUTE_INPUTS) | sha256sum | cut -c1-64); \
	if test -f $(MUTE_FINAL)/6_final.gds && test "$$(cat $(FLOW_WORK)/stamps/mute.sha256 2>/dev/null)" = "$$digest"; then \
	  echo "mute-eco: inputs unchanged, kept"; \
	else \
	  rm -rf $(MUTE_RESULT) $(MUTE_OBJECTS) $(MUTE_REPORTS) $(MUTE_LOGS) $(FLOW_WORK)/stamps/mute.sha256 \
	    $(MUTE_FINAL) $(MUTE_POST_OBJECTS) $(MUTE_POST_REPORTS) $(MUTE_POST_LOGS); \
	  $(MAKE) --no-print-directory mute-build || exit 1; \
	  mkdir -p $(FLOW_WORK)/stamps; echo $$digest > $(FLOW_WORK)/stamps/mute.sha256; \
	fi

mute-build: mute-synth mute-patch mute-route mute-post

mute-patch:
	mkdir -p $(MUTE_RESULT) $(MUTE_OBJECTS) $(MUTE_REPORTS)
	yosys -q -p "$(foreach lib,$(MUTE_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(dir $(MUTE_START))6_final.v; hierarchy -top regen; write_json $(MUTE_OBJECTS)/routed.json"
	yosys -q -p "$(foreach lib,$(MUTE_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(MUTE_RESULT)/1_2_yosys.v; hierarchy -top regen; write_json $(MUTE_OBJECTS)/patched.json"
	$(PYTHON) flow/eco_patch.py --old $(MUTE_OBJECTS)/routed.json --new $(MUTE_OBJECTS)/patched.json \
	  --liberty $(MUTE_LIBERTY) --tcl $(MUTE_OBJECTS)/eco_patch.tcl --report $(MUTE_REPORTS)/eco_patch.rpt \
	  --work $(MUTE_OBJECTS)
	ECO_START=$(MUTE_START) ECO_PATCH=$(MUTE_OBJECTS)/eco_patch.tcl ECO_OUTPUT=$(MUTE_OBJECTS)/eco_patch.odb \
	  ECO_CHAINS_IN=$(FLOW_RESULT)/regen.chains ECO_CHAINS_OUT=$(MUTE_RESULT)/regen.chains \
	  $(MUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_patch
	ECO_MODE=func ECO_INPUT=$(MUTE_OBJECTS)/eco_patch.odb ECO_OUTPUT=$(MUTE_OBJECTS)/eco_func.odb \
	  $(MUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func
	ECO_MODE=capture ECO_INPUT=$(MUTE_OBJECTS)/eco_func.odb ECO_OUTPUT=$(MUTE_OBJECTS)/eco_capture.odb \
	  $(MUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_capture
	ECO_MODE=shift ECO_INPUT=$(MUTE_OBJECTS)/eco_capture.odb ECO_OUTPUT=$(MUTE_OBJECTS)/eco_shift.odb \
	  $(MUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	ECO_INPUT=$(MUTE_OBJECTS)/eco_shift.odb ECO_CROSSING=pins \
	  $(MUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place

# The route, fill and finish are the ECO stage's own, with release 1.1's
# final database as the base.
mute-route:
	$(MAKE) --no-print-directory eco_route ECO_VARIANT=$(MUTE_VARIANT) ECO_BASE_ODB=$(MUTE_START)

# The repair before the route reads the new nets at their placement
# estimate, which gave setup 0.60 ns better than the route on r14, and the
# legalization moved routed cells that it had upsized. A second pass puts
# every cell of release 1.1 back at its place, repairs the routed result on
# its extracted wires, legalizes what it adds and routes only that, with
# the first pass's result as the base. Cells of the first pass may move
# here, since they are new to release 1.1. The nets take back their guides
# for the repair, from the first pass's global route or from release 1.1.
MUTE_POST_VARIANT = $(MUTE_VARIANT)_post
MUTE_POST_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/regen/$(MUTE_POST_VARIANT)
MUTE_POST_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/regen/$(MUTE_POST_VARIANT)
MUTE_POST_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/regen/$(MUTE_POST_VARIANT)
MUTE_POST_RUN     = ECO_BASE=$(MUTE_RESULT)/6_final.odb ECO_FROZEN=$(MUTE_START) ECO_ROUTED=1 \
                    $(FLOW_MAKE) NUM_CORES=4 FLOW_VARIANT=$(MUTE_POST_VARIANT) run
MUTE_FINAL_VIEWS  = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds

.PHONY: mute-post
mute-post:
	mkdir -p $(MUTE_FINAL) $(MUTE_POST_OBJECTS)
	ECO_MODE=func ECO_INPUT=$(MUTE_RESULT)/6_final.odb ECO_OUTPUT=$(MUTE_POST_OBJECTS)/eco_func.odb \
	  ECO_GUIDES="$(MUTE_RESULT)/5_1_grt.odb $(MUTE_START)" \
	  $(MUTE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func
	ECO_MODE=capture ECO_INPUT=$(MUTE_POST_OBJECTS)/eco_func.odb ECO_OUTPUT=$(MUTE_POST_OBJECTS)/eco_capture.odb \
	  $(MUTE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_capture
	ECO_MODE=shift ECO_INPUT=$(MUTE_POST_OBJECTS)/eco_capture.odb ECO_OUTPUT=$(MUTE_POST_OBJECTS)/eco_shift.odb \
	  $(MUTE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	rm -f $(MUTE_FINAL)/eco_unchanged
	ECO_INPUT=$(MUTE_POST_OBJECTS)/eco_shift.odb ECO_CROSSING=pins \
	  $(MUTE_POST_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_place
	cp $(MUTE_RESULT)/regen.chains $(MUTE_RESULT)/regen.scandef $(MUTE_FINAL)/
	if test -f $(MUTE_FINAL)/eco_unchanged; then \
	  for file in $(MUTE_FINAL_VIEWS); do cp $(MUTE_RESULT)/$$file $(MUTE_FINAL)/$$file || exit 1; done; \
	else \
	  $(MAKE) --no-print-directory eco_route ECO_VARIANT=$(MUTE_POST_VARIANT) ECO_BASE_ODB=$(MUTE_RESULT)/6_final.odb; \
	fi

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# The own checks read the ECO's final database, netlist, GDS and chains. The
# starting utilization is a property of the floorplan, which the ECO leaves
# as it is, so that check reads the floorplan database as for release 1.1.
MUTE_OWN_CHECKS := occ-sim-netlist shift-sim fourstate-netlist check-clocks check-utilization check-topmetal2

.PHONY: mute-own-checks mute-signoff

mute-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(MUTE_FINAL) CHAINS=$(MUTE_FINAL)/regen.chains \
	  OWN_LOGS=build/checks/mute-own OWN_CHECKS="$(MUTE_OWN_CHECKS)"

.NOTPARALLEL: mute-signoff

mute-signoff: finish eco mute-eco
	mkdir -p build/checks
	failed=0; \
	(set -o pipefail; $(SIGNOFF) run $(MUTE_CONFIG) -j 6 --record --out $(BUILD)/signoff/mute-full 2>&1 \
	  | tee build/checks/signoff_mute.log); \
	verdict=$$(tail -n 1 build/checks/signoff_mute.log); \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) echo "mute-signoff: $$verdict" ;; \
	  *) echo "mute-signoff: FAIL, the verdict is '$$verdict'"; failed=1 ;; \
	esac; \
	$(MAKE) --no-print-directory mute-own-checks || failed=1; \
	exit $$failed

# Hand-off views of release 1.2, read back against the chain views kept in
# handoff/mute
.PHONY: mute-handoff
mute-handoff:
	$(MAKE) --no-print-directory handoff RESULTS=$(MUTE_FINAL) CHAINS=$(MUTE_FINAL)/regen.chains \
	  HANDOFF=build/handoff-mute HANDOFF_COMMITTED=handoff/mute

# The frozen table lists the cells that the patch removes, from its report
.PHONY: mute-frozen
mute-frozen:
	$(PYTHON) scripts/mute_frozen.py $(MUTE_REPORTS)/eco_patch.rpt signoff/regen_mute_frozen.toml
