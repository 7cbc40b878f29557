# four-state runs of the project's own checks
SIM ?= poppy sim

# netlists start from X, with path delays and timing checks off
SIM_CHECK_FLAGS ?= -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

# $(call sim_check,FILE_LIST,TOP,PLUSARGS)
sim_check ?= $(SIM) $(SIM_CHECK_FLAGS) -f $(1) --top $(2) $(3)
