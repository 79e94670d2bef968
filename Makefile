BUILD ?= build
NUM_CORES ?= 4
TOP ?= teesta_sdu
# The final stage reads the hold ECO's database (5_5_hold), which is the
# routed database with clock buffers swapped by the skew ECO and data-path
# cells swapped to RVT, all in place; FINAL_INPUT=5_route builds on the
# routed database itself.
FINAL_INPUT ?= 5_5_hold

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

WORK := $(abspath $(BUILD))/$(TOP)
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
OBJECTS := $(WORK)/objects
STAMPS := $(WORK)/stamps
PLAN := $(OBJECTS)/plan

OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

RTL := $(or $(VERILOG_FILES),$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# The platform overwrites DONT_USE_CELLS, so the scan-less DFFHQx4 is barred here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=$(TOP) \
	WORK_HOME=$(WORK) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	LOG_DIR=$(LOGS) OBJECTS_DIR=$(OBJECTS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(VERILOG_FILES),VERILOG_FILES='$(abspath $(VERILOG_FILES))')

# Stages after routing also load the RVT cells, which the hold ECO swaps in
# place of LVT and SLVT cells of equal footprint. Synthesis and the stages
# up to routing use LVT and SLVT only (flow/config.mk).
LATE_VT := LVT SLVT RVT
ORFS_LATE = $(ORFS) ASAP7_USE_VT='$(LATE_VT)'

.PHONY: all synth floorplan place cts grt route skew-eco hold-eco final check-final scan-sim reset-sim signoff signoff-record check-floorplan check-flow check-flow-design timing-place timing-grt ci-flow early clean-flow views FORCE
all: final check-final views

# STAGE STAMPS
# A stamp holds the hash of a stage's input files and of the flow settings
# that the stage reads. It is rewritten only when that hash changes, so a
# stage reruns on a change of content and never on a date alone.
# A fourth argument names the flow command whose settings are read, where it
# is not $(ORFS).
define stamp
	@mkdir -p $(STAMPS)
	@{ $(if $(2),$(or $(4),$(ORFS)) $(addprefix print-,$(2)) | grep -v '^make';) sha256sum $(3); } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "$(1): inputs changed"; fi
endef

SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES CORNER ASAP7_USE_VT LIB_FILES ADDER_MAP_FILE \
	SYNTH_ARGS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_CANONICALIZE_TCL DONT_USE_CELLS \
	ABC_CLOCK_PERIOD_IN_PS
FLOORPLAN_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES POST_FLOORPLAN_TCL \
	MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAPCELL_TCL PDN_TCL MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS
PLACE_SETTINGS = CORNERS PLACE_DENSITY CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER DONT_USE_CELLS
CTS_SETTINGS = CORNERS LAYER_PARASITICS_FILE CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING \
	CTS_BUF_LIST HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN DONT_USE_CELLS
GRT_SETTINGS = CORNERS LAYER_PARASITICS_FILE CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN \
	DONT_USE_CELLS
ROUTE_SETTINGS = PRE_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
SKEW_ECO_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES ECO_SETUP_MARGIN ECO_SKEW_TARGET RCX_RULES
HOLD_ECO_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES
FINAL_SETTINGS = LAYER_PARASITICS_FILE GDS_ALLOW_EMPTY GDS_FILES FILL_CELLS

$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(SYNTH_SETTINGS),$(RTL) flow/synth_canonical.tcl)

