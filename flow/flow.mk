FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
LANE_DIR := $(FLOW_BUILD)/lta_lane
TOP_DIR := $(FLOW_BUILD)/lta_top
STAGE := flow/scripts/stage.sh
RUN_OPENROAD := flow/scripts/run_openroad.sh

LANE_RTL ?= rtl/lta_pkg.sv \
  $(sort $(filter-out rtl/lta_pkg.sv rtl/lta_top.sv, $(wildcard rtl/lta_*.sv))) \
  $(sort $(wildcard rtl/lane_*.sv))
TOP_RTL ?= rtl/lta_pkg.sv \
  $(sort $(filter-out rtl/lta_pkg.sv rtl/lta_lane.sv, $(wildcard rtl/lta_*.sv))) \
  $(sort $(wildcard rtl/top_*.sv))

# STAGE INPUTS
# A stage reruns when the content of any of its inputs changes.
COMMON := flow/scripts/common.tcl
LANE_FLOORPLAN := $(COMMON) flow/scripts/scan.tcl flow/scripts/floorplan_lane.tcl flow/lta_lane/settings.tcl
LANE_PDN := $(COMMON) flow/scripts/pdn_lane.tcl flow/lta_lane/settings.tcl
LANE_PLACE := $(COMMON) flow/scripts/scan.tcl flow/scripts/reports.tcl flow/scripts/place.tcl flow/lta_lane/settings.tcl
LANE_ABSTRACT := $(COMMON) flow/scripts/abstract_lane.tcl flow/lta_lane/settings.tcl
LANE_CTS := $(COMMON) flow/scripts/reports.tcl flow/scripts/cts.tcl flow/lta_lane/settings.tcl
LANE_ROUTE := $(COMMON) flow/scripts/reports.tcl flow/scripts/route.tcl flow/lta_lane/settings.tcl
LANE_FINISH := $(COMMON) flow/scripts/reports.tcl flow/scripts/finish.tcl flow/scripts/stream_out.sh flow/lta_lane/settings.tcl
TOP_FLOORPLAN := $(COMMON) flow/scripts/scan.tcl flow/scripts/floorplan_top.tcl flow/lta_top/settings.tcl
TOP_PDN := $(COMMON) flow/scripts/pdn_top.tcl flow/scripts/pdn_top_grid.tcl flow/scripts/bump_map.tcl flow/lta_top/settings.tcl
TOP_PLACE := $(COMMON) flow/scripts/scan.tcl flow/scripts/reports.tcl flow/scripts/place.tcl flow/lta_top/settings.tcl

LANE_SDC := constraints/lta_lane.func.sdc constraints/lta_lane.common.sdc
TOP_SDC := constraints/lta_top.func.sdc constraints/lta_top.common.sdc
TOP_FLOW_SDC := constraints/lta_top.flow.sdc $(TOP_SDC)
LANE_FLOW_SDC := constraints/lta_lane.flow.sdc $(LANE_SDC)
LANE_ENV := LEVEL=lta_lane STAGE_DIR=$(LANE_DIR) MACROS=fakeregfile_64x64 SDC=constraints/lta_lane.func.sdc
TOP_ENV := LEVEL=lta_top STAGE_DIR=$(TOP_DIR) \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(LANE_DIR)/lta_lane.lef BLOCK_LIBS=$(LANE_DIR)/lta_lane_SS.lib \
  SDC=constraints/lta_top.func.sdc

.PHONY: synth-lane floorplan-lane place-lane abstract-lane cts-lane route-lane eco-lane finish-lane views-lane
.PHONY: check-clock-lane check-clock-case
.PHONY: synth-top floorplan-top place-top
.PHONY: ci-flow check-floorplan check-floorplan-top check-floorplan-case check-flow-case early-lane early-top

