SIM ?= poppy sim
VERILATOR ?= verilator
