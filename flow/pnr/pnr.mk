# FLOORPLAN TO PLACEMENT

PNR_THREADS ?= 4
PNR_OPENROAD = openroad -no_init -exit -threads $(PNR_THREADS)
PNR_PEER_DIR = build/mtr_peer
PNR_TOP_DIR = build/mtr_top
PNR_PEER_NETLIST ?= $(PNR_PEER_DIR)/1_synth.v
PNR_TOP_NETLIST ?= $(PNR_TOP_DIR)/1_synth.v
PNR_PEER_SDC ?= constraints/mtr_peer_func.sdc
PNR_TOP_SDC ?= constraints/mtr_top_func.sdc
PNR_COMMON = flow/pnr/load.tcl flow/pnr/settings.tcl

PNR_ENV_mtr_peer = PNR_LEVEL=mtr_peer PNR_DIR=$(PNR_PEER_DIR) PNR_PEER_DIR=$(PNR_PEER_DIR) \
	PNR_NETLIST=$(PNR_PEER_NETLIST) PNR_SDC=$(PNR_PEER_SDC)
PNR_ENV_mtr_top = PNR_LEVEL=mtr_top PNR_DIR=$(PNR_TOP_DIR) PNR_PEER_DIR=$(PNR_PEER_DIR) \
	PNR_NETLIST=$(PNR_TOP_NETLIST) PNR_SDC=$(PNR_TOP_SDC)
PNR_VIEWS = $(PNR_PEER_DIR)/mtr_peer.lef $(foreach corner,SS TT FF,$(PNR_PEER_DIR)/mtr_peer_$(corner).lib)

# One OpenROAD session: level, script, log name, extra environment.
define pnr_session
@mkdir -p build/$(1)/logs
@start=$$(date +%s); \
$(PNR_ENV_$(1)) $(4) $(PNR_OPENROAD) flow/pnr/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/$(3).log; echo "$(1) $(3) failed, see build/$(1)/logs/$(3).log"; exit 1; }; \
echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: pnr-peer pnr-top check-floorplan check-floorplan-faults layout-pictures

pnr-peer: $(PNR_PEER_DIR)/3_dpl.odb $(PNR_VIEWS)
pnr-top: $(PNR_TOP_DIR)/3_dpl.odb

# FLOORPLAN AND POWER GRID
$(PNR_PEER_DIR)/2_floorplan.odb: $(PNR_PEER_NETLIST) flow/pnr/mtr_peer_floorplan.tcl $(PNR_COMMON)
	$(call pnr_session,mtr_peer,mtr_peer_floorplan,2_floorplan)

$(PNR_TOP_DIR)/2_floorplan.odb: $(PNR_TOP_NETLIST) $(PNR_VIEWS) flow/pnr/mtr_top_floorplan.tcl $(PNR_COMMON)
	$(call pnr_session,mtr_top,mtr_top_floorplan,2_floorplan)

build/%/2_pdn.odb: build/%/2_floorplan.odb flow/pnr/%_pdn.tcl $(PNR_COMMON)
	$(call pnr_session,$*,$*_pdn,2_pdn)

# SCAN SWAP AND PLACEMENT
# Every stage database is kept for the stages and checks that start from it.
.PRECIOUS: build/%/2_floorplan.odb build/%/2_pdn.odb build/%/3_scan.odb build/%/3_gpl.odb build/%/3_dpl.odb

build/%/3_scan.odb: build/%/2_pdn.odb flow/pnr/scan_swap.tcl $(PNR_COMMON)
	$(call pnr_session,$*,scan_swap,3_scan)

build/%/3_gpl.odb: build/%/3_scan.odb flow/pnr/global_place.tcl $(PNR_COMMON)
	$(call pnr_session,$*,global_place,3_gpl)

build/%/3_dpl.odb: build/%/3_gpl.odb flow/pnr/detail_place.tcl $(PNR_COMMON)
	$(call pnr_session,$*,detail_place,3_dpl)

# PARTITION VIEWS FOR THE TOP
$(PNR_PEER_DIR)/mtr_peer.lef: $(PNR_PEER_DIR)/3_dpl.odb flow/pnr/abstract.tcl
	$(call pnr_session,mtr_peer,abstract,abstract_lef,PNR_VIEW=lef)

$(PNR_PEER_DIR)/mtr_peer_%.lib: $(PNR_PEER_DIR)/3_dpl.odb flow/pnr/abstract.tcl $(PNR_PEER_SDC)
	$(call pnr_session,mtr_peer,abstract,abstract_$*,PNR_VIEW=liberty PNR_CORNER=$*)

# FLOORPLAN AND SCAN CHECK
CHECK_LEVELS ?= mtr_peer mtr_top
CHECK_PERTURBATIONS = utilization orientation pins keepout layers scan settings

check-floorplan:
	@status=0; for level in $(CHECK_LEVELS); do \
	  mkdir -p build/$$level/logs; \
	  CHECK_LEVEL=$$level CHECK_DB=build/$$level/3_dpl.odb CHECK_PERTURB=$(PERTURB) \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > build/$$level/logs/check_floorplan.log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL|----|FLOORPLAN|perturbed|Error|\[ERROR)' build/$$level/logs/check_floorplan.log; \
	done; exit $$status

# A perturbation counts as caught only when the check runs through and reports a failure.
check-floorplan-faults:
	@status=0; for level in $(CHECK_LEVELS); do for fault in $(CHECK_PERTURBATIONS); do \
	  log=build/$$level/logs/check_floorplan_$$fault.log; \
	  CHECK_LEVEL=$$level CHECK_DB=build/$$level/3_dpl.odb CHECK_PERTURB=$$fault \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q '^FLOORPLAN CHECK FAIL' $$log; then echo "$$level $$fault: caught"; \
	  else echo "$$level $$fault: not caught, see $$log"; status=1; fi; \
	done; done; exit $$status

# LAYOUT PICTURES
layout-pictures: $(foreach level,$(CHECK_LEVELS),build/$(level)/3_dpl.png)

build/%/3_dpl.png: build/%/3_dpl.odb scripts/layout_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $< $@ --width 480 > build/$*/logs/3_dpl_picture.log 2>&1
