# ------------------------------------------------------------------------------
# own_checks.mk
# Simulator command for the scan shift runs
# ------------------------------------------------------------------------------

POPPY ?= poppy

# ==============================================================================
# Gate-level simulation
# ==============================================================================

# $(call gate_simulation,FILE_LIST,TOP,LOG)
# Runs a gate netlist on the kit's cell models with their specify blocks off,
# so the run is zero-delay and every flop starts unknown. The exit status is 1
# on $error. One thread keeps the run repeatable.
gate_simulation = $(POPPY) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads 1 > $(3) 2>&1
