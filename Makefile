FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.SECONDARY:

-include model/model.mk

LEVELS := fcs_ledger fcs_sched fcs_top
PARTITIONS := fcs_ledger fcs_sched
VARIANT ?= base
WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps/$(VARIANT)
FLOORPLANS := $(WORK)/floorplan
results = $(WORK)/results/asap7/$(1)/$(VARIANT)
logs = $(WORK)/logs/asap7/$(1)/$(VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's stage targets name no order among themselves, so each call runs
# its stages one after another, even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	FCS_ROOT=$(CURDIR) FLOORPLAN_DIR=$(FLOORPLANS)/$(1) \
	DESIGN_CONFIG=$(CURDIR)/flow/config/$(1).mk DONT_USE_CELLS='$(DONT_USE)'

# SOURCES BY LEVEL
rtl_fcs_ledger := rtl/fcs_pkg.sv rtl/common/fcs_clock_gate.sv rtl/common/fcs_ram_256x64.sv \
	rtl/common/fcs_regfile_128x64.sv $(wildcard rtl/ledger/*.sv) rtl/fcs_ledger.sv
rtl_fcs_sched := rtl/fcs_pkg.sv rtl/common/fcs_clock_gate.sv rtl/common/fcs_ram_256x32.sv \
	rtl/common/fcs_ram_64x256.sv $(wildcard rtl/sched/*.sv rtl/sched_tx/*.sv) rtl/fcs_sched.sv
rtl_fcs_top := rtl/fcs_pkg.sv $(wildcard rtl/common/*.sv rtl/*/*.sv) rtl/fcs_sched.sv rtl/fcs_ledger.sv rtl/fcs_top.sv
synth_config = flow/config/synth.mk flow/config/$(1).mk $(synth_hooks_$(1))
synth_hooks_fcs_sched := flow/hooks/synth_array_flops.tcl
layout_config = flow/config/layout.mk flow/config/$(1).mk flow/constraints/$(1)_func.sdc
floorplan_hooks := flow/hooks/macro_place.tcl flow/hooks/scan_swap.tcl flow/hooks/check_floorplan.tcl
place_hooks := flow/hooks/check_constraints.tcl flow/hooks/post_place.tcl
cts_hooks := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl
cts_hooks_fcs_top := flow/hooks/pre_cts_top.tcl flow/hooks/post_cts_top.tcl flow/hooks/clock_balance.tcl flow/hooks/pre_grt_top.tcl \
	flow/constraints/fcs_top_flow.sdc
sensor_views := $(wildcard views/thermal_sensor/thermal_sensor*.lef views/thermal_sensor/thermal_sensor*.lib)

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after a real edit and left alone after a touch or a fresh checkout.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE) $(VARIANT)$(if $(2), $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/%.yosys: FORCE
	$(call stamp,$(rtl_$*) $(call synth_config,$*))

$(STAMPS)/%.constraints: FORCE
	$(call stamp,flow/constraints/$*_func.sdc flow/constraints/flow_scan.sdc flow/constraints/flow_place.sdc \
	  $(wildcard flow/constraints/$*_place.sdc))

$(STAMPS)/%.floorplan: FORCE
	$(call stamp,$(call layout_config,$*) $(floorplan_hooks) $(if $(filter fcs_top,$*),$(sensor_views)))

$(STAMPS)/%.place: FORCE
	$(call stamp,$(call layout_config,$*) $(place_hooks))

$(STAMPS)/%.scan: FORCE
	$(call stamp,flow/hooks/scan_stitch.tcl)

$(STAMPS)/%.cts: FORCE
	$(call stamp,$(cts_hooks) $(cts_hooks_$*))

$(STAMPS)/%.grt: FORCE
	$(call stamp,$(grt_hooks_$*))

$(STAMPS)/%.eco: FORCE
	$(call stamp,flow/hooks/eco.tcl flow/hooks/eco_extract.tcl flow/hooks/eco_route.tcl flow/hooks/slew_pins.tcl \
	  flow/hooks/vt_swap.tcl flow/constraints/$*_shift.sdc $(eco_hooks_$*),ECO_REPAIR=$(ECO_REPAIR) VT_SWAP=$(VT_SWAP) $(subst $(CURDIR)/,,$(eco_args_$*)) $(vt_args_$*))

# FLOORPLAN SCRIPTS
# The generator runs every time; a script it writes is replaced only when its
# content changes.
floorplan_scripts = $(addprefix $(FLOORPLANS)/$(1)/,area.mk pins.tcl macros.tcl pdn.tcl)

$(FLOORPLANS)/%/area.mk: FORCE
	@$(PYTHON) flow/floorplan/generate.py $* $(FLOORPLANS)/$*.new
	@mkdir -p $(FLOORPLANS)/$*
	@for file in $(FLOORPLANS)/$*.new/*; do \
	  cmp -s $$file $(FLOORPLANS)/$*/$${file##*/} || cp $$file $(FLOORPLANS)/$*/; \
	done
	@rm -rf $(FLOORPLANS)/$*.new

$(FLOORPLANS)/%/pins.tcl $(FLOORPLANS)/%/macros.tcl $(FLOORPLANS)/%/pdn.tcl: $(FLOORPLANS)/%/area.mk ;

# SYNTHESIS
# A change of constraints alone reloads the netlist without synthesising it again.
# The flow's constraints are the functional ones with scan_en left free, and
# test_mode held until the tree (flow/constraints/flow_place.sdc), and a
# level's own placement constraints, if it has any, last.
$(call results,%)/1_2_yosys.v: $(STAMPS)/%.yosys | $(FLOORPLANS)/%/area.mk
	$(call ORFS,$*) do-yosys-canonicalize do-yosys

$(call results,%)/1_synth.odb: $(call results,%)/1_2_yosys.v $(STAMPS)/%.constraints
	cat flow/constraints/$*_func.sdc flow/constraints/flow_scan.sdc flow/constraints/flow_place.sdc \
	  $(wildcard flow/constraints/$*_place.sdc) > $(call results,$*)/1_2_yosys.sdc
	$(call ORFS,$*) do-1_synth

# The top reads the partitions as blocks. Yosys gives each black-box instance
# a stray "port" parameter that OpenSTA cannot parse, so it is removed.
strip_box_parameters = $(PYTHON) -c "import re,sys; p=sys.argv[1]; t=open(p).read(); \
	open(p,'w').write(re.sub(r'(fcs_sched|fcs_ledger) \#\(\s*\.port\([^)]*\)\s*\)', r'\1', t))" $(1)

$(call results,fcs_top)/1_2_yosys.v: $(STAMPS)/fcs_top.yosys $(foreach p,$(PARTITIONS),$(call results,$(p))/$(p).lef) \
	| $(FLOORPLANS)/fcs_top/area.mk
	$(call ORFS,fcs_top) do-yosys-canonicalize do-yosys
	$(call strip_box_parameters,$@)

# FLOORPLAN, PLACEMENT
$(call results,%)/2_floorplan.odb: $(call results,%)/1_synth.odb $(call floorplan_scripts,%) $(STAMPS)/%.floorplan
	$(call ORFS,$*) do-floorplan

$(call results,%)/3_3_place_gp.odb: $(call results,%)/2_floorplan.odb $(STAMPS)/%.place
	$(call ORFS,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(call results,%)/3_5_place_dp.odb: $(call results,%)/3_3_place_gp.odb
	$(call ORFS,$*) do-3_4_place_resized do-3_5_place_dp

# Scan chains are stitched after detailed placement, in a stage of their own
# that saves 3_6_scan.odb, so that the clock tree sees the lockup latches.
$(call results,%)/3_place.odb: $(call results,%)/3_5_place_dp.odb $(STAMPS)/%.scan
	rm -f $(call results,$*)/3_6_scan.odb
	$(call ORFS,$*) RUN_SCRIPT=$(CURDIR)/flow/hooks/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan run
	cp $(call results,$*)/3_6_scan.odb $@
	$(call ORFS,$*) do-3_place.sdc

# CLOCK TREE, ROUTING, GDS
# Routing runs on a fixed thread count a level, so that it repeats exactly.
# The partitions' routers need about 17 GB (slice) and 36 GB (scheduler), so
# on a machine of 48 GB they run one after the other: run make signoff
# without -j.
route_cores_fcs_ledger := 12
route_cores_fcs_sched := 12
route_cores_fcs_top := 8

# The slice's clock gates whose registers lie far apart are split by
# location before its tree, and small gated nets get none
# (flow/hooks/pre_cts_slice.tcl).
cts_hooks_fcs_ledger := flow/hooks/pre_cts_slice.tcl
cts_args_fcs_ledger := PRE_CTS_TCL=$(CURDIR)/flow/hooks/pre_cts_slice.tcl

# The scheduler's clock port takes a buffer of its own after the tree
# (flow/hooks/post_cts_sched.tcl).
cts_hooks_fcs_sched := flow/hooks/post_cts_sched.tcl
cts_args_fcs_sched := POST_CTS_TCL=$(CURDIR)/flow/hooks/post_cts_sched.tcl

$(call results,%)/4_cts.odb: $(call results,%)/3_place.odb $(STAMPS)/%.cts
	$(call ORFS,$*) $(cts_args_$*) do-cts

# The scheduler's MAC and port-ready pins face the die's pins across a margin
# without rows, so the top's hold buffers for them would stand in a channel
# far away. Its global-route repair gives its inputs extra hold, so that the
# delay stands inside it beside the pins (flow/constraints/flow_port_hold.sdc).
grt_hooks_fcs_sched := flow/hooks/pre_grt_port_hold.tcl flow/hooks/post_grt_port_hold.tcl \
	flow/constraints/flow_port_hold.sdc
grt_args_fcs_sched := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/hooks/pre_grt_port_hold.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/hooks/post_grt_port_hold.tcl
$(call results,fcs_sched)/5_1_grt.odb: $(STAMPS)/fcs_sched.grt

# The top's divided clocks' gates are placed again on the global routes in a
# session of their own (flow/hooks/clock_balance_grt.tcl), since the tree
# stage's placement estimates put clk_axil's registers 70 ps early (T12).
# The top's hold between clk and clk_axil, and at its AXI4-Lite inputs in the
# shift mode, is repaired after global route in one session a corner
# (flow/hooks/hold_corner.tcl), since a session with both corners loaded
# gives clk_axil the slow corner's latency at the fast one.
grt_hooks_fcs_top := flow/hooks/hold_corner.tcl flow/hooks/clock_balance.tcl flow/hooks/clock_balance_grt.tcl flow/hooks/top_grt_session.tcl flow/constraints/fcs_top_hold.sdc flow/hooks/pre_grt_top.tcl
$(call results,fcs_top)/5_1_grt.odb: $(STAMPS)/fcs_top.grt
define hold_corners
	$(call ORFS,$(1)) NUM_CORES=$(route_cores_$(1)) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/hooks/clock_balance_grt.tcl RUN_LOG_NAME_STEM=5_1_balance run || exit 1; \
	cp $(call results,$(1))/5_1_balanced.odb $(call results,$(1))/5_1_grt.odb; \
	for corner in slow fast; do \
	  $(call ORFS,$(1)) NUM_CORES=$(route_cores_$(1)) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/hooks/hold_corner.tcl RUN_LOG_NAME_STEM=5_1_hold_$$corner run || exit 1; \
	  cp $(call results,$(1))/5_1_hold_$$corner.odb $(call results,$(1))/5_1_grt.odb; \
	done
endef

$(call results,%)/5_1_grt.odb: $(call results,%)/4_cts.odb
	$(call ORFS,$*) NUM_CORES=$(route_cores_$*) $(grt_args_$*) do-5_1_grt
	$(if $(filter fcs_top,$*),$(call hold_corners,$*))

$(call results,%)/5_4_routed.odb: $(call results,%)/5_1_grt.odb
	$(call ORFS,$*) NUM_CORES=$(route_cores_$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$*)/5_route.odb $@

# ECO
# The last setup, hold and slew misses are repaired on the routed database
# with its own extraction, written in a session of its own
# (flow/hooks/eco_extract.tcl). Repair (flow/hooks/eco.tcl) keeps the wires of
# every net that it and its neighbours leave alone, and the router then routes
# the rest (flow/hooks/eco_route.tcl). Where the router stops on a pin without
# an access point (DRT-1231), that pin is listed and routing runs again, at
# most four times. A database that meets setup, hold and slew goes on
# unchanged. The result stands in for 5_route.odb, which the final stages read.
# The stage runs twice. Repair judges the nets that it changes on placement
# estimates, and the router can lay them out much longer: on L18b a repeater
# that the first pass added drove 24 loads 60 um away, estimated at 13.9 fF of
# wire and 94 ps of slew at the loads, and routed at 33.8 fF and 413 ps. The
# second pass repairs the first pass's routed result (5_5_eco_1.odb) on its
# own extraction, so that what the first pass's routing left is seen as
# routed; a result that meets setup, hold and slew goes on unchanged. Each
# pass saves its own database (5_5_eco_1.odb, then 5_5_eco.odb), so a second
# pass that stops starts again from the first pass's result.
# The scheduler's die-facing inputs take more hold in its ECO repair
# (flow/constraints/eco_port_hold.sdc), and its repair runs without the
# incremental global router, which stopped it (FCS_ECO_FULL_GRT in
# flow/hooks/eco.tcl).
eco_hooks_fcs_sched := flow/constraints/eco_port_hold.sdc
eco_args_fcs_sched := FCS_ECO_HOLD_SDC=$(CURDIR)/flow/constraints/eco_port_hold.sdc FCS_ECO_FULL_GRT=1
# The top's repair reads its functional constraints alone, with test_mode
# held: free, test_mode reaches the partitions' pins, whose timing views give
# it a setup check that no sign-off mode makes (-79.5 ps on T13). It loads
# the slow corner alone: with both loaded, the divided clocks' latency mixes
# them, and T14's AXI4-Lite clock read -143.8 ps of setup (sign-off: +20.6).
# The stage's buffer at the scheduler's clock pin (FCS_ECO_CLOCK_PINS) and
# its repeaters on long nets from the partitions (FCS_ECO_PARTITION_NET_LENGTH)
# are left out: on T16 the buffer moved the slices' clocks 4 to 14 ps against
# the top's registers, and flat timing then missed hold by more at the top's
# inputs than it gained inside the scheduler (runs/runs.rst, T16).
eco_args_fcs_top := FCS_ECO_SDC=$(CURDIR)/flow/constraints/fcs_top_func.sdc CORNERS=slow
# ECO_REPAIR=0 leaves the repair out, so that a run short of time goes on to
# GDS and sign-off with its misses (FLW-0925 in the stage's log).
ECO_REPAIR ?= 1
define eco_route
	rm -f $(call results,$(1))/5_5_eco_access.txt
	if [ -f $(call results,$(1))/5_5_eco_repaired.odb ]; then \
	  for round in 1 2 3 4 5; do \
	    if [ $$round = 5 ]; then echo "ECO routing: four pins without access; stopping." >&2; exit 1; fi; \
	    $(call ORFS,$(1)) NUM_CORES=$(route_cores_$(1)) RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_route.tcl \
	      RUN_LOG_NAME_STEM=$(2)_route_$$round run && break; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(call logs,$(1))/$(2)_route_$$round.log | head -n 1); \
	    [ -n "$$pin" ] || exit 1; \
	    echo "$$pin" >> $(call results,$(1))/5_5_eco_access.txt; \
	  done; \
	fi
endef
# THRESHOLD-VOLTAGE ECO
# Last, cells swap flavour on the routed database (flow/hooks/vt_swap.tcl),
# one corner a session: at typical the drivers of clock pins over the clock
# slew limit; at the fast corner the cells of paths short of hold are listed;
# at the slow corner the listed cells become slower where setup allows, then
# the cells of paths short of setup and the drivers of pins over the slew
# limit take SLVT. Wires stay as routed. The sessions read the sign-off
# modes' constraints: the functional ones, and at the fast corner the shift
# mode's too, with test_mode left free so that OpenSTA passes clk through
# the clock gates as the shift mode does (at the top the inputs count from
# clk's mean arrival).
# VT_SWAP=0 leaves the stage out.
VT_SWAP ?= 1
# The scheduler lists cells on paths under 8 ps of hold, not 3: flat timing
# across both levels read its hold 4.3 ps worse than the scheduler alone
# (T14 with S10 and L16, at a memory's address pin).
vt_args_fcs_sched := FCS_VT_HOLD_MARGIN=8
vt_session = $(call ORFS,$(1)) CORNERS=$(2) $(vt_args_$(1)) $(3) RUN_SCRIPT=$(CURDIR)/flow/hooks/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_$(4) run
define vt_swap
	cp $(call results,$(1))/5_5_eco.odb $(call results,$(1))/5_5_vt.odb
	rm -f $(call results,$(1))/5_5_vt_hold.txt
	$(if $(filter 1,$(VT_SWAP)),$(call ORFS,$(1)) FCS_EXTRACT_STEM=5_5_vt RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt_extract run)
	$(if $(filter 1,$(VT_SWAP)),$(call vt_session,$(1),typ,,typ))
	$(if $(filter 1,$(VT_SWAP)),$(call vt_session,$(1),fast,,fast))
	$(if $(filter 1,$(VT_SWAP)),$(call vt_session,$(1),fast,FCS_VT_SDC=$(CURDIR)/flow/constraints/$(1)_shift.sdc FCS_VT_FREE_PORTS=test_mode,fast_shift))
	$(if $(filter 1,$(VT_SWAP)),$(call vt_session,$(1),slow,,slow))
	cp $(call results,$(1))/5_5_vt.odb $(call results,$(1))/5_route.odb
endef
$(call results,%)/5_5_eco_1.odb: $(call results,%)/5_4_routed.odb $(STAMPS)/%.eco
	rm -f $@ $(call results,$*)/5_5_eco.odb $(WORK)/reports/asap7/$*/$(VARIANT)/5_5_eco_drc.rpt
	$(call ORFS,$*) RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract run
	$(call ORFS,$*) NUM_CORES=$(route_cores_$*) $(eco_args_$*) FCS_ECO_REPAIR=$(ECO_REPAIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run
	$(call eco_route,$*,5_5_eco)
	cp $(call results,$*)/5_5_eco.odb $@

# The second pass runs without the incremental global router at every level:
# L19's stopped in its first repair move with GRT-0703, as S15's first had.
$(call results,%)/5_5_eco.odb: $(call results,%)/5_5_eco_1.odb
	rm -f $@
	$(call ORFS,$*) FCS_EXTRACT_STEM=5_5_eco_1 RUN_SCRIPT=$(CURDIR)/flow/hooks/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco2_extract run
	$(call ORFS,$*) NUM_CORES=$(route_cores_$*) $(eco_args_$*) FCS_ECO_FULL_GRT=1 FCS_ECO_REPAIR=$(ECO_REPAIR) \
	  FCS_ECO_STEM=5_5_eco_1 RUN_SCRIPT=$(CURDIR)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 run
	$(call eco_route,$*,5_5_eco2)
	$(call vt_swap,$*)
	cp $(call results,$*)/5_5_eco.sdc $(call results,$*)/5_route.sdc

$(call results,%)/6_final.odb: $(call results,%)/5_5_eco.odb
	$(call ORFS,$*) NUM_CORES=$(route_cores_$*) do-finish

# The kit's memories have no layout; the platform lets only its fakeram
# cells stand empty, and the slice's register file is a fakeregfile. The
# top's stream takes in the partitions' own, and the sensor is a black box.
gds_args_fcs_top := ADDITIONAL_GDS='$(call results,fcs_sched)/6_final.gds $(call results,fcs_ledger)/6_final.gds' \
	GDS_ALLOW_EMPTY='fake(ram|regfile).*|thermal_sensor'
$(call results,fcs_top)/6_final.gds: $(foreach p,$(PARTITIONS),$(call results,$(p))/6_final.gds)

$(call results,%)/6_final.gds: $(call results,%)/6_final.odb
	$(call ORFS,$*) GDS_ALLOW_EMPTY='fake(ram|regfile).*' $(gds_args_$*) do-gds

# CLOCK TREE REPORT
# Insertion delay and skew at every register and at the port registers, and
# the arrival at each macro's clock pin, one corner a session.
define clock_report
.PHONY: clock-report-$(1)
clock-report-$(1): $(call results,$(1))/6_final.odb
	for corner in slow fast; do \
	  $(call ORFS,$(1)) CORNERS=$$$$corner RUN_SCRIPT=$(CURDIR)/flow/report/clock_tree.tcl \
	    RUN_LOG_NAME_STEM=6_clock_tree_$$$$corner run || exit 1; \
	  cat $(WORK)/reports/asap7/$(1)/$(VARIANT)/6_clock_tree_$$$$corner.rpt; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report,$(level))))

