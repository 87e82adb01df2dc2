# ---------------------------------------------------------------
# backend.mk  clock tree, routing, ECO, final views and checks
# ---------------------------------------------------------------
# Included by the Makefile after its stage macro and folders.

PLACED      ?= $(BUILD)/9_detail_place.odb
FINAL       := $(BUILD)/final
VIEWS       := $(BUILD)/views
CHECKS      := $(BUILD)/checks
DESIGN      := dpd_adapter

FLOW_LIBS_TYPICAL = $(subst _SS_,_TT_,$(FLOW_LIBS_SLOW))
FLOW_CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FLOW_CELL_GDS
export FLOW_SHIFT_SDC = $(CURDIR)/constraints/shift.sdc

BACKEND_COMMON = flow/scripts/corners.tcl

# Options of every setup repair. Far from closure the repair can run for
# hours, so a run may bound it, for example with -repair_tns 0
# -max_iterations 200 -skip_last_gasp (the last-gasp pass aborts on its
# journal once the iterations are cut short).
export FLOW_SETUP_REPAIR ?= -repair_tns 100

# Setup read on global-route parasitics is 20 ps to 45 ps worse than after
# detailed routing, and an unbounded repair there ran for over an hour
# without moving the worst path, so the routing stage repairs the worst
# paths only.
export FLOW_ROUTE_SETUP_REPAIR ?= -repair_tns 0 -max_iterations 300 -skip_last_gasp

.PHONY: cts shift_hold route vt_eco net_eco coef_eco final views picture-clock picture-final \
        check-clock check-coef-hold check-vt check-four-state check-scan check-cases

# =============================================================
# Clock tree and routing
# =============================================================
$(eval $(call stage,10_cts,$(PLACED),cts,$(FLOW_DONT_USE) $(FLOW_SETUP_REPAIR),$(BACKEND_COMMON) flow/scripts/clock_tree.tcl))
$(eval $(call stage,11_shift_hold,$(BUILD)/10_cts.odb,shift_hold,$(FLOW_DONT_USE),$(BACKEND_COMMON) constraints/shift.sdc))
$(eval $(call stage,12_route,$(BUILD)/11_shift_hold.odb,route,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_DONT_USE) $(FLOW_ROUTE_SETUP_REPAIR),$(BACKEND_COMMON) flow/scripts/routing.tcl))

cts:        $(BUILD)/10_cts.odb
shift_hold: $(BUILD)/11_shift_hold.odb
route:      $(BUILD)/12_route.odb

# =============================================================
# Threshold ECO
# =============================================================
# A scripted change on the routed database that swaps cells between
# threshold flavours only (flow/scripts/vt_eco.tcl): no cell moves and
# every wire stays, so the extracted parasitics hold and no routing
# follows. The clock cap and floor are those of scripts/check_clock, less
# 5 ps of cap; the setup steps work to 12 ps, above the 10 ps guard band;
# hold and slew steps keep 5 ps of margin, and a cell goes slower for
# hold only with 25 ps of setup slack.
export FLOW_VT_REPAIRS      ?= clock skew setup skew setup hold slew
export FLOW_VT_CLOCK_CAP    ?= 345
export FLOW_VT_CLOCK_FLOOR  ?= 300
export FLOW_VT_SETUP_MARGIN ?= 12
export FLOW_VT_HOLD_MARGIN  ?= 5
export FLOW_VT_SETUP_GUARD  ?= 25
export FLOW_VT_SPEF          = $(BUILD)/13_vt_eco_input.spef

$(eval $(call stage,13_vt_eco,$(BUILD)/12_route.odb,vt_eco,$(FLOW_DONT_USE) $(FLOW_VT_REPAIRS) $(FLOW_VT_CLOCK_CAP) $(FLOW_VT_CLOCK_FLOOR) $(FLOW_VT_SETUP_MARGIN) $(FLOW_VT_HOLD_MARGIN) $(FLOW_VT_SETUP_GUARD),$(BACKEND_COMMON) flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/vt_steps.tcl))
vt_eco: $(BUILD)/13_vt_eco.odb

