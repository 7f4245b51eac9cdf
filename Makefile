include tools/flow.mk
include tb/bench.mk
include tools/bench.mk
include model/Makefile
include scripts/checks.mk
include tools/poppy.mk
