# HAND-OFF VIEWS
# Every view comes from a level's final database and the parasitics that
# sign-off extracted from it. Like the own checks, these targets take the
# databases as they are and build nothing.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The netlists and parasitics that the sign-off command extracted, from
# the runs of make's parasitics-LEVEL targets.
SIGNOFF_DIR := $(FLOW_BUILD)/signoff-parasitics

HANDOFF_LANE_ENV := LEVEL=lta_lane STAGE_DIR=$(LANE_DIR) MACROS=fakeregfile_64x64
HANDOFF_TOP_ENV := LEVEL=lta_top STAGE_DIR=$(TOP_DIR) \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64"

.PHONY: handoff handoff-lane handoff-top handoff-compare handoff-compare-case handoff-views-case

handoff: handoff-lane handoff-top
	@printf '%s\n' \
	  "Hand-off views of lta_lane and lta_top, one folder per level." \
	  "" \
	  "NAME.gds              layout (the top's holds the lane's)" \
	  "NAME.lef              abstract" \
	  "NAME.v, NAME_pg.v     netlist, and with supply pins for LVS" \
	  "NAME_CORNER.spef      parasitics extracted by sign-off" \
	  "NAME_MODE_CORNER.lib  timing view of mode func or shift" \
	  "NAME.MODE.sdc         constraints as sign-off reads them" \
	  "NAME.common.sdc       sourced by the constraints of both modes" \
	  "" \
	  "The constraints source /opt/signoff/sdc.tcl, which belongs to the" \
	  "sign-off tool's installation and is not copied here. It provides" \
	  "at_mean_arrival, which counts port budgets from a register near the" \
	  "mean clock arrival." \
	  "" \
	  "The timing views hold no port drivers and no derates. Each" \
	  "clock-to-output arc has a second timing group with the earliest" \
	  "delay, marked sdf_cond \"early\", which OpenSTA takes for hold" \
	  "checks while setup takes the latest. The top's shift views hold the" \
	  "latest delay only, which a reader's hold checks then use as well." \
	  "The shift views are written with" \
	  "test_mode free of case analysis, so that the kit's clock gates pass" \
	  "the rising edge of scan_clk, and every arc in them counts from a" \
	  "port that carries scan_clk. The top's views read the lane's view of" \
	  "the same mode." \
	  > $(HANDOFF_DIR)/README.txt
	@echo "Hand-off views in $(HANDOFF_DIR)"

# Layout, netlists, parasitics and constraints of one level, then its
# timing views, three sessions of one thread at a time.
# $(1) level, $(2) environment, $(3) extra environment for mode $$mode
define handoff_level
	for input in $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/$(1)/parasitics/$(corner).spef); do \
	  test -f $$input || { echo "FAIL handoff $(1): missing $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(FLOW_BUILD)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_DIR)/$(1)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).common.sdc $(HANDOFF_DIR)/$(1)/
	env LEVEL=$(1) STAGE_DIR=$(FLOW_BUILD)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  openroad -exit -no_init -threads 1 flow/scripts/handoff_layout.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/layout.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/layout.log; exit 1; }
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  sessions=""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    env $(2) $(3) FLOW_HOME=$(FLOW_HOME) THREADS=1 CORNER=$$corner MODE=$$mode \
	      SDC=constraints/$(1).$$mode.sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef \
	      VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$$corner.lib \
	      $(RUN_OPENROAD) flow/scripts/handoff_views.tcl \
	      > $(HANDOFF_DIR)/$(1)/logs/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || failed=1; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/$(1)/logs/$${mode}_$$corner.log; \
	    grep -E "^(FAULT|VIEW)" $$log || echo "FAIL $(1) $$mode $$corner: no verdict, see $$log"; \
	    grep -q "^VIEW WRITTEN" $$log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
endef

handoff-lane:
	$(call handoff_level,lta_lane,$(HANDOFF_LANE_ENV),)

# The top reads the lane's hand-off view of the same mode.
handoff-top: handoff-lane
	$(call handoff_level,lta_top,$(HANDOFF_TOP_ENV),BLOCK_LIBS=$(HANDOFF_DIR)/lta_lane/lta_lane_$${mode}_SS.lib)

# A shift view written from the functional constraints, with a driver on
# every input, must be refused on both counts and leave no file.
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/case

