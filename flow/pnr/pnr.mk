# FLOORPLAN TO PLACEMENT

# Results follow the thread count, so every stage has a fixed one: four, and eight for
# global placement and the detailed router.
PNR_THREADS = 4
PNR_ROUTE_THREADS = 8
# The top's detailed route and ECO routing take twelve: their first iterations ran 17
# minutes each at eight, with the cores busy 7.4 times the elapsed time (runs/route_seventh.rst).
PNR_DETAIL_THREADS_mtr_peer = $(PNR_ROUTE_THREADS)
PNR_DETAIL_THREADS_mtr_top = 12
PNR_OPENROAD = openroad -no_init -exit
# The detailed router's last iteration; the top's second pass ran with 2 (see runs/).
PNR_ROUTE_END_ITER ?= 64
export PNR_ROUTE_END_ITER
PNR_PEER_DIR = build/mtr_peer
PNR_TOP_DIR = build/mtr_top
PNR_PEER_NETLIST ?= $(PNR_PEER_DIR)/1_synth.v
PNR_TOP_NETLIST ?= $(PNR_TOP_DIR)/1_synth.v
PNR_PEER_SDC ?= constraints/mtr_peer_func.sdc
PNR_TOP_SDC ?= constraints/mtr_top_func.sdc
PNR_COMMON = flow/pnr/load.tcl flow/pnr/settings.tcl

# The ECO repairs slew and capacitance at FF in the partition, at SS in the top (flow/pnr/eco.tcl).
PNR_ECO_ELECTRICAL_mtr_peer = fast
PNR_ECO_ELECTRICAL_mtr_top = slow
PNR_ENV_mtr_peer = PNR_LEVEL=mtr_peer PNR_DIR=$(PNR_PEER_DIR) PNR_PEER_DIR=$(PNR_PEER_DIR) \
	PNR_NETLIST=$(PNR_PEER_NETLIST) PNR_SDC=$(PNR_PEER_SDC) PNR_ECO_ELECTRICAL=$(PNR_ECO_ELECTRICAL_mtr_peer)
PNR_ENV_mtr_top = PNR_LEVEL=mtr_top PNR_DIR=$(PNR_TOP_DIR) PNR_PEER_DIR=$(PNR_PEER_DIR) \
	PNR_NETLIST=$(PNR_TOP_NETLIST) PNR_SDC=$(PNR_TOP_SDC) PNR_ECO_ELECTRICAL=$(PNR_ECO_ELECTRICAL_mtr_top)
PNR_VIEWS = $(PNR_PEER_DIR)/mtr_peer.lef $(foreach corner,SS TT FF,$(PNR_PEER_DIR)/mtr_peer_$(corner).lib)

# One OpenROAD session: level, script, log name, extra environment, threads.
define pnr_session
@mkdir -p build/$(1)/logs
@start=$$(date +%s); \
$(PNR_ENV_$(1)) $(4) $(PNR_OPENROAD) -threads $(or $(5),$(PNR_THREADS)) flow/pnr/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/$(3).log; echo "$(1) $(3) failed, see build/$(1)/logs/$(3).log"; exit 1; }; \
echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: place-peer place-top pnr-peer pnr-top

place-peer: $(PNR_PEER_DIR)/3_dpl.odb
place-top: $(PNR_TOP_DIR)/3_dpl.odb
pnr-peer: $(PNR_PEER_DIR)/6_final.gds $(PNR_VIEWS)
pnr-top: $(PNR_TOP_DIR)/6_final.gds

# STAGES
# A stage depends on the digest of its scripts, so that a fresh checkout with new file
# dates reruns only the stages whose scripts changed. Every stage database is kept for
# the stages and checks that start from it.
.PRECIOUS: build/%/2_floorplan.odb build/%/2_pdn.odb build/%/3_scan.odb build/%/3_gpl.odb \
	build/%/3_dpl.odb build/%/4_1_tree.odb build/%/4_2_stitch.odb build/%/4_cts.odb build/%/5_1_route.odb \
	build/%/5_grt.odb build/%/5_route.odb build/%/5_eco.odb build/%/5_mend.odb build/%/5_window.odb build/%/5_setup.odb \
	build/%/6_final.odb

