# simulator: Poppy, four states, two threads
SIM_BIN := poppy

# the command takes an argument file of sources, libraries, include paths and plusargs;
# timing checks and specify paths are off, because the netlists run without delays
SIM_RUN = $(SIM_PIN) $(SIM_BIN) sim --threads 2 --build-threads 2 -nospecify -f