# LANE
synth-lane:
	$(STAGE) $(LANE_DIR)/1_synth.v $(LANE_DIR)/logs/1_synth.log \
	  $(LANE_RTL) flow/lta_lane/config.mk flow/scripts/synth.sh -- \
	  flow/scripts/synth.sh lta_lane $(LANE_DIR) $(LANE_RTL)

floorplan-lane: synth-lane
	$(STAGE) $(LANE_DIR)/2_floorplan.odb $(LANE_DIR)/logs/2_floorplan.log \
	  $(LANE_DIR)/1_synth.v $(LANE_FLOORPLAN) $(LANE_SDC) -- \
	  env $(LANE_ENV) $(RUN_OPENROAD) flow/scripts/floorplan_lane.tcl
	$(STAGE) $(LANE_DIR)/3_pdn.odb $(LANE_DIR)/logs/3_pdn.log \
	  $(LANE_DIR)/2_floorplan.odb $(LANE_PDN) $(LANE_SDC) -- \
	  env $(LANE_ENV) $(RUN_OPENROAD) flow/scripts/pdn_lane.tcl

place-lane: floorplan-lane
	$(STAGE) $(LANE_DIR)/5_place.odb $(LANE_DIR)/logs/5_place.log \
	  $(LANE_DIR)/3_pdn.odb $(LANE_PLACE) $(LANE_SDC) -- \
	  env $(LANE_ENV) SETUP_REPAIR=1 $(RUN_OPENROAD) flow/scripts/place.tcl

# Views for the top, one session per corner.
abstract-lane: place-lane
	for corner in SS TT FF; do \
	  $(STAGE) $(LANE_DIR)/lta_lane_$$corner.lib $(LANE_DIR)/logs/abstract_$$corner.log \
	    $(LANE_DIR)/5_place.odb $(LANE_ABSTRACT) $(LANE_SDC) -- \
	    env $(LANE_ENV) CORNER=$$corner $(RUN_OPENROAD) flow/scripts/abstract_lane.tcl || exit 1; \
	done

# From the tree on, the flow constraints leave scan_en free, and hold is
# repaired at the slow and the fast corner in one session.
LANE_ROUTE_ENV := $(LANE_ENV) SDC=constraints/lta_lane.flow.sdc CORNERS="SS FF"

cts-lane: place-lane
	$(STAGE) $(LANE_DIR)/6_1_cts.odb $(LANE_DIR)/logs/6_1_cts.log \
	  $(LANE_DIR)/5_place.odb $(LANE_CTS) $(LANE_FLOW_SDC) -- \
	  env $(LANE_ROUTE_ENV) $(RUN_OPENROAD) flow/scripts/cts.tcl

route-lane: cts-lane
	$(STAGE) $(LANE_DIR)/6_2_route.odb $(LANE_DIR)/logs/6_2_route.log \
	  $(LANE_DIR)/6_1_cts.odb $(LANE_ROUTE) $(LANE_FLOW_SDC) -- \
	  env $(LANE_ROUTE_ENV) $(RUN_OPENROAD) flow/scripts/route.tcl

# Views of the routed lane before its ECO stage, for the top's tree and
# route, so that those run beside the lane's ECO stage. The ECO stage adds
# a few slew buffers, and the top's ECO stages, which rebalance its clock
# branches and repair hold on extracted wires, read the final views.
LANE_ROUTE_VIEW_DIR := $(LANE_DIR)/route

route-views-lane: route-lane
	for corner in SS FF; do \
	  $(STAGE) $(LANE_ROUTE_VIEW_DIR)/lta_lane_$$corner.lib $(LANE_DIR)/logs/route_views_$$corner.log \
	    $(LANE_DIR)/6_2_route.odb $(LANE_ABSTRACT) $(LANE_SDC) -- \
	    env $(LANE_ENV) CORNER=$$corner VIEW_STAGE=6_2_route VIEW_DIR=$(LANE_ROUTE_VIEW_DIR) \
	    $(RUN_OPENROAD) flow/scripts/abstract_lane.tcl || exit 1; \
	done