PNR_SDC_mtr_peer = $(PNR_PEER_SDC)
# The top's branch balance runs at the top only.
PNR_TREE_mtr_top = flow/pnr/clock_balance.tcl flow/pnr/clock_leaves.tcl
# The top's clock is balanced again on the global routes, in a session after the route.
PNR_GRT_mtr_top = flow/pnr/clock_rebalance.tcl flow/pnr/clock_leaves.tcl
PNR_SDC_mtr_top = $(PNR_TOP_SDC)
stage_inputs = $(call content,pnr-$(1)-$(2),flow/pnr/$(3).tcl $(PNR_COMMON) $(4))

$(PNR_PEER_DIR)/2_floorplan.odb: $(PNR_PEER_NETLIST) $(call stage_inputs,mtr_peer,floorplan,mtr_peer_floorplan)
	$(call pnr_session,mtr_peer,mtr_peer_floorplan,2_floorplan)

# The top follows the partition's views by their content: a partition stage run again with
# the same result leaves the top's stages as they are.
$(STAMP_DIR)/pnr-mtr_top-views.sha: $(PNR_VIEWS) FORCE
	@mkdir -p $(STAMP_DIR)
	@digest=$$(sha1sum $(PNR_VIEWS) | sha1sum); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$digest" ]; then echo "$$digest" > $@; fi

$(PNR_TOP_DIR)/2_floorplan.odb: $(PNR_TOP_NETLIST) $(STAMP_DIR)/pnr-mtr_top-views.sha $(call stage_inputs,mtr_top,floorplan,mtr_top_floorplan)
	$(call pnr_session,mtr_top,mtr_top_floorplan,2_floorplan)

define level_stages
build/$(1)/2_pdn.odb: build/$(1)/2_floorplan.odb $(call stage_inputs,$(1),pdn,$(1)_pdn)
	$$(call pnr_session,$(1),$(1)_pdn,2_pdn)

build/$(1)/3_scan.odb: build/$(1)/2_pdn.odb $(call stage_inputs,$(1),scan,scan_swap)
	$$(call pnr_session,$(1),scan_swap,3_scan)

build/$(1)/3_gpl.odb: build/$(1)/3_scan.odb $(call stage_inputs,$(1),gpl,global_place,$(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),global_place,3_gpl,,$(PNR_ROUTE_THREADS))

build/$(1)/3_dpl.odb: build/$(1)/3_gpl.odb $(call stage_inputs,$(1),dpl,detail_place,$(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),detail_place,3_dpl)

build/$(1)/4_1_tree.odb: build/$(1)/3_dpl.odb $(call stage_inputs,$(1),tree,clock_tree,$(PNR_TREE_$(1)) $(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),clock_tree,4_1_tree)

build/$(1)/4_2_stitch.odb: build/$(1)/4_1_tree.odb $(call stage_inputs,$(1),stitch,scan_stitch,$(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),scan_stitch,4_2_stitch)

build/$(1)/4_cts.odb: build/$(1)/4_2_stitch.odb $(call stage_inputs,$(1),cts,repair,flow/pnr/repair_scope.tcl $(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),repair,4_2_hold,PNR_REPAIR_STAGE=cts PNR_CORNER=FF)
	$$(call pnr_session,$(1),repair,4_cts,PNR_REPAIR_STAGE=cts PNR_CORNER=SS)

build/$(1)/5_1_route.odb: build/$(1)/4_cts.odb $(call stage_inputs,$(1),grt,global_route,flow/pnr/repair_scope.tcl $(PNR_SDC_$(1)) $(PNR_GRT_$(1)))
	@mkdir -p build/$(1)/reports
	$$(call pnr_session,$(1),global_route,5_1_route)
	$(if $(PNR_GRT_$(1)),@mv build/$(1)/5_1_route.odb build/$(1)/5_1_groute.odb)
	$(if $(PNR_GRT_$(1)),$$(call pnr_session,$(1),clock_rebalance,5_1_balance,PNR_CORNER=SS))

