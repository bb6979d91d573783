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

.PHONY: help ci bench bench-f12 model-cases check-function picture

help:
	@echo "make ci            checks that run on every landing"
	@echo "make bench         testbench on the RTL in Verilator"
	@echo "make model-cases   regenerate tests/cases from the reference model"
	@echo "make signoff       every level from RTL to GDS, then the sign-off runs"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"

# VERIFICATION
bench:
	tb/run_bench.sh

bench-f12:
	tb/run_filters12.sh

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
# Both levels from the RTL to GDS, the sign-off command on each, then the
# project's own checks on the final databases and their parasitics. Every
# step runs, and the target fails at the end if any step failed.
FINAL_LANE_ODB := build/lta_lane/6_final.odb
FINAL_TOP_ODB := build/lta_top/6_final.odb
FINAL_SETTINGS := SCAN_LANE_ODB=$(FINAL_LANE_ODB) SCAN_TOP_ODB=$(FINAL_TOP_ODB) \
  POWER_LANE=$(FINAL_LANE_ODB) POWER_TOP=$(FINAL_TOP_ODB) \
  POWER_LANE_SPEF=build/signoff/lta_lane/parasitics/TT.spef \
  POWER_TOP_SPEF=build/signoff/lta_top/parasitics/TT.spef \
  TOP_OUTLINE_ODB=$(FINAL_TOP_ODB) CHECK_STAGE=6_final
OWN_CHECKS := reset-sim reset-sim-fault reset-sim-gate scan-sim-lane scan-sim-top scan-sim-fault \
  check-clock-lane check-clock-case check-hold-lane check-hold-top check-hold-case \
  check-vt-lane check-vt-top check-vt-case check-top-outline check-top-outline-case \
  flat-timing flat-timing-case idle-power idle-power-fault prove-scan-select prove-scan-select-case \
  check-reset-tree check-reset-tree-case

# Each level's sign-off starts as soon as its final database and views
# exist, so that with make -j2 the lane's runs beside the top's flow. A
# verdict-* target keeps its run's exit status in build/verdicts and
# does not stop make, so that every step runs; signoff and release fail
# at the end if any run failed. SIGNOFF_ARGS passes, for example,
# --record to the sign-off runs. The release runs apply the release bars, on the same
# databases, in folders of their own.
SIGNOFF_ARGS ?=
VERDICTS := build/verdicts
SIGNOFF_OUT_signoff = $(SIGNOFF_ARGS)
SIGNOFF_OUT_release = --release --out build/signoff-release/$(2)
.PHONY: signoff own-checks release
define verdict_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(3)
	@mkdir -p $(VERDICTS)
	$(SIGNOFF) run signoff/$(2).toml -j $(JOBS) $(SIGNOFF_OUT_$(1)); \
	  echo $$$$? > $(VERDICTS)/$(1)-$(2).rc
endef
$(eval $(call verdict_rule,signoff,lta_lane,views-lane))
$(eval $(call verdict_rule,signoff,lta_top,finish-top))
$(eval $(call verdict_rule,release,lta_lane,views-lane))
$(eval $(call verdict_rule,release,lta_top,finish-top))

verdicts = status=0; \
	for level in $(LEVELS); do \
	  rc=$$(cat $(VERDICTS)/$(1)-$$level.rc 2>/dev/null || echo missing); \
	  echo "$(1) $$level: exit status $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done

signoff: signoff-lta_lane signoff-lta_top
	$(call verdicts,signoff); \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

release: release-lta_lane release-lta_top
	$(call verdicts,release); \
	exit $$status

own-checks:
	mkdir -p build/checks
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check $(FINAL_SETTINGS) > build/checks/$$check.log 2>&1 \
	    && echo "PASS $$check" || { echo "FAIL $$check, log in build/checks/$$check.log"; status=1; }; \
	done; \
	exit $$status
