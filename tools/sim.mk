# SIMULATOR
# Four-state, event-driven. Specify blocks are off: the runs are zero-delay, and the SRAM models'
# timing checks would otherwise fire on every zero-delay edge and write X into the arrays.
SIM_THREADS ?= 4
SIM = poppy
SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS)
SIM_BUILD ?= $(BUILD)/sim

# Kit models of the cells and SRAMs, read in place.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

# WORKLOAD ACTIVITY
# The testbench's workload run with a second top level that dumps the design. $(1) files, $(2) VCD file.
sim_power = $(SIM_RUN) --timescale 1ns/1ps -DFUNCTIONAL --top deint_tb --top power_dump $(1) +vcd_arrays +test=workload +power_vcd=$(2)

# SCAN SHIFT
# Each level's chains are traced in its database, which gives their lengths, and the netlist written
# from the same database is shifted. The top takes the partition's netlist and chain lengths from
# SCAN_STAGE_PART.
SCAN_STAGE_PART ?= 3_place
SCAN_STAGE_TOP ?= 3_place
SCAN_CUT_CHAIN ?= scan_out[0]

# $(1) folder, $(2) database, $(3) chain report of the hardened block, $(4) chain to cut.
scan_netlist = mkdir -p $(1) && CHECK_DB=$(2) BLOCK_CHAINS='$(3)' CUT_CHAIN='$(4)' CHAIN_REPORT=$(1)/chains.txt \
  NETLIST_OUT=$(1)/netlist.v $(PNR) -no_init -no_splash -threads $(SIM_THREADS) -exit -log $(1)/chains.log \
  tests/scan/chains.tcl > /dev/null || { grep -E 'Error|FLW-007' $(1)/chains.log; exit 1; }; \
  grep -E 'FLW-007' $(1)/chains.log

chain_lengths = $$(awk '{ split($$1, port, /[][]/); printf " +length%s=%s", port[2], $$3 }' $(1)/chains.txt)

# $(1) folder, $(2) netlists, $(3) level. Leaves the simulator's exit status in $$status.
scan_shift = $(SIM_RUN) $(SIM_MODELS) $(2) tests/scan/scan_shift_check.sv tests/scan/scan_shift_$(3)_tb.sv \
  --top scan_shift_$(3)_tb $(call chain_lengths,$(1)) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E '^chain|SCAN SHIFT|ERROR|[Ee]rror' $(1)/sim.log

scan_shift_passed = [ $$status -eq 0 ] && tail -n 1 $(1)/sim.log | grep -q '^SCAN SHIFT PASS'

scan-shift-part: $(BUILD)/$(PART)/$(SCAN_STAGE_PART).odb
	@$(call scan_netlist,$(SIM_BUILD)/scan_part,$<,,)
	@$(call scan_shift,$(SIM_BUILD)/scan_part,$(SIM_BUILD)/scan_part/netlist.v,part); \
	  $(call scan_shift_passed,$(SIM_BUILD)/scan_part)

scan-shift-top: $(BUILD)/$(PART)/$(SCAN_STAGE_PART).odb $(BUILD)/$(TOP_LAYOUT)/$(SCAN_STAGE_TOP).odb
	@$(call scan_netlist,$(SIM_BUILD)/scan_top/part,$(BUILD)/$(PART)/$(SCAN_STAGE_PART).odb,,)
	@$(call scan_netlist,$(SIM_BUILD)/scan_top,$(BUILD)/$(TOP_LAYOUT)/$(SCAN_STAGE_TOP).odb,$(SIM_BUILD)/scan_top/part/chains.txt,)
	@$(call scan_shift,$(SIM_BUILD)/scan_top,$(SIM_BUILD)/scan_top/part/netlist.v $(SIM_BUILD)/scan_top/netlist.v,top); \
	  $(call scan_shift_passed,$(SIM_BUILD)/scan_top)

# The negative run shifts a copy of the partition netlist with one flop's scan input left open, and
# passes only when that chain alone fails.
scan-shift-negative: $(BUILD)/$(PART)/$(SCAN_STAGE_PART).odb
	@$(call scan_netlist,$(SIM_BUILD)/scan_negative,$<,,$(SCAN_CUT_CHAIN))
	@$(call scan_shift,$(SIM_BUILD)/scan_negative,$(SIM_BUILD)/scan_negative/netlist.v,part); \
	  if $(call scan_shift_passed,$(SIM_BUILD)/scan_negative); then echo "the cut chain passed"; exit 1; fi; \
	  grep -q 'SCAN SHIFT FAIL: 1 of 2 chains' $(SIM_BUILD)/scan_negative/sim.log

# FOUR-STATE RESET
# Each idle period is long enough for the bank clear and the link to come up again (about 2,100 core
# cycles after a core or eq reset).
RESET_IDLE_CYCLES ?= 2500
RESET_X_RTL = $(RTL_$(PART)) $(filter-out $(RTL_$(PART)),$(RTL_$(TOP)))

# $(1) folder, $(2) design files. Leaves the simulator's exit status in $$status.
reset_x = mkdir -p $(1) && $(SIM_RUN) $(SIM_MODELS) $(2) tests/reset_x/reset_x_tb.sv --top reset_x_tb \
  +idle_cycles=$(RESET_IDLE_CYCLES) > $(1)/sim.log 2>&1; status=$$?; \
  grep -v 'Time:' $(1)/sim.log | head -n 40

reset_x_passed = [ $$status -eq 0 ] && tail -n 1 $(1)/sim.log | grep -q '^RESET X PASS'

reset-x:
	@$(call reset_x,$(SIM_BUILD)/reset_x,$(RESET_X_RTL)); $(call reset_x_passed,$(SIM_BUILD)/reset_x)

reset-x-netlist: $(BUILD)/$(PART)/1_synth.v $(BUILD)/$(TOP)/1_synth.v
	@$(call reset_x,$(SIM_BUILD)/reset_x_netlist,$^); $(call reset_x_passed,$(SIM_BUILD)/reset_x_netlist)

# The routed netlists, with their scan chains stitched: every output, scan outputs included, must be known
# after each reset.
reset-x-final: $(BUILD)/$(PART)/6_final.v $(BUILD)/$(TOP_LAYOUT)/6_final.v
	@$(call reset_x,$(SIM_BUILD)/reset_x_final,$^); $(call reset_x_passed,$(SIM_BUILD)/reset_x_final)

# The negative run takes a copy of the register port whose ctl_ack flop has lost its reset, and passes
# only when the check reports ctl_ack.
RESET_X_BROKEN := $(SIM_BUILD)/reset_x_negative/deint_register_port.sv

reset-x-negative:
	@tclsh tests/reset_x/drop_reset.tcl rtl/deint_register_port.sv ctl_ack $(RESET_X_BROKEN)
	@$(call reset_x,$(SIM_BUILD)/reset_x_negative,$(patsubst rtl/deint_register_port.sv,$(RESET_X_BROKEN),$(RESET_X_RTL))); \
	  if $(call reset_x_passed,$(SIM_BUILD)/reset_x_negative); then echo "the broken reset passed"; exit 1; fi; \
	  grep -q '^ctl_ack unknown' $(SIM_BUILD)/reset_x_negative/sim.log

.PHONY: scan-shift-part scan-shift-top scan-shift-negative reset-x reset-x-netlist reset-x-final reset-x-negative
