# Simulator words of the project's own checks, beside tools.mk

# A netlist runs on the cell models without their timing blocks, so every
# cell switches at once and only the logic is judged.
# $(call simulate_gates,SOURCE_WORDS,TOP,SEED,PLUSARGS,LOG)
simulate_gates = $(call simulate,$(1) -nospecify,$(2),$(3),$(4),$(5))
