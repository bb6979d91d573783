# Isaac-LTA build and check targets. Build products go to build/.

SHELL := /bin/bash
# Every target runs to its end, whatever else fails: under make -j3
# signoff release, the release run of a failing level stopped make before
# the sign-off target's hand-off views and own checks (top-release-3).
# make still exits non-zero if anything failed.
MAKEFLAGS += --keep-going
SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := lta_lane lta_top

.PHONY: help ci bench bench-f12 bench-counters bench-units mutant-tests model-cases check-function picture

help:
	@echo "make ci            checks that run on every landing"
	@echo "make bench         testbench on the RTL in Verilator"
	@echo "make bench-counters  long counter runs of the bench (FILTER_HITS, DROP_COUNT), 5 minutes"
	@echo "make bench-units   module benches of the round robin, the timestamp, the lane filter, the lane counter, the elastic buffer and the lane output"
	@echo "make mutant-tests  each of those tests against its sign-off survivor, on copies of the RTL"
	@echo "make model-cases   regenerate tests/cases from the reference model"
	@echo "make signoff       every level from RTL to GDS, then the sign-off runs"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"

# VERIFICATION
bench:
	tb/run_bench.sh

bench-f12:
	tb/run_filters12.sh

# Runs too long for the bench's 40 s (runs/mutant_survivors.rst), and module benches.
bench-counters:
	tb/run_counters.sh

bench-units:
	tb/run_units.sh

# MUTANT=m101 (python3 tb/mutants.py list) runs one mutant's test alone.
mutant-tests:
	tb/run_mutant_tests.sh $(MUTANT)

model-cases:
	python3 model/gen_cases.py

# SIGN-OFF GROUPS RUN IN CI
check-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out build/signoff-ci/$$level || exit 1; \
	done

ci:
	scripts/ci.sh

-include flow/flow.mk
include flow/handoff.mk

# LAYOUT PICTURE
# Committed as doc/lta_top_final.png; drawn from the routed top as built.
picture:
	openroad -python -exit scripts/layout_boxes.py build/lta_top/6_final.odb build/lta_top/boxes.txt
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/lta_top/boxes.txt -rd png=doc/lta_top_final.png
-include tests/checks.mk
include tests/power.mk

# SIGN-OFF
# make signoff: both levels from the RTL to GDS, one sign-off run per
# level under the release bars, the hand-off views with their comparison,
# and the project's own checks. Nothing of the tail waits for a verdict:
# each own check starts once the databases it reads exist, the views and
# the checks that read parasitics start once the sign-off command has
# extracted them (parasitics-LEVEL, a run of that check alone), and all
# of them run beside the sign-off runs. Every step runs (--keep-going),
# and the target fails at the end if any step failed. Run it as
#   make -j4 signoff > build/signoff.log 2>&1
# so that the lane's sign-off and checks run beside the top's flow.
FINAL_LANE_ODB := build/lta_lane/6_final.odb
FINAL_TOP_ODB := build/lta_top/6_final.odb
PARASITICS_DIR := build/signoff-parasitics
FINAL_SETTINGS := SCAN_LANE_ODB=$(FINAL_LANE_ODB) SCAN_TOP_ODB=$(FINAL_TOP_ODB) \
  POWER_LANE=$(FINAL_LANE_ODB) POWER_TOP=$(FINAL_TOP_ODB) \
  POWER_LANE_SPEF=$(PARASITICS_DIR)/lta_lane/parasitics/TT.spef \
  POWER_TOP_SPEF=$(PARASITICS_DIR)/lta_top/parasitics/TT.spef \
  FLAT_LANE_NETLIST=$(PARASITICS_DIR)/lta_lane/layout/final.v \
  FLAT_TOP_NETLIST=$(PARASITICS_DIR)/lta_top/layout/final.v \
  FLAT_LANE_PARASITICS=$(PARASITICS_DIR)/lta_lane/parasitics \
  FLAT_TOP_PARASITICS=$(PARASITICS_DIR)/lta_top/parasitics \
  RESET_LANE_NETLIST=$(PARASITICS_DIR)/lta_lane/layout/final.v \
  RESET_TOP_NETLIST=$(PARASITICS_DIR)/lta_top/layout/final.v \
  RESET_LANE_PARASITICS=$(PARASITICS_DIR)/lta_lane/parasitics \
  RESET_TOP_PARASITICS=$(PARASITICS_DIR)/lta_top/parasitics \
  TOP_OUTLINE_ODB=$(FINAL_TOP_ODB) CHECK_STAGE=6_final

# Own checks by what they read: nothing built, the lane's final database,
# the top's (with the lane's), and the sign-off netlists and parasitics
# of both levels.
OWN_CHECKS_SOURCE := reset-sim reset-sim-fault prove-scan-select prove-scan-select-case
OWN_CHECKS_LANE := scan-sim-lane scan-sim-fault check-clock-lane check-clock-case \
  check-hold-lane check-hold-case check-vt-lane check-vt-case
OWN_CHECKS_TOP := reset-sim-gate scan-sim-top check-hold-top check-vt-top \
  check-top-outline check-top-outline-case
OWN_CHECKS_PARASITICS := flat-timing flat-timing-case idle-power idle-power-fault \
  check-reset-tree check-reset-tree-case
OWN_CHECKS := $(OWN_CHECKS_SOURCE) $(OWN_CHECKS_LANE) $(OWN_CHECKS_TOP) $(OWN_CHECKS_PARASITICS)
CHECK_RESULTS := build/checks

