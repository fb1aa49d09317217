# Madrone-TCD layout settings of the 140 MHz speed grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FLOW_ROOT_DIR)/constraints/madrone_tcd_140_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Clock tree: the 512x32 memories read ahead of their capture registers
# A read at the slow corner takes 6.4 to 6.7 ns, with 5% derate 6.85 to 7.04 ns, against 6.53 ns left
# of the period after uncertainty and the capture register's setup. The paths into the memories'
# inputs have over 3 ns to spare, so their capture registers are clocked 0.4 ns after the memories.
export RAM_CLOCK_LEAD_ROLES = natural0 interleaved0 natural1 interleaved1 extrinsic0 extrinsic1
export RAM_CLOCK_LEAD = 0.4
export RAM_LEAD_BUFFER = sg13g2_buf_2

# Global route
# Timing repair at 7.142 ns fills the east column beside engine 1's soft-output unit more than at
# 8.695 ns, and one vertical gcell edge there overflowed with 15% reserve on Metal4.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.1 Metal4 0.1 Metal5 0.0