# SCAN SHIFT
# A random pattern is shifted through every chain of the final netlists, and
# a copy with one chain cut must fail. The top's chains 4 to 23 run through
# the partitions, so their netlists join the top's.
scan_report = $(WORK)/reports/asap7/$(1)/$(VARIANT)/3_6_scan_chains.rpt
scan_parts_fcs_top := $(call results,fcs_sched)/6_final.odb $(call results,fcs_ledger)/6_final.odb
scan_chains_fcs_top := --chains 4=$(call scan_report,fcs_sched) \
	$(foreach offset,8 12 16 20,--chains $(offset)=$(call scan_report,fcs_ledger))

define scan
.PHONY: scan-$(1)
scan-$(1): $(call results,$(1))/6_final.odb $(scan_parts_$(1))
	$(PYTHON) checks/scan_shift.py $(1) $$^ --chains 0=$(call scan_report,$(1)) \
	  $(scan_chains_$(1)) --work $(WORK)/scan/$(1)
	GOOD_ODB=$(call results,$(1))/6_final.odb BAD_ODB=$(WORK)/scan/$(1)_broken.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan_broken_chain.tcl
	! $(PYTHON) checks/scan_shift.py $(1) $(WORK)/scan/$(1)_broken.odb $(scan_parts_$(1)) \
	  --chains 0=$(call scan_report,$(1)) $(scan_chains_$(1)) --work $(WORK)/scan/$(1)_broken
