# X CHECK IN POPPY
# scripts/checks.mk runs these on a file list that holds the bench, xprop_tb. Registers start unknown,
# and the netlist runs with the specify blocks of its cell models off.
CHECK_THREADS ?= 4
XPROP_RTL_SIM = poppy sim --top xprop_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) -f
XPROP_GATE_SIM = poppy sim --top xprop_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) -nospecify -f
