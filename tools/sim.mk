# simulator: Poppy, four states, two threads
SIM_BIN := poppy

# The command is followed by an argument file of sources, libraries and include paths. Specify
# paths and timing checks are off, because the netlists run without delays.
SIM_RUN = $(SIM_PIN) $(SIM_BIN) sim --threads 2 --build-threads 2 -nospecify -f

# RTL benches, on the caller's cores
SIM_RTL_RUN = $(SIM_BIN) sim --threads 2 --build-threads 2 -f

# The gating check runs on one thread, in four states from unknown registers.
SIM_GATING_RUN = $(SIM_BIN) sim --threads 1 --build-threads 1 -f

# A define of the sources is written into the argument file with this option before its name.
SIM_DEFINE := +define+