endef
$(foreach level,$(LEVELS),$(eval $(call scan,$(level))))

# FOUR-STATE RESET
# Each level's RTL is held idle through reset, and every control output must
# be 0 or 1 once it ends. A copy with one control register's reset removed
# must fail on the output behind it.
four_state_work = $(WORK)/four_state/$(1)

define four_state
.PHONY: four-state-$(1)
four-state-$(1):
	$(PYTHON) checks/four_state.py $(1) $(rtl_$(1)) --work $(call four_state_work,$(1))/good
	$(PYTHON) tests/cases/four_state_lost_reset.py $(1) $(call four_state_work,$(1))/lost_reset $(rtl_$(1))
	! $(PYTHON) checks/four_state.py $(1) $(addprefix $(call four_state_work,$(1))/lost_reset/,$(rtl_$(1))) \
	  --work $(call four_state_work,$(1))/lost_reset_run > $(call four_state_work,$(1))/lost_reset.txt
	grep "^FAIL four_state/$(1)/$$$$(cat $(call four_state_work,$(1))/lost_reset/expected):" \
	  $(call four_state_work,$(1))/lost_reset.txt
endef
$(foreach level,$(LEVELS),$(eval $(call four_state,$(level))))

.PHONY: four-state
four-state: $(addprefix four-state-,$(LEVELS))

