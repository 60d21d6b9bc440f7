# FLAT TIMING, CLOCK REPORT AND POWER
# Both levels are timed as one design: the top's netlist with the partition's netlist under each of its
# four instances, and each level's parasitics.
FLAT_DIR := $(BUILD)/flat
FLAT_REPORTS := $(BUILD)/reports
FLAT_THREADS ?= 4
PARTITIONS := u_part0 u_part1 u_part2 u_part3
REGIONAL_GATES := u_gate_part0 u_gate_part1 u_gate_part2 u_gate_part3 u_gate_top

# Targets of the specification, slow corner
CORE_INSERTION_LIMIT ?= 5.1
CORE_SKEW_LIMIT ?= 0.6
GATE_SPREAD_LIMIT ?= 0.3
SRAM_OFFSET_LIMIT ?= 0.1
EQ_INSERTION_LIMIT ?= 2.7
EQ_SKEW_LIMIT ?= 0.5
IDLE_POWER_LIMIT_PCT ?= 15

# CORNERS
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
flat_libs_slow = $(SC_LIB_SLOW) $(MACRO_LIBS_$(PART)) $(filter-out %/$(PART)_slow.lib,$(MACRO_LIBS_$(TOP)))
flat_libs_typ = $(SC_LIB_TYP) $(MACRO_LIBS_TYP_$(PART)) $(filter-out %/$(PART)_typ.lib,$(MACRO_LIBS_TYP_$(TOP)))
flat_libs_fast = $(SC_LIB_FAST) $(MACRO_LIBS_FAST_$(PART)) $(filter-out %/$(PART)_fast.lib,$(MACRO_LIBS_FAST_$(TOP)))
flat_lefs = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$(PART)) $(filter-out %/$(PART).lef,$(MACRO_LEFS_$(TOP)))

# VIEWS
# Each level's netlist and parasitics come from sign-off's last run when that run read the flow's final
# DEF as it is now (by content), else from the flow's final database, else from the flow's latest
# database with estimated parasitics. FLAT_STAGE=4_cts (or another stage) takes that stage's database for
# both levels. FLAT_VIEWS=signoff accepts sign-off's views only, and stops without them.
FLAT_STAGE ?=
FLAT_STAGES := 5_2_route 5_1_grt 4_cts 3_place
FLAT_VIEWS ?=

signoff_view = $(shell python3 scripts/signoff_current.py $(BUILD)/signoff/$(1)/report.json $(BUILD)/$(1)/6_final.def \
  && test -f $(BUILD)/signoff/$(1)/layout/final.v && test -f $(BUILD)/signoff/$(1)/parasitics/$(corner_slow).spef \
  && test -f $(BUILD)/signoff/$(1)/parasitics/$(corner_fast).spef && echo current)
view_kind = $(if $(FLAT_STAGE),estimate,$(if $(call signoff_view,$(1)),signoff,$(if $(wildcard $(BUILD)/$(1)/6_final.spef),final,estimate)))
view_stage = $(or $(FLAT_STAGE),$(patsubst $(BUILD)/$(1)/%.odb,%,$(firstword $(wildcard $(foreach stage,$(FLAT_STAGES),$(BUILD)/$(1)/$(stage).odb)))),none)

view_netlist_signoff = $(BUILD)/signoff/$(1)/layout/final.v
view_netlist_final = $(BUILD)/$(1)/6_final.v
view_netlist_estimate = $(FLAT_DIR)/$(1)/$(call view_stage,$(1)).v
view_netlist = $(call view_netlist_$(call view_kind,$(1)),$(1))

view_spef_signoff = $(BUILD)/signoff/$(1)/parasitics/$(corner_$(2)).spef
view_spef_final = $(BUILD)/$(1)/6_final.spef
view_spef_estimate = $(FLAT_DIR)/$(1)/$(call view_stage,$(1)).spef
view_spef = $(call view_spef_$(call view_kind,$(1)),$(1),$(2))

view_label_signoff = sign-off's netlist and $(corner_$(2)) parasitics
view_label_final = flow 6_final, parasitics extracted with the platform's nominal rules at every corner
view_label_estimate = $$(cat $(FLAT_DIR)/$(1)/$(call view_stage,$(1)).label)
view_label = $(1): $(call view_label_$(call view_kind,$(1)),$(1),$(2))