# =============================================================
# Net ECO
# =============================================================
# A scripted change of a few nets on the threshold ECO's database
# (flow/scripts/net_eco.tcl): a buffer in front of the far loads of each
# net over the slew limit, and of each net whose driver's load is within
# FLOW_NET_CAP_MARGIN percent of the driver's capacitance limit or over it
# (sign-off judges capacitance on every driver, and routed wires can put
# a weak driver over its limit after the estimates passed it); for paths short of setup by less than the
# margin, a buffer of its own on the capturing register's clock pin
# (useful skew, of the size among FLOW_NET_SKEW_CELLS that leaves most
# slack on both sides of the register) and another size for the path's
# cells, where hold keeps 5 ps, and a buffer in front of each endpoint
# short of hold, ports included. New and resized cells take fill sites in
# their own row; only their nets are routed again, every other wire
# stays. The slew, capacitance and hold buffers are of the slowest flavour.
# After routing the new wires are extracted; while setup is below
# FLOW_NET_SETUP_TARGET, hold below FLOW_NET_HOLD_TARGET, or a pin is
# over its slew or capacitance limit, a further
# pass repairs on them, up to FLOW_NET_PASSES; then the tree cells above
# registers later than FLOW_VT_CLOCK_CAP on the routed wires go faster,
# and cells of paths short of hold go slower, as in the threshold ECO. The targets are the
# implementation's guard bands over the specification's limits
# (doc/plan.rst): 10 ps of setup at SS, and at FF 3 ps of hold on
# sign-off's extraction, which read that corner's worst hold path up to
# 2.7 ps below this flow's in the eighth pass.
export FLOW_NET_REPAIRS      ?= slew skew setup hold capacitance
export FLOW_NET_BUFFER       ?= BUFx4f_ASAP7_75t_R
export FLOW_NET_NEAR         ?= 20
export FLOW_NET_CAP_MARGIN   ?= 10
export FLOW_NET_SKEW_CELLS   ?= BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export FLOW_NET_HOLD_BUFFER  ?= BUFx2_ASAP7_75t_R
export FLOW_NET_SETUP_MARGIN ?= 13
export FLOW_NET_SETUP_TARGET ?= 10
export FLOW_NET_HOLD_TARGET  ?= 6
export FLOW_NET_PASSES       ?= 4
export FLOW_NET_HOLD_GUARD   ?= 5
export FLOW_NET_SPEF          = $(BUILD)/14_net_eco_input.spef

$(eval $(call stage,14_net_eco,$(BUILD)/13_vt_eco.odb,net_eco,$(FLOW_DONT_USE) $(FLOW_NET_REPAIRS) $(FLOW_NET_BUFFER) $(FLOW_NET_NEAR) $(FLOW_NET_CAP_MARGIN) $(FLOW_NET_SKEW_CELLS) $(FLOW_NET_HOLD_BUFFER) $(FLOW_NET_SETUP_MARGIN) $(FLOW_NET_SETUP_TARGET) $(FLOW_NET_HOLD_TARGET) $(FLOW_NET_PASSES) $(FLOW_NET_HOLD_GUARD) $(FLOW_VT_CLOCK_CAP) $(FLOW_VT_CLOCK_FLOOR) $(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER),$(BACKEND_COMMON) flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/routing.tcl flow/scripts/vt_steps.tcl flow/scripts/net_steps.tcl))
net_eco: $(BUILD)/14_net_eco.odb

# =============================================================
# Coefficient port ECO
# =============================================================
# Hold of the coef ports at the actuators' flops (flow/scripts/coef_eco.tcl):
# scripts/check_coef_hold measures the requirement at FF on the net ECO's
# extracted wires, and each port short of it by less than
# FLOW_COEF_HOLD_GUARD (the implementation's hold guard band at FF) gets
# the net ECO's hold buffer, of the slowest flavour, in front of it. Only
# the changed nets are routed again, and a further pass, up to
# FLOW_COEF_PASSES, buffers on the new wires while a port is short. The SDC's -75 ps minimum output delay
# approximates the gap to the actuators' clock, and a tree whose mean
# arrival lies lower against its latest one leaves the ports short.
export FLOW_COEF_HOLD_GUARD ?= 3
export FLOW_COEF_PASSES     ?= 3
export FLOW_COEF_SPEF        = $(BUILD)/15_coef_eco_input.spef