$(STAMPS)/plan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,plan,,$(RESULTS)/1_synth.odb flow/floorplan.py)

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb $(PLAN)/floorplan.mk FORCE
	$(call stamp,floorplan,$(FLOORPLAN_SETTINGS),$(RESULTS)/1_synth.odb constraints/func.sdc \
		$(wildcard $(PLAN)/*) flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_SETTINGS),$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
		flow/place_relief.tcl flow/global_place_post.tcl flow/gate_clones.tcl flow/scan_stitch.tcl flow/place_supplies.tcl)

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(CTS_SETTINGS),$(RESULTS)/3_place.odb constraints/func.sdc \
		flow/cts_pre.tcl flow/cts_post.tcl flow/hold_cells.tcl flow/gated_trees.tcl flow/set_rc.tcl)

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_SETTINGS),$(RESULTS)/4_cts.odb constraints/func.sdc flow/set_rc.tcl flow/grt_repair.tcl)

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(ROUTE_SETTINGS),$(RESULTS)/5_1_grt.odb flow/route_reports.tcl)

$(STAMPS)/skew_eco.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,skew_eco,$(SKEW_ECO_SETTINGS),$(RESULTS)/5_route.odb constraints/func.sdc \
		flow/eco_skew.tcl flow/eco_extract.tcl flow/eco_common.tcl,$(ORFS_LATE))

$(STAMPS)/hold_eco.sha: $(RESULTS)/5_4_skew.odb FORCE
	$(call stamp,hold_eco,$(HOLD_ECO_SETTINGS),$(RESULTS)/5_4_skew.odb $(RESULTS)/5_4_route.spef \
		constraints/func.sdc constraints/shift.sdc flow/eco_hold.tcl flow/eco_common.tcl,$(ORFS_LATE))

$(STAMPS)/final.sha: $(RESULTS)/$(FINAL_INPUT).odb FORCE
	$(call stamp,final,$(FINAL_SETTINGS),$(RESULTS)/$(FINAL_INPUT).odb constraints/func.sdc flow/set_rc.tcl \
		flow/final.tcl,$(ORFS_LATE))

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON_EXE) scripts/cells_by_module.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells_by_module.txt

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(PLAN)/floorplan.mk: $(STAMPS)/plan.sha
	@mkdir -p $(PLAN) $(LOGS)
	$(OPENROAD) -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(PLAN) 2>&1 | tee $(LOGS)/2_0_plan.log

# OpenROAD's write_sdc names registers without the escapes of their bus
# brackets, so the canonical copies that ORFS writes match none of them on
# reading, and every exception aimed at them would cover all paths. Each
# stage reads the committed SDC instead, through a two-line file that leaves
# scan_en free and, after the tree, marks the tree as built, so that clocks
# are propagated and port budgets count from the mean register clock
# arrival.
define flow_sdc
	printf 'set ::scan_en_free 1\nsource %s\n' $(CURDIR)/constraints/func.sdc > $(RESULTS)/$(1)
endef

define tree_sdc
	printf 'set ::scan_en_free 1\nset ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/func.sdc > $(RESULTS)/$(1)
endef
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call flow_sdc,1_synth.sdc)
	$(ORFS) do-floorplan
	$(call flow_sdc,2_1_floorplan.sdc)
	$(call flow_sdc,2_floorplan.sdc)

# PLACEMENT
# The steps of ORFS do-place in two halves, so that CI can start on the
# global placement database while the cells are sized and legalized.
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(call flow_sdc,3_place.sdc)
	$(ORFS) do-cts
	$(call tree_sdc,4_cts.sdc)

# ROUTING
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call tree_sdc,4_cts.sdc)
	$(ORFS) do-5_1_grt
	$(call tree_sdc,5_1_grt.sdc)

route: $(RESULTS)/5_route.odb

# The router's first iteration grew past 54 GB in run P13, so the route
# stage gets swap up to 80 GB of memory and swap together. The router
# writes a snapshot after every iteration, and a route that stopped with its
# session is taken up from the newest snapshot of the same route inputs
# (flow/route_resume.tcl): the router runs one incremental pass over the
# wired snapshot and then its own schedule from the iteration after the
# snapshot's, one iteration at a time. A snapshot that does not load, such
# as one cut off while it was written, gives way to the one before it. Where
# the router stops on pins without access (DRT-1231), those pins are listed
# beside the snapshot, their nets' wires are removed, and the route is taken
# up again from the same snapshot, up to six rounds; the list stays for
# later runs.
SNAPSHOTS := $(RESULTS)/route_snapshots
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	bash scripts/route_memory.sh
	@snaps=$$(bash scripts/route_snapshot.sh $(SNAPSHOTS) $(STAMPS)/route.sha); \
	if [[ -z $$snaps ]]; then \
	  $(ORFS) do-5_2_route; \
	else \
	  for snap in $$snaps; do \
	    unwire=$(SNAPSHOTS)/unwire_$$(echo $${snap#$(SNAPSHOTS)/} | tr / _).txt; \
	    for round in 1 2 3 4 5 6; do \
	      echo "route: taking the route up from $$snap (round $$round)"; \
	      rm -f $(SNAPSHOTS)/loaded; \
	      if SDU_ROUTE_SNAPSHOT=$${snap#$(RESULTS)/} SDU_ROUTE_LOADED=$(SNAPSHOTS)/loaded \
	         SDU_ROUTE_UNWIRE=$$unwire SDU_ROUTE_SNAPSHOT_DIR=$(SNAPSHOTS)/resumed_$$(date +%s) \
	         $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resumed run; then \
	        exit 0; \
	      fi; \
	      [[ -e $(SNAPSHOTS)/loaded ]] || break; \
	      pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOGS)/5_2_route_resumed.log); \
	      if [[ -z $$pins ]]; then echo "route: the route taken up from $$snap failed"; exit 1; fi; \
	      echo "$$pins" >> $$unwire; \
	      echo "route: $$(echo "$$pins" | wc -l) pins without access (DRT-1231), their nets to be routed again"; \
	    done; \
	    if [[ -e $(SNAPSHOTS)/loaded ]]; then echo "route: pins without access after six rounds from $$snap"; exit 1; fi; \
	    echo "route: $$snap did not load"; \
	  done; \
	  echo "route: no snapshot loaded"; exit 1; \
	fi
	$(ORFS) do-5_3_fillcell do-5_route
	RESULTS_DIR=$(RESULTS) $(OPENROAD) -no_splash -exit flow/net_names.tcl 2>&1 | tee $(LOGS)/5_4_net_names.log
	$(call tree_sdc,5_route.sdc)

# ECOS ON THE ROUTED DATABASE
# Both swap cells for twins of another threshold flavour and equal
# footprint in place, so no wire changes and no routing follows, and both
# time the routed design's own extraction. The extraction runs first, on
# its own (flow/eco_extract.tcl), since it encodes the wires anew in the
# database that it extracts.
# The skew ECO (flow/eco_skew.tcl) brings port registers nearer the mean
# clock arrival by swapping buffers on their own clock paths.
skew-eco: $(RESULTS)/5_4_skew.odb

$(RESULTS)/5_4_skew.odb: $(STAMPS)/skew_eco.sha
	rm -f $(RESULTS)/5_4_route.spef
	SDU_EXTRACT_INPUT=5_route SDU_EXTRACT_SPEF=$(RESULTS)/5_4_route.spef \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	SDU_SKEW_SDC=$(CURDIR)/constraints/func.sdc SDU_SKEW_INPUT=5_route SDU_SKEW_OUTPUT=5_4_skew \
	  SDU_SKEW_SPEF=$(RESULTS)/5_4_route.spef \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_4_skew run

$(RESULTS)/5_4_route.spef: $(RESULTS)/5_4_skew.odb
	@test -s $@ || { echo "skew-eco: $@ is missing or empty"; exit 1; }

# The hold ECO (flow/eco_hold.tcl) swaps data-path cells to their RVT
# twins, one run a mode, functional then shift, the second on the first's
# database, on the skew ECO's database and the same extraction.
hold-eco: $(RESULTS)/5_5_hold.odb

$(RESULTS)/5_5_hold.odb: $(STAMPS)/hold_eco.sha
	rm -f $(RESULTS)/5_5_hold_func.odb
	SDU_HOLD_MODE=func SDU_HOLD_SDC=$(CURDIR)/constraints/func.sdc SDU_HOLD_INPUT=5_4_skew \
	  SDU_HOLD_OUTPUT=5_5_hold_func SDU_HOLD_SPEF=$(RESULTS)/5_4_route.spef \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_hold_func run
	SDU_HOLD_MODE=shift SDU_HOLD_SDC=$(CURDIR)/constraints/shift.sdc SDU_HOLD_INPUT=5_5_hold_func \
	  SDU_HOLD_OUTPUT=5_5_hold SDU_HOLD_SPEF=$(RESULTS)/5_4_route.spef \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_hold_shift run

# FILL, FINAL REPORT AND GDS
final: $(RESULTS)/6_final.gds

# The platform's final report is replaced by flow/final.tcl, which keeps the
# obstructions that hold the outline's notch. It reads the hold ECO's
# database, or with FINAL_INPUT=5_route the routed database.
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	$(call tree_sdc,5_route.sdc)
	SDU_FINAL_INPUT=$(FINAL_INPUT) $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report run
	$(call tree_sdc,6_final.sdc)
	$(ORFS_LATE) do-gds

# The final stage writes 6_final.odb beside the GDS; a clean build reaches
# it through the GDS rule.
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds
	@test -s $@ || { echo "final: $@ is missing or empty after the final stage"; exit 1; }

# HAND-OFF VIEWS
# Each corner is loaded alone in an OpenROAD run of its own: with both
# loaded, the fast model takes the slow corner's clock-to-output. The views
# read the mode constraints themselves, since 6_final.sdc leaves scan_en
# free for repair. A view whose run or check fails is removed, so that make
# does not take it as built.
VIEWS := $(WORK)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(VIEWS)/$(TOP).gds

views: $(VIEW_FILES)

$(STAMPS)/views.sha: $(RESULTS)/6_final.odb FORCE
	$(call stamp,views,,$(RESULTS)/6_final.odb constraints/func.sdc constraints/shift.sdc \
		flow/views.tcl flow/views_layout.tcl flow/views_sdc.tcl scripts/check_abstract.py)

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	SDU_VIEWS=$(VIEWS) $(ORFS_LATE) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=7_views_layout run \
		|| { rm -f $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v; exit 1; }
	$(CHECK) scripts/check_abstract.py $(VIEWS)/$(TOP).lef $(RESULTS)/6_final.odb 2>&1 | tee $(REPORTS)/views_abstract.rpt \
		|| { rm -f $(VIEWS)/$(TOP).lef; exit 1; }

# write_timing_model counts the driving cell of the clock port into every
# arc, so the models are written from a copy of the functional constraints
# without set_driving_cell.
$(OBJECTS)/timing_model.sdc: $(STAMPS)/views.sha
	@mkdir -p $(OBJECTS)
	{ echo 'set ::clock_tree_built 1'; grep -v '^set_driving_cell ' constraints/func.sdc; } > $@.new
	@if grep -n 'set_driving_cell' $@.new; then echo "views: a driving cell is left in $@"; exit 1; fi
	mv $@.new $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef &: $(STAMPS)/views.sha $(OBJECTS)/timing_model.sdc
	@mkdir -p $(VIEWS)
	SDU_VIEWS=$(VIEWS) SDU_VIEW_CORNER=$* SDU_MODEL_SDC=$(OBJECTS)/timing_model.sdc \
		$(ORFS_LATE) CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$* run \
		|| { rm -f $(VIEWS)/$(TOP)_$*.lib $(VIEWS)/$(TOP)_$*.spef; exit 1; }

$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views.sha $(VIEWS)/$(TOP)_slow.spef
	SDU_VIEWS=$(VIEWS) SDU_VIEW_MODE=$* SDU_MODE_SDC=$(CURDIR)/constraints/$*.sdc SDU_VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef \
		$(ORFS_LATE) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$* run \
		|| { rm -f $@; exit 1; }

# The GDS is streamed by the final stage and copied when it differs. A GDS
# file opens with the record 0006 0002 (HEADER).
$(VIEWS)/$(TOP).gds: FORCE
	@test -s $(RESULTS)/6_final.gds || { echo "views: $(RESULTS)/6_final.gds is missing or empty"; exit 1; }
	@test "$$(head -c 4 $(RESULTS)/6_final.gds | od -An -tx1 | tr -d ' \n')" = 00060002 \
		|| { echo "views: $(RESULTS)/6_final.gds does not open with a GDS header"; exit 1; }
	@mkdir -p $(VIEWS)
	cmp -s $(RESULTS)/6_final.gds $@ || cp $(RESULTS)/6_final.gds $@
	@ls -l $@

# PROJECT CHECKS
# Floorplan and scan targets, read from the placed database and the settings.
CHECK = $(OPENROAD) -python -exit
check-floorplan:
	@status=0; \
	$(CHECK) scripts/check_utilization.py $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb || status=1; \
	$(CHECK) scripts/check_vt.py $(RESULTS)/3_place.odb || status=1; \
	$(CHECK) scripts/check_pins.py $(RESULTS)/3_place.odb || status=1; \
	$(CHECK) scripts/check_macros.py $(RESULTS)/3_place.odb || status=1; \
	$(CHECK) scripts/check_layers.py flow/config.mk $(RESULTS)/3_place.odb || status=1; \
	$(CHECK) scripts/check_scan.py $(RESULTS)/3_place.odb || status=1; \
	exit $$status

# The same targets on the routed database.
FINAL := $(RESULTS)/6_final.odb
check-final:
	@status=0; \
	$(CHECK) scripts/check_utilization.py $(RESULTS)/2_floorplan.odb $(FINAL) || status=1; \
	$(CHECK) scripts/check_vt.py $(FINAL) || status=1; \
	$(CHECK) scripts/check_pins.py $(FINAL) || status=1; \
	$(CHECK) scripts/check_macros.py $(FINAL) || status=1; \
	$(CHECK) scripts/check_layers.py flow/config.mk $(FINAL) || status=1; \
	$(CHECK) scripts/check_scan.py $(FINAL) || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	exit $$status

# Gate-level simulations of the routed netlist: every chain shifted in
# shift mode, and a four-state start from unknown registers through reset.
scan-sim:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/scan_shift_sim.py $(RESULTS)/6_final.v --work $(WORK)/gate/scan_shift --jobs $(NUM_CORES)

reset-sim:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/reset_sim.py $(RESULTS)/6_final.v --work $(WORK)/gate/reset

# The whole sign-off run on the routed design. Its fault checks read the
# views, so the views come first, built three at a time. Its record check
# holds the run's figures to runs/signoff.csv. New figures are written only
# by signoff-record, a whole run of its own, and committed with its record.
signoff: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -j3 views
	$(SIGNOFF) run signoff/teesta_sdu.toml -j $(NUM_CORES) --out $(WORK)/signoff

signoff-record: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -j3 views
	$(SIGNOFF) run signoff/teesta_sdu.toml -j $(NUM_CORES) --out $(WORK)/signoff_record --record

# TIMING RECORD OF THE COST LOOP AND THE CANCEL FANOUT
# Setup at slow and hold at fast, in func, one corner a run, on the
# parasitics of the sign-off's extraction (LOOP_SPEF_slow, LOOP_SPEF_fast;
# left empty, placement estimates stand in and the summary says so).
LOOP_DB ?= $(RESULTS)/6_final.odb
LOOP_SPEF_slow ?=
LOOP_SPEF_fast ?=
LOOP_OUT := $(REPORTS)/loop_timing
.PHONY: loop-timing
loop-timing:
	@mkdir -p $(LOOP_OUT)
	@rm -f $(LOOP_OUT)/*.json
	@{ echo "database: $(LOOP_DB)"; \
	  echo "slow parasitics: $(or $(LOOP_SPEF_slow),placement estimate, not an extraction)"; \
	  echo "fast parasitics: $(or $(LOOP_SPEF_fast),placement estimate, not an extraction)"; } > $(LOOP_OUT)/spef.txt
	@for corner in slow fast; do \
	  SDU_LOOP_CORNER=$$corner SDU_LOOP_DB=$(LOOP_DB) SDU_LOOP_SDC=$(CURDIR)/constraints/func.sdc \
	  SDU_LOOP_SPEF=$$( [ $$corner = slow ] && echo '$(LOOP_SPEF_slow)' || echo '$(LOOP_SPEF_fast)' ) \
	  SDU_LOOP_OUT=$(LOOP_OUT) SDU_FLOW_DIR=$(CURDIR)/flow \
	  $(ORFS_LATE) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/loop_timing.tcl RUN_LOG_NAME_STEM=8_loop_timing_$$corner run || exit 1; \
	done
	$(PYTHON_EXE) scripts/loop_timing.py $(LOOP_OUT) | tee $(LOOP_OUT)/summary.txt

# PATHS FROM THE SCAN ENABLE
# Shift mode, one corner a run, on the sign-off's extraction of the final
# database (SCAN_SPEF_slow, SCAN_SPEF_fast; left empty, placement estimates
# stand in and the report says so), for the integration notes.
SCAN_DB ?= $(RESULTS)/6_final.odb
SCAN_SPEF_slow ?=
SCAN_SPEF_fast ?=
.PHONY: timing-scan-enable
timing-scan-enable:
	@mkdir -p $(REPORTS)/scan_enable
	@for corner in slow fast; do \
	  SDU_SCAN_DB=$(SCAN_DB) SDU_SCAN_SDC=$(CURDIR)/constraints/shift.sdc SDU_FLOW_DIR=$(CURDIR)/flow \
	  SDU_SCAN_SPEF=$$( [ $$corner = slow ] && echo '$(SCAN_SPEF_slow)' || echo '$(SCAN_SPEF_fast)' ) \
	  SDU_SCAN_OUT=$(REPORTS)/scan_enable \
	  $(ORFS_LATE) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scan_enable_timing.tcl RUN_LOG_NAME_STEM=8_scan_enable_$$corner run || exit 1; \
	done
	@grep -h 'scan_enable_timing:' $(LOGS)/8_scan_enable_*.log

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies, on the placed database. The grid of each supply is
# checked in a run of its own beside the rest, since each takes over a
# minute.
SUPPLY_NETS := VDD VSS
check-flow:
	@$(MAKE) --no-print-directory -k -j3 -Otarget check-flow-design $(addprefix check-flow-grid-,$(SUPPLY_NETS))

check-flow-design:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=3_ci_check run

check-flow-grid-%:
	SDU_GRID_NET=$* $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/ci_grid.tcl RUN_LOG_NAME_STEM=3_ci_grid_$* run

timing-place:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing run

timing-grt:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/grt_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_timing run

# Paths from the reference response ports and the clock offsets of the
# port registers, one corner a run (flow/port_paths.tcl), for reading only.
# PORT_STAGE=4_1_cts reads the tree stage on placement parasitics.
PORT_STAGE ?= 5_1_grt
PORT_CORNERS ?= fast slow typical
PORT_ENDPOINT ?= u_back/u_patch_seq/u_channel1/entry_tag[1][5]$$_DFFE_PP_/D
.PHONY: timing-ports
timing-ports:
	@mkdir -p $(REPORTS)/port_paths
	@for corner in $(PORT_CORNERS); do \
	  SDU_FUNC_SDC=$(CURDIR)/constraints/func.sdc SDU_PORT_OUT=$(REPORTS)/port_paths \
	  SDU_PORT_ENDPOINT='$(PORT_ENDPOINT)' SDU_PORT_STAGE=$(PORT_STAGE) \
	  $(ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/port_paths.tcl RUN_LOG_NAME_STEM=$(PORT_STAGE)_port_paths_$$corner run || exit 1; \
	done
	@grep -h 'port_paths:' $(LOGS)/$(PORT_STAGE)_port_paths_*.log

EARLY_ODB ?= $(RESULTS)/3_place.odb
early:
	$(SIGNOFF) run signoff/teesta_sdu.toml -j $(NUM_CORES) --early $(EARLY_ODB) --out $(WORK)/signoff_early

# CONTINUOUS INTEGRATION
# The model's cases, the bench and its mutants on the RTL, and the flow
# through placement with its checks, side by side. The bench has cores of
# its own (BENCH_CORES), and most of it runs during synthesis, which is
# single-threaded.
.PHONY: test model-check bench timing-place-report
BENCH_CORES ?= $(NUM_CORES)
model-check:
	$(PYTHON_EXE) model/gen_cases.py --check
	$(PYTHON_EXE) tests/model_check.py

bench:
	$(SIGNOFF) run signoff/teesta_sdu.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(WORK)/signoff_bench

# signoff's early run starts on the global placement database and runs
# while the cells are sized and legalized. The project's checks wait for
# the legalized database, since on the global placement database about 850
# cells lie in the macro keep-outs and the buffers of timing-driven
# placement are not yet on the supplies. The timing report is for reading
# only and fails nothing.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	@status=0; \
	$(MAKE) --no-print-directory early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb > $(WORK)/early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory place && \
	$(MAKE) --no-print-directory -k -j3 -Otarget check-flow check-floorplan timing-place-report || status=1; \
	wait $$early || status=1; \
	cat $(WORK)/early.log; \
	exit $$status

timing-place-report:
	-@$(MAKE) --no-print-directory timing-place

test:
	@mkdir -p $(WORK)
	@status=0; \
	$(MAKE) --no-print-directory model-check > $(WORK)/model_check.log 2>&1 & model=$$!; \
	$(MAKE) --no-print-directory bench NUM_CORES=$(BENCH_CORES) > $(WORK)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$model || status=1; \
	wait $$bench || status=1; \
	cat $(WORK)/model_check.log $(WORK)/bench.log; \
	exit $$status

# One ORFS step on its own, such as make orfs-do-2_4_floorplan_pdn
orfs-%:
	$(ORFS) $*

clean-flow:
	rm -rf $(WORK)

FORCE:
