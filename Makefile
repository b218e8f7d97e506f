FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CORES ?= 4

PEER_DIR = build/mtr_peer
TOP_DIR = build/mtr_top

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so plain flops map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)"
PEER_ORFS = $(ORFS) DESIGN_CONFIG=flow/synth/mtr_peer.mk RESULTS_DIR=$(PEER_DIR) LOG_DIR=$(PEER_DIR)/logs \
	REPORTS_DIR=$(PEER_DIR)/reports OBJECTS_DIR=$(PEER_DIR)/objects
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/synth/mtr_top.mk RESULTS_DIR=$(TOP_DIR) LOG_DIR=$(TOP_DIR)/logs \
	REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects

SYNTH_FILES = rtl/common/*.sv flow/synth/synth.tcl flow/synth/asap7.mk
PEER_SOURCES = $(wildcard $(SYNTH_FILES) rtl/peer/*.sv flow/synth/mtr_peer.mk)
TOP_SOURCES = $(wildcard $(SYNTH_FILES) rtl/top/*.sv rtl/peer/*.sv flow/synth/mtr_top.mk flow/synth/mtr_top_arrays.tcl)

.PHONY: all model bench function synth-peer synth-top early-peer early-top ci
all: synth-peer synth-top

# CONTENT STAMPS
# A fresh checkout gives every file a new date while build/ may be kept, so a
# stage depends on a digest of its inputs, rewritten only when the content changes.
STAMP_DIR = build/stamps
content = $(STAMP_DIR)/$(1).sha$(eval $(call content_rule,$(1),$(2)))

define content_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@digest=$$$$(sha1sum $(sort $(2)) | sha1sum); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$digest" ]; then echo "$$$$digest" > $$@; fi
endef

.PHONY: FORCE
FORCE:

# MODEL AND BENCH
model:
	$(MAKE) -C model

bench:
	signoff run signoff/mtr_top.toml --only lock,design,bench -j $(CORES) --out build/signoff/bench

# Coverage joined at RTL freeze.
function:
	signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/function

# SYNTHESIS
# Both levels stop at the netlist, which the placement flow reads. The top keeps
# u_peer0..3 as instances of mtr_peer, whose views come from the partition flow.
synth-peer: $(PEER_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

$(PEER_DIR)/1_2_yosys.v $(PEER_DIR)/1_synth.v &: $(call content,synth-peer,$(PEER_SOURCES))
	$(PEER_ORFS) clean_synth
	$(PEER_ORFS) $(PEER_DIR)/1_2_yosys.v
	cp $(PEER_DIR)/1_2_yosys.v $(PEER_DIR)/1_synth.v

$(TOP_DIR)/1_2_yosys.v $(TOP_DIR)/1_synth.v &: $(call content,synth-top,$(TOP_SOURCES))
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_DIR)/1_2_yosys.v
	cp $(TOP_DIR)/1_2_yosys.v $(TOP_DIR)/1_synth.v

include flow/pnr/pnr.mk

# CONSTRAINTS BEFORE ROUTING
early-peer: place-peer
	signoff run signoff/mtr_peer.toml --early $(PEER_DIR)/3_dpl.odb -j $(CORES)

early-top: synth-top $(PNR_VIEWS)
	signoff run signoff/mtr_top.toml --early $(TOP_DIR)/1_synth.v -j $(CORES)

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) function
	$(MAKE) early-peer
	$(MAKE) early-top PNR_VIEW_SOURCE=3_dpl
	$(MAKE) $(PEER_DIR)/4_2_stitch.odb
	$(MAKE) check-floorplan CHECK_LEVELS=mtr_peer

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each in every mode,
# and the own post-layout scripts on both levels; top-drop stands in for the command's power
# and drop checks at the top, which stop on a locked macro limit. Every step runs; the target fails if any
# step failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: pnr-peer pnr-top
	@status=0; \
	signoff run signoff/mtr_peer.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mtr_top.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	for level in mtr_peer mtr_top; do \
	  $(MAKE) --no-print-directory clock-insertion lane-report flat-timing LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory scan-shift LEVEL=$$level $$([ $$level = mtr_top ] && echo SCAN_SIMULATOR=verilator) || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-figures || status=1; \
	$(MAKE) --no-print-directory top-drop || status=1; \
	$(MAKE) --no-print-directory reset-xstate || status=1; \
	exit $$status

include scripts/own_checks.mk
include tests/reset_xstate/reset_xstate.mk
include tests/scan_shift/scan_shift.mk
