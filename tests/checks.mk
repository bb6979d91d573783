.PHONY: reset-sim reset-sim-fault reset-sim-gate scan-sim-lane scan-sim-top scan-sim-fault

# FOUR-STATE RESET SIMULATION
# Icarus on the RTL, each lane's rx_clk stopped in turn.
RESET_X_LOG := build/checks/reset_x/fault.log

reset-sim:
	scripts/reset_x_sim.sh

# The copy of the RTL without trig_out's reset must fail with trig_out unknown. A run that
# passes, or that cannot run (exit 2), fails this target.
reset-sim-fault:
	mkdir -p $(dir $(RESET_X_LOG))
	scripts/reset_x_sim.sh --fault > $(RESET_X_LOG) 2>&1; \
	  status=$$?; cat $(RESET_X_LOG); \
	  test $$status -eq 1 && \
	  grep -q "^FAIL trig_out unknown" $(RESET_X_LOG) && \
	  grep -q "^RESET X FAIL$$" $(RESET_X_LOG)

# The same bench on the placed netlists, where scan_out comes from the last flop of each
# chain. It takes the databases as they are.
reset-sim-gate:
	TOP_ODB=$(SCAN_TOP_ODB) LANE_ODB=$(SCAN_LANE_ODB) scripts/reset_x_sim.sh --gate

# SCAN SHIFT SIMULATION
# Verilator on the netlists of the placed databases.
SCAN_LANE_ODB ?= build/lta_lane/5_place.odb
SCAN_TOP_ODB ?= build/lta_top/5_place.odb
SCAN_FAULT_LOG := build/checks/scan_shift/fault.log

scan-sim-lane: place-lane
	scripts/scan_shift_sim.sh lta_lane $(SCAN_LANE_ODB)

# The top takes the databases as they are, since its flow runs for half an hour.
scan-sim-top:
	LANE_ODB=$(SCAN_LANE_ODB) scripts/scan_shift_sim.sh lta_top $(SCAN_TOP_ODB)

# Chain 1 of the lane, opened halfway, must fail both the walk and the shift.
scan-sim-fault: place-lane
	mkdir -p $(dir $(SCAN_FAULT_LOG))
	scripts/scan_shift_sim.sh lta_lane $(SCAN_LANE_ODB) --fault > $(SCAN_FAULT_LOG) 2>&1; \
	  status=$$?; cat $(SCAN_FAULT_LOG); \
	  test $$status -eq 1 && \
	  grep -q "^chain  0: .* PASS$$" $(SCAN_FAULT_LOG) && \
	  grep -q "^chain  1: BROKEN" $(SCAN_FAULT_LOG) && \
	  grep -q "^chain  1: length .* FAIL$$" $(SCAN_FAULT_LOG) && \
	  grep -q "^SCAN SHIFT FAIL$$" $(SCAN_FAULT_LOG)

# HOLD CELLS, THRESHOLD FLAVOURS, TOP OUTLINE AND FLAT TIMING
# These take the databases as they are and build nothing, so that a check
# never starts the flow of a level. CHECK_STAGE names the database.
.PHONY: check-hold-lane check-hold-top check-hold-case check-vt-lane check-vt-top check-vt-case
.PHONY: check-top-outline check-top-outline-case flat-timing flat-timing-case

CHECK_LOGS ?= build/checks/targets
CHECK_STAGE ?= 6_final
CHECK_LANE_DIR ?= $(LANE_DIR)
CHECK_TOP_DIR ?= $(TOP_DIR)

# Hold cells are charged by their worst hold path at the fast corner.
# The top times its lanes through their views, the routed lane's once
# they exist.
HOLD_CHECK := scripts/check_hold_share.tcl
HOLD_LANE_SDC ?= constraints/lta_lane.flow.sdc
HOLD_TOP_SDC ?= constraints/lta_top.func.sdc
HOLD_VIEW_DIR ?= $(if $(wildcard $(LANE_DIR)/final/lta_lane_SS.lib),$(LANE_DIR)/final,$(LANE_DIR))
HOLD_LANE_ENV = LEVEL=lta_lane STAGE_DIR=$(CHECK_LANE_DIR) MACROS=fakeregfile_64x64 \
  SDC=$(HOLD_LANE_SDC) CORNER=FF THREADS=4
