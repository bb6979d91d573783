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
