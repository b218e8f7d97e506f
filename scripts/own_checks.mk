# OWN POST-LAYOUT CHECKS
# Clock insertion, the lane report and flat timing read the final netlists and SPEF in
# sta, the top flat with every partition copy. DB=build/mtr_peer/4_cts.odb times a
# partition database in openroad instead, with wires estimated from placement.
LEVEL ?= mtr_top
DB ?=
PERTURB ?=
CHECK_CORNERS ?= SS FF
OWN_THREADS ?= 4
OWN_REPORTS ?= build

OWN_TIMING_FILES = scripts/timing_session.tcl constraints/mtr_peer_func.sdc constraints/mtr_top_func.sdc \
	constraints/flat_extra.sdc
OWN_FINAL_mtr_peer = build/mtr_peer/6_final.v build/mtr_peer/6_final.spef
OWN_FINAL_mtr_top = $(OWN_FINAL_mtr_peer) build/mtr_top/6_final.v build/mtr_top/6_final.spef
OWN_INPUTS = $(if $(DB),$(DB),$(OWN_FINAL_$(LEVEL)))
OWN_TOOL = $(if $(DB),openroad,sta) -no_init -exit -threads $(OWN_THREADS)

# One session a corner: banner, script. A run passes only on its own PASS line.
define own_timing
@mkdir -p $(OWN_REPORTS)/$(LEVEL)/reports
@status=0; for corner in $(CHECK_CORNERS); do \
  report=$(OWN_REPORTS)/$(LEVEL)/reports/$(2)_$$corner.rpt; \
  CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$$corner CHECK_DB=$(DB) CHECK_PERTURB=$(PERTURB) \
    $(OWN_TOOL) scripts/$(2).tcl > $$report 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|----|perturbed|Error|$(1))' $$report; \
  tail -n 1 $$report | grep -q '^$(1) PASS' || { status=1; \
    tail -n 1 $$report | grep -q '^$(1) FAIL' || echo "$(1) FAIL: $(LEVEL) $$corner did not finish, see $$report"; }; \
done; exit $$status
endef

.PHONY: clock-insertion lane-report flat-timing layout-figures own-checks-faults

clock-insertion: $(OWN_INPUTS) $(OWN_TIMING_FILES) scripts/clock_insertion.tcl
	$(call own_timing,CLOCK INSERTION,clock_insertion)

# The lane document is written from the reports of both levels found under OWN_REPORTS, also
# when a check fails, since its tables record the misses. LANE_RUN names the run in it.
LANE_RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
LANE_DOC ?= doc/lane_report.rst

lane-report: $(OWN_INPUTS) $(OWN_TIMING_FILES) scripts/lane_report.tcl scripts/lane_report_doc.py
	@mkdir -p $(OWN_REPORTS)/$(LEVEL)/reports
	@status=0; for corner in $(CHECK_CORNERS); do \
	  report=$(OWN_REPORTS)/$(LEVEL)/reports/lane_report_$$corner.rpt; \
	  CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$$corner CHECK_DB=$(DB) CHECK_PERTURB=$(PERTURB) CHECK_RUN="$(LANE_RUN)" \
	    $(OWN_TOOL) scripts/lane_report.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|----|perturbed|Error|LANE REPORT)' $$report; \
	  tail -n 1 $$report | grep -q '^LANE REPORT PASS' || { status=1; \
	    tail -n 1 $$report | grep -q '^LANE REPORT FAIL' || echo "LANE REPORT FAIL: $(LEVEL) $$corner did not finish, see $$report"; }; \
	done; \
	python3 scripts/lane_report_doc.py --reports $(OWN_REPORTS) --level $(LEVEL) --corners "$(CHECK_CORNERS)" \
	  --output $(LANE_DOC) || status=1; \
	exit $$status

flat-timing: $(OWN_INPUTS) $(OWN_TIMING_FILES) scripts/flat_timing.tcl
	$(call own_timing,FLAT TIMING,flat_timing)

# Both levels unless LEVEL is given on the command line, each on its placed database,
# where the plan measures utilization, channels and the SLVT share, unless DB names another.
FIGURE_LEVELS = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),mtr_peer mtr_top)
FIGURE_DB = $(if $(DB),$(DB),build/$(1)/3_dpl.odb)

layout-figures: $(foreach level,$(FIGURE_LEVELS),$(call FIGURE_DB,$(level))) scripts/layout_figures.tcl
	@status=0; for level in $(FIGURE_LEVELS); do \
	  mkdir -p $(OWN_REPORTS)/$$level/reports; report=$(OWN_REPORTS)/$$level/reports/layout_figures.rpt; \
	  database=$(if $(DB),$(DB),build/$$level/3_dpl.odb); \
	  CHECK_LEVEL=$$level CHECK_DB=$$database CHECK_PERTURB=$(PERTURB) \
	    openroad -no_init -exit -threads 1 scripts/layout_figures.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|----|perturbed|Error|LAYOUT FIGURES)' $$report; \
	  tail -n 1 $$report | grep -q '^LAYOUT FIGURES PASS' || { status=1; \
	    tail -n 1 $$report | grep -q '^LAYOUT FIGURES FAIL' || echo "LAYOUT FIGURES FAIL: $$level did not finish, see $$report"; }; \
	done; exit $$status