HOLD_TOP_ENV = LEVEL=lta_top STAGE_DIR=$(CHECK_TOP_DIR) \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(HOLD_VIEW_DIR)/lta_lane.lef BLOCK_LIBS=$(HOLD_VIEW_DIR)/lta_lane_SS.lib \
  SDC=$(HOLD_TOP_SDC) CORNER=FF THREADS=4
HOLD_LINES := ^(term|sram|port|boundary|scan|other|Hold|PASS|FAIL|HOLD)

check-hold-lane:
	mkdir -p $(CHECK_LOGS)
	env $(HOLD_LANE_ENV) CHECK_STAGE=$(CHECK_STAGE) $(RUN_OPENROAD) $(HOLD_CHECK) > $(CHECK_LOGS)/hold_lane.log 2>&1; \
	  status=$$?; grep -E "$(HOLD_LINES)" $(CHECK_LOGS)/hold_lane.log; \
	  test $$status -eq 0 && grep -q "^HOLD SHARE CHECK PASSED$$" $(CHECK_LOGS)/hold_lane.log

check-hold-top:
	mkdir -p $(CHECK_LOGS)
	env $(HOLD_TOP_ENV) CHECK_STAGE=$(CHECK_STAGE) $(RUN_OPENROAD) $(HOLD_CHECK) > $(CHECK_LOGS)/hold_top.log 2>&1; \
	  status=$$?; grep -E "$(HOLD_LINES)" $(CHECK_LOGS)/hold_top.log; \
	  test $$status -eq 0 && grep -q "^HOLD SHARE CHECK PASSED$$" $(CHECK_LOGS)/hold_top.log

# A limit of 0.1% is below the lane's share, so the check must fail and
# name the figure.
check-hold-case:
	mkdir -p $(CHECK_LOGS)
	env $(HOLD_LANE_ENV) CHECK_STAGE=$(CHECK_STAGE) HOLD_LIMIT=0.1 $(RUN_OPENROAD) $(HOLD_CHECK) \
	  > $(CHECK_LOGS)/hold_case.log 2>&1; \
	  status=$$?; grep -E "$(HOLD_LINES)" $(CHECK_LOGS)/hold_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL hold cells lta_lane .*(limit 0.1%)$$" $(CHECK_LOGS)/hold_case.log && \
	  grep -q "^HOLD SHARE CHECK FAILED$$" $(CHECK_LOGS)/hold_case.log

# SLVT share of the logic cells at each level.
VT_CHECK := openroad -exit -no_init -python scripts/check_vt_share.py

check-vt-lane:
	$(VT_CHECK) --odb $(CHECK_LANE_DIR)/$(CHECK_STAGE).odb

check-vt-top:
	$(VT_CHECK) --odb $(CHECK_TOP_DIR)/$(CHECK_STAGE).odb

# A copy of the lane with every third logic cell swapped to SLVT must fail.
check-vt-case:
	mkdir -p $(CHECK_LOGS)
	openroad -exit -no_init -python scripts/vt_case.py --odb $(CHECK_LANE_DIR)/$(CHECK_STAGE).odb \
	  --out $(CHECK_LOGS)/vt_case.odb
	$(VT_CHECK) --odb $(CHECK_LOGS)/vt_case.odb > $(CHECK_LOGS)/vt_case.log 2>&1; \
	  status=$$?; cat $(CHECK_LOGS)/vt_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL SLVT share: 3[0-9]\.[0-9]*% .*(limit 25%)$$" $(CHECK_LOGS)/vt_case.log && \
	  grep -q "^VT SHARE CHECK FAILED$$" $(CHECK_LOGS)/vt_case.log

# The placed top as it is: utilization over every placed object, the
# channels between the lanes, and the rest of the floorplan check.
TOP_OUTLINE_ODB ?= $(CHECK_TOP_DIR)/5_place.odb

check-top-outline:
	$(FLOORPLAN_CHECK) --level lta_top --odb $(TOP_OUTLINE_ODB) --settings flow/lta_top/settings.tcl