# FLAT TIMING
# The routed netlists and extracted parasitics of both levels in OpenSTA, one
# session for each corner and mode, with the partitions' port budgets checked
# in every placed instance. The Liberty lists are the flow's own. Damaged
# copies run first and must fail on each item that they break.
FLAT := $(CURDIR)/build/flat
flat_inputs := $(foreach level,$(LEVELS),$(call results,$(level))/6_final.v $(call results,$(level))/6_final.spef)
flat_views := --view slow=views/thermal_sensor/thermal_sensor_slow.lib \
	--view fast=views/thermal_sensor/thermal_sensor_fast.lib
flat_top := $(call results,fcs_top)/6_final.v
flat_sched := --level fcs_sched $(call results,fcs_sched)/6_final.v $(call results,fcs_sched)/6_final.spef
flat_ledger_netlist := $(call results,fcs_ledger)/6_final.v
flat_check = $(PYTHON) checks/flat_timing.py fcs_top $(1) --libraries $(FLAT)/libraries.txt $(flat_views)

.PHONY: flat-timing
flat-timing: $(flat_inputs) $(foreach p,$(PARTITIONS),$(FLOORPLANS)/$(p)/area.mk)
	mkdir -p $(FLAT)/bad
	{ $(foreach p,$(PARTITIONS),$(call ORFS,$(p)) print-SLOW_LIB_FILES print-FAST_LIB_FILES;) } > $(FLAT)/libraries.txt
	$(PYTHON) tests/cases/flat_timing_bad.py $(flat_top) $(call results,fcs_ledger)/6_final.spef $(FLAT)/bad
	! $(call flat_check,--level fcs_top $(FLAT)/bad/unclocked.v $(call results,fcs_top)/6_final.spef $(flat_sched) \
	  --level fcs_ledger $(flat_ledger_netlist) $(FLAT)/bad/slice.spef) \
	  --sdc fcs_top/func=tests/cases/flat_timing_bad.sdc --session slow/func --out $(FLAT)/bad > $(FLAT)/bad/damaged.txt
	! $(call flat_check,--level fcs_top $(FLAT)/bad/unlinked.v $(call results,fcs_top)/6_final.spef $(flat_sched) \
	  --level fcs_ledger $(flat_ledger_netlist) $(call results,fcs_ledger)/6_final.spef) \
	  --session slow/func --out $(FLAT)/bad/unlinked > $(FLAT)/bad/unlinked.txt
	! $(call flat_check,--level fcs_top $(flat_top) $(FLAT)/bad/missing.spef $(flat_sched) \
	  --level fcs_ledger $(flat_ledger_netlist) $(call results,fcs_ledger)/6_final.spef) \
	  --session slow/func --out $(FLAT)/bad/missing > $(FLAT)/bad/missing.txt
	for item in parasitics constraints setup "budget/u_ledger3/slice_* (out)"; do \
	  grep -F "FAIL flat/slow/func/$$item:" $(FLAT)/bad/damaged.txt || exit 1; \
	done
	grep -F "FAIL flat/slow/func/link:" $(FLAT)/bad/unlinked.txt
	grep -F "FAIL flat/slow/func/files:" $(FLAT)/bad/missing.txt
	$(call flat_check,$(foreach level,$(LEVELS),--level $(level) $(call results,$(level))/6_final.v \
	  $(call results,$(level))/6_final.spef)) --out $(FLAT) | tee $(FLAT)/verdicts.txt