# A level placed without its tree is timed with ideal clocks.
untreed = $(and $(filter estimate,$(call view_kind,$(1))),$(filter 2_floorplan 3_place,$(call view_stage,$(1))))
flat_clocks = $(if $(call untreed,$(PART))$(call untreed,$(TOP_LAYOUT)),ideal,propagated)

# A view of an earlier stage is written from the flow's database, again whenever that database is newer.
# The flow's files are no prerequisites here, so that these targets never start a layout step.
write_view = db=$(BUILD)/$(1)/$(2).odb; view=$(FLAT_DIR)/$(1)/$(2); \
  [ -f $$db ] || { echo "no database $$db"; exit 1; }; \
  if [ ! -f $$view.spef ] || [ $$db -nt $$view.spef ]; then \
    mkdir -p $(FLAT_DIR)/logs && rm -f $$view.v $$view.spef && \
    PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SC_LIB_SLOW) $(MACRO_LIBS_$(1))" VIEW_DB=$$db \
      VIEW_NETLIST=$$view.v VIEW_SPEF=$$view.spef \
      $(PNR_RUN) -log $(FLAT_DIR)/logs/view_$(1)_$(2).log scripts/write_view.tcl > /dev/null \
      || { tail -n 20 $(FLAT_DIR)/logs/view_$(1)_$(2).log; exit 1; }; \
  fi

flat-views:
	@$(if $(filter signoff,$(FLAT_VIEWS)),$(foreach level,$(PART) $(TOP_LAYOUT),$(if $(filter signoff,$(call view_kind,$(level))),,\
	  echo "$(level): no sign-off run of the current final DEF in $(BUILD)/signoff/$(level)"; exit 1;)))
	@$(foreach level,$(PART) $(TOP_LAYOUT),$(if $(filter estimate,$(call view_kind,$(level))),\
	  $(call write_view,$(level),$(call view_stage,$(level)));) echo "$(call view_label,$(level),slow)";)

# SESSIONS
# $(1) mode, $(2) corner, $(3) script, $(4) report, $(5) further variables.
flat_env = LEF_FILES="$(flat_lefs)" LIB_FILES="$(flat_libs_$(2))" PARTITIONS="$(PARTITIONS)" \
  PART_NETLIST=$(call view_netlist,$(PART)) TOP_NETLIST=$(call view_netlist,$(TOP_LAYOUT)) \
  PART_SPEF=$(call view_spef,$(PART),$(2)) TOP_SPEF=$(call view_spef,$(TOP_LAYOUT),$(2)) \
  PART_VIEW="$(call view_label,$(PART),$(2))" TOP_VIEW="$(call view_label,$(TOP_LAYOUT),$(2))" \
  SDC_FILE=constraints/$(TOP)_$(1).sdc MODE=$(1) CORNER=$(corner_$(2)) CLOCKS=$(flat_clocks)
flat_run = $(call flat_session,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(5))
flat_session = rm -f $(4) && mkdir -p $(FLAT_DIR)/logs && $(call flat_env,$(1),$(2)) REPORT=$(4) $(5) \
  $(PNR_RUN) -log $(FLAT_DIR)/logs/$(notdir $(basename $(4))).log $(3) > /dev/null; status=$$?; \
  if [ -s $(4) ]; then cat $(4); fi; \
  [ $$status -eq 0 ] || { grep -E '^(Error|\[ERROR)' $(FLAT_DIR)/logs/$(notdir $(basename $(4))).log; false; }

flat-views flat-timing flat-timing-negative clock-report clock-report-negative: PNR_THREADS = $(FLAT_THREADS)

# FLAT TIMING
# Setup at the slow corner, hold at the slow and the fast corner, each corner in a session of its own,
# in both modes. Every session runs, and the target fails if any of them failed.
flat_timing_runs := func:slow:setup+hold func:fast:hold shift:slow:setup+hold shift:fast:hold
flat_timing_report = $(FLAT_REPORTS)/flat_timing_$(1)_$(2).rpt