# Settings with 60% utilization and a channel limit of 6 um must fail
# the utilization items and every channel.
check-top-outline-case:
	mkdir -p $(CHECK_LOGS)
	sed 's/^set utilization .*/set utilization 0.60/' flow/lta_top/settings.tcl > $(CHECK_LOGS)/top_bad_settings.tcl
	$(FLOORPLAN_CHECK) --level lta_top --odb $(TOP_OUTLINE_ODB) --settings $(CHECK_LOGS)/top_bad_settings.tcl \
	  --max-channel 6 > $(CHECK_LOGS)/top_outline_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN).*(utilization|channel|CHECK)" $(CHECK_LOGS)/top_outline_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL settings utilization" $(CHECK_LOGS)/top_outline_case.log && \
	  grep -q "^FAIL top utilization" $(CHECK_LOGS)/top_outline_case.log && \
	  test $$(grep -c "^FAIL channel u_lane[0-9] u_lane[0-9]: .*(limit 6 um)" $(CHECK_LOGS)/top_outline_case.log) -eq 7 && \
	  grep -q "^FLOORPLAN CHECK FAILED" $(CHECK_LOGS)/top_outline_case.log

# FLAT TIMING
# Every level's final netlist and parasitics in one timer, one session per
# corner and mode. Limits: core_clk skew in a lane, skew across the
# hierarchy, and insertion, in ps.
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
FLAT_LANE_NETLIST ?= build/signoff/lta_lane/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/lta_top/layout/final.v
FLAT_LANE_PARASITICS ?= build/signoff/lta_lane/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/lta_top/parasitics
FLAT_CLOCK_LIMITS ?= core_clk 80 100 600
FLAT_LINES := ^(PASS|FAIL|FLAT|group|u_lane|top )

flat_session = env FLOW_HOME=$(FLOW_HOME) CORNER=$(1) MODE=$(2) SDC=constraints/lta_top.$(2).sdc \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  LANE_SPEF=$(FLAT_LANE_PARASITICS)/$(1).spef TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef \
  CLOCK_LIMITS="$(3)" sta -no_init -exit -threads 4 scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(CHECK_LOGS)
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECK_LOGS)/flat_$${mode}_$${corner}.log; \
	    $(call flat_session,$$corner,$$mode,$(FLAT_CLOCK_LIMITS)) > $$log 2>&1; \
	    status=$$?; grep -E "$(FLAT_LINES)" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^FLAT TIMING PASSED" $$log; then \
	      echo "FAIL flat timing $$mode $$corner, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Clock limits of 5 ps of skew and 100 ps of insertion must fail at SS
# with the figures named.
flat-timing-case:
	mkdir -p $(CHECK_LOGS)
	$(call flat_session,SS,func,core_clk 5 5 100) > $(CHECK_LOGS)/flat_case.log 2>&1; \
	  status=$$?; grep -E "$(FLAT_LINES)" $(CHECK_LOGS)/flat_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL core_clk skew u_lane0 SS" $(CHECK_LOGS)/flat_case.log && \
	  grep -q "^FAIL core_clk skew across the hierarchy SS" $(CHECK_LOGS)/flat_case.log && \
	  grep -q "^FAIL core_clk insertion SS" $(CHECK_LOGS)/flat_case.log && \
	  grep -q "^FLAT TIMING FAILED: func SS$$" $(CHECK_LOGS)/flat_case.log

# SCAN SELECT
# The constraints drop the scan flops' D checks in shift and their SI
# checks in functional mode, which rests on these proofs. With SE held at
# 0, the state does depend on D, and that proof must fail.
.PHONY: prove-scan-select prove-scan-select-case

prove-scan-select:
	scripts/prove_scan_select.sh 1 D
	scripts/prove_scan_select.sh 0 SI

prove-scan-select-case:
	mkdir -p build/checks
	scripts/prove_scan_select.sh 0 D > build/checks/scan_select_case.log 2>&1; \
	  status=$$?; tail -n 2 build/checks/scan_select_case.log; \
	  test $$status -eq 1 && grep -q "^SCAN SELECT PROOF FAILED$$" build/checks/scan_select_case.log

# RESET TREE
# Each level's final netlist alone with its sign-off parasitics, the top
# with its lanes as their views. Every reset synchronizer is checked by
# structure, and the slack from its second retiming flop to the flops and
# clock gates it resets must not be negative.
.PHONY: check-reset-tree check-reset-tree-case