# PARTITION VIEWS
# From the routed and extracted partition, so that the top is balanced to the
# clock latency that it will meet. One session a corner, so that each view
# keeps its own clock-to-output, and
# no driver on the clock port, which write_timing_model would add to every arc.
define views
$(call results,$(1))/$(1).lef: $(call results,$(1))/6_final.odb flow/hooks/abstract_load.tcl
	for corner in slow fast typ; do \
	  $(call ORFS,$(1)) ABSTRACT_SOURCE=6_final CORNERS=$$$$corner \
	    PLATFORM_TCL=$(CURDIR)/flow/hooks/abstract_load.tcl do-generate_abstract || exit 1; \
	done
endef
$(foreach p,$(PARTITIONS),$(eval $(call views,$(p))))

# SENSOR VIEWS
# The committed views are generated; sign-off compares them with a fresh build.
.PHONY: views-sensor
views-sensor: views/thermal_sensor/generate_views.py
	$(PYTHON) views/thermal_sensor/generate_views.py build/views/thermal_sensor

# TARGETS
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
	$(foreach stage,cts grt route eco gds,$(addprefix $(stage)-,$(LEVELS))) $(addprefix views-,$(PARTITIONS)) place ci-flow
$(foreach level,$(LEVELS),$(eval synth-$(level): $(call results,$(level))/1_synth.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(call results,$(level))/3_place.odb))
$(foreach level,$(PARTITIONS),$(eval views-$(level): $(call results,$(level))/$(level).lef))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(call results,$(level))/4_cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(call results,$(level))/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(call results,$(level))/5_4_routed.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(call results,$(level))/5_5_eco.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(call results,$(level))/6_final.gds))
place: $(addprefix place-,$(LEVELS))

