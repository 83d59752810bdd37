# Simulator command lines

SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Four-state simulation, compiled and run at once, on two threads
SIM_RUN = $(SIM) sim --threads 2 --timescale 1ns/1ps
SIM_FILES := -f
SIM_LIBRARY := -v
SIM_INCLUDE := -I
SIM_TOP := --top
SIM_SEED := --seed

# Netlists run from X with the cell models' functions only
SIM_NO_TIMING := -nospecify
