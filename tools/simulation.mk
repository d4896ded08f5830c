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

# ==============================================================================
# Activity dump
# ==============================================================================

# $(call vcd_simulation,FILE_LIST,TOP,PLUSARGS,VCD,LOG)
# The same four-state run, with every signal of the design written to VCD.
# The file's header carries no date, so a run repeats byte for byte.
vcd_simulation = $(POPPY) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 1 \
                 -vcd $(4) $(3) > $(5) 2>&1