# Slews and hold once more on the extracted wires, then a route on the
# global route's guides.
LANE_ECO := $(COMMON) flow/scripts/reports.tcl flow/scripts/clock_procs.tcl flow/scripts/eco.tcl flow/lta_lane/settings.tcl

eco-lane: route-lane
	$(STAGE) $(LANE_DIR)/6_3_eco.odb $(LANE_DIR)/logs/6_3_eco.log \
	  $(LANE_DIR)/6_2_route.odb $(LANE_ECO) $(LANE_FLOW_SDC) -- \
	  env $(LANE_ROUTE_ENV) ECO_MODE=lane $(RUN_OPENROAD) flow/scripts/eco.tcl

finish-lane: eco-lane
	$(STAGE) $(LANE_DIR)/6_final.gds $(LANE_DIR)/logs/6_final.log \
	  $(LANE_DIR)/6_3_eco.odb $(LANE_FINISH) $(LANE_SDC) -- \
	  env $(LANE_ENV) SOURCE_STAGE=6_3_eco $(RUN_OPENROAD) flow/scripts/finish.tcl

# Hand-off views from the routed lane, one session per corner.
views-lane: finish-lane
	for corner in SS TT FF; do \
	  $(STAGE) $(LANE_DIR)/final/lta_lane_$$corner.lib $(LANE_DIR)/logs/views_$$corner.log \
	    $(LANE_DIR)/6_final.gds $(LANE_ABSTRACT) $(LANE_SDC) -- \
	    env $(LANE_ENV) CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(LANE_DIR)/final \
	    $(RUN_OPENROAD) flow/scripts/abstract_lane.tcl || exit 1; \
	done

# Clock tree limits of the lane: core_clk skew 80 ps and insertion 600 ps
# at every flip-flop, at each corner. The check reads a stage's database,
# the final one unless named, on extracted wires; the tree stage's on the
# placement's estimate.
LANE_CLOCK_LIMITS := core_clk 80 600
CLOCK_CHECK := flow/scripts/check_clock_tree.tcl
CLOCK_CHECK_STAGE ?= 6_final
CLOCK_CHECK_CORNERS := SS TT FF

check-clock-lane: cts-lane
	env $(LANE_ROUTE_ENV) CORNERS="$(CLOCK_CHECK_CORNERS)" CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_LIMITS="$(LANE_CLOCK_LIMITS)" \
	  $(RUN_OPENROAD) $(CLOCK_CHECK) > $(LANE_DIR)/logs/check_clock.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CLOCK)" $(LANE_DIR)/logs/check_clock.log; exit $$status

# Limits no tree can meet must fail the check, with the figures named.
check-clock-case: cts-lane
	env $(LANE_ROUTE_ENV) CORNERS="$(CLOCK_CHECK_CORNERS)" CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_LIMITS="core_clk 5 100" \
	  $(RUN_OPENROAD) $(CLOCK_CHECK) > $(LANE_DIR)/logs/check_clock_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CLOCK)" $(LANE_DIR)/logs/check_clock_case.log; \
	  test $$status -ne 0 && \
	  grep -q "^FAIL core_clk SS" $(LANE_DIR)/logs/check_clock_case.log && \
	  grep -q "^CLOCK TREE CHECK FAILED" $(LANE_DIR)/logs/check_clock_case.log

# TOP
synth-top:
	$(STAGE) $(TOP_DIR)/1_synth.v $(TOP_DIR)/logs/1_synth.log \
	  $(TOP_RTL) rtl/lta_lane.sv flow/lta_top/config.mk flow/scripts/synth.sh -- \
	  flow/scripts/synth.sh lta_top $(TOP_DIR) $(TOP_RTL)

