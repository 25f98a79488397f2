# Simulator command of the metal fix's mutant runs, which fills in {top} and {files}

STATUS_MUTANT_JOBS ?= 2

# One thread a run and two runs side by side, since the simulator also builds
# on a second core. Specify blocks are off, since the kit's models carry only
# zero delays, and files without a time unit take the bench's.
STATUS_MUTANT_SIM = $(SIM) -nospecify --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 --top {top} -f {files}