$(eval $(call stage,15_coef_eco,$(BUILD)/14_net_eco.odb,coef_eco,$(FLOW_DONT_USE) $(FLOW_COEF_HOLD_GUARD) $(FLOW_COEF_PASSES) $(FLOW_NET_HOLD_BUFFER) $(FLOW_NET_SETUP_MARGIN) $(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER),$(BACKEND_COMMON) flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/routing.tcl flow/scripts/vt_steps.tcl flow/scripts/net_steps.tcl scripts/check_coef_hold scripts/coef_hold.tcl))
coef_eco: $(BUILD)/15_coef_eco.odb

# =============================================================
# Final database, netlist, parasitics and GDS
# =============================================================
# The final stage reads the coefficient port ECO's database. FINAL_SOURCE =
# $(BUILD)/14_net_eco.odb takes the net ECO's instead, $(BUILD)/13_vt_eco.odb
# the threshold ECO's, and $(BUILD)/12_route.odb the route stage's.
FINAL_SOURCE ?= $(BUILD)/15_coef_eco.odb
$(FINAL)/$(DESIGN).gds: $(FINAL_SOURCE) flow/scripts/final.tcl flow/scripts/parasitics.tcl flow/scripts/stream_gds.py $(BACKEND_COMMON) constraints/func.sdc
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(FINAL).partial
	FLOW_INPUT=$< FLOW_RESULTS=$(FINAL).partial \
	    openroad -no_splash -exit flow/scripts/final.tcl 2>&1 | tee $(LOGS)/final.log
	rm -rf $(FINAL)
	mv $(FINAL).partial $(FINAL)
final: $(FINAL)/$(DESIGN).gds

# =============================================================
# Hand-off views
# =============================================================
# Every view for chip integration goes into one folder, written afresh
# from the final database. The kit has one set of extraction rules, so
# one SPEF serves every corner. Each Liberty view is written in a session
# with one corner loaded, in a folder of its own for the session's
# constraint copy.
VIEW_SOURCE ?= $(FINAL)
TIMING_VIEWS = $(BUILD)/timing_views

define timing_view
$(TIMING_VIEWS)/$(1)/$(DESIGN)_$(1).lib: $(VIEW_SOURCE)/$(DESIGN).gds flow/scripts/timing_view.tcl constraints/func.sdc
	@mkdir -p $(TIMING_VIEWS)/$(1) $(LOGS)
	FLOW_INPUT=$(VIEW_SOURCE)/$(DESIGN).odb FLOW_SPEF=$(VIEW_SOURCE)/$(DESIGN).spef \
	    FLOW_VIEW_CORNER=$(1) FLOW_VIEW_LIBS="$(2)" FLOW_RESULTS=$(TIMING_VIEWS)/$(1) \
	    openroad -no_splash -exit flow/scripts/timing_view.tcl 2>&1 | tee $(LOGS)/view_$(1).log
endef

$(eval $(call timing_view,slow,$(FLOW_LIBS_SLOW)))
$(eval $(call timing_view,typical,$(FLOW_LIBS_TYPICAL)))
$(eval $(call timing_view,fast,$(FLOW_LIBS_FAST)))

views: $(foreach corner,slow typical fast,$(TIMING_VIEWS)/$(corner)/$(DESIGN)_$(corner).lib)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(foreach kind,gds lef v spef,$(VIEW_SOURCE)/$(DESIGN).$(kind)) $^ $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc flow/kit_setup.sh $(VIEWS)/
	ls -l $(VIEWS)

# Read-back of the hand-off folder as the chip top reads it, against a
# kit copy made by the handed-off set-up script; not part of CI. Each
# part is a session of its own, and every part runs before the result.
# READBACK_MOVE=PIN moves that pin in a copy of the abstract, and the
# read-back must then fail.
READBACK_SOURCE ?= $(VIEWS)
READBACK_WORK    = $(BUILD)/readback
READBACK_MOVE   ?=
READBACK_LEF     = $(if $(READBACK_MOVE),$(READBACK_WORK)/$(DESIGN)_moved.lef,$(READBACK_SOURCE)/$(DESIGN).lef)