floorplan-top: synth-top abstract-lane
	$(STAGE) $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/logs/2_floorplan.log \
	  $(TOP_DIR)/1_synth.v $(LANE_DIR)/lta_lane.lef $(LANE_DIR)/lta_lane_SS.lib \
	  $(TOP_FLOORPLAN) $(TOP_SDC) -- \
	  env $(TOP_ENV) $(RUN_OPENROAD) flow/scripts/floorplan_top.tcl
	$(STAGE) $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/logs/3_pdn.log \
	  $(TOP_DIR)/2_floorplan.odb $(TOP_PDN) $(TOP_SDC) -- \
	  env $(TOP_ENV) $(RUN_OPENROAD) flow/scripts/pdn_top.tcl

place-top: floorplan-top
	$(STAGE) $(TOP_DIR)/5_place.odb $(TOP_DIR)/logs/5_place.log \
	  $(TOP_DIR)/3_pdn.odb $(TOP_PLACE) $(TOP_SDC) -- \
	  env $(TOP_ENV) SETUP_REPAIR=1 $(RUN_OPENROAD) flow/scripts/place.tcl

# From the tree on, the top reads the routed lane's views. Hold is
# repaired at the slow and the fast corner in one session.
TOP_CTS := $(COMMON) flow/scripts/reports.tcl flow/scripts/clock_procs.tcl flow/scripts/cts_top.tcl flow/lta_top/settings.tcl
TOP_ROUTE := $(COMMON) flow/scripts/reports.tcl flow/scripts/route.tcl flow/lta_top/settings.tcl
TOP_FINISH := $(COMMON) flow/scripts/reports.tcl flow/scripts/finish.tcl flow/scripts/stream_out.sh flow/lta_top/settings.tcl
LANE_VIEW_DIR ?= $(LANE_DIR)/final
TOP_LANE_VIEWS := $(LANE_VIEW_DIR)/lta_lane.lef $(LANE_VIEW_DIR)/lta_lane_SS.lib $(LANE_VIEW_DIR)/lta_lane_FF.lib
# The top's tree and route read the views of the routed lane before its
# ECO stage and run beside that stage (8 threads), at 7 threads. Its ECO
# stages and finish read the final views and run at 12 threads, beside
# the lane's sign-off. The thread count is part of each stage's command,
# since results repeat only at one count.
TOP_ROUTE_LANE_VIEWS := $(LANE_ROUTE_VIEW_DIR)/lta_lane.lef $(LANE_ROUTE_VIEW_DIR)/lta_lane_SS.lib \
  $(LANE_ROUTE_VIEW_DIR)/lta_lane_FF.lib
TOP_ROUTE_ENV := LEVEL=lta_top STAGE_DIR=$(TOP_DIR) THREADS=7 \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(LANE_ROUTE_VIEW_DIR)/lta_lane.lef BLOCK_LIBS=$(LANE_ROUTE_VIEW_DIR)/lta_lane_SS.lib \
  SDC=constraints/lta_top.flow.sdc
TOP_LATE_ENV := LEVEL=lta_top STAGE_DIR=$(TOP_DIR) THREADS=12 \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(LANE_VIEW_DIR)/lta_lane.lef BLOCK_LIBS=$(LANE_VIEW_DIR)/lta_lane_SS.lib \
  SDC=constraints/lta_top.flow.sdc

.PHONY: cts-top route-top eco-top eco-vt-top finish-top check-clock-top

cts-top: place-top route-views-lane
	$(STAGE) $(TOP_DIR)/6_1_cts.odb $(TOP_DIR)/logs/6_1_cts.log \
	  $(TOP_DIR)/5_place.odb $(TOP_CTS) $(TOP_FLOW_SDC) $(TOP_ROUTE_LANE_VIEWS) -- \
	  env $(TOP_ROUTE_ENV) CORNERS="SS FF" $(RUN_OPENROAD) flow/scripts/cts_top.tcl

