# Dulcimer-SIC build targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_VARIANT ?= base

export TMPDIR = /tmp

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/dulcimer_sic/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/dulcimer_sic/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/dulcimer_sic/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan global-place place cts route finish
.PHONY: synth-timing scan-check check-floorplan check-slices model-test xcheck report-spacing quarter-wave clean-flow
.PHONY: check-cells check-clock scan-flush views signoff signoff-checks signoff-run image

all: place

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Cells per unit and worst paths, on 2_1_floorplan or the stage in TIMING_STAGE
synth-timing:
	$(ORFS) $(RESULTS)/2_1_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/synth_timing.tcl RUN_LOG_NAME_STEM=synth_timing

# Scan chains on the placed database, or on ODB_FILE
scan-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_check.tcl RUN_LOG_NAME_STEM=scan_check

# Chains of ODB_FILE taken apart and stitched again into ODB_OUT, for trials on saved placements
.PHONY: scan-restitch
scan-restitch:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_restitch.tcl RUN_LOG_NAME_STEM=scan_restitch

# Floorplan, pin, macro, layer and scan targets
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Sliced registers against their slots, on the placed database or on ODB_FILE
check-slices:
	ODB_FILE=$${ODB_FILE:-$(RESULTS)/3_place.odb} openroad -no_init -exit -no_splash -threads 1 flow/scripts/check_slices.tcl

# Cell mix, utilization and clock tree on the final database, or on ODB_FILE
FINAL_ODB = $(RESULTS)/6_final.odb

check-cells:
	ODB_FILE=$${ODB_FILE:-$(FINAL_ODB)} openroad -no_init -exit -no_splash -threads 1 flow/scripts/check_cells.tcl

# Spare groups and their cover of every function cell, on the final database or on ODB_FILE.
# Sign-off's power of the spares is read from SIGNOFF_DIR once its report names that database.
.PHONY: check-spares
check-spares:
	ODB_FILE=$${ODB_FILE:-$(FINAL_ODB)} SIGNOFF_DIR=$${SIGNOFF_DIR:-build/signoff/dulcimer_sic-$(FLOW_VARIANT)} FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -no_splash -threads 1 flow/scripts/check_spares.tcl

# The spare script again on a variant's saved global placement, then the cover check on the result
SPARES_OUT = build/spares_again/$(FLOW_VARIANT).odb
.PHONY: spares-again
spares-again:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "spares-again: $(FLOW_VARIANT) has no global placement"; exit 1; }
	mkdir -p $(dir $(SPARES_OUT))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spares_again.tcl RUN_LOG_NAME_STEM=spares_again \
	  SPARES_BASE=$(RESULTS)/3_3_place_gp.odb SPARES_OUT=$(CURDIR)/$(SPARES_OUT)
	ODB_FILE=$(SPARES_OUT) SIGNOFF_DIR=none $(MAKE) --no-print-directory check-spares FLOW_VARIANT=$(FLOW_VARIANT)

# Both modes; slow corner against the targets, fast corner for the record. The parasitics are
# sign-off's extraction of the variant, SS.spef at WC and FF.spef at BC, or those in SIGNOFF_PARASITICS.
SIGNOFF_OUT = build/signoff/dulcimer_sic-$(FLOW_VARIANT)
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

