include flow/synth/asap7.mk

export DESIGN_NAME = mtr_peer
export DESIGN_NICKNAME = mtr_peer
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/peer/*.sv))
export SDC_FILE = constraints/mtr_peer_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
