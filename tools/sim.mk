# Simulator commands of the netlist and reset tests, included by tests/tests.mk

SIM_THREADS ?= 2

# Four-state from X, with cell timing off. The simulator orders a flop behind
# a buffered or gated clock after the flop that feeds it, so a netlist with a
# clock tree shifts correctly without delays on Q.
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) $(3) -nospecify --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