check-clock:
	@status=0; \
	for mode in func shift; do \
	  for corner in WC:SS BC:FF; do \
	    ODB_FILE=$${ODB_FILE:-$(FINAL_ODB)} SPEF_FILE=$(SIGNOFF_PARASITICS)/$${corner#*:}.spef CORNER=$${corner%:*} MODE=$$mode openroad -no_init -exit -no_splash -threads 2 flow/scripts/check_clock.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Hold gap of the tree and global-routing databases against sign-off's extraction of the final
# database, in sign-off's modes and in the flow's own, one corner a session
HOLD_GAP_DIR = build/hold_gap/$(FLOW_VARIANT)
# The margins in hold_margins.tcl come from this variant's route stage (runs/t72_hold_gap.rst),
# so only its measurement is held to them.
HOLD_GAP_MARGINS_RUN = t72
HOLD_GAP_CHECK = $(if $(filter $(HOLD_GAP_MARGINS_RUN),$(FLOW_VARIANT)),--check-margins flow/sdc/hold_margins.tcl)
HOLD_GAP_RUN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 flow/scripts/hold_gap.tcl

.PHONY: hold-gap
hold-gap:
	mkdir -p $(HOLD_GAP_DIR)
	@for corner in WC:SS BC:FF; do \
	  c=$${corner%:*}; \
	  for mode in func shift; do \
	    CORNER=$$c MODE=$$mode PARASITICS=spef ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(SIGNOFF_PARASITICS)/$${corner#*:}.spef \
	      DUMP_FILE=$(HOLD_GAP_DIR)/final_$${c}_$$mode.tsv $(HOLD_GAP_RUN) > $(HOLD_GAP_DIR)/final_$${c}_$$mode.log 2>&1 \
	      || { tail -n 3 $(HOLD_GAP_DIR)/final_$${c}_$$mode.log; exit 1; }; \
	  done; \
	  for mode in func shift flow; do \
	    CORNER=$$c MODE=$$mode PARASITICS=placement ODB_FILE=$(RESULTS)/4_cts.odb \
	      DUMP_FILE=$(HOLD_GAP_DIR)/cts_$${c}_$$mode.tsv $(HOLD_GAP_RUN) > $(HOLD_GAP_DIR)/cts_$${c}_$$mode.log 2>&1 \
	      || { tail -n 3 $(HOLD_GAP_DIR)/cts_$${c}_$$mode.log; exit 1; }; \
	    CORNER=$$c MODE=$$mode PARASITICS=global_routing ODB_FILE=$(RESULTS)/5_1_grt.odb GUIDE_FILE=$(RESULTS)/route.guide \
	      DUMP_FILE=$(HOLD_GAP_DIR)/grt_$${c}_$$mode.tsv $(HOLD_GAP_RUN) > $(HOLD_GAP_DIR)/grt_$${c}_$$mode.log 2>&1 \
	      || { tail -n 3 $(HOLD_GAP_DIR)/grt_$${c}_$$mode.log; exit 1; }; \
	  done; \
	done
	python3 flow/scripts/hold_gap.py --dumps $(HOLD_GAP_DIR) --report $(SIGNOFF_OUT)/report.json --logs $(LOGS) $(HOLD_GAP_CHECK) --out $(HOLD_GAP_DIR)/tables.rst

# The route stage's hold stop alone, on the variant's global-routing database or on GRT_HOLD_ODB
.PHONY: grt-hold-check
grt-hold-check:
	GRT_HOLD_ODB=$${GRT_HOLD_ODB:-$(RESULTS)/5_1_grt.odb} $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_hold_check.tcl RUN_LOG_NAME_STEM=grt_hold_check

# Scan shift through every chain of the final netlist
scan-flush:
	tb/run_scan_flush.sh $(RESULTS)/6_final.v build/scanflush/$(FLOW_VARIANT).log

# Hand-off views in build/views/<variant>: GDS, abstract LEF, netlist, SPEF, Liberty in func at SS,
# TT and FF, and the SDC of each mode as sign-off reads it
# Each Liberty view is written in a session of its own with one corner loaded, since with several
# corners loaded the fast view gets the slow corner's clock-to-output.
VIEWS = build/views/$(FLOW_VARIANT)
VIEW_SCRIPT = $(CURDIR)/flow/sdc/views/write_view.tcl
VIEW_FILES = $(addprefix $(VIEWS)/dulcimer_sic,.gds .lef .v .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)
WRITE_VIEW = $(ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT)

# The project's configuration names no typical corner, so TT takes the platform's libraries.
TT_LIBRARIES = TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

views: finish
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/dulcimer_sic.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/dulcimer_sic.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/dulcimer_sic.spef
# The abstract step also writes a Liberty from the flow's SDC into the results, which no view uses.
	rm -f $(RESULTS)/dulcimer_sic.lef
	$(ORFS) do-generate_abstract CORNERS=WC
	cp $(RESULTS)/dulcimer_sic.lef $(VIEWS)/dulcimer_sic.lef
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=view_ss CORNERS=WC VIEW_FILE=$(CURDIR)/$(VIEWS)/dulcimer_sic_ss.lib
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=view_tt CORNERS=TC $(TT_LIBRARIES) VIEW_FILE=$(CURDIR)/$(VIEWS)/dulcimer_sic_tt.lib
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=view_ff CORNERS=BC VIEW_FILE=$(CURDIR)/$(VIEWS)/dulcimer_sic_ff.lib
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=view_func CORNERS=WC VIEW_MODE=func VIEW_FILE=$(CURDIR)/$(VIEWS)/dulcimer_sic_func.sdc
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=view_shift CORNERS=WC VIEW_MODE=shift VIEW_FILE=$(CURDIR)/$(VIEWS)/dulcimer_sic_shift.sdc
	@status=0; \
	for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; status=1; }; \
	done; \
	exit $$status

# Whole build from the RTL to GDS, then the views, the own checks and the sign-off command side
# by side, and the clock check once sign-off has written its extraction. It takes hours, so it
# stays out of CI. Every check runs, and the target fails if any of them fails.
OWN_CHECKS = check-floorplan check-slices check-cells check-spares check-clock scan-check scan-flush
AFTER_SIGNOFF = check-clock check-spares

signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 -o finish views signoff-checks signoff-run || status=1; \
	for check in $(AFTER_SIGNOFF); do \
	  ODB_FILE=$(FINAL_ODB) $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(FLOW_VARIANT) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# Sign-off empties its folder when it starts, so the checks that read its output can't run beside it.
signoff-checks: finish
	@status=0; \
	for check in $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS)); do \
	  ODB_FILE=$(FINAL_ODB) $(MAKE) --no-print-directory -j1 $$check FLOW_VARIANT=$(FLOW_VARIANT) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