# CI runs the main partition through global placement; the hooks stop the
# flow on an unconstrained endpoint, a name that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: $(call results,fcs_ledger)/3_3_place_gp.odb

# SIGN-OFF CHECKS BEFORE LAYOUT
.PHONY: signoff-design
signoff-design:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design --out build/signoff-$$level-design || exit 1; \
	done

# FULL SIGN-OFF
# Every level to GDS, then the sign-off command at each level and the
# project's own checks. Every step runs even after one fails, and the target
# fails if any did.
OWN_CHECKS = $(addprefix scan-,$(LEVELS)) four-state flat-timing targets-top targets-final \
	sensor-drop $(addprefix clock-report-,$(LEVELS))

.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(call results,$(level))/6_final.gds)
	status=0; \
	$(MAKE) --no-print-directory views-sensor || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# TOP TARGETS
# The top is not built in CI, so its target check and the check's bad input
# run here: the placed top must pass, and the damaged copy must fail on the
# sensor's halo, blockages and place.
.PHONY: targets-top
targets-top: $(call results,fcs_top)/3_place.odb
	$(PYTHON) checks/floorplan_targets.py fcs_top $< --stage placement
	GOOD_ODB=$< BAD_ODB=$(WORK)/bad_top.odb openroad -no_init -no_splash -exit tests/cases/targets_bad_top.tcl
	! $(PYTHON) checks/floorplan_targets.py fcs_top $(WORK)/bad_top.odb > $(WORK)/bad_top.txt
	for item in sensor_place sensor_halo sensor_blockage; do \
	  grep "^FAIL targets/fcs_top/$$item:" $(WORK)/bad_top.txt || exit 1; \
	done