handoff-views-case:
	mkdir -p $(HANDOFF_CASE_DIR)
	printf '%s\n' "source $(CURDIR)/constraints/lta_lane.func.sdc" \
	  "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]" > $(HANDOFF_CASE_DIR)/driven_func.sdc
	env $(HANDOFF_LANE_ENV) FLOW_HOME=$(FLOW_HOME) THREADS=1 CORNER=SS MODE=shift \
	  SDC=$(HANDOFF_CASE_DIR)/driven_func.sdc SPEF=$(SIGNOFF_DIR)/lta_lane/parasitics/SS.spef \
	  VIEW=$(HANDOFF_CASE_DIR)/lta_lane_shift_SS.lib \
	  $(RUN_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_CASE_DIR)/views_case.log 2>&1; \
	  status=$$?; grep -E "^(FAULT|VIEW)" $(HANDOFF_CASE_DIR)/views_case.log | head -n 5; \
	  test $$status -ne 0 && \
	  grep -q "^FAULT the constraints keep set_driving_cell$$" $(HANDOFF_CASE_DIR)/views_case.log && \
	  grep -q "^FAULT rx_data\[0\] has a setup arc from rx_clk, which is not a source of scan_clk$$" $(HANDOFF_CASE_DIR)/views_case.log && \
	  grep -q "^VIEW NOT MADE: lta_lane shift SS" $(HANDOFF_CASE_DIR)/views_case.log && \
	  test ! -e $(HANDOFF_CASE_DIR)/lta_lane_shift_SS.lib && \
	  test ! -e $(HANDOFF_CASE_DIR)/lta_lane_shift_SS.lib.partial

# VIEWS AGAINST THE NETLIST
# Each view against its own level's netlist and SPEF at the same corner
# and mode, port by port; the top's netlist reads the lane's views. The
# tolerance of 5 ps stays under the 8 ps hold uncertainty of every clock,
# so an error of the view within it is covered by the margin that the
# reader's checks already carry.
HANDOFF_TOLERANCE := 5
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare
HANDOFF_LINES := ^(PASS|FAIL|UNTIMED|VIEW)

# Shell words for level $$level, mode $$mode and corner $$corner.
handoff_libraries = case $$level in \
    lta_lane) macros="fakeregfile_64x64"; block_view="";; \
    *) macros="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64"; \
       block_view="BLOCK_VIEW=$(HANDOFF_DIR)/lta_lane/lta_lane_$${mode}_$$corner.lib";; \
  esac

# $(1) view, $(2) log name; level, mode and corner from the shell
compare_session = \
  env LEVEL=$$level CORNER=$$corner MODE=$$mode FLOW_HOME=$(FLOW_HOME) SDC=constraints/$$level.$$mode.sdc \
    WORK_DIR=$(HANDOFF_COMPARE_DIR) FIGURES=$(HANDOFF_COMPARE_DIR)/netlist_$(2).txt \
    SIDE=netlist MACROS="$$macros" $$block_view \
    NETLIST=$(HANDOFF_DIR)/$$level/$$level.v SPEF=$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef \
    sta -no_init -exit -threads 1 scripts/compare_views.tcl > $(HANDOFF_COMPARE_DIR)/netlist_$(2).log 2>&1 && \
  env LEVEL=$$level CORNER=$$corner MODE=$$mode FLOW_HOME=$(FLOW_HOME) SDC=constraints/$$level.$$mode.sdc \
    WORK_DIR=$(HANDOFF_COMPARE_DIR) FIGURES=$(HANDOFF_COMPARE_DIR)/netlist_$(2).txt \
    SIDE=view VIEW=$(1) TOLERANCE=$(HANDOFF_TOLERANCE) \
    sta -no_init -exit -threads 1 scripts/compare_views.tcl > $(HANDOFF_COMPARE_DIR)/$(2).log 2>&1

# The lane first, since the top is timed through its views.
handoff-compare:
	mkdir -p $(HANDOFF_COMPARE_DIR)
	failed=0; \
	for level in $(LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      name=$${level}_$${mode}_$$corner; \
	      log=$(HANDOFF_COMPARE_DIR)/$$name.log; \
	      rm -f $$log; \
	      $(handoff_libraries); \
	      $(call compare_session,$(HANDOFF_DIR)/$$level/$$name.lib,$$name); \
	      status=$$?; \
	      if [ -f $$log ]; then grep -E "$(HANDOFF_LINES)" $$log; fi; \
	      if [ $$status -ne 0 ] || ! grep -q "^VIEW COMPARISON PASSED" $$log 2>/dev/null; then \
	        echo "FAIL view comparison $$level $$mode $$corner, logs in $(HANDOFF_COMPARE_DIR)"; failed=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0

# The lane's slow view put where the fast one belongs must fail on the
# inputs' setup and hold, which the right view matches.
handoff-compare-case:
	mkdir -p $(HANDOFF_COMPARE_DIR)
	level=lta_lane; mode=func; corner=FF; \
	  $(handoff_libraries); \
	  $(call compare_session,$(HANDOFF_DIR)/lta_lane/lta_lane_func_SS.lib,case_lta_lane_func_FF); \
	  status=$$?; grep -E "$(HANDOFF_LINES)" $(HANDOFF_COMPARE_DIR)/case_lta_lane_func_FF.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL rx inputs func FF: setup" $(HANDOFF_COMPARE_DIR)/case_lta_lane_func_FF.log && \
	  grep -q "^FAIL cfg inputs func FF: setup" $(HANDOFF_COMPARE_DIR)/case_lta_lane_func_FF.log && \
	  grep -q "^VIEW COMPARISON FAILED: lta_lane func FF$$" $(HANDOFF_COMPARE_DIR)/case_lta_lane_func_FF.log