# FAULTS
# Each check must fail on a damaged input. A fault counts as caught only when its target
# passes in a clean run at the same corner and fails in the damaged one, with the script
# running through to its own FAIL line. A missing input counts only when the run stops
# with an error and no PASS line. Entries: script, perturbation, target, corner.
OWN_FAULTS = clock_insertion:slow_leaf:core_clk_skew:SS lane_report:slow_rx_lane:rx_lane_spread:SS \
	lane_report:slow_tx_lane:tx_window:FF flat_timing:slow_cells:setup.core_clk:SS \
	flat_timing:fast_cells:hold.core_clk:SS $(if $(filter mtr_top,$(LEVEL)),flat_timing:scan_enabled:scan_entry:SS)
OWN_MISSING = $(if $(DB),CHECK_DB=build/$(LEVEL)/missing.odb,CHECK_PEER_SPEF=build/mtr_peer/missing.spef)
FIGURE_FAULTS = utilization:utilization slvt:slvt_share $(if $(filter mtr_top,$(LEVEL)),channel:channels)
FIGURE_FAULT_DB ?= build/$(LEVEL)/3_dpl.odb

define own_fault
clean=$(OWN_REPORTS)/$(LEVEL)/reports/$${script}_$${corner}_clean.rpt; \
damaged=$(OWN_REPORTS)/$(LEVEL)/reports/$${script}_$${perturbation}.rpt; \
[ -f $$clean ] || $(1) CHECK_PERTURB= $(2) > $$clean 2>&1; \
$(1) CHECK_PERTURB=$$perturbation $(2) > $$damaged 2>&1; \
if grep -q "^PASS $$target[ .]" $$clean && grep -q "^FAIL $$target[ .]" $$damaged \
  && grep -q '^perturbed' $$damaged && tail -n 1 $$damaged | grep -q ' FAIL: '; then \
  echo "$$script $$perturbation: caught, $$(grep "^FAIL $$target[ .]" $$damaged)"; \
else echo "$$script $$perturbation: not caught ($$target), see $$clean and $$damaged"; status=1; fi
endef

own-checks-faults: $(OWN_INPUTS) $(OWN_TIMING_FILES) $(FIGURE_FAULT_DB)
	@mkdir -p $(OWN_REPORTS)/$(LEVEL)/reports; rm -f $(OWN_REPORTS)/$(LEVEL)/reports/*_clean.rpt; status=0; \
	for fault in $(OWN_FAULTS); do \
	  set -- $$(echo $$fault | tr : " "); script=$$1; perturbation=$$2; target=$$3; corner=$$4; \
	  $(call own_fault,CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$$corner CHECK_DB=$(DB),$(OWN_TOOL) scripts/$$script.tcl); \
	done; \
	for script in clock_insertion lane_report flat_timing; do \
	  report=$(OWN_REPORTS)/$(LEVEL)/reports/$${script}_missing.rpt; \
	  if CHECK_LEVEL=$(LEVEL) CHECK_CORNER=SS CHECK_DB=$(DB) $(OWN_MISSING) \
	    $(OWN_TOOL) scripts/$$script.tcl > $$report 2>&1 || grep -q ' PASS: ' $$report; then \
	    echo "$$script missing input: not caught, see $$report"; status=1; \
	  else echo "$$script missing input: caught, $$(grep -m1 'missing input' $$report)"; fi; \
	done; \
	for fault in $(FIGURE_FAULTS); do \
	  set -- $$(echo $$fault | tr : " "); perturbation=$$1; target=$$2; script=layout_figures; corner=any; \
	  $(call own_fault,CHECK_LEVEL=$(LEVEL) CHECK_DB=$(FIGURE_FAULT_DB),openroad -no_init -exit -threads 1 scripts/layout_figures.tcl); \
	done; exit $$status

# SUPPLY FEED POINTS
# The top's bump sources for sign-off's drop check follow from its power grid; the file is
# committed, and this target rewrites it after a change to the grid or the outline.
.PHONY: bump-sources
bump-sources: build/mtr_top/2_pdn.odb scripts/bump_sources.tcl
	BUMP_DB=build/mtr_top/2_pdn.odb BUMP_OUT=signoff/mtr_top_power.toml openroad -no_init -exit -threads 1 scripts/bump_sources.tcl
