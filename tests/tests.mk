# CHECKS OF THE PROJECT
# The root Makefile includes this file after its flow rules. `make ci` runs every step below, side by
# side where they share no files, and prints a line for each with its result and time.
CI_BUILD ?= $(BUILD)/ci
CI_JOBS ?= 3
CI_THREADS ?= 4

# Sign-off groups that CI runs on each level: mutants since the testbench passes, coverage since RTL freeze.
CI_CHECKS_PART ?= lock,design,bench,coverage,mutants
CI_CHECKS_TOP ?= lock,design,bench,coverage,mutants

# SIGN-OFF
# Only FAIL (exit 1) and ERROR (exit 2) fail; PARTIAL and OPEN exit 0. A run whose last line is no
# verdict fails too.
signoff_step = signoff run signoff/$(1).toml $(2) -j $(CI_THREADS) --out $(3) > $(3).log 2>&1; status=$$?; \
  grep -v '^ *$$' $(3).log | tail -n 40; \
  tail -n 1 $(3).log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ $$status -eq 0 ]

signoff-part:
	@mkdir -p $(CI_BUILD)
	@$(call signoff_step,$(PART),--only $(CI_CHECKS_PART),$(CI_BUILD)/signoff_part)

signoff-top:
	@mkdir -p $(CI_BUILD)
	@$(call signoff_step,$(TOP),--only $(CI_CHECKS_TOP),$(CI_BUILD)/signoff_top)

# Early sign-off of each level on its placed DEF, which has the scan chains stitched.
early_part = $(call signoff_step,$(PART),--early $(BUILD)/$(PART)/3_place.def,$(CI_BUILD)/early_part)
early_top = $(call signoff_step,$(TOP),--early $(BUILD)/$(TOP)/3_place.def,$(CI_BUILD)/early_top)

early-part: $(BUILD)/$(PART)/3_place.def
	@mkdir -p $(CI_BUILD)
	@$(early_part)

early-top: $(BUILD)/$(TOP)/3_place.def
	@mkdir -p $(CI_BUILD)
	@$(early_top)

# FLOORPLAN AND SCAN TARGETS
# $(1) level, $(2) database, $(3) report folder, $(4) settings file, $(5) optional script that edits the
# database before the checks.
check_floorplan = rm -rf $(3) && mkdir -p $(3) && LEVEL=$(1) CHECK_DB=$(2) REPORT_DIR=$(3) BLOCK_SETUP=$(4) \
  $(if $(5),CHECK_EDIT=$(5)) \
  SDC_FILE=constraints/$(1)_func.sdc LIB_FILES="$(SC_LIB_SLOW) $(MACRO_LIBS_$(1))" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" PNR_HOOK=$(PNR_HOOK) \
  $(PNR_RUN) -log $(3)/floorplan_check.log tests/floorplan.tcl > /dev/null

floorplan_part = $(call check_floorplan,$(PART),$(BUILD)/$(PART)/3_place.odb,$(CI_BUILD)/floorplan_part,flow/$(PART)/setup.tcl) \
  || { grep -E 'FLW-005|Error' $(CI_BUILD)/floorplan_part/floorplan_check.log; exit 1; }; \
  grep -E 'FLW-005' $(CI_BUILD)/floorplan_part/floorplan_check.log

floorplan_top = $(call check_floorplan,$(TOP),$(BUILD)/$(TOP)/3_place.odb,$(CI_BUILD)/floorplan_top,flow/$(TOP)/setup.tcl) \
  || { grep -E 'FLW-005|Error' $(CI_BUILD)/floorplan_top/floorplan_check.log; exit 1; }; \
  grep -E 'FLW-005' $(CI_BUILD)/floorplan_top/floorplan_check.log

# The negative tests run the check on the same database, with settings that miss the targets or with
# the spare groups broken in memory, and pass only when the check fails for each of those reasons.
# $(1) log, $(2) reasons separated by |.
expect_reasons = log=$(1); reasons='$(2)'; IFS='|'; \
  for reason in $$reasons; do \
    if grep -q -- "$$reason" $$log; then echo "reported: $$reason"; else echo "not reported: $$reason"; exit 1; fi; \
  done

floorplan_wrong_settings = core_utilization 0.60 is not|keep-out of bank|max_routing_layer is TopMetal1|3 scan chains planned
floorplan_negative = if $(call check_floorplan,$(PART),$(BUILD)/$(PART)/3_place.odb,$(CI_BUILD)/floorplan_negative,tests/cases/deint_part_setup_wide.tcl); \
  then echo "the floorplan check passed settings that miss the targets"; exit 1; fi; \
  $(call expect_reasons,$(CI_BUILD)/floorplan_negative/floorplan_check.log,$(floorplan_wrong_settings))

spares_broken = spare_000_flop0/CLK is on clock net|spare_001_nand2/A is on scan chain net|spare_002_or2/B is on the scan enable net|spare group spare_003 lacks its xor2|beyond the reach of 60.0 um
spares_negative = if $(call check_floorplan,$(PART),$(BUILD)/$(PART)/3_place.odb,$(CI_BUILD)/spares_negative,flow/$(PART)/setup.tcl,tests/cases/deint_part_spares_broken.tcl); \
  then echo "the floorplan check passed broken spare groups"; exit 1; fi; \
  $(call expect_reasons,$(CI_BUILD)/spares_negative/floorplan_check.log,$(spares_broken))

check-floorplan: $(BUILD)/$(PART)/3_place.odb
	@$(floorplan_part)

check-floorplan-top: $(BUILD)/$(TOP)/3_place.odb
	@$(floorplan_top)

check-floorplan-negative: $(BUILD)/$(PART)/3_place.odb
	@$(floorplan_negative)

check-spares-negative: $(BUILD)/$(PART)/3_place.odb
	@$(spares_negative)

