# Isaac-LTA build and check targets. Build products go to build/.

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := lta_lane lta_top

.PHONY: help ci bench bench-f12 model-cases check-function picture

help:
	@echo "make ci            checks that run on every landing"
	@echo "make bench         testbench on the RTL in Verilator"
	@echo "make model-cases   regenerate tests/cases from the reference model"
	@echo "make signoff       every level from RTL to GDS, then the sign-off runs"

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

# LAYOUT PICTURE
# Committed as doc/lta_top_place.png; drawn from the placed top.
picture: place-top
	openroad -python -exit scripts/layout_boxes.py build/lta_top/5_place.odb build/lta_top/boxes.txt
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/lta_top/boxes.txt -rd png=doc/lta_top_place.png
-include tests/checks.mk
include tests/power.mk
