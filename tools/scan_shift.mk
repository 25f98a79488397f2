# Simulator command of the scan shift check, which fills in {top} and {files}

SCAN_SHIFT_THREADS ?= 4

# Specify blocks are off, since the kit's models carry only zero delays.
# Files without a time unit take the bench's.
SCAN_SHIFT_SIM = $(SIM) -nospecify --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) --top {top} -f {files}