# EQUIVALENCE OF THE PLACED PARTITION
# The last netlist of the CI flow, with its scan chains stitched and the scan outputs taken off.
# $(1) folder of the check, which gets the netlist as net.v.
part_netlist = mkdir -p $(dir $(1)) && CHECK_DB=$(BUILD)/$(PART)/3_place.odb REMOVE_PORTS='scan_out*' NETLIST_OUT=$(1).v \
  $(PNR_RUN) -log $(1)_netlist.log tests/write_netlist.tcl > /dev/null

equiv_part = $(call part_netlist,$(CI_BUILD)/equiv_part) && \
  $(call eq_prepare,$(PART),$(CI_BUILD)/equiv_part,$(CI_BUILD)/equiv_part.v) && \
  ( $(call eq_run,$(CI_BUILD)/equiv_part) )
equiv_part_negative = $(call part_netlist,$(CI_BUILD)/equiv_negative) && \
  $(call eq_prepare,$(PART),$(CI_BUILD)/equiv_negative,$(CI_BUILD)/equiv_negative.v) && \
  $(call eq_negative,$(CI_BUILD)/equiv_negative,$(CI_BUILD)/equiv_negative.v)

equiv-part: $(BUILD)/$(PART)/3_place.odb
	@$(equiv_part)

equiv-part-negative: $(BUILD)/$(PART)/3_place.odb
	@$(equiv_part_negative)

# CI
# Each step runs as its own target, so that one failure stops none of the others. Only the two flow
# steps make the flow's targets. The steps that read a placed level wait for its flow step and take its
# files as they are, since two makes that check the same stage at once can race on its .sum file.
CI_STEPS := signoff-part signoff-top flow flow-top equiv-part early-part early-top floorplan-part \
  floorplan-top floorplan-negative spares-negative equiv-negative scan-shift-part scan-shift-top scan-shift-negative \
  reset-x reset-x-negative

# Sub-makes read this file as well until the root Makefile includes it.
CI_MAKEFILES := -f Makefile $(if $(shell grep -l '^-*include tests/tests.mk' Makefile),,-f tests/tests.mk)
CI_MAKE = $(MAKE) --no-print-directory $(CI_MAKEFILES) SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)

# $(1) step, $(2) commands. The step's log goes to steps/STEP.log, its result and seconds to steps/STEP.
ci_step = mkdir -p $(CI_BUILD)/steps && start=$$(date +%s) && \
  if ( $(2) ) > $(CI_BUILD)/steps/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  seconds=$$(( $$(date +%s) - start )); echo "$$result $$seconds" > $(CI_BUILD)/steps/$(1); \
  echo "$(1): $$result in $$seconds s"; \
  if [ $$result = failed ]; then tail -n 25 $(CI_BUILD)/steps/$(1).log | sed 's/^/  /'; exit 1; fi

ci-step-signoff-part:
	@$(call ci_step,signoff-part,$(CI_MAKE) signoff-part)

ci-step-signoff-top:
	@$(call ci_step,signoff-top,$(CI_MAKE) signoff-top)

ci-step-flow:
	@$(call ci_step,flow,$(CI_MAKE) ci-flow)

ci-step-flow-top:
	@$(call ci_step,flow-top,$(CI_MAKE) top-place)

# The top's configuration names the partition's timing models at every corner.
ci-step-early-top: | ci-step-flow-top
	@$(call ci_step,early-top,$(CI_MAKE) part-views && $(early_top))

ci-step-floorplan-top: | ci-step-flow-top
	@$(call ci_step,floorplan-top,$(floorplan_top))

ci-step-equiv-part: | ci-step-flow
	@$(call ci_step,equiv-part,$(equiv_part))

ci-step-early-part: | ci-step-flow
	@$(call ci_step,early-part,$(early_part))

ci-step-floorplan-part: | ci-step-flow
	@$(call ci_step,floorplan-part,$(floorplan_part))

ci-step-floorplan-negative: | ci-step-flow
	@$(call ci_step,floorplan-negative,$(floorplan_negative))

ci-step-spares-negative: | ci-step-flow
	@$(call ci_step,spares-negative,$(spares_negative))

ci-step-equiv-negative: | ci-step-flow
	@$(call ci_step,equiv-negative,$(equiv_part_negative))

ci-step-scan-shift-part: | ci-step-flow
	@$(call ci_step,scan-shift-part,$(CI_MAKE) scan-shift-part)

ci-step-scan-shift-top: | ci-step-flow ci-step-flow-top
	@$(call ci_step,scan-shift-top,$(CI_MAKE) scan-shift-top)

ci-step-scan-shift-negative: | ci-step-flow
	@$(call ci_step,scan-shift-negative,$(CI_MAKE) scan-shift-negative)

ci-step-reset-x:
	@$(call ci_step,reset-x,$(CI_MAKE) reset-x)

ci-step-reset-x-negative:
	@$(call ci_step,reset-x-negative,$(CI_MAKE) reset-x-negative)

# A step without a result (its flow step failed) counts as failed.
ci-summary:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_BUILD)/steps/$$step ]; then read result seconds < $(CI_BUILD)/steps/$$step; \
	  else result="not run"; seconds=0; fi; \
	  printf '%-20s %-8s %5s s\n' $$step "$$result" $$seconds; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci:
	@rm -rf $(CI_BUILD)/steps
	@$(CI_MAKE) -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); status=$$?; \
	  $(MAKE) --no-print-directory $(CI_MAKEFILES) ci-summary && exit $$status

.PHONY: signoff-part signoff-top early-part early-top check-floorplan check-floorplan-top check-floorplan-negative \
  check-spares-negative equiv-part equiv-part-negative ci ci-summary $(addprefix ci-step-,$(CI_STEPS))
