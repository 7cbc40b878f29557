SIM ?= poppy sim --threads 4
VERILATOR ?= verilator