build/$(1)/5_grt.odb: build/$(1)/5_1_route.odb $(call stage_inputs,$(1),grt-repair,repair,flow/pnr/repair_scope.tcl $(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),repair,5_2_hold,PNR_REPAIR_STAGE=grt PNR_CORNER=FF)
	$$(call pnr_session,$(1),repair,5_grt,PNR_REPAIR_STAGE=grt PNR_CORNER=SS)

build/$(1)/5_route.odb: build/$(1)/5_grt.odb $(call stage_inputs,$(1),route,detail_route)
	$$(call pnr_session,$(1),detail_route,5_route,,$(PNR_DETAIL_THREADS_$(1)))

# The ECO rounds: threshold swaps and then hold buffers, each for functional and then
# shift mode at the fast corner, each from the routed wires' extraction, and each with a
# session at SS that undoes the swaps that cost setup there or gives the buffer round the
# setup slack at SS. Two final sessions extract the last round's database and undo, at SS,
# the swaps whose nets its buffers and routing have loaded since. A last session mends any
# net that a hold buffer left with two drivers.
build/$(1)/5_eco.odb: build/$(1)/5_route.odb $(call stage_inputs,$(1),eco,eco,flow/pnr/eco_mend.tcl flow/pnr/repair_scope.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc)
	$$(call pnr_session,$(1),eco,5_eco_1_extract,PNR_ECO_ROUND=1 PNR_ECO_STEP=extract)
	$$(call pnr_session,$(1),eco,5_eco_1,PNR_ECO_ROUND=1 PNR_ECO_STEP=repair,$(PNR_DETAIL_THREADS_$(1)))
	$$(call pnr_session,$(1),eco,5_eco_1_slow,PNR_ECO_ROUND=1 PNR_ECO_STEP=slow)
	$$(call pnr_session,$(1),eco,5_eco_2_extract,PNR_ECO_ROUND=2 PNR_ECO_STEP=extract)
	$$(call pnr_session,$(1),eco,5_eco_2,PNR_ECO_ROUND=2 PNR_ECO_STEP=repair,$(PNR_DETAIL_THREADS_$(1)))
	$$(call pnr_session,$(1),eco,5_eco_2_slow,PNR_ECO_ROUND=2 PNR_ECO_STEP=slow)
	$$(call pnr_session,$(1),eco,5_eco_3_extract,PNR_ECO_ROUND=3 PNR_ECO_STEP=extract)
	$$(call pnr_session,$(1),eco,5_eco_3_slow,PNR_ECO_ROUND=3 PNR_ECO_STEP=slow)
	$$(call pnr_session,$(1),eco,5_eco_3,PNR_ECO_ROUND=3 PNR_ECO_STEP=repair,$(PNR_DETAIL_THREADS_$(1)))
	$$(call pnr_session,$(1),eco,5_eco_4_extract,PNR_ECO_ROUND=4 PNR_ECO_STEP=extract)
	$$(call pnr_session,$(1),eco,5_eco_4_slow,PNR_ECO_ROUND=4 PNR_ECO_STEP=slow)
	$$(call pnr_session,$(1),eco,5_eco_4,PNR_ECO_ROUND=4 PNR_ECO_STEP=repair,$(PNR_DETAIL_THREADS_$(1)))
	$$(call pnr_session,$(1),eco,5_eco_final_extract,PNR_ECO_ROUND=4 PNR_ECO_STEP=final_extract)
	$$(call pnr_session,$(1),eco,5_eco_final,PNR_ECO_ROUND=4 PNR_ECO_STEP=final)
	$$(call pnr_session,$(1),eco_mend,5_eco_mend,,$(PNR_DETAIL_THREADS_$(1)))

build/$(1)/6_final.odb: build/$(1)/$(PNR_FINISH_FROM_$(1)) $(call stage_inputs,$(1),final,finish,$(PNR_SDC_$(1)))
	$$(call pnr_session,$(1),finish,6_final,PNR_FINISH_FROM=$(PNR_FINISH_FROM_$(1)))