flat-timing: flat-views
	@rm -f $(FLAT_REPORTS)/flat_timing*.rpt; failed=0; \
	$(foreach run,$(flat_timing_runs),$(call flat_timing_session,$(subst :, ,$(run)));) \
	for run in $(foreach run,$(flat_timing_runs),$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run)))); do \
	  sed '/^WORST/,$$d' $(FLAT_REPORTS)/flat_timing_$$run.rpt 2>/dev/null || echo "flat timing $$run: no report"; \
	done > $(FLAT_REPORTS)/flat_timing.rpt; \
	echo; echo "SUMMARY"; cat $(FLAT_REPORTS)/flat_timing.rpt; [ $$failed -eq 0 ]

flat_timing_session = { $(call flat_run,$(word 1,$(1)),$(word 2,$(1)),scripts/flat_timing.tcl,\
  $(call flat_timing_report,$(word 1,$(1)),$(word 2,$(1))),CHECKS="$(subst +, ,$(word 3,$(1)))"); } || failed=1

# The same session without the partition's parasitics must stop.
flat-timing-negative: flat-views
	@mkdir -p $(FLAT_REPORTS)/negative; if { $(call flat_run,func,slow,scripts/flat_timing.tcl,\
	  $(FLAT_REPORTS)/negative/flat_timing.rpt,PART_SPEF=$(FLAT_DIR)/missing.spef); } \
	  > $(FLAT_REPORTS)/negative/flat_timing.log 2>&1; then \
	  echo "flat timing ran without the partition's parasitics"; exit 1; fi; \
	grep -q 'missing input: $(FLAT_DIR)/missing.spef' $(FLAT_DIR)/logs/flat_timing.log \
	  && echo "flat timing stops on a missing SPEF: as expected"

# CLOCK REPORT
# Insertion, skew, gate arrivals and SRAM offsets on flat timing at the slow corner: the routed arrival
# report of the trunk plan.
clock_limits = CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) CORE_SKEW_LIMIT=$(CORE_SKEW_LIMIT) \
  GATE_SPREAD_LIMIT=$(GATE_SPREAD_LIMIT) SRAM_OFFSET_LIMIT=$(SRAM_OFFSET_LIMIT) \
  EQ_INSERTION_LIMIT=$(EQ_INSERTION_LIMIT) EQ_SKEW_LIMIT=$(EQ_SKEW_LIMIT) REGIONAL_GATES="$(REGIONAL_GATES)"

clock-report: flat-views
	@$(call flat_run,func,slow,scripts/clock_report.tcl,$(FLAT_REPORTS)/clock_report.rpt,$(clock_limits))

# An insertion limit of 2.0 ns lies below the trunk's own arrival at the regional gates, so the report
# must fail on that figure.
clock-report-negative: flat-views
	@mkdir -p $(FLAT_REPORTS)/negative; if { $(call flat_run,func,slow,scripts/clock_report.tcl,\
	  $(FLAT_REPORTS)/negative/clock_report.rpt,$(clock_limits) CORE_INSERTION_LIMIT=2.0); } \
	  > $(FLAT_REPORTS)/negative/clock_report.log 2>&1; then \
	  echo "the clock report passed an insertion limit of 2.0 ns"; exit 1; fi; \
	grep -E '^core_clk insertion.*limit +2.000 ns +FAIL' $(FLAT_REPORTS)/negative/clock_report.rpt \
	  && echo "the clock report fails a 2.0 ns insertion limit: as expected"

.PHONY: flat-views flat-timing flat-timing-negative clock-report clock-report-negative

# TIMING WITH FILL
# Each level's routed database is extracted twice with sign-off's rules, cut resistances and corner
# scales, as routed and with the metal fill of its filled GDS on the ground net, and both are timed at the
# level: setup at the slow corner and hold at the fast one, in both modes, each in a session of its own.
# The database, DEF and filled GDS are copied first, so that a rebuild during the run cannot mix two
# layouts. The target fails on any failed step, missing figure, or slack after fill below
# FILL_TIMING_SLACK_LIMIT.
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_TIMING_REPORT ?= $(FLAT_REPORTS)/fill_timing.rpt
FILL_TIMING_THREADS ?= 4
FILL_TIMING_SLACK_LIMIT ?= 0.0
FILL_TIMING_GDS_$(PART) ?= $(BUILD)/$(PART)/6_filled.gds
FILL_TIMING_GDS_$(TOP) ?= $(BUILD)/$(TOP)/6_filled.gds
FILL_TIMING_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_CUT_RESISTANCES := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
FILL_TIMING_CAP_SCALES := $(corner_slow) 1.12 $(corner_fast) 0.88
fill_timing_libs_slow = $(SC_LIB_SLOW) $(MACRO_LIBS_$(1))
fill_timing_libs_fast = $(SC_LIB_FAST) $(MACRO_LIBS_FAST_$(1))
fill_timing_runs := func:slow:setup func:fast:hold shift:slow:setup shift:fast:hold
fill_timing_env = RULES_FILE=$(FILL_TIMING_RULES) CUT_RESISTANCES="$(FILL_TIMING_CUT_RESISTANCES)" \
  CORNER_SCALES="$(FILL_TIMING_CAP_SCALES)"

