.PHONY: idle-power idle-power-fault

# IDLE POWER RATIO
# The bench's idle and workload runs on the netlists in Verilator, with the activity of one
# lane and of the top dumped, then standard-cell power at TT in OpenROAD. A database (.odb)
# or a netlist (.v) is accepted for either level, and SPEF when there is one.
POWER_LANE ?= build/lta_lane/5_place.odb
POWER_TOP ?= build/lta_top/5_place.odb
POWER_LANE_SPEF ?=
POWER_TOP_SPEF ?=
POWER_OUT ?= build/checks/idle_power
POWER_ARGUMENTS = --lane $(POWER_LANE) --top $(POWER_TOP) --jobs 4 \
  $(if $(POWER_LANE_SPEF),--lane-spef $(POWER_LANE_SPEF)) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF))

idle-power:
	scripts/idle_power.py $(POWER_ARGUMENTS) --out $(POWER_OUT)

# Two bad inputs, each of which must fail. The idle VCD stands in for the workload's, which
# gives a ratio of 1 at both levels. The lane is then read from u_lane1, which is not dumped,
# so its pins keep the tool's default activity. The activity of the last idle-power run is
# reused when it comes from the same designs.
POWER_FAULT_LOG = $(POWER_OUT)/fault/swap.log
POWER_SCOPE_FAULT_LOG = $(POWER_OUT)/fault/scope.log
POWER_FAULT_ARGUMENTS = $(POWER_ARGUMENTS) --out $(POWER_OUT)/fault --vcd-dir $(POWER_OUT)/vcd --reuse

idle-power-fault:
	mkdir -p $(dir $(POWER_FAULT_LOG))
	scripts/idle_power.py $(POWER_FAULT_ARGUMENTS) --swap-activity > $(POWER_FAULT_LOG) 2>&1; \
	  status=$$?; cat $(POWER_FAULT_LOG); \
	  test $$status -eq 1 && \
	  grep -q "^lta_lane: .* = 1.0000, limit .* FAIL$$" $(POWER_FAULT_LOG) && \
	  grep -q "^lta_top: .* = 1.0000, limit .* FAIL$$" $(POWER_FAULT_LOG) && \
	  grep -q "^IDLE POWER FAIL$$" $(POWER_FAULT_LOG)
	scripts/idle_power.py $(POWER_FAULT_ARGUMENTS) --levels lta_lane --lane-scope lta_tb/dut/u_lane1 \
	  > $(POWER_SCOPE_FAULT_LOG) 2>&1; \
	  status=$$?; cat $(POWER_SCOPE_FAULT_LOG); \
	  test $$status -eq 1 && \
	  grep -q "^FAIL lta_lane idle: .* of pins annotated" $(POWER_SCOPE_FAULT_LOG) && \
	  grep -q "^FAIL lta_lane workload: .* of pins annotated" $(POWER_SCOPE_FAULT_LOG) && \
	  grep -q "^IDLE POWER FAIL$$" $(POWER_SCOPE_FAULT_LOG)
