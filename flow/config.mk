# ORFS design configuration of dulcimer_sic

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = dulcimer_sic
export DESIGN_NICKNAME = dulcimer_sic
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/dulcimer_sic.sdc

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries and corners
# RVT comes first, so flops, ties and clock buffers are RVT. LVT and SLVT serve timing repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so we override it. DFFHQx4 has
# no scan twin, and without it the flops map to DFFHQN, which the scan step swaps for SDFH.
# SDF cells stay usable so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each lane's quarter-wave table is a constant 512 x 15 ROM that maps to gates, above the
# flow's 4,096-bit guard against memories built from flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_place_post.tcl
# Longest hop (um, cell centre to cell centre) between two chained flops. The stitcher stops on a
# longer one, because a 77 um bare hop into a scan-in misses the hold goal (runs/r16_scan_hops.rst).
# Port hops are reported and not capped.
export SCAN_HOP_LIMIT = 40

# Placement repair
# The repair after global placement splits signal nets of more than 40 loads (resize_pre.tcl).
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/resize_pre.tcl

# Spare cells
# Groups sit on a staggered grid of SPARE_PITCH (um) where at least SPARE_KEEP_CELLS cells lie
# within three quarters of a pitch, with points between them where the lanes, the sequencer and
# the peak detector hold nine tenths of at least SPARE_WEIGHTED_CELLS cells. The SRAM channels get
# single-column groups every half SPARE_CHANNEL_PITCH, alternating sides of the slice columns.
# Further points cover the placed logic and SPARE_COVER_MARGIN (um) around it, where the tree and
# the repairs add cells later.
export SPARE_PITCH = 22
export SPARE_KEEP_CELLS = 20
export SPARE_WEIGHTED_CELLS = 800
export SPARE_CHANNEL_PITCH = 22
export SPARE_COVER_MARGIN = 8

# Clock tree
# The hooks take the SRAM clock pins off the net before the tree and hang them on it after,
# then read the constraints again and repair timing at both corners. SDC_FILE is unset by then.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/rc.tcl
export BLOCK_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers shorten every level of the tree. Left to itself the builder makes every buffer a
# BUFx24, so we set BUFx4f leaves and BUFx12f upper levels, which cut the branches that run in
# every cycle from 18.5 mW to 14.4 mW (runs/r13_power_trials.rst). CTS_ARGS replaces the flow's
# flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL -sink_clustering_buffer BUFx4f_ASAP7_75t_SL -buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
# Below the clock gates the builder keeps a BUFx24 at every level despite these flags.
# cts_post.tcl sets them to CTS_GATED_BUFFER and gives each branch the root from CTS_GATED_ROOTS
# that keeps its arrival nearest the builder's, so the mean that the port budgets count from
# does not move.
# CTS_GATED_TO_MEAN = 1 aims a branch that the builder left ahead of the mean register arrival at
# the mean instead. The earliest registers sit behind the run gates, and this takes some 23 ps off
# the skew at SS (runs/r13_power_trials.rst).
export CTS_GATED_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_GATED_TO_MEAN ?= 1
export CTS_GATED_ROOTS = BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
# Clock gates are split into copies of at most 48 registers each, placed at their registers'
# centre (cts_pre.tcl). That takes the skew from 91 ps to 74 ps (runs/r07_clock_gates.rst).
export CTS_GATE_REGISTERS = 48
# Branch trim after the tree (clock_trim in clock_tree.tcl), off unless CLOCK_TRIM = 1, and not
# taken through routing (runs/r11_clock_trim.rst). The far-register move in cts_post.tcl runs in
# either case.
export CLOCK_TRIM ?= 0
export SETUP_SLACK_MARGIN = 10
# Electrical repair aims 15% under Liberty's 320 ps slew and its capacitance limits, because a
# repair to the limit on estimated wires leaves pins over it once extracted.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# Hold margins are clock-pin uncertainty in the flow's mode, by capturing register and stage
# (flow/sdc/hold_margins.tcl), so the repair itself takes none. A repair margin on top would
# count it twice (runs/r16_hold_gap.rst).
export HOLD_SLACK_MARGIN = 0
export HOLD_MARGINS_TCL = $(PROJECT_DIR)/flow/sdc/hold_margins.tcl
# Delay cells that only hold repair may use (flow/scripts/hold_cells.tcl). The dont-use list
# bars them everywhere else. They need about a third fewer hold cells than the stock buffers
# alone (runs/release13_trials.rst).
export HOLD_REPAIR_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Reports
# The stock metrics take several minutes a stage at this size. Our hooks print the slack,
# and sign-off reports the rest.
export SKIP_REPORT_METRICS = 1

# Floorplan and placement
# floorplan.tcl sizes the core itself from the synthesized cell area at this utilization and
# aspect ratio (height over width), so ORFS's first outline is only a starting point.
export CORE_UTILIZATION = 54
# Outline frozen at RTL freeze (die 278.748 x 174.960 um)
export FIXED_CORE_SIZE = 276.588 172.800
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
export SRAM_CHANNEL_WIDTH = 14.04
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/slice_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
# The route stage's hold margins go on before its repair, and the run stops after it if any hold
# endpoint is left below its margin.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_post.tcl
export PLACE_DENSITY = 0.60

# Routed-database ECO
# eco_swap.tcl runs as the density-fill stage's hook and swaps threshold voltages only, so
# it needs no routing. Setup is mended up to ECO_SWAP_SETUP_TARGET with faster cells that keep
# ECO_SWAP_HOLD_ROOM of hold, and hold up to ECO_SWAP_HOLD_TARGET with slower cells that keep
# ECO_SWAP_SETUP_ROOM of setup (ps).
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/scripts/eco_swap.tcl
export ECO_SWAP_SETUP_TARGET = 15
export ECO_SWAP_HOLD_ROOM = 15
export ECO_SWAP_SETUP_ROOM = 60
export ECO_SWAP_HOLD_TARGET = 10

# Changes that need new connections go through the metal-only stage, `make eco-metal`, which
# routes only the nets that it touches (runs/eco_metal_stage.rst).
