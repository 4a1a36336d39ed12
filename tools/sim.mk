# simulator: Poppy, four states, two threads
SIM_BIN := poppy

# The command is followed by an argument file of sources, libraries and include paths. Specify
# paths and timing checks are off, because the netlists run without delays.
SIM_RUN = $(SIM_PIN) $(SIM_BIN) sim --threads 2 --build-threads 2 -nospecify -f

# RTL benches, on the caller's cores
SIM_RTL_RUN = $(SIM_BIN) sim --threads 2 --build-threads 2 -f