# $(1) level.
fill_timing_extract = dir=$(FILL_TIMING_DIR)/$(1); mkdir -p $$dir/logs \
  && cp -p $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $$dir/ \
  && cp -p $(FILL_TIMING_GDS_$(1)) $$dir/6_filled.gds \
  && { [ $$dir/6_filled.gds -nt $$dir/6_final.def ] \
    || { echo "$(1): $(FILL_TIMING_GDS_$(1)) is older than the final DEF"; false; }; } \
  && { klayout -zz -r scripts/fill_shapes.py -rd gds_file=$$dir/6_filled.gds -rd cell=$(1) \
    -rd shapes_file=$$dir/fill_shapes.txt > $$dir/logs/fill_shapes.log 2>&1 \
    || { tail -n 5 $$dir/logs/fill_shapes.log; false; }; } \
  && { $(fill_timing_env) DESIGN_DB=$$dir/6_final.odb FILL_SHAPES=$$dir/fill_shapes.txt NOFILL_SPEF=$$dir/nofill.spef \
    FILL_SPEF=$$dir/filled.spef REPORT=$$dir/extract.rpt $(PNR_RUN) -log $$dir/logs/extract.log \
    scripts/fill_extract.tcl > /dev/null || { grep -E '^(Error|\[ERROR)' $$dir/logs/extract.log; false; }; }

# $(1) level, $(2) the words mode, corner, check, before or after, and extraction.
fill_timing_session = $(call fill_timing_session_of,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(word 4,$(2)),$(word 5,$(2)))
fill_timing_session_of = dir=$(FILL_TIMING_DIR)/$(1); log=$$dir/logs/$(2)_$(corner_$(3))_$(5).log; \
  LEVEL=$(1) LIB_FILES="$(call fill_timing_libs_$(3),$(1))" DESIGN_DB=$$dir/6_final.odb \
  SPEF=$$dir/$(6)_$(corner_$(3)).spef SDC_FILE=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(corner_$(3)) \
  CHECK=$(4) STATE="$(5) fill ($(6))" \
  $(if $(filter $(TOP),$(1)),PARTITIONS="$(PARTITIONS)" REGIONAL_GATES="$(REGIONAL_GATES)") \
  REPORT=$$dir/$(2)_$(corner_$(3))_$(5).rpt $(PNR_RUN) -log $$log scripts/fill_timing.tcl > /dev/null \
  || { grep -E '^(Error|\[ERROR)' $$log; false; }

fill-timing: PNR_THREADS = $(FILL_TIMING_THREADS)

fill-timing:
	@rm -rf $(FILL_TIMING_REPORT) $(addprefix $(FILL_TIMING_DIR)/,probe $(PART) $(TOP)); mkdir -p $(FILL_TIMING_DIR)/probe; \
	failed=0; \
	PROBE_DIR=$(FILL_TIMING_DIR)/probe TECH_LEF=$(TECH_LEF) $(fill_timing_env) REPORT=$(FILL_TIMING_DIR)/probe/probe.rpt \
	  $(PNR_RUN) -log $(FILL_TIMING_DIR)/probe/probe.log scripts/fill_probe.tcl > /dev/null || failed=1; \
	$(foreach level,$(PART) $(TOP),{ $(call fill_timing_extract,$(level)); } || failed=1; \
	  $(foreach run,$(fill_timing_runs),$(foreach state,before:nofill after:filled,\
	    { $(call fill_timing_session,$(level),$(subst :, ,$(run)) $(subst :, ,$(state))); } || failed=1;))) \
	python3 scripts/fill_report.py --dir $(FILL_TIMING_DIR) --levels $(PART) $(TOP) --top $(TOP) \
	  --limit $(FILL_TIMING_SLACK_LIMIT) --out $(FILL_TIMING_REPORT) || failed=1; \
	[ $$failed -eq 0 ]