route-top: cts-top
	$(STAGE) $(TOP_DIR)/6_2_route.odb $(TOP_DIR)/logs/6_2_route.log \
	  $(TOP_DIR)/6_1_cts.odb $(TOP_ROUTE) $(TOP_FLOW_SDC) $(TOP_ROUTE_LANE_VIEWS) -- \
	  env $(TOP_ROUTE_ENV) CORNERS="SS FF" $(RUN_OPENROAD) flow/scripts/route.tcl

# Clock tree limits of the top's own registers. The lanes' registers sit
# behind their views, and flat timing counts them.
TOP_CLOCK_LIMITS := core_clk 100 600

check-clock-top: cts-top
	env $(TOP_LATE_ENV) CORNERS="$(CLOCK_CHECK_CORNERS)" CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_LIMITS="$(TOP_CLOCK_LIMITS)" \
	  $(RUN_OPENROAD) $(CLOCK_CHECK) > $(TOP_DIR)/logs/check_clock.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CLOCK)" $(TOP_DIR)/logs/check_clock.log; exit $$status

# ECO on the routed top, on extracted wires: the clock balance, then
# slews, setup and hold in the functional mode, then hold in shift, then
# the same in both modes on the wires of that route.
TOP_ECO := $(COMMON) flow/scripts/reports.tcl flow/scripts/clock_procs.tcl flow/scripts/eco.tcl flow/lta_top/settings.tcl

eco-top: route-top views-lane
	$(STAGE) $(TOP_DIR)/6_3_eco_clock.odb $(TOP_DIR)/logs/6_3_eco_clock.log \
	  $(TOP_DIR)/6_2_route.odb $(TOP_ECO) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) CORNERS="SS FF" ECO_MODE=clock $(RUN_OPENROAD) flow/scripts/eco.tcl
	$(STAGE) $(TOP_DIR)/6_3_eco_func.odb $(TOP_DIR)/logs/6_3_eco_func.log \
	  $(TOP_DIR)/6_3_eco_clock.odb $(TOP_ECO) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) CORNERS="SS FF" ECO_MODE=func $(RUN_OPENROAD) flow/scripts/eco.tcl
	$(STAGE) $(TOP_DIR)/6_3_eco.odb $(TOP_DIR)/logs/6_3_eco.log \
	  $(TOP_DIR)/6_3_eco_func.odb $(TOP_ECO) constraints/lta_top.shift.sdc $(TOP_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) SDC=constraints/lta_top.shift.sdc CORNERS="SS FF" ECO_MODE=shift \
	  $(RUN_OPENROAD) flow/scripts/eco.tcl
	$(STAGE) $(TOP_DIR)/6_4_eco_fixfunc.odb $(TOP_DIR)/logs/6_4_eco_fixfunc.log \
	  $(TOP_DIR)/6_3_eco.odb $(TOP_ECO) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) CORNERS="SS FF" ECO_MODE=fixfunc $(RUN_OPENROAD) flow/scripts/eco.tcl
	$(STAGE) $(TOP_DIR)/6_4_eco_fix.odb $(TOP_DIR)/logs/6_4_eco_fix.log \
	  $(TOP_DIR)/6_4_eco_fixfunc.odb $(TOP_ECO) constraints/lta_top.shift.sdc $(TOP_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) SDC=constraints/lta_top.shift.sdc CORNERS="SS FF" ECO_MODE=fix \
	  $(RUN_OPENROAD) flow/scripts/eco.tcl

# The last setup and slew misses on the routed top, by threshold flavour swaps
# alone, which leave every wire as routed.
TOP_ECO_VT := $(COMMON) flow/scripts/reports.tcl flow/scripts/eco_vt.tcl flow/lta_top/settings.tcl