# TARGETS ON THE FINAL LAYOUTS
# SLVT share, pin sides, macro orientation, layers and the sensor's keep-outs
# after the tree, repair and routing.
.PHONY: targets-final
targets-final: $(foreach level,$(LEVELS),$(call results,$(level))/6_final.odb)
	for level in $(LEVELS); do \
	  $(PYTHON) checks/floorplan_targets.py $$level $(call results,$$level)/6_final.odb --stage final || exit 1; \
	done

# SENSOR PIN DROP
# Reads the voltage files of the top's sign-off run (make signoff runs it
# first). The bad input must fail on both rails.
.PHONY: sensor-drop
sensor-drop:
	! $(PYTHON) checks/sensor_drop.py tests/cases/sensor_drop_bad \
	  --liberty views/thermal_sensor/thermal_sensor_typical.lib > $(WORK)/sensor_drop_bad.txt
	for net in VDD VSS; do \
	  grep "^FAIL targets/fcs_top/sensor_pin_drop/$$net:" $(WORK)/sensor_drop_bad.txt || exit 1; \
	done
	$(PYTHON) checks/sensor_drop.py build/signoff/fcs_top/ir \
	  --liberty views/thermal_sensor/thermal_sensor_typical.lib

# PICTURES
# Small pictures for the run records, from the placed and the final databases.
runs/%_placed.png: $(call results,%)/3_place.odb flow/report/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_WIDTH=320 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/report/picture.tcl

