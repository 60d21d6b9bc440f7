# EQUIVALENCE
EQ_REF = gatesyn ref
EQCHECK = eqcheck
EQ_THREADS ?= 4

# The reference leaves out the scan outputs, which the netlist's copy drops as well, and the job holds
# scan_en at 0.
eq_reference = $(EQ_REF) --top $(1) $(foreach lib,$(SC_LIB_SLOW) $(MACRO_LIBS_$(1)),--lib $(lib)) \
  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_$(1))

comma := ,
space := $(eval) $(eval)
eq_liberty = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SC_LIB_SLOW) $(MACRO_LIBS_$(1)),'$(lib)')))

# Prepares $(2) for level $(1) with netlist $(3). The checker refuses a path through a symbolic link
# and inputs in its working folder, so it runs in the real folder behind build/, with its inputs in in/.
eq_prepare = rm -rf $(2) && mkdir -p $(2)/in && cp $(3) $(2)/in/net.v && \
  { $(call eq_reference,$(1),$(2)) > $(2)/reference.log 2>&1 || { tail -n 20 $(2)/reference.log; exit 1; }; } && \
  sed -e "s|@LIBERTY@|$(call eq_liberty,$(1))|" -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck_part.yaml > $(2)/job.yaml

# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
eq_run = cd "$$(readlink -f $(1))" || exit 5; $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log | tail -n 1; echo "eqcheck exit $$status" >> run.log; exit $$status

# The same check on a copy of the netlist with its first two-input AND gate turned into an OR gate. It
# passes only when the checker finds the difference (exit 1).
eq_negative = sed -i '0,/^ sg13g2_and2_1 /s// sg13g2_or2_1 /' $(1)/in/net.v && \
  ! cmp -s $(1)/in/net.v $(2) && \
  { ( $(call eq_run,$(1)) ); status=$$?; \
    if [ $$status -eq 1 ]; then echo "the altered netlist was refused as expected"; \
    else echo "expected exit 1 on the altered netlist, got $$status"; exit 1; fi; }