eco-vt-top: eco-top
	$(STAGE) $(TOP_DIR)/6_5_eco_vt.swaps $(TOP_DIR)/logs/6_5_eco_vt_find.log \
	  $(TOP_DIR)/6_4_eco_fix.odb $(TOP_ECO_VT) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) CORNERS="SS FF" VT_STEP=find $(RUN_OPENROAD) flow/scripts/eco_vt.tcl
	$(STAGE) $(TOP_DIR)/6_5_eco_vt.odb $(TOP_DIR)/logs/6_5_eco_vt.log \
	  $(TOP_DIR)/6_4_eco_fix.odb $(TOP_DIR)/6_5_eco_vt.swaps $(TOP_ECO_VT) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) CORNERS="SS FF" VT_STEP=apply $(RUN_OPENROAD) flow/scripts/eco_vt.tcl

# The lane's layout goes into the top's GDS.
finish-top: eco-vt-top finish-lane
	$(STAGE) $(TOP_DIR)/6_final.gds $(TOP_DIR)/logs/6_final.log \
	  $(TOP_DIR)/6_5_eco_vt.odb $(LANE_DIR)/6_final.gds $(TOP_FINISH) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(TOP_LATE_ENV) SOURCE_STAGE=6_5_eco_vt BLOCK_GDS=$(LANE_DIR)/6_final.gds $(RUN_OPENROAD) flow/scripts/finish.tcl

# CHECKS
# The flow checks (constraints that match nothing, unconstrained endpoints,
# illegal placement, unconnected supplies) run inside the stages above.
FLOORPLAN_CHECK := openroad -exit -no_init -python scripts/check_floorplan.py

check-floorplan: place-lane
	$(FLOORPLAN_CHECK) --level lta_lane --odb $(LANE_DIR)/5_place.odb --settings flow/lta_lane/settings.tcl

check-floorplan-top: place-top
	$(FLOORPLAN_CHECK) --level lta_top --odb $(TOP_DIR)/5_place.odb --settings flow/lta_top/settings.tcl

# Settings off the targets (utilization, aspect, layers) must be refused
# with the failing items named; a crash does not count.
check-floorplan-case: place-lane
	$(FLOORPLAN_CHECK) --level lta_lane --odb $(LANE_DIR)/5_place.odb \
	  --settings tests/cases/floorplan_bad_settings.tcl > $(LANE_DIR)/logs/floorplan_bad_settings.log 2>&1; \
	  status=$$?; cat $(LANE_DIR)/logs/floorplan_bad_settings.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL settings utilization" $(LANE_DIR)/logs/floorplan_bad_settings.log && \
	  grep -q "^FAIL settings routing layer" $(LANE_DIR)/logs/floorplan_bad_settings.log && \
	  grep -q "^FAIL aspect" $(LANE_DIR)/logs/floorplan_bad_settings.log && \
	  grep -q "^FLOORPLAN CHECK FAILED" $(LANE_DIR)/logs/floorplan_bad_settings.log

# A constraint that names a port the lane lacks must stop the flow.
check-flow-case: place-lane
	env $(LANE_ENV) SDC=tests/cases/flow_unmatched.sdc CHECK_STAGE=5_place \
	  $(RUN_OPENROAD) flow/scripts/flow_checks.tcl > $(LANE_DIR)/logs/flow_unmatched.log 2>&1; \
	  status=$$?; tail -n 4 $(LANE_DIR)/logs/flow_unmatched.log; \
	  test $$status -ne 0 && \
	  grep -q "^Reading the constraints raised" $(LANE_DIR)/logs/flow_unmatched.log && \
	  grep -q "port 'cfg_strobe' not found" $(LANE_DIR)/logs/flow_unmatched.log

early-lane: place-lane
	signoff run signoff/lta_lane.toml --early $(LANE_DIR)/5_place.odb --out $(FLOW_BUILD)/signoff-early/lta_lane

# The lane's views let the top's early run judge the paths into the lanes.
early-top: synth-top abstract-lane
	signoff run signoff/lta_top.toml --early $(TOP_DIR)/1_synth.v -D lane_views=$(LANE_DIR) \
	  --out $(FLOW_BUILD)/signoff-early/lta_top

ci-flow: place-lane check-floorplan check-floorplan-case check-flow-case early-lane early-top
