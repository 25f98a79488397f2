# Simulator command of the reset check (checks/reset_x.mk)

# Registers start at X, the simulator's default, so neither --x-initial nor
# -initreg is given. The netlists carry no delays and the cell models' timing
# checks would only fire on zero-delay races, so specify blocks are off. The
# routed netlists set no time unit of their own.
RESET_X_SIM_OPTIONS := -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 -timeout 100000000

# Arguments: file list, bench top, seed
reset_x_sim = $(SIM) -f $(1) --top $(2) --seed $(3) $(RESET_X_SIM_OPTIONS)