.PHONY: fill-timing

# ACTIVITY
# The testbench's workload run on the RTL, dumped from the start of its measured load to its end. The run
# prints the windows of sustained load and of idle (gates closed, no carriers), and each window's
# activity is written for the registers and ports of the netlists.
POWER_DIR := $(BUILD)/power
POWER_SOURCE ?=
POWER_RTL = $(addprefix $(POWER_SOURCE),$(RTL_$(PART)) $(filter-out $(RTL_$(PART)),$(RTL_$(TOP))))
POWER_MODELS = $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  scripts/power_cells.sv
POWER_BENCH = $(addprefix $(POWER_SOURCE),model/deint_model_pkg.sv tb/deint_tb_pkg.sv tb/deint_tb.sv) scripts/power_dump.sv

# The dump module is a second top level beside the testbench. The simulator writes the whole design from the
# start of the measured load.
$(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.log &: $(POWER_MODELS) $(POWER_RTL) $(POWER_BENCH)
	@mkdir -p $(POWER_DIR)
	$(call sim_power,$^,$(POWER_DIR)/workload.vcd) > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }

$(POWER_DIR)/load.activity $(POWER_DIR)/idle.activity &: $(POWER_DIR)/workload.vcd scripts/vcd_activity.py
	python3 scripts/vcd_activity.py --vcd $< --log $(POWER_DIR)/workload.log --scope deint_tb.dut \
	  --partitions "$(PARTITIONS)" --window load=load_start_ns:load_end_ns --window idle=idle_start_ns:idle_end_ns \
	  --out $(POWER_DIR)

power-activity: $(POWER_DIR)/load.activity $(POWER_DIR)/idle.activity

.PHONY: power-activity

# POWER
# Standard-cell power of the flat netlists at the slow and the typical corner, over the load and the idle
# window, each corner in a session of its own. The idle share is held to its limit at the slow corner.
MIN_ANNOTATED_PCT ?= 90
power_activity_source = RTL simulation of the testbench's workload run, $(MIN_ANNOTATED_PCT)% of registers at least and \
  the inputs annotated by name, every other net propagated (an estimate until the workload runs on the netlists)
power_env = LOAD_ACTIVITY=$(POWER_DIR)/load.activity IDLE_ACTIVITY=$(POWER_DIR)/idle.activity \
  MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) IDLE_POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
  ACTIVITY_SOURCE="$(power_activity_source)"

power power-negative: PNR_THREADS = $(FLAT_THREADS)

power: flat-views power-activity
	@failed=0; \
	{ $(call flat_run,func,slow,scripts/power.tcl,$(FLAT_REPORTS)/power_slow.rpt,$(power_env) POWER_LIMIT_BINDS=1); } \
	  || failed=1; \
	{ $(call flat_run,func,typ,scripts/power.tcl,$(FLAT_REPORTS)/power_typ.rpt,$(power_env) POWER_LIMIT_BINDS=0); } \
	  || failed=1; \
	cat $(FLAT_REPORTS)/power_slow.rpt $(FLAT_REPORTS)/power_typ.rpt > $(FLAT_REPORTS)/power.rpt 2>/dev/null; \
	[ $$failed -eq 0 ]

# An idle limit of 1% lies far below the ungated trunk, control and leakage alone, so the check must
# fail on the ratio.
power-negative: flat-views power-activity
	@mkdir -p $(FLAT_REPORTS)/negative; if { $(call flat_run,func,slow,scripts/power.tcl,\
	  $(FLAT_REPORTS)/negative/power.rpt,$(power_env) IDLE_POWER_LIMIT_PCT=1 POWER_LIMIT_BINDS=1); } \
	  > $(FLAT_REPORTS)/negative/power.log 2>&1; then \
	  echo "the power check passed an idle limit of 1%"; exit 1; fi; \
	grep -E '^idle / full load .* limit 1 % +FAIL' $(FLAT_REPORTS)/negative/power.rpt \
	  && echo "the power check fails an idle limit of 1%: as expected"

.PHONY: power power-negative

# SIGN-OFF POWER
# The whole sign-off run of the top gives its full load at the slow corner. The top's idle window, the
# typical corner, and the partition where it stands in the top's workload run are power runs of the
# sign-off command of their own, each in its own folder. The partition's whole run takes its own bench's
# full-rate cells, which the block never reaches, so the block's figures take the partition in the top's
# run instead.
POWER_SIGNOFF := $(BUILD)/power_signoff
SIGNOFF_THREADS ?= 8
PART_IN_TOP := -D part_design=deint_part_in_top
# The top's three runs go side by side, each on a few cores, and then the partition's two. A run reads the
# reports of the runs beside its folder, so the top's runs must not see the partition's half written.
POWER_SIGNOFF_THREADS ?= 3
power_signoff_top_runs = $(TOP_LAYOUT):deint_top_idle: $(TOP_LAYOUT):deint_top_load_typ: $(TOP_LAYOUT):deint_top_idle_typ:
power_signoff_part_runs := deint_part:deint_part_in_top_load:part_in_top deint_part:deint_part_in_top_load_typ:part_in_top
power_signoff_group = pids=""; $(foreach run,$(1),{ $(call power_signoff_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))); } & pids="$$pids $$!";) \
  for pid in $$pids; do wait $$pid || failed=1; done

# $(1) level, $(2) window file and run folder, $(3) part_in_top for the partition in the top's run.
power_signoff_run = signoff run signoff/$(1).toml $(if $(3),$(PART_IN_TOP)) -D power_window=signoff/power/$(2).toml \
  --only power -j $(POWER_SIGNOFF_THREADS) --out $(POWER_SIGNOFF)/$(2) > $(POWER_SIGNOFF)/$(2).log 2>&1; \
  grep -E '^(PASS|FAIL|ERROR|OPEN) +power' $(POWER_SIGNOFF)/$(2).log; grep -q '^PASS  power' $(POWER_SIGNOFF)/$(2).log

power_figures = python3 scripts/power_figures.py --corner $(1) --top-load $(2)/report.json --top-idle $(3)/report.json \
  --part-load $(4)/report.json --part-instances $(4)/power/instances.tsv \
  --limit-pct $(IDLE_POWER_LIMIT_PCT) --binds $(5) --out $(6)

power-signoff:
	@for level in $(PART) $(TOP_LAYOUT); do \
	  python3 scripts/signoff_current.py $(BUILD)/signoff/$$level/report.json $(BUILD)/$$level/6_final.def \
	    || { echo "$$level: no sign-off run of the current final DEF in $(BUILD)/signoff/$$level"; exit 1; }; \
	done
	@rm -rf $(POWER_SIGNOFF) && mkdir -p $(POWER_SIGNOFF) $(FLAT_REPORTS); failed=0; \
	$(call power_signoff_group,$(power_signoff_top_runs)); $(call power_signoff_group,$(power_signoff_part_runs)); \
	[ $$failed -eq 0 ] || exit 1; \
	$(call power_figures,slow_1p08V_125C,$(BUILD)/signoff/$(TOP_LAYOUT),$(POWER_SIGNOFF)/deint_top_idle,$(POWER_SIGNOFF)/deint_part_in_top_load,1,$(FLAT_REPORTS)/power_signoff_slow.rpt) \
	  || failed=1; echo; \
	$(call power_figures,typ_1p20V_25C,$(POWER_SIGNOFF)/deint_top_load_typ,$(POWER_SIGNOFF)/deint_top_idle_typ,$(POWER_SIGNOFF)/deint_part_in_top_load_typ,0,$(FLAT_REPORTS)/power_signoff_typ.rpt) \
	  || failed=1; \
	[ $$failed -eq 0 ]

.PHONY: power-signoff