runs/%_routed.png: $(call results,%)/6_final.odb flow/report/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_WIDTH=320 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/report/picture.tcl

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

# CONTINUOUS INTEGRATION
# The partitions' early checks read what CI built: the ledger's database after
# global placement and the scheduler's netlist. The top's netlist is
# synthesised with the partitions as black boxes, since their views come from
# layouts that CI does not build.
early_top := $(WORK)/results/asap7/fcs_top/early/1_2_yosys.v

$(early_top): $(STAMPS)/fcs_top.yosys | $(FLOORPLANS)/fcs_top/area.mk
	$(call ORFS,fcs_top) FLOW_VARIANT=early SYNTH_BLACKBOXES="fcs_sched fcs_ledger" \
	  MACRO_SLOW_LIBS=$(CURDIR)/views/thermal_sensor/thermal_sensor_slow.lib \
	  do-yosys-canonicalize do-yosys
	$(call strip_box_parameters,$@)

.PHONY: ci ci-signoff ci-early ci-targets
# The parts run four at a time. The three levels' function checks run one
# after another within their part: all three at once, the slice's twelve
# bench runs read 37.2 s of simulation against the 40 s limit (b6b4cd1),
# where they read 27.2 s in the slice's sign-off run.
CI_PARTS := ci-signoff ci-flow ci-early ci-targets four-state

ci:
	$(MAKE) --no-print-directory -j4 $(CI_PARTS)

ci-signoff:
	for level in $(LEVELS); do $(MAKE) --no-print-directory ci-signoff-$$level || exit 1; done

define ci_signoff
.PHONY: ci-signoff-$(1)
ci-signoff-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage --out build/signoff-$(1)-ci
endef
$(foreach level,$(LEVELS),$(eval $(call ci_signoff,$(level))))

ci-early: ci-flow $(call results,fcs_sched)/1_2_yosys.v $(early_top)
	signoff run signoff/fcs_ledger.toml --early $(call results,fcs_ledger)/3_3_place_gp.odb \
	  --out build/signoff-fcs_ledger-early
	signoff run signoff/fcs_sched.toml --early $(call results,fcs_sched)/1_2_yosys.v \
	  --out build/signoff-fcs_sched-early
	signoff run signoff/fcs_top.toml --early $(early_top) --out build/signoff-fcs_top-early

ci-targets: ci-flow
	$(PYTHON) checks/floorplan_targets.py fcs_ledger $(call results,fcs_ledger)/2_floorplan.odb --stage floorplan
	$(PYTHON) checks/floorplan_targets.py fcs_ledger $(call results,fcs_ledger)/3_3_place_gp.odb
	GOOD_ODB=$(call results,fcs_ledger)/2_floorplan.odb BAD_ODB=$(WORK)/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/targets_bad_floorplan.tcl
	! $(PYTHON) checks/floorplan_targets.py fcs_ledger $(WORK)/bad_floorplan.odb --stage floorplan \
	  > $(WORK)/bad_floorplan.txt
	for item in pin_sides macro_orientation slvt_share; do \
	  grep "^FAIL targets/fcs_ledger/$$item:" $(WORK)/bad_floorplan.txt || exit 1; \
	done
