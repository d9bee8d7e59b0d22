# Pinite-TEQ flow settings

export DESIGN_NAME = pinite_teq
export DESIGN_NICKNAME = pinite_teq
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS_DIR = $(PROJECT_ROOT)/flow/scripts
FLOW_SCRIPTS = $(FLOW_SCRIPTS_DIR)
export MACRO_VIEWS ?= $(PROJECT_ROOT)/build/flow/macros
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Sources
export PINITE_PACKAGE ?= $(PROJECT_ROOT)/rtl/pinite_teq_pkg.sv
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(PINITE_PACKAGE) $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/pinite_teq_pkg.sv,$(DESIGN_FILES)))
export SYNTH_HDL_FRONTEND = slang

# Constraints
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pinite_teq_func.sdc
export PINITE_SDC = $(SDC_FILE)
export PINITE_FLOW = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Macros
SRAM_512 = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_256 = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM_512).lef $(MACRO_VIEWS)/$(SRAM_256).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM_512)_TT_1p8V_25C.lib $(MACRO_VIEWS)/$(SRAM_256)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(MACRO_VIEWS)/$(SRAM_512).gds $(MACRO_VIEWS)/$(SRAM_256).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Repeatable runs
export NUM_CORES = 8
export OR_SEED = 1
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -booth
export ABC_AREA = 1
export ADDER_MAP_FILE =

# Floorplan
# Die outline of RTL freeze, which 46% utilization gave the frozen netlist at an aspect ratio of 1.6
export PINITE_DIE_WIDTH = 3541.08
export PINITE_DIE_HEIGHT = 2224.96
export PINITE_UTILIZATION = 46
export PINITE_ASPECT = 1.6
# ORFS needs a first floorplan from these; floorplan.tcl then sets the outline above.
export CORE_UTILIZATION = $(PINITE_UTILIZATION)
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PINITE_PINS_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MAX_ROUTING_LAYER = met5

# Scan
export PINITE_SCAN_CHAINS = 16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Repair margins on every repair_design. The slew margin leaves room for the antenna diodes that
# the router adds later (run r1: 38 diode pins over the 1.0 ns limit at a margin of 40, worst
# 1.123 ns), and the capacitance margin for the routed load at the SRAM outputs (27.6 fF limit).
export SLEW_MARGIN = 50
export CAP_MARGIN = 25

# Placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/conb_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# About 150 sinks to a tap or clock gate copy: with 300 the tree builder needed four levels below a
# tap, with up to 0.55 ns of slew at the slow corner, and those taps set the late end of the tree
# (run r11: balanced mean 3.618 ns placed, 3.541 ns routed with maximum RC; a trial with 150 on
# r11's placement: 3.546 ns placed, late end 0.07 ns earlier).
export PINITE_TAP_SINKS = 150
export PINITE_TRUNK_SPAN = 1600
export PINITE_SIDE_SPAN = 1200
export PINITE_DRIVE_RISE = 90
export PINITE_DRIVE_FAN = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 -sink_clustering_max_diameter 50
export PINITE_LEAF_SLEW = 0.12
export PINITE_CLOCK_WINDOW = 0.28
# The root is padded only when the balanced tree's placed mean is below this. Placement parasitics
# overstate the insertion that maximum-RC extraction gives by about 2% (run r11: 3.626 ns placed,
# 3.541 ns routed).
export PINITE_CLOCK_TARGET = 3.40
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair sizes and buffers only. On run r1 the database after the tree's repair (11 pin
# swaps, 1 cloned gate, 2 removed buffers) failed sign-off's rtl check, and the one before it
# passed (runs/rtl_probes.rst).
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export SKIP_BUFFER_REMOVAL = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing. Antennas are repaired by the project's hooks: diodes only at global routing, since the
# detailed router left out 15 of 23 jumpers on unchanged guides, and rounds after detailed routing
# that reuse its pin access.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
