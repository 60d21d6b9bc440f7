# FILL
# Activ and metal fill on the kit's fill datatypes, added to the merged GDS in the level's own top cell.
# Each level fills its own area only. The SRAMs keep their own density on the layers that they draw, and
# the top leaves the partitions, which come filled, alone.
FILL_KEEP_deint_part := RM_IHPSG13_.*
FILL_KEEP_deint_top := RM_IHPSG13_.*|deint_part

# The top's TopMetal2 straps cross each partition every 40 um, 10 um wide and centred 24.24 um above
# each multiple of 40 in the partition's own frame, upright or mirrored (the top's grid_strap_offset).
# The partition keeps its TopMetal2 fill between them.
FILL_OPTIONS_deint_part := --topmetal2-lanes "40 24.24 5"
FILL_OPTIONS_deint_top := --blocks $(BUILD)/$(PART)/6_filled.json
FILL_INPUTS_deint_top := $(BUILD)/$(PART)/6_filled.json

# The script runs in a Python that has KLayout's database module, one layer per process. FILL_MEASURE=1
# adds each layer's density and window cover to the report, which takes some minutes more.
PYTHON_EXE ?= python3
FILL_THREADS ?= 8
FILL_MEASURE ?=

$(BUILD)/%/6_filled.gds $(BUILD)/%/6_filled.json: $(BUILD)/%/6_final.gds $(BUILD)/%/6_final.def flow/common/fill.py $$(FILL_INPUTS_$$*)
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) flow/common/fill.py $< $(@D)/6_filled.gds --report $(@D)/6_filled.json --keep '$(FILL_KEEP_$*)' --def $(@D)/6_final.def \
	  --threads $(FILL_THREADS) $(if $(FILL_MEASURE),--measure) $(FILL_OPTIONS_$*) > $(@D)/logs/6_filled.log 2>&1 || { tail -n 30 $(@D)/logs/6_filled.log; exit 1; }

part-fill: $(BUILD)/$(PART)/6_filled.gds
top-fill: $(BUILD)/$(TOP)/6_filled.gds

.PHONY: part-fill top-fill