signoff-run: finish
	signoff run signoff/dulcimer_sic.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# A release with a metal-only ECO, after make signoff of its base: the ECO stage, then the own
# checks and sign-off of the ECO configuration on the ECO variant, and the checks that read
# sign-off's output once it is written.
#   make signoff FLOW_VARIANT=r21
#   make signoff-eco BASE=r21 FLOW_VARIANT=r21e1 ECO_CHANGES=flow/eco/r21_skew.txt ECO_NETS=2
ECO_SIGNOFF_OUT = build/signoff/dulcimer_sic_eco-$(FLOW_VARIANT)
ECO_NETS ?= unset

.PHONY: signoff-eco eco-signoff eco-signoff-checks eco-signoff-run
signoff-eco: eco-metal
	$(MAKE) --no-print-directory eco-signoff

eco-signoff:
	@test -f $(FINAL_ODB) -a -f $(RESULTS)/6_eco_nets.txt || { echo "eco-signoff: $(FLOW_VARIANT) has no ECO database"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 -o finish eco-signoff-checks eco-signoff-run || status=1; \
	for check in $(AFTER_SIGNOFF); do \
	  ODB_FILE=$(FINAL_ODB) SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
	    $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(FLOW_VARIANT) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# The ECO variant has no floorplan or placement databases of its own, and the frozen check holds
# its cells and pins to the base's, so the floorplan check reads the base.
eco-signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory -j1 check-floorplan FLOW_VARIANT=$(BASE) || { echo "FAILED: check-floorplan"; status=1; }; \
	for check in $(filter-out check-floorplan $(AFTER_SIGNOFF),$(OWN_CHECKS)); do \
	  ODB_FILE=$(FINAL_ODB) $(MAKE) --no-print-directory -j1 $$check FLOW_VARIANT=$(FLOW_VARIANT) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

eco-signoff-run:
	signoff run signoff/dulcimer_sic_eco.toml -D variant=$(FLOW_VARIANT) -D base=$(BASE) -D eco_nets=$(ECO_NETS) \
	  -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

# Reference model and four-state check
model-test:
	python3 model/test_model.py

xcheck:
	tb/run_xcheck.sh

# Time between the reports of one occasion, against the specification's bound
report-spacing:
	tb/run_report_spacing.sh

# Quarter-wave table probe at the ports, on the same bench
quarter-wave:
	tb/run_report_spacing.sh --out build/bench/quarter_wave +case=table

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/dulcimer_sic/$(FLOW_VARIANT)

# Metal-only ECO on the final database of BASE, written as the variant FLOW_VARIANT:
#   make eco-metal BASE=r15 FLOW_VARIANT=r15e1 ECO_CHANGES=flow/eco/NAME.txt
# Only the nets that the change list touches are routed again, on M2 to ECO_TOP_LAYER, so the
# masks above it stay as they are. The variant's folders are emptied first, so that a failed ECO
# leaves nothing that could pass for its result.
ECO_TOP_LAYER ?= M5
BASE_RESULTS = $(WORK_HOME)/results/asap7/dulcimer_sic/$(BASE)
ECO_ENV = ECO_BASE_ODB=$(BASE_RESULTS)/6_final.odb ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
# The change list's path goes on the sub-make's command line as well: make hands a command-line
# ECO_CHANGES on to sub-makes, where it would override the absolute path in the environment.
# $(1) is the step, $(2) more environment, $(3) the log's suffix.
ECO_RUN = $(ECO_ENV) $(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_$(1).tcl RUN_LOG_NAME_STEM=6_eco_$(1)$(3) \
	ECO_CHANGES=$(abspath $(ECO_CHANGES))
# Rounds of route, splice and the router's check on the spliced database (eco_metal_check.tcl):
# a round whose check finds markers on touched nets hands their spots to the next round's route
# as obstructions. The stage fails if markers remain after the last round.
ECO_ROUNDS ?= 3
ECO_TIMING = ECO_TIMING_ODB=$(1)/6_final.odb ECO_TIMING_SPEF=$(1)/6_final.spef ECO_TIMING_LABEL=$(2) \
	ECO_TIMING_REPORT=$(REPORTS)/6_eco_timing.rpt ECO_ENDPOINTS="$$(cat $(RESULTS)/6_eco_endpoints.txt)" \
	$(ORFS) run CORNERS=$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing_$(2)_$(3)

.PHONY: eco-metal
eco-metal:
	@test -n "$(BASE)" -a "$(BASE)" != "$(FLOW_VARIANT)" || { echo "eco-metal: give BASE and a FLOW_VARIANT of its own"; exit 1; }
	@test -f "$(ECO_CHANGES)" || { echo "eco-metal: no change list in ECO_CHANGES ($(ECO_CHANGES))"; exit 1; }
	@test -f $(BASE_RESULTS)/6_final.odb -a -f $(BASE_RESULTS)/6_final.spef || { echo "eco-metal: $(BASE) has no final database"; exit 1; }
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/dulcimer_sic/$(FLOW_VARIANT) $(VIEWS)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	date +%s > $(REPORTS)/6_eco_start
	cp $(BASE_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	$(call ECO_RUN,edit)
	rm -f $(RESULTS)/6_eco_blocks.txt
	round=1; while :; do \
	  rm -f $(RESULTS)/6_eco_check.txt; \
	  $(call ECO_RUN,route,,_$$round) && \
	  $(call ECO_RUN,splice,,_$$round) && \
	  $(call ECO_RUN,check,ECO_CHECK_ROUND=$$round ECO_CHECK_RESULT=$(RESULTS)/6_eco_check.txt,_$$round) || exit 1; \
	  markers=$$(cat $(RESULTS)/6_eco_check.txt) || exit 1; \
	  test "$$markers" = 0 && break; \
	  test "$$markers" -gt 0 || { echo "eco-metal: unreadable check result '$$markers'"; exit 1; }; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    echo "eco-metal: $$markers markers on touched nets after round $$round of $(ECO_ROUNDS)"; exit 1; \
	  fi; \
	  round=$$((round + 1)); \
	done
# Extraction runs in the final report's own session, after it has written the database and DEF.
	$(ORFS) do-6_report
	$(ORFS) do-gds
# Setup at SS and hold at FF, one corner a session, on the base and on the variant
	$(call ECO_TIMING,$(BASE_RESULTS),$(BASE),WC)
	$(call ECO_TIMING,$(RESULTS),$(FLOW_VARIANT),WC)
	$(call ECO_TIMING,$(BASE_RESULTS),$(BASE),BC)
	$(call ECO_TIMING,$(RESULTS),$(FLOW_VARIANT),BC)
	$(MAKE) --no-print-directory -o finish views FLOW_VARIANT=$(FLOW_VARIANT)
	{ echo "Metal-only ECO $(FLOW_VARIANT) on $(BASE), change list $(ECO_CHANGES)"; echo; \
	  cat $(REPORTS)/6_eco_changes.rpt; echo; cat $(REPORTS)/6_eco_nets.rpt; \
	  for log in $$(ls -v $(LOGS)/6_eco_route_*.log); do \
	    round=$${log##*_}; grep -h "^eco: " $$log $(LOGS)/6_eco_check_$$round; \
	  done; echo; \
	  cat $$(ls -v $(REPORTS)/6_eco_check_[0-9]*.rpt); echo; cat $(REPORTS)/6_eco_timing.rpt; echo; \
	  echo "run time $$(( $$(date +%s) - $$(cat $(REPORTS)/6_eco_start) )) s"; } > $(REPORTS)/6_eco.rpt
	cat $(REPORTS)/6_eco.rpt

# The router's check of the ECO stage alone, on the spliced database of the variant FLOW_VARIANT
# (round 0 in its report): fails if any marker names a touched net
.PHONY: eco-check
eco-check:
	@test -f $(RESULTS)/6_1_fill.odb -a -f $(RESULTS)/6_eco_nets.txt || { echo "eco-check: $(FLOW_VARIANT) has no spliced database"; exit 1; }
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(RESULTS)/6_eco_check.txt $(RESULTS)/6_eco_blocks.txt
	$(call ECO_RUN,check,ECO_CHECK_ROUND=0 ECO_CHECK_RESULT=$(RESULTS)/6_eco_check.txt,_0)
	@markers=$$(cat $(RESULTS)/6_eco_check.txt) || exit 1; cat $(REPORTS)/6_eco_check_0.rpt; \
	test "$$markers" = 0 || { echo "eco-check: $$markers markers on touched nets"; exit 1; }

# Layout picture of the final database, or of ODB_FILE, into IMAGE
IMAGE ?= build/images/$(FLOW_VARIANT)_routed.png

image:
	mkdir -p $(dir $(IMAGE))
	ODB_FILE=$${ODB_FILE:-$(FINAL_ODB)} IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash flow/scripts/layout_image.tcl
