# ------------------------------------------------------------------------------
# simulation.mk
# Simulator command for the project's own benches
# ------------------------------------------------------------------------------

POPPY ?= poppy

# ==============================================================================
# Four-state simulation
# ==============================================================================

# $(call four_state_simulation,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
# Compiles and runs the bench with every register unknown at time zero. The
# exit status is 1 on $error or a failed assertion. The RTL files carry no
# time unit, so they take the bench's 1ns/1ps. One thread keeps the run
# repeatable, and the benches are short.
four_state_simulation = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads 1 \
                        $(4) > $(5) 2>&1
