# Simulator command of the reset edge bench

SIM_EXE ?= poppy

# One thread and a fixed seed, so that runs repeat exactly.
# $(call EDGES_SIM,FILE_LIST,PLUSARGS)
EDGES_SIM = $(SIM_EXE) sim -f $(1) --top rmc_reset_edges_tb --seed 1 --threads 1 --build-threads 1 \
  --timescale 1ns/1ps $(2)