endef
# The top's setup swaps follow its ECO; the partition's ECO meets setup without them. Each
# level's TX window is set last.
PNR_FINISH_FROM_mtr_peer = 5_window.odb
PNR_FINISH_FROM_mtr_top = 5_window.odb

$(eval $(call level_stages,mtr_peer))
$(eval $(call level_stages,mtr_top))

# TRANSMIT WINDOW
# The partition's tx_fwd pin gate and each TX lane's pin gate and port buffer take the
# threshold voltage that balances the lane's output setup and hold at SS, on an extraction of
# the ECO's routed database. The cells keep their footprints, so no wire changes.
$(PNR_PEER_DIR)/5_window.odb: $(PNR_PEER_DIR)/5_eco.odb $(call stage_inputs,mtr_peer,window,tx_window,constraints/mtr_peer_func.sdc)
	$(call pnr_session,mtr_peer,tx_window,5_window_extract,PNR_WINDOW_STEP=extract)
	$(call pnr_session,mtr_peer,tx_window,5_window,PNR_WINDOW_STEP=trim)

# At the top each lane's port buffer takes the threshold voltage that balances it, after the
# setup swaps.
$(PNR_TOP_DIR)/5_window.odb: $(PNR_TOP_DIR)/5_setup.odb $(call stage_inputs,mtr_top,window,top_window,constraints/mtr_top_func.sdc)
	$(call pnr_session,mtr_top,top_window,5_window_extract,PNR_WINDOW_STEP=extract)
	$(call pnr_session,mtr_top,top_window,5_window,PNR_WINDOW_STEP=trim)

# MEND
# On the extraction of the ECO's routed database, the top's nets over the slew and
# capacitance limits at SS are repaired, hold buffers go in where hold misses at FF, and every
# signal net is routed again.
$(PNR_TOP_DIR)/5_mend.odb: $(PNR_TOP_DIR)/5_eco.odb $(call stage_inputs,mtr_top,mend,top_mend,flow/pnr/repair_scope.tcl constraints/mtr_top_func.sdc)
	$(call pnr_session,mtr_top,top_mend,5_mend_extract,PNR_MEND_STEP=extract)
	$(call pnr_session,mtr_top,top_mend,5_mend_slow,PNR_MEND_STEP=repair)
	$(call pnr_session,mtr_top,top_mend,5_mend,PNR_MEND_STEP=hold,$(PNR_DETAIL_THREADS_mtr_top))

# SETUP SWAPS
# At SS the top's data-path cells on failing paths become SLVT cells of the same footprint,
# on the mended routed wires, and three sessions undo the swaps that cost hold at FF in
# functional and shift mode and at SS in shift mode.
$(PNR_TOP_DIR)/5_setup.odb: $(PNR_TOP_DIR)/5_mend.odb $(call stage_inputs,mtr_top,setup,eco_setup,flow/pnr/repair_scope.tcl constraints/mtr_top_func.sdc constraints/mtr_top_shift.sdc)
	$(call pnr_session,mtr_top,eco_setup,5_setup_extract,PNR_SETUP_STEP=extract)
	$(call pnr_session,mtr_top,eco_setup,5_setup_slow,PNR_SETUP_STEP=slow)
	$(call pnr_session,mtr_top,eco_setup,5_setup_fast,PNR_SETUP_STEP=fast)
	$(call pnr_session,mtr_top,eco_setup,5_setup_fast_shift,PNR_SETUP_STEP=fast_shift)
	$(call pnr_session,mtr_top,eco_setup,5_setup_slow_shift,PNR_SETUP_STEP=slow_shift)

# GDS
# The kit's cell layouts are merged under the routed DEF. The fakeram macros have an
# abstract only, and stay empty cells in the stream.
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_CELLS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef
GDS_PARTS_mtr_peer = $(GDS_CELLS)
GDS_PARTS_mtr_top = $(GDS_CELLS) $(abspath $(PNR_PEER_DIR)/6_final.gds)
LEF_PARTS_mtr_peer = $(LEF_CELLS)
LEF_PARTS_mtr_top = $(LEF_CELLS) $(abspath $(PNR_PEER_DIR)/mtr_peer.lef)

