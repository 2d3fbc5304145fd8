# ==============================================================================
# probes.mk : directed probes of known weaknesses, run by hand
# ==============================================================================

BUILD        ?= build
PYTHON       ?= /usr/bin/python3

# ------------------------------------------------------------------------------
# Open-loop fetch with a free converter
# ------------------------------------------------------------------------------

PROBE_DIR     = $(BUILD)/probe/open_loop
PROBE_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROBE_CELLS   = $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PROBE_SRAMS   = $(foreach model,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(PROBE_KIT)/sg13g2_sram/verilog/$(model).v)
PROBE_RTL     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The bench runs from the project root, where it finds tests/cases. A run that
# stops early keeps its exit status in the log, and the parser then fails it.
probe_run = timeout 120 $(PROBE_DIR)/obj/sim +test=open_free +case=hold $(2) +free_stop=360 +period_ns=8.333 \
              > $(PROBE_DIR)/$(1).log 2>&1 || echo "exit status $$?" >> $(PROBE_DIR)/$(1).log

.PHONY: probe-open-loop

probe-open-loop:
	rm -rf $(PROBE_DIR) $(BUILD)/probe/summary.txt
	mkdir -p $(PROBE_DIR)
	for tool in patch verilator timeout; do \
	  command -v $$tool > /dev/null || { echo "probe-open-loop: FAIL $$tool not found"; exit 1; }; \
	done
	for model in $(PROBE_CELLS) $(PROBE_SRAMS); do \
	  test -f $$model || { echo "probe-open-loop: FAIL kit model $$model missing"; exit 1; }; \
	done
	cp tb/regen_tb.sv $(PROBE_DIR)/regen_tb.sv
	patch --fuzz=0 --no-backup-if-mismatch $(PROBE_DIR)/regen_tb.sv tb/probes/open_loop_free.diff \
	  || { echo "probe-open-loop: FAIL tb/probes/open_loop_free.diff does not apply"; exit 1; }

# The kit's cells read their inputs through delayed_ copies that only the
# specify block drives, and Verilator skips specify, so the copies are mapped
# back to the inputs in a build copy.
	sed -e '/^[[:space:]]*wire delayed_/d' -e 's/delayed_//g' $(word 1,$(PROBE_CELLS)) > $(PROBE_DIR)/cells.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module regen_tb \
	  --Mdir $(PROBE_DIR)/obj -o sim $(PROBE_RTL) $(PROBE_DIR)/cells.v $(word 2,$(PROBE_CELLS)) $(PROBE_SRAMS) \
	  $(PROBE_DIR)/regen_tb.sv > $(PROBE_DIR)/build.log 2>&1 \
	  || { echo "probe-open-loop: FAIL build, see $(PROBE_DIR)/build.log"; exit 1; }

	$(call probe_run,free_seed1,+seed=1)
	$(call probe_run,free_seed2,+seed=2)
	$(call probe_run,control_seed1,+seed=1 +first_cycles=100)
	$(call probe_run,control_seed2,+seed=2 +first_cycles=100)
	$(PYTHON) scripts/probe_open_loop.py $(BUILD)/probe/summary.txt \
	  $(foreach run,free_seed1 free_seed2 control_seed1 control_seed2,$(run)=$(PROBE_DIR)/$(run).log)
