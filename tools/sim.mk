# Simulator commands of the netlist and reset tests, included by tests/tests.mk

SIM_THREADS ?= 2

# Four-state from X, with cell timing off. The simulator orders a flop behind
# a buffered or gated clock after the flop that feeds it, so a netlist with a
# clock tree shifts correctly without delays on Q.
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) $(3) -nospecify --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Testbench binary in the simulator's Verilator mode, two-state from a
# random start as sign-off's bench runs it, with the kit's cell models
# reduced to their function. The binary is FOLDER/bench.
BENCH_JOBS ?= 1
# $(call build_bench,FOLDER,TOP,DEFINES,FILES)
build_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) --Mdir $(1) --top-module $(2) -o bench -j $(BENCH_JOBS) $(4)
