PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME ?= teesta_sdu
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM MACROS
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)

# SYNTHESIS
# The slow corner maps the logic. LVT gives the flops and clock buffers, and
# SLVT is there for the paths that need it. The stock adder map (FAx1, HAxp5)
# is dropped because it builds slow carry chains at SS.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonical.tcl

# REPORTS
# The stock metrics report takes minutes a stage at this size. Timing at
# placement is reported by flow/place_timing.tcl instead.
export SKIP_REPORT_METRICS = 1

# ANALYSIS CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner, for readings at TT one corner a session only
# (make timing-ports CORNERS=typical); no stage of the flow loads it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# flow/floorplan.py writes the outline, the macro places and the pin places
# from the synthesized design into this file.
FLOORPLAN_PLAN ?= $(OBJECTS_DIR)/plan/floorplan.mk
-include $(FLOORPLAN_PLAN)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
# Six rows above and below a macro: the stacked column windows stand 3.36 um
# apart, and with 1.08 um the rows left between their halos reached the
# grid's M5 straps only east of the windows, where their cells dropped 3.15%
# of VDD (run P6).
export MACRO_ROWS_HALO_Y = 1.62
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# One free site on each side of every cell in detailed placement. M2
# end-of-line keep-out between neighbours' pin hook-ups was the largest
# class of the router's first iteration in run P12 (19,626 of 69,431) and
# of run P6's last violations. Global placement is left unpadded, since
# padded cells would fill 63% of the rows against a density of 0.62.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_relief.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_supplies.tcl

# CLOCK TREE
# The SRAM clock pins are taken off the macro tree and tapped ahead of the
# register tree, sized at FF (about 40 ps there, 70 ps at SS), so that the
# 50 ps SRAM hold is met without a hold buffer on each of the 1,638 inputs.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SDU_FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SDU_HOLD_CELLS_TCL = $(PROJECT_DIR)/flow/hold_cells.tcl
export SDU_GATED_TREES_TCL = $(PROJECT_DIR)/flow/gated_trees.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# REPAIR MARGINS (ps)
# Hold is repaired after the tree at both corners with 15 ps beyond the
# SDC's 8 ps of hold uncertainty, on placement parasitics. With 5 ps, the
# routed design of run P6 read 1,046 endpoints below zero at FF in the
# sign-off's extraction (TNS -6.84 ns, about 6.5 ps each, the worst 8.5 ps
# below the tree stage's figure). Setup is repaired to zero before routing.
# The hold ECO on the routed database (flow/eco_hold.tcl) times its own
# extraction of the routed wires and swaps cells to RVT until every hold
# endpoint has 5 ps, while each swap leaves 15 ps of setup through the cell.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 5
# The skew ECO (flow/eco_skew.tcl) brings each port register within this
# many ps of the mean clock arrival at the loaded corners, against the
# specification's 5% of the period (42.1 ps), leaving room for the
# difference between its extraction and sign-off's.
export ECO_SKEW_TARGET = 36

# GLOBAL ROUTE
# A first pass routes on even with overflow left, so that detailed routing
# shows where the design cannot be routed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stock repair after global routing is left out: in run P5 its hold
# repair, with global-route parasitics updated after every buffer, took half
# an hour for 1,100 of 5,201 failing endpoints. flow/grt_repair.tcl repairs
# setup first and then hold, each to a margin of its own (ps), and slew with
# a margin in percent of the limit. The margins cover what the routed
# wires' extraction lost against the global routes in runs P24 and P25:
# 15.1 ps of setup, 4.4 ps of hold and 28% of slew.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export GRT_SETUP_MARGIN = 15
export GRT_HOLD_MARGIN = 10
export GRT_SLEW_MARGIN = 25

# GDS
# The fakeram macros have abstract views only.
export GDS_ALLOW_EMPTY = fakeram.*

# DETAILED ROUTE
# The router runs to its own end. Its first iteration grew past 54 GB in
# run P13 at 10 threads, and the route stage adds swap where
# the machine has less than 80 GB of memory and swap together.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_reports.tcl

