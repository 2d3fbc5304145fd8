# ==============================================================================
# checks.mk : the project's own checks
# ==============================================================================

# The flow's stages and the chains file stay in the base variant, and the ECO
# writes the final database into the eco variant. Without a SPEF beside the
# final database, the clock check extracts one with the platform's rules.
BASE_RESULTS ?= build/flow/results/ihp-sg13g2/regen/base
RESULTS      ?= build/flow/results/ihp-sg13g2/regen/eco
START_ODB    ?= $(BASE_RESULTS)/2_1_floorplan.odb
PLACED_ODB   ?= $(BASE_RESULTS)/3_place.odb
CHAINS       ?= $(BASE_RESULTS)/regen.chains
FINAL_ODB    ?= $(RESULTS)/6_final.odb
FINAL_V      ?= $(RESULTS)/6_final.v
FINAL_GDS    ?= $(RESULTS)/6_final.gds
FINAL_SPEF   ?= $(wildcard $(RESULTS)/6_final.spef)

KIT_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS  := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach m,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_512x16_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: occ-sim-rtl occ-sim-netlist fourstate-rtl fourstate-netlist check-placed \
        check-floorplan check-chains check-clocks shift-sim picture self-tests check-placed-self-test \
        check-utilization check-topmetal2 own-checks signoff

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

occ-sim-rtl:
	scripts/occ_sim/run_occ_sim.sh --out build/checks/occ_rtl rtl

occ-sim-netlist:
	scripts/occ_sim/run_occ_sim.sh --out build/checks/occ_netlist netlist $(FINAL_V)

fourstate-rtl:
	scripts/fourstate/run_fourstate.sh --out build/checks/fourstate_rtl rtl

fourstate-netlist:
	scripts/fourstate/run_fourstate.sh --out build/checks/fourstate_netlist netlist $(FINAL_V)

shift-sim:
	tclsh scripts/scan_shift_sim/run.tcl --db $(FINAL_ODB) --chains $(CHAINS) --out build/checks/shift

# ------------------------------------------------------------------------------
# Database checks
# ------------------------------------------------------------------------------

check-placed:
	cat build/flow/logs/ihp-sg13g2/regen/base/2_*.log build/flow/logs/ihp-sg13g2/regen/base/3_*.log \
	  > build/flow/placed_logs.txt
	PLACED_ODB=$(PLACED_ODB) SDC_FILE=constraints/flow.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	  CHECK_LOG=build/flow/placed_logs.txt openroad -no_init -threads 4 -exit scripts/check_placed.tcl

# A constraint on a port that does not exist, a clock left off every
# register and an output budget longer than the period must each fail the
# placed-database check.
check-placed-self-test:
	mkdir -p build/checks
	printf '%s\n' 'source constraints/flow.sdc' \
	  'set_input_delay 1.0 -clock clk_core [get_ports no_such_port]' \
	  'set_false_path -to [all_registers -data_pins]' \
	  'set_output_delay 20.0 -clock clk_cfg [get_ports s_axi_rdata*]' > build/checks/bad_flow.sdc
	if PLACED_ODB=$(PLACED_ODB) SDC_FILE=build/checks/bad_flow.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	  openroad -no_init -threads 4 -exit scripts/check_placed.tcl > build/checks/bad_placed.log 2>&1; then \
	  echo "check_placed passed a bad constraint file"; exit 1; fi
	grep -q '^FAIL  sdc_names' build/checks/bad_placed.log
	grep -q '^FAIL  check_setup' build/checks/bad_placed.log
	grep -q '^FAIL  placed_wns' build/checks/bad_placed.log
	echo "check_placed failed on the bad constraint file as it must"

check-floorplan:
	scripts/check_floorplan.tcl --db $(PLACED_ODB) --chains $(CHAINS) --config flow/config.mk

check-chains:
	scripts/check_chains.tcl --db $(PLACED_ODB) --chains $(CHAINS)

check-clocks:
	scripts/check_clocks.tcl --db $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) --out build/checks/clocks

check-utilization:
	scripts/check_utilization.tcl --db $(START_ODB)

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) --out build/checks/topmetal2

picture:
	$(PYTHON_EXE) scripts/layout_picture.py --db $(PLACED_ODB) --out runs/placed.png

# ------------------------------------------------------------------------------
# Failure demonstrations
# ------------------------------------------------------------------------------

self-tests: check-placed-self-test
	scripts/occ_sim/run_occ_sim.sh --out build/checks/occ_self --self-test rtl
	scripts/fourstate/run_fourstate.sh --out build/checks/fourstate_self --self-test rtl
	scripts/check_chains.tcl --self-test
	scripts/check_floorplan.tcl --self-test
	tclsh scripts/scan_shift_sim/run.tcl --self-test --db $(FINAL_ODB) --chains $(CHAINS) --out build/checks/shift_self
	scripts/check_clocks.tcl --self-test --db $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --placed $(PLACED_ODB) --out build/checks/clocks_self
	scripts/check_utilization.tcl --self-test --db $(START_ODB)
	$(PYTHON_EXE) scripts/check_topmetal2.py --self-test --out build/checks/topmetal2_self

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

OWN_CHECKS := occ-sim-rtl occ-sim-netlist shift-sim fourstate-rtl fourstate-netlist check-clocks \
              check-utilization check-topmetal2 bench-sweep
OWN_LOGS   := build/checks/own

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	rm -rf $(OWN_LOGS)
	mkdir -p $(OWN_LOGS)
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if (set -o pipefail; $(MAKE) --no-print-directory $$check 2>&1 | tee $(OWN_LOGS)/$$check.log); then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-20s %s\n' $$check $$result >> $(OWN_LOGS)/summary.txt; \
	done; \
	echo "=== own checks"; cat $(OWN_LOGS)/summary.txt; \
	exit $$failed

# The flow runs first and the ECO after it, so their order is kept under -j.
.NOTPARALLEL: signoff

signoff: finish eco
	mkdir -p build/checks
	failed=0; \
	(set -o pipefail; $(SIGNOFF) run $(CONFIG) -j 6 --record --out $(BUILD)/signoff/full 2>&1 | tee build/checks/signoff_full.log); \
	verdict=$$(tail -n 1 build/checks/signoff_full.log); \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) echo "signoff: $$verdict" ;; \
	  *) echo "signoff: FAIL, the verdict is '$$verdict'"; failed=1 ;; \
	esac; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF          ?= build/handoff
HANDOFF_COMMITTED ?= handoff
HANDOFF_SELF     ?= build/checks/handoff_self
SCANDEF          ?= $(dir $(CHAINS))regen.scandef
HANDOFF_FROM      = $(FINAL_ODB) $(FINAL_GDS) $(CHAINS) $(SCANDEF)
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift capture
HANDOFF_VIEWS     = regen.gds regen.lef regen.v regen_pg.v regen.chains regen.scandef regen.scan regen.spares \
                    $(foreach c,$(HANDOFF_CORNERS),regen_$(c).spef) \
                    $(foreach c,$(HANDOFF_CORNERS),regen_$(c).lib) \
                    $(foreach m,$(HANDOFF_MODES),regen_$(m).sdc)

# Read-back limits. Interpolation in the model's output tables leaves a few
# ps against flat timing, while a driver on a clock port or a second corner
# in the session moves arcs by 75 ps or more. 20 ps lies between the two and
# below half of the 50 ps hold uncertainty. The SDC views must give the
# database's own slack, within the rounding of the written SPEF.
HANDOFF_ARC_PS        := 20
HANDOFF_SLACK_PS      := 1
HANDOFF_SLACK_CORNERS ?= slow fast

# $(call handoff_run,TOOL,VARIABLES[,SCRIPT]): one session, logged
handoff_run = (set -o pipefail; $(2) HANDOFF_DB=$(FINAL_ODB) HANDOFF_OUT=$(HANDOFF) \
                $(1) -no_init -threads 4 -exit $(or $(3),scripts/handoff.tcl) 2>&1 | tee -a $(HANDOFF)/check/handoff.log)
handoff_py  = (set -o pipefail; $(PYTHON_EXE) scripts/handoff_compare.py $(1) 2>&1 | tee -a $(HANDOFF)/check/handoff.log)

.PHONY: handoff handoff-check-lib handoff-check-lef handoff-check-sdc handoff-check-chains \
        handoff-check-arcs handoff-check-slack handoff-spares handoff-check-spares handoff-manifest \
        handoff-record handoff-self-test

handoff:
	for input in $(HANDOFF_FROM); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/check
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) MANIFEST) $(HANDOFF)/check/*

	# Copies of the flow's results
	cp $(FINAL_GDS) $(HANDOFF)/regen.gds
	cp $(CHAINS) $(HANDOFF)/regen.chains
	cp $(SCANDEF) $(HANDOFF)/regen.scandef

	# Views written from the database, one session each
	$(call handoff_run,openroad,HANDOFF_VIEW=lef)
	$(call handoff_run,openroad,HANDOFF_VIEW=netlist)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,openroad,HANDOFF_VIEW=spef HANDOFF_CORNER=$$corner) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,openroad,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode) || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,openroad,HANDOFF_VIEW=lib HANDOFF_CORNER=$$corner) || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-spares

	$(MAKE) --no-print-directory handoff-check-sdc handoff-check-chains handoff-check-arcs \
	  handoff-check-slack handoff-check-lib handoff-check-lef handoff-check-spares
	grep '^handoff: regen' $(HANDOFF)/check/handoff.log > $(HANDOFF)/check/summary.txt
	$(MAKE) --no-print-directory handoff-manifest handoff-record

handoff-check-lib:
	mkdir -p $(HANDOFF)/check
	for corner in slow typ fast; do \
	  $(call handoff_run,sta,HANDOFF_VIEW=check_lib HANDOFF_CORNER=$$corner) || exit 1; \
	done

handoff-check-lef:
	mkdir -p $(HANDOFF)/check
	$(call handoff_run,openroad,HANDOFF_VIEW=check_lef)

handoff-check-sdc:
	mkdir -p $(HANDOFF)/check
	$(call handoff_py,sdc $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/regen_$(m).sdc))

# The chains are traced in the final database and must follow the copied
# description. The stitcher's comment lines are left out of the comparison
# with the committed copy, and regen.scan must equal its committed copy.
handoff-check-chains:
	mkdir -p $(HANDOFF)/check
	$(call handoff_run,openroad,HANDOFF_CHAINS=$(HANDOFF)/regen.chains,scripts/handoff_chains.tcl)
	for view in regen.chains regen.scandef; do \
	  grep -v '^#' $(HANDOFF_COMMITTED)/$$view > $(HANDOFF)/check/committed_$$view; \
	  grep -v '^#' $(HANDOFF)/$$view > $(HANDOFF)/check/built_$$view; \
	  cmp -s $(HANDOFF)/check/committed_$$view $(HANDOFF)/check/built_$$view || \
	    { echo "handoff: $$view differs from $(HANDOFF_COMMITTED)/$$view" | tee -a $(HANDOFF)/check/handoff.log; exit 1; }; \
	done
	cmp -s $(HANDOFF_COMMITTED)/regen.scan $(HANDOFF)/regen.scan || \
	  { echo "handoff: regen.scan differs from $(HANDOFF_COMMITTED)/regen.scan, commit the new one if the chains changed" \
	    | tee -a $(HANDOFF)/check/handoff.log; exit 1; }
	echo "handoff: regen.scan equals $(HANDOFF_COMMITTED)/regen.scan, regen.chains and regen.scandef equal $(HANDOFF_COMMITTED)/" \
	  | tee -a $(HANDOFF)/check/handoff.log

handoff-check-arcs:
	mkdir -p $(HANDOFF)/check
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,sta,HANDOFF_CHECK=arcs HANDOFF_CORNER=$$corner HANDOFF_MODE=func,scripts/handoff_timing.tcl) \
	    || exit 1; \
	  $(call handoff_py,arcs --lib $(HANDOFF)/regen_$$corner.lib --flat $(HANDOFF)/check/arcs_flat_$$corner.txt \
	    --derated $(HANDOFF)/check/arcs_derated_$$corner.txt \
	    --sdc $(HANDOFF)/regen_func.sdc --threshold-ps $(HANDOFF_ARC_PS)) || exit 1; \
	done

# The database's own timing (its extraction, constraints/MODE.sdc) against a
# fresh sta that reads only the views. The SDC views name the reference
# registers of the slow corner, where they are written, and are judged there.
# At another corner the project's SDC picks that corner's own registers, so
# its figures are only reported.
handoff-check-slack:
	mkdir -p $(HANDOFF)/check
	for corner in $(HANDOFF_SLACK_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for check in database views; do \
	      tool=$$(test $$check = database && echo openroad || echo sta); \
	      $(call handoff_run,$$tool,HANDOFF_CHECK=$$check HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode,scripts/handoff_timing.tcl) \
	        || exit 1; \
	    done; \
	  done; \
	  judged=$$(test $$corner = slow || echo --not-judged); \
	  $(call handoff_py,slack --corner $$corner $$judged --modes $(HANDOFF_MODES) --threshold-ps $(HANDOFF_SLACK_PS) \
	    $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/check/slack_database_$(m)_$$corner.txt \
	    $(HANDOFF)/check/slack_views_$(m)_$$corner.txt)) || exit 1; \
	done

# The spare cells for a later metal-only change, and their read-back: every
# spare_ instance of the database is listed with its master, place and
# orientation, and nothing else is.
handoff-spares:
	mkdir -p $(HANDOFF)/check
	$(call handoff_run,openroad,SPARE_REPORT=$(SPARE_REPORT),scripts/spare_list.tcl)

handoff-check-spares:
	mkdir -p $(HANDOFF)/check
	$(call handoff_run,openroad,SPARE_REPORT=$(SPARE_REPORT) SPARE_LIST=$(HANDOFF)/regen.spares,scripts/spare_list.tcl)

# Every view must be there and not empty, and the GDS must end in ENDLIB,
# since it is copied while the flow may still be writing it.
handoff-manifest:
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	tail -c 4 $(HANDOFF)/regen.gds | od -An -tx1 | grep -q '00 04 04 00' || \
	  { echo "handoff: regen.gds does not end in ENDLIB"; exit 1; }
	cd $(HANDOFF) && { \
	  printf '%-20s %12s  %s\n' view bytes sha256; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-20s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	  done; \
	  printf '\n%-20s %12s  %s\n' source bytes sha256; \
	  for source in $(abspath $(HANDOFF_FROM)); do \
	    printf '%-20s %12s  %s\n  %s\n' $$(basename $$source) $$(stat -c %s $$source) \
	      $$(sha256sum $$source | cut -d ' ' -f 1) $$source; \
	  done; \
	} > MANIFEST.part && mv MANIFEST.part MANIFEST
	cat $(HANDOFF)/MANIFEST

# The run record for runs/: summary and manifest
handoff-record:
	{ echo "make handoff on $(abspath $(FINAL_ODB)), read-back summary and manifest"; echo; \
	  cat $(HANDOFF)/check/summary.txt; echo; cat $(HANDOFF)/MANIFEST; } > $(HANDOFF)/record.txt

# Each planted fault must stop the hand-off: a missing database, an empty
# view, an obstruction in the notch, a fast view slower than the slow one, a
# Liberty arc that is missing, shifted or unreadable, an SDC view that
# sources a file, a slack 2 ps off, two chain positions swapped and a spare
# cell moved by a site. All but the first two are planted in copies of the
# views in $(HANDOFF). A gated chain end, on the other hand, must pass.
handoff-self-test:
	rm -rf $(HANDOFF_SELF)
	mkdir -p $(addprefix $(HANDOFF_SELF)/,empty notch order arcs sdc slack chains/check spares/check)
	if $(MAKE) --no-print-directory handoff FINAL_ODB=$(HANDOFF_SELF)/missing.odb HANDOFF=$(HANDOFF_SELF)/views \
	  > $(HANDOFF_SELF)/missing.log 2>&1; then echo "handoff passed without a database"; exit 1; fi
	grep -q 'missing.odb is missing or empty' $(HANDOFF_SELF)/missing.log
	cd $(HANDOFF_SELF)/empty && touch $(HANDOFF_VIEWS)
	if $(MAKE) --no-print-directory handoff-manifest HANDOFF=$(HANDOFF_SELF)/empty \
	  > $(HANDOFF_SELF)/empty.log 2>&1; then echo "handoff-manifest passed empty views"; exit 1; fi
	grep -q 'regen.gds is missing or empty' $(HANDOFF_SELF)/empty.log

	sed 's/^    LAYER Metal2 ;$$/&\n     RECT  1500 100 1510 110 ;/' $(HANDOFF)/regen.lef > $(HANDOFF_SELF)/notch/regen.lef
	cp $(HANDOFF)/regen_typ.lib $(HANDOFF_SELF)/notch/
	if $(MAKE) --no-print-directory handoff-check-lef HANDOFF=$(HANDOFF_SELF)/notch \
	  > $(HANDOFF_SELF)/notch.log 2>&1; then echo "the LEF check passed an obstruction in the notch"; exit 1; fi
	grep -q 'Metal2 obstruction 1500.0 100.0 1510.0 110.0 reaches into the notch' $(HANDOFF_SELF)/notch.log

	cp $(HANDOFF)/regen_slow.lib $(HANDOFF)/regen_typ.lib $(HANDOFF_SELF)/order/
	sed 's/^library (regen_slow)/library (regen_fast)/' $(HANDOFF)/regen_slow.lib > $(HANDOFF_SELF)/order/regen_fast.lib
	if $(MAKE) --no-print-directory handoff-check-lib HANDOFF=$(HANDOFF_SELF)/order \
	  > $(HANDOFF_SELF)/order.log 2>&1; then echo "the Liberty check passed a fast view as slow as the slow one"; exit 1; fi
	grep -q 'clk_core to sym_ready is .* ns at fast, not below' $(HANDOFF_SELF)/order.log

	# Liberty against flat timing
	arcs="--flat $(HANDOFF)/check/arcs_flat_slow.txt --sdc $(HANDOFF)/regen_func.sdc --threshold-ps $(HANDOFF_ARC_PS)"; \
	awk '/related_pin : "clk_cfg"/ && !done {sub(/clk_cfg/, "clk_core"); done = 1} 1' $(HANDOFF)/regen_slow.lib \
	  > $(HANDOFF_SELF)/arcs/missing.lib; \
	awk '/rise_constraint\(scalar\)/ {shift = 1} shift && /values\("/ {match($$0, /[-0-9.]+/); \
	  $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.03) substr($$0, RSTART + RLENGTH); \
	  shift = 0; done = 1} 1' $(HANDOFF)/regen_slow.lib > $(HANDOFF_SELF)/arcs/shifted.lib; \
	sed '0,/timing_type : setup_rising;/s//&\n        setup arc of the port/' $(HANDOFF)/regen_slow.lib \
	  > $(HANDOFF_SELF)/arcs/unparsed.lib; \
	for fault in missing shifted unparsed; do \
	  if $(PYTHON_EXE) scripts/handoff_compare.py arcs --lib $(HANDOFF_SELF)/arcs/$$fault.lib $$arcs \
	    > $(HANDOFF_SELF)/arcs/$$fault.log 2>&1; then echo "the arc comparison passed a $$fault arc"; exit 1; fi; \
	done
	grep -q 'no arc in' $(HANDOFF_SELF)/arcs/missing.log
	grep -q 'model .* flat .* ps$$' $(HANDOFF_SELF)/arcs/shifted.log
	grep -q 'cannot parse' $(HANDOFF_SELF)/arcs/unparsed.log

	# Standalone SDC and slack
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/regen_func.sdc; } > $(HANDOFF_SELF)/sdc/regen_func.sdc
	if $(PYTHON_EXE) scripts/handoff_compare.py sdc $(HANDOFF_SELF)/sdc/regen_func.sdc \
	  > $(HANDOFF_SELF)/sdc.log 2>&1; then echo "the SDC check passed a view that sources a file"; exit 1; fi
	grep -q 'sources a file' $(HANDOFF_SELF)/sdc.log
	corner=$(firstword $(HANDOFF_SLACK_CORNERS)); \
	for mode in $(HANDOFF_MODES); do \
	  cp $(HANDOFF)/check/slack_database_$${mode}_$$corner.txt $(HANDOFF_SELF)/slack/; \
	  awk '$$3 == "setup" {$$4 = sprintf("%.4f", $$4 + 0.002)} 1' $(HANDOFF)/check/slack_views_$${mode}_$$corner.txt \
	    > $(HANDOFF_SELF)/slack/slack_views_$${mode}_$$corner.txt; \
	done; \
	if $(PYTHON_EXE) scripts/handoff_compare.py slack --corner $$corner --modes $(HANDOFF_MODES) \
	  --threshold-ps $(HANDOFF_SLACK_PS) $(HANDOFF_SELF)/slack/*.txt > $(HANDOFF_SELF)/slack.log 2>&1; then \
	  echo "the slack comparison passed a view 2 ps off"; exit 1; fi
	grep -q 'FAILED' $(HANDOFF_SELF)/slack.log

	# Chains
	awk '/^ +2  / && !held {held = $$0; next} {print} /^ +3  / && held {print held; held = ""}' \
	  $(HANDOFF)/regen.chains > $(HANDOFF_SELF)/chains/regen.chains
	if $(MAKE) --no-print-directory handoff-check-chains HANDOFF=$(HANDOFF_SELF)/chains \
	  > $(HANDOFF_SELF)/chains.log 2>&1; then echo "the chain check passed two swapped positions"; exit 1; fi
	grep -q "element 2 is" $(HANDOFF_SELF)/chains.log

	# Spare list
	awk '!/^#/ && NF && !done {$$3 = sprintf("%.3f", $$3 + 0.48); done = 1} 1' $(HANDOFF)/regen.spares \
	  > $(HANDOFF_SELF)/spares/regen.spares
	if $(MAKE) --no-print-directory handoff-check-spares HANDOFF=$(HANDOFF_SELF)/spares \
	  > $(HANDOFF_SELF)/spares.log 2>&1; then echo "the spare check passed a moved cell"; exit 1; fi
	grep -q 'regen.spares FAILED' $(HANDOFF_SELF)/spares.log

	# An AND with scan_mode ahead of every scan output must change nothing
	mkdir -p $(HANDOFF_SELF)/gate
	HANDOFF_GATE_OUTPUTS=1 HANDOFF_CHAINS=$(HANDOFF)/regen.chains HANDOFF_DB=$(FINAL_ODB) HANDOFF_OUT=$(HANDOFF_SELF)/gate \
	  openroad -no_init -threads 4 -exit scripts/handoff_chains.tcl > $(HANDOFF_SELF)/gate.log 2>&1
	grep -q 'before the output .*sg13g2_and2_1' $(HANDOFF_SELF)/gate.log
	cmp handoff/regen.scan $(HANDOFF_SELF)/gate/regen.scan
	echo "handoff failed on each planted fault as it must"
