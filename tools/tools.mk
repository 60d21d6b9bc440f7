# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 8
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Stages source this file after reading the design, for the tool's own settings.
PNR_HOOK = tools/pnr_hook.tcl

# EQUIVALENCE
include tools/eqcheck.mk
