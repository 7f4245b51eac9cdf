# X CHECK IN POPPY
# scripts/checks.mk runs these on a file list that holds the bench, xprop_tb. Registers start unknown,
# and the netlist runs with the specify blocks of its cell models off.
CHECK_THREADS ?= 4
XPROP_RTL_SIM = poppy sim --top xprop_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) -f
XPROP_GATE_SIM = poppy sim --top xprop_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) -nospecify -f

# SHIFT GATE CHECK IN POPPY
# scripts/checks.mk runs these on a file list that holds the bench, shift_gates_tb, with the seed as the
# argument. The run from reset starts with every register unknown, and the run from a random state draws
# every register and latch of the block in two states from the seed.
SHIFT_GATES_SIM = poppy sim --top shift_gates_tb --timescale 1ns/1ps --seed $(1) --threads $(CHECK_THREADS) -nospecify -f
SHIFT_GATES_RANDOM_SIM = poppy sim --top shift_gates_tb --timescale 1ns/1ps --seed $(1) --threads $(CHECK_THREADS) \
	-nospecify --two-state=random:$(1) --two-state-module mdp -f

# SIZE CHECKS IN POPPY
# scripts/checks.mk elaborates the RTL with the size define, any top parameters (name=value) and the
# sources as arguments, and the cell models are added here.
SIZE_READ_simulator = poppy sim --lint-only --top mdp --timescale 1ns/1ps +define+$(1) $(addprefix -G ,$(2)) $(3) $(SIZE_MODELS)