RESET_CORNERS ?= SS FF
RESET_LANE_NETLIST ?= build/signoff/lta_lane/layout/final.v
RESET_TOP_NETLIST ?= build/signoff/lta_top/layout/final.v
RESET_LANE_PARASITICS ?= build/signoff/lta_lane/parasitics
RESET_TOP_PARASITICS ?= build/signoff/lta_top/parasitics
RESET_LANE_VIEWS ?= build/lta_lane/final
RESET_LINES := ^(PASS|FAIL|RESET TREE)

reset_session = env FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) CORNER=$(2) NETLIST=$(3) SPEF=$(4)/$(2).spef \
  SDC=constraints/$(1).func.sdc LANE_VIEWS=$(RESET_LANE_VIEWS) $(5) \
  sta -no_init -exit -threads 4 scripts/check_reset_tree.tcl

check-reset-tree:
	mkdir -p $(CHECK_LOGS)
	failed=0; \
	for corner in $(RESET_CORNERS); do \
	  for level in lta_lane lta_top; do \
	    if [ $$level = lta_lane ]; then \
	      netlist=$(RESET_LANE_NETLIST); parasitics=$(RESET_LANE_PARASITICS); \
	    else \
	      netlist=$(RESET_TOP_NETLIST); parasitics=$(RESET_TOP_PARASITICS); \
	    fi; \
	    log=$(CHECK_LOGS)/reset_tree_$${level}_$${corner}.log; \
	    $(call reset_session,$$level,$$corner,$$netlist,$$parasitics) > $$log 2>&1; \
	    status=$$?; grep -E "$(RESET_LINES)" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^RESET TREE PASSED: $$level $$corner$$" $$log; then \
	      echo "FAIL reset tree $$level $$corner, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET TREE CHECK PASSED"; else echo "RESET TREE CHECK FAILED"; exit 1; fi

# A copy of the lane's netlist in which the first two AND gates on the rx
# domain's reset net take it from retime1 and from stage2 instead must fail
# that synchronizer on both counts. A slack limit of 1 ns on the lane as
# it is must fail the slack of its core_clk domain.
RESET_CASE_NETLIST := $(CHECK_LOGS)/reset_tree_case.v
RESET_CASE_GATE := \( AND2[^ ]* [^ ]*  *(\.A(\)rx_domain_rst_n)

check-reset-tree-case:
	mkdir -p $(CHECK_LOGS)
	sed -e '0,\|^$(RESET_CASE_GATE)|s||\1\\u_rx_reset/retime1 )|' \
	  -e '0,\|^$(RESET_CASE_GATE)|s||\1\\u_rx_reset/stage2 )|' \
	  $(RESET_LANE_NETLIST) > $(RESET_CASE_NETLIST)
	test $$(diff $(RESET_LANE_NETLIST) $(RESET_CASE_NETLIST) | grep -c '^>') -eq 2
	$(call reset_session,lta_lane,SS,$(RESET_CASE_NETLIST),$(RESET_LANE_PARASITICS)) \
	  > $(CHECK_LOGS)/reset_tree_case.log 2>&1; \
	  status=$$?; grep -E "$(RESET_LINES)" $(CHECK_LOGS)/reset_tree_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL u_rx_reset: .*retime1 reaches [0-9][0-9]* pins besides retime2" $(CHECK_LOGS)/reset_tree_case.log && \
	  grep -q "^FAIL u_rx_reset: .*asynchronous stage reaches [0-9][0-9]* pins outside the status logic" $(CHECK_LOGS)/reset_tree_case.log && \
	  grep -q "^RESET TREE FAILED: lta_lane SS$$" $(CHECK_LOGS)/reset_tree_case.log
	$(call reset_session,lta_lane,FF,$(RESET_LANE_NETLIST),$(RESET_LANE_PARASITICS),SLACK_LIMIT=1000) \
	  > $(CHECK_LOGS)/reset_tree_limit_case.log 2>&1; \
	  status=$$?; grep -E "$(RESET_LINES)" $(CHECK_LOGS)/reset_tree_limit_case.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL slack u_core_reset FF: .*setup slack .* below 1000" $(CHECK_LOGS)/reset_tree_limit_case.log && \
	  grep -q "^RESET TREE FAILED: lta_lane FF$$" $(CHECK_LOGS)/reset_tree_limit_case.log
