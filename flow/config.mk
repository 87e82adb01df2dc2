# ---------------------------------------------------------------
# config.mk  dpd_adapter synthesis and flow settings
# ---------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# =============================================================
# Design
# =============================================================
export DESIGN_NAME     = dpd_adapter
export DESIGN_NICKNAME = dpd_adapter
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/kit/asap7
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

# =============================================================
# Synthesis (OpenROAD-flow-scripts)
# =============================================================
# Synthesis maps for the slow corner. LVT comes first, so flops, ties and
# clock buffers are LVT, and the mapper and the repairs may use SLVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 904.224

# The stock full-adder map and the early ABC pass give slow arithmetic
# at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Without wrapped operators the kept modules got ripple-carry adders (a
# 19-bit pre-adder was 20 MAJ cells, 520 ps). Wrapped operators give every
# adder a Han-Carlson prefix and every multiply-accumulate a Booth tree; one
# choice each keeps synthesis near 20 minutes.
export SYNTH_WRAPPED_OPERATORS   = 1
export SYNTH_WRAPPED_ADDERS      = HAN_CARLSON
export SYNTH_WRAPPED_MULTIPLIERS = BOOTH

# Every module is kept, so cells carry their unit's name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# SRAM views from the run-time kit copy, which lacks the withdrawn shape
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap. The
# platform sets this list itself, so it is passed on make's command line.
DONT_USE_LIST = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# =============================================================
# Views for the project's own stages
# =============================================================
FLOW_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLOW_LIBS_SLOW = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLOW_LIBS_FAST = $(subst _SS_,_FF_,$(FLOW_LIBS_SLOW))

# =============================================================
# Floorplan
# =============================================================
# The outline is given (fixed at the RTL freeze, doc/plan.rst): a 3:2 core
# whose area puts the frozen netlist's cells and macros at 52% utilization.
FLOW_UTILIZATION   = 52
FLOW_ASPECT        = 1.5
FLOW_CORE_WIDTH    = 271.35
FLOW_CORE_HEIGHT   = 180.90
FLOW_MACRO_CHANNEL = 12
FLOW_MACRO_HALO    = 2
FLOW_MIN_LAYER     = M2
FLOW_MAX_LAYER     = M7

# =============================================================
# Scan
# =============================================================
FLOW_SCAN_CHAINS   = 32
FLOW_SAMPLE_CHAINS = 2
FLOW_SCAN_LENGTH   = 400

# =============================================================
# Placement and repair
# =============================================================
FLOW_PLACE_DENSITY = 0.62
FLOW_PLACE_TIMING  = 0
FLOW_DONT_USE      = $(DONT_USE_LIST)
