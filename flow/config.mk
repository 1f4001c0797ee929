# Whitchurch-HDR ORFS configuration

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_CONFIG_DIR)/..)

export DESIGN_NAME = whitchurch_hdr
export DESIGN_NICKNAME = whitchurch_hdr
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_PACKAGE = $(wildcard $(RTL_DIR)/hdr_pkg.sv)
export VERILOG_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/whitchurch_hdr.sdc
export SYNTH_HDL_FRONTEND = slang
# ORFS unsets SDC_FILE after synthesis, so the later hooks find the SDC under a name of their own.
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCRIPTS_DIR = $(FLOW_CONFIG_DIR)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries and corners
# Flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells barred from use
# The platform assigns DONT_USE_CELLS after this file is read, so override it here. DFFHQx4 has no scan
# twin, and SDF* and ICG* stay usable so that scan flops and clock gates can be sized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Synthesis
# Yosys' own adders and no ABC pass in the coarse script map the datapath for delay, at some cost in area.
# Booth multipliers and carry-save trees for the multi-operand sums, with ABC's area script (which also
# maps for delay at the given period), turned the slow corner's worst setup slack before placement from
# -145 to +121 ps, for 11% more cells (run record 02 in runs/).
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -booth -arith_tree
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline is computed from the synthesis area with scan flops, and doc/floorplan.rst records it.
export FLOORPLAN_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_CONFIG_DIR)/pin_order.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macro_place.tcl
export MACRO_CHANNEL_WIDTH = 12.0
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 2.16
# Rows cut MACRO_ROWS_HALO_X from each SRAM, then each cut end moved to the nearest M5 strap pair, keeping
# at least MACRO_ROWS_MIN_HALO_X from the SRAM
export MACRO_ROWS_MIN_HALO_X = 4.0
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and later stages
# Their settings are in a file of their own, so that changing them does not rerun synthesis and floorplan.
include $(FLOW_CONFIG_DIR)/place.mk

# The flow's own timing reports after each stage take about 4 minutes each at this size;
# scripts/placed_timing.tcl reports placed timing instead.
export SKIP_REPORT_METRICS = 1

export NUM_CORES ?= 8