# The top's power by clock group and unit, from the per-instance tables of the sign-off power runs above and the
# netlist that sign-off read.
power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(BUILD)/signoff/$(TOP_LAYOUT)/layout/final.v \
	  --instances idle=$(POWER_SIGNOFF)/deint_top_idle/power/instances.tsv \
	  --instances load=$(BUILD)/signoff/$(TOP_LAYOUT)/power/instances.tsv \
	  --instances idle_typ=$(POWER_SIGNOFF)/deint_top_idle_typ/power/instances.tsv \
	  --instances load_typ=$(POWER_SIGNOFF)/deint_top_load_typ/power/instances.tsv \
	  --out $(FLAT_REPORTS)/power_breakdown.rpt
	@cat $(FLAT_REPORTS)/power_breakdown.rpt

.PHONY: power-breakdown


# EXCERPTS
# Short excerpts of the sign-off and project reports of a make signoff run, for runs/excerpts, of the partition
# and the top: the verdict lines of each check and their failures, the clock report without its indented per-bank
# lines (a summary line that names a bank's register stays), flat timing and the power figures. The lock check's
# N/A line (a checkout without the locked limits beside it) is left out.
EXCERPTS := runs/excerpts
excerpt_lines := ^(signoff |PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|figures| +fail )

excerpts:
	@for level in $(PART) $(TOP); do \
	  grep -E '$(excerpt_lines)' $(BUILD)/signoff_$$level.log | grep -v '^N/A   lock' \
	    | sed -E 's/, [0-9]+ s$$//; s/; logs in .*//' \
	    > $(EXCERPTS)/signoff_$${level#deint_}.txt || exit 1; \
	done
	grep -v '^  .*g_bank' $(BUILD)/reports/clock_report.rpt > $(EXCERPTS)/clock_report.txt
	cp $(BUILD)/reports/flat_timing.rpt $(EXCERPTS)/flat_timing.txt
	cat $(BUILD)/reports/power_signoff_slow.rpt $(BUILD)/reports/power_signoff_typ.rpt > $(EXCERPTS)/power_signoff.txt

.PHONY: excerpts

# STRICT ANTENNA PROBE
# The kit's antenna deck counts a driver that only a higher metal joins as a diode. This probe writes a copy
# of the installed deck without that credit into the build folder and runs it on the level's filled GDS
# (ANTENNA_STRICT_GDS to take another). It stands beside sign-off, outside make signoff, and passes only when
# its marker database holds no marker in any category. The top takes about half an hour on one thread.
ANTENNA_STRICT_DIR ?= $(BUILD)/antenna_strict
ANTENNA_STRICT_THREADS ?= 1
ANTENNA_STRICT_GDS ?=
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The deck's diode flag is set to 0, and each layer's ratio counts unless a diode is joined at that layer
# or below. A kit deck that no longer takes these edits stops the probe rather than run unchanged.
antenna_strict_edits := "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(\#{var}) / area' \
  "script_dir = '$(ANTENNA_DECKS)'"

antenna-strict-%:
	@gds=$(abspath $(or $(ANTENNA_STRICT_GDS),$(BUILD)/$*/6_filled.gds)); dir=$(abspath $(ANTENNA_STRICT_DIR)/$*); \
	[ -s $$gds ] || { echo "antenna-strict $*: no GDS $$gds"; exit 1; }; \
	mkdir -p $$dir && rm -f $$dir/strict.drc $$dir/antenna.lyrdb $$dir/antenna.log || exit 1; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $$dir/strict.drc || exit 1; \
	for edit in $(antenna_strict_edits); do \
	  grep -qF "$$edit" $$dir/strict.drc || { echo "antenna-strict $*: the kit's antenna.drc did not take: $$edit"; exit 1; }; \
	done; \
	echo "antenna-strict $*: $$gds, $(ANTENNA_STRICT_THREADS) thread(s), started $$(date +%T)"; \
	klayout -b -r $$dir/strict.drc -rd input=$$gds -rd topcell=$* -rd report=$$dir/antenna.lyrdb \
	  -rd threads=$(ANTENNA_STRICT_THREADS) > $$dir/antenna.log 2>&1 \
	  || { tail -n 20 $$dir/antenna.log; echo "antenna-strict $*: KLayout failed, log in $$dir/antenna.log"; exit 1; }; \
	echo "antenna-strict $*: ended $$(date +%T)"; \
	python3 scripts/marker_report.py $$dir/antenna.lyrdb --top $* --label "antenna-strict $*"
