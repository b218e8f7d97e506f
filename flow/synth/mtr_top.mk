include flow/synth/asap7.mk

export DESIGN_NAME = mtr_top
export DESIGN_NICKNAME = mtr_top
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/peer/*.sv))
export SDC_FILE = constraints/mtr_top_func.sdc

# MACROS
# The partitions stay instances of mtr_peer; their own netlists come from the
# partition flow, so only the ports of mtr_peer are read here. The front end
# still checks every file it reads, so the partition's SRAM view is read too.
export SYNTH_BLACKBOXES = mtr_peer
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# REGISTER ARRAYS
# The partition's arrays are left to the shared script, so that its signed-off netlist
# stays as it is.
export SYNTH_CANONICALIZE_TCL = flow/synth/mtr_top_arrays.tcl