build/%/6_final.gds: build/%/6_final.odb
	@mkdir -p build/$*/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output build/$*/objects/klayout.lyt --lef-files $(LEF_PARTS_$*) --reference-dir $(abspath build/$*) \
	  > build/$*/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(GDS_PARTS_$*)" -rd seal_file="" -rd out_file=build/$*/6_final_part.gds \
	  -rd tech_file=build/$*/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> build/$*/logs/6_gds.log 2>&1 \
	  || { tail -n 20 build/$*/logs/6_gds.log; exit 1; }
	mv build/$*/6_final_part.gds $@

# PARTITION VIEWS FOR THE TOP
# Views come from the final database. CI's early check of the top takes them from the
# placed partition instead (PNR_VIEW_SOURCE=3_dpl), since it never routes.
PNR_VIEW_SOURCE ?= 6_final
ABSTRACT_INPUTS := $(call content,pnr-mtr_peer-abstract,flow/pnr/abstract.tcl $(PNR_COMMON) $(PNR_PEER_SDC))

$(PNR_PEER_DIR)/mtr_peer.lef: $(PNR_PEER_DIR)/$(PNR_VIEW_SOURCE).odb $(ABSTRACT_INPUTS)
	$(call pnr_session,mtr_peer,abstract,abstract_lef,PNR_VIEW=lef PNR_VIEW_SOURCE=$(PNR_VIEW_SOURCE))

$(PNR_PEER_DIR)/mtr_peer_%.lib: $(PNR_PEER_DIR)/$(PNR_VIEW_SOURCE).odb $(ABSTRACT_INPUTS)
	$(call pnr_session,mtr_peer,abstract,abstract_$*,PNR_VIEW=liberty PNR_CORNER=$* PNR_VIEW_SOURCE=$(PNR_VIEW_SOURCE))

# FLOORPLAN AND SCAN CHECK
CHECK_LEVELS ?= mtr_peer mtr_top
CHECK_PERTURBATIONS = utilization orientation pins keepout layers scan chain lockup lockup_clock settings

check-floorplan:
	@status=0; for level in $(CHECK_LEVELS); do for stage in 3_dpl 4_2_stitch; do \
	  mkdir -p build/$$level/logs; log=build/$$level/logs/check_floorplan_$$stage.log; \
	  CHECK_LEVEL=$$level CHECK_DB=build/$$level/$$stage.odb CHECK_PERTURB=$(PERTURB) \
	    CHECK_CHAINS=$$([ $$stage = 4_2_stitch ] && echo 1 || echo 0) \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $$log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL|FLOORPLAN|perturbed|Error|\[ERROR)' $$log; \
	done; done; exit $$status

# A perturbation counts as caught only when the check runs through and reports a failure.
# The chain and lockup faults are planted in the stitched database, the others in the placed one.
check-floorplan-faults:
	@status=0; for level in $(CHECK_LEVELS); do for fault in $(CHECK_PERTURBATIONS); do \
	  log=build/$$level/logs/check_floorplan_$$fault.log; \
	  chains=$$(case $$fault in chain|lockup*) echo 1;; *) echo 0;; esac); \
	  stage=$$([ $$chains = 1 ] && echo 4_2_stitch || echo 3_dpl); \
	  CHECK_LEVEL=$$level CHECK_DB=build/$$level/$$stage.odb CHECK_PERTURB=$$fault CHECK_CHAINS=$$chains \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q '^FLOORPLAN CHECK FAIL' $$log; then echo "$$level $$fault: caught"; \
	  else echo "$$level $$fault: not caught, see $$log"; status=1; fi; \
	done; done; exit $$status

# LAYOUT PICTURES
layout-pictures: $(foreach level,$(CHECK_LEVELS),build/$(level)/3_dpl.png)

build/%/3_dpl.png: build/%/3_dpl.odb scripts/layout_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $< $@ --width 480 > build/$*/logs/3_dpl_picture.log 2>&1