.PHONY: readback
readback:
	rm -rf $(READBACK_WORK)
	mkdir -p $(READBACK_WORK) $(LOGS)
	FLOW_HOME=$(FLOW_HOME) $(READBACK_SOURCE)/kit_setup.sh $(READBACK_WORK)/asap7
	failed=0; \
	for part in top func shift; do \
	    FLOW_HANDOFF=$(READBACK_SOURCE) FLOW_KIT=$(READBACK_WORK)/asap7 FLOW_READBACK_PART=$$part \
	        FLOW_READBACK_TOP=tests/cases/handoff_top.v FLOW_READBACK_MOVE=$(READBACK_MOVE) \
	        FLOW_READBACK_WORK=$(READBACK_WORK) \
	        openroad -no_splash -exit flow/scripts/readback.tcl 2>&1 | tee $(LOGS)/readback_$$part.log || failed=1; \
	done; \
	klayout -b -rd handoff=$(READBACK_SOURCE) -rd lef=$(READBACK_LEF) -rd kit=$(READBACK_WORK)/asap7 \
	    -r flow/scripts/readback_gds.py 2>&1 | tee $(LOGS)/readback_gds.log || failed=1; \
	grep -h '^FAIL' $(foreach part,top func shift gds,$(LOGS)/readback_$(part).log) || true; \
	exit $$failed

# =============================================================
# Own checks
# =============================================================
CHECK_SOURCE ?= $(FINAL)

check-clock: $(CHECK_SOURCE)/$(DESIGN).gds
	scripts/check_clock --odb $(CHECK_SOURCE)/$(DESIGN).odb --spef $(CHECK_SOURCE)/$(DESIGN).spef \
	    --sdc constraints/func.sdc --libs "$(FLOW_LIBS_SLOW)" --work $(CHECKS)/clock

check-coef-hold: $(CHECK_SOURCE)/$(DESIGN).gds
	scripts/check_coef_hold --odb $(CHECK_SOURCE)/$(DESIGN).odb --spef $(CHECK_SOURCE)/$(DESIGN).spef \
	    --sdc constraints/func.sdc --libs-slow "$(FLOW_LIBS_SLOW)" --libs-fast "$(FLOW_LIBS_FAST)" \
	    --work $(CHECKS)/coef_hold

check-vt: $(CHECK_SOURCE)/$(DESIGN).gds
	scripts/check_vt $(CHECK_SOURCE)/$(DESIGN).v

check-four-state: $(CHECK_SOURCE)/$(DESIGN).gds
	scripts/check_four_state $(CHECK_SOURCE)/$(DESIGN).v --work $(CHECKS)/four_state

check-scan: $(CHECK_SOURCE)/$(DESIGN).gds
	scripts/check_scan $(CHECK_SOURCE)/$(DESIGN).v --work $(CHECKS)/scan

# Each check must fail on its bad input.
check-cases:
	! scripts/check_clock --report tests/cases/clock_arrivals_late.rpt
	! scripts/check_coef_hold --report tests/cases/coef_hold_early.rpt
	! scripts/check_vt tests/cases/vt_slvt_heavy.v
	! scripts/check_four_state tests/cases/four_state_unknown_ready.v --work $(CHECKS)/case_four_state
	! scripts/check_scan tests/cases/scan_broken_chain.v --work $(CHECKS)/case_scan

# =============================================================
# Pictures
# =============================================================
picture-clock: $(BUILD)/10_cts.odb
	@mkdir -p runs
	FLOW_INPUT=$< FLOW_OUTLINES=$(BUILD)/clock_lines.txt openroad -no_splash -exit flow/scripts/clock_picture.tcl
	klayout -b -rd outlines=$(BUILD)/clock_lines.txt -rd image=runs/clock_tree.png -r flow/scripts/picture.py

picture-final: $(FINAL)/$(DESIGN).gds
	@mkdir -p runs
	klayout -b -rd gds_file=$< -rd lef_files="$(ADDITIONAL_LEFS)" -rd image=runs/layout.png -r flow/scripts/layout_picture.py
