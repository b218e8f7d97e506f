export PLATFORM = asap7

# LIBRARIES
# The first flavour gives the flops, tie cells and buffers, so they are LVT.
# Logic is mapped from all three, so the SLVT share must be checked against
# the ceiling of 35% after timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = flow/synth/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =

# CLOCK GATES
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