# Cores of each sign-off run: the lane's runs beside the top's ECO stages
# (12 threads), the top's beside the own checks and the hand-off views.
SIGNOFF_JOBS_lta_lane := 3
SIGNOFF_JOBS_lta_top := 8
VERDICTS := build/verdicts
.PHONY: signoff own-checks record parasitics-lta_lane parasitics-lta_top release-lta_lane release-lta_top

# Sign-off's netlist and parasitics of a level's final database, from a
# run of the parasitics check alone, in a folder of its own.
define parasitics_rule
parasitics-$(1): $(2)
	$(SIGNOFF) run signoff/$(1).toml -j 3 --only parasitics --out $(PARASITICS_DIR)/$(1) \
	  > $(PARASITICS_DIR)-$(1).log 2>&1 || { tail -n 20 $(PARASITICS_DIR)-$(1).log; exit 1; }
	for file in layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	  test -s $(PARASITICS_DIR)/$(1)/$$$$file || { echo "FAIL parasitics-$(1): no $$$$file"; exit 1; }; \
	done
endef
$(eval $(call parasitics_rule,lta_lane,views-lane))
$(eval $(call parasitics_rule,lta_top,finish-top))

# One sign-off run per level, under the release bars, in the command's
# own folder (build/signoff/LEVEL), where the top's run reads the lane's
# verdict. Its exit status is kept in build/verdicts.
define release_rule
release-$(1): $(2)
	@mkdir -p $(VERDICTS)
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) --release > build/signoff-$(1).log 2>&1; \
	  echo $$$$? > $(VERDICTS)/release-$(1).rc; tail -n 3 build/signoff-$(1).log
endef
$(eval $(call release_rule,lta_lane,views-lane))
$(eval $(call release_rule,lta_top,finish-top release-lta_lane))

# Each own check writes its log and exit status to build/checks.
# idle-power-fault reuses the activity that idle-power dumped.
define own_check_rule
.PHONY: own-check-$(1)
own-check-$(1): $(2)
	@mkdir -p $(CHECK_RESULTS)
	@$$(MAKE) --no-print-directory $(1) $$(FINAL_SETTINGS) > $(CHECK_RESULTS)/$(1).log 2>&1; \
	  status=$$$$?; echo $$$$status > $(CHECK_RESULTS)/$(1).rc; \
	  if [ $$$$status = 0 ]; then echo "PASS $(1)"; else echo "FAIL $(1), log in $(CHECK_RESULTS)/$(1).log"; fi
endef
$(foreach check,$(OWN_CHECKS_SOURCE),$(eval $(call own_check_rule,$(check),)))
$(foreach check,$(OWN_CHECKS_LANE),$(eval $(call own_check_rule,$(check),views-lane)))
$(foreach check,$(OWN_CHECKS_TOP),$(eval $(call own_check_rule,$(check),views-lane finish-top)))
$(foreach check,$(filter-out idle-power-fault,$(OWN_CHECKS_PARASITICS)),\
  $(eval $(call own_check_rule,$(check),parasitics-lta_lane parasitics-lta_top)))
$(eval $(call own_check_rule,idle-power-fault,own-check-idle-power))
# Each failing case runs after the check it breaks, since some share a
# work folder (scan-sim-lane and scan-sim-fault).
own-check-reset-sim-fault: own-check-reset-sim
own-check-prove-scan-select-case: own-check-prove-scan-select
own-check-scan-sim-fault: own-check-scan-sim-lane
own-check-check-clock-case: own-check-check-clock-lane
own-check-check-hold-case: own-check-check-hold-lane
own-check-check-vt-case: own-check-check-vt-lane
own-check-check-top-outline-case: own-check-check-top-outline
own-check-flat-timing-case: own-check-flat-timing
own-check-check-reset-tree-case: own-check-check-reset-tree

# A check whose status is missing has not run, and fails.
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  rc=$$(cat $(CHECK_RESULTS)/$$check.rc 2>/dev/null || echo missing); \
	  [ "$$rc" = 0 ] || { echo "own check $$check: exit status $$rc"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "OWN CHECKS PASSED ($(words $(OWN_CHECKS)))" || echo "OWN CHECKS FAILED"; \
	exit $$status

# The hand-off views and their comparison, once both levels' parasitics
# exist, then each one's failing case. The comparison fails while the
# views hold only the latest clock-to-output (signoff/pending,
# handoff_compare).
HANDOFF_STEPS := handoff handoff-compare handoff-views-case handoff-compare-case
.PHONY: signoff-views
signoff-views: parasitics-lta_lane parasitics-lta_top
	@mkdir -p $(CHECK_RESULTS)
	@status=0; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step > $(CHECK_RESULTS)/$$step.log 2>&1 \
	    && echo "PASS $$step" || { echo "FAIL $$step, log in $(CHECK_RESULTS)/$$step.log"; status=1; }; \
	done; \
	exit $$status

signoff: release-lta_lane release-lta_top signoff-views own-checks
	@status=0; \
	for level in $(LEVELS); do \
	  rc=$$(cat $(VERDICTS)/release-$$level.rc 2>/dev/null || echo missing); \
	  echo "release $$level: exit status $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status

# The figures of runs/signoff.csv, from a run of their own on the same
# databases (the command takes --record and --release only apart).
record:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --record --out build/signoff-record/$$level; \
	done
