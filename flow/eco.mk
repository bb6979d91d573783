# RELEASE 1.2 TRIGGER WIDTH
# A functional ECO on Release 1.1's final top. The patched tree is built
# beside the frozen one, which make still builds as Release 1.1.
ECO_DIR := $(FLOW_BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_TOP_DIR := $(ECO_DIR)/lta_top
ECO_PATCH := eco/trig_width.patch

.PHONY: eco-tree eco-synth eco-netlists eco-trig

eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH) \
	  || { echo "FAIL eco-tree: $(ECO_PATCH) does not apply to HEAD"; exit 1; }

# The list is taken inside the patched tree, as synth-top takes it in the
# frozen one.
ECO_TOP_RTL = $(shell cd $(ECO_TREE) 2>/dev/null && echo rtl/lta_pkg.sv \
  $$(ls rtl/lta_*.sv | grep -v -e rtl/lta_pkg.sv -e rtl/lta_lane.sv | LC_ALL=C sort) \
  $$(ls rtl/top_*.sv | LC_ALL=C sort))

eco-synth: eco-tree
	$(STAGE) $(ECO_TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/logs/1_synth.log \
	  $(addprefix $(ECO_TREE)/,$(ECO_TOP_RTL) rtl/lta_lane.sv flow/lta_top/config.mk flow/scripts/synth.sh) -- \
	  env -C $(ECO_TREE) flow/scripts/synth.sh lta_top $(abspath $(ECO_TOP_DIR)) $(ECO_TOP_RTL)

# NETLIST DATABASES
# The patched synthesis and Release 1.1's, each linked on its own, so
# that the ECO stage reads both beside the routed top.
ECO_NETLIST := $(COMMON) flow/scripts/eco_netlist.tcl flow/lta_top/settings.tcl
ECO_NETLIST_ENV := LEVEL=lta_top STAGE_DIR=$(ECO_TOP_DIR) THREADS=3 \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(LANE_VIEW_DIR)/lta_lane.lef BLOCK_LIBS=$(LANE_VIEW_DIR)/lta_lane_SS.lib

eco-netlists: eco-synth
	$(STAGE) $(ECO_TOP_DIR)/1_synth.odb $(ECO_TOP_DIR)/logs/1_synth_odb.log \
	  $(ECO_TOP_DIR)/1_synth.v $(ECO_NETLIST) $(LANE_VIEW_DIR)/lta_lane.lef -- \
	  env $(ECO_NETLIST_ENV) NETLIST=$(ECO_TOP_DIR)/1_synth.v NETLIST_DB=$(ECO_TOP_DIR)/1_synth.odb \
	  $(RUN_OPENROAD) flow/scripts/eco_netlist.tcl
	$(STAGE) $(ECO_TOP_DIR)/1_synth_rel11.odb $(ECO_TOP_DIR)/logs/1_synth_rel11_odb.log \
	  $(TOP_DIR)/1_synth.v $(ECO_NETLIST) $(LANE_VIEW_DIR)/lta_lane.lef -- \
	  env $(ECO_NETLIST_ENV) NETLIST=$(TOP_DIR)/1_synth.v NETLIST_DB=$(ECO_TOP_DIR)/1_synth_rel11.odb \
	  $(RUN_OPENROAD) flow/scripts/eco_netlist.tcl

# ECO STAGE
# Two sessions on Release 1.1's final top and its sign-off parasitics:
# the netlist change with its functional repair, then hold in shift, the
# route and the GDS with the lane's layout. ECO_SOURCE and ECO_SPEF_DIR
# point the stage at an earlier database of the top while the final one
# is built; an empty ECO_SPEF_DIR times on the placement's estimate.
ECO_SOURCE ?= 6_final
ECO_SPEF_DIR ?= $(FLOW_BUILD)/signoff-parasitics/lta_top/parasitics
ECO_SPEF := $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)
ECO_TRIG := $(COMMON) flow/scripts/reports.tcl flow/scripts/eco_trig_width.tcl flow/scripts/stream_out.sh flow/lta_top/settings.tcl
ECO_ENV := LEVEL=lta_top STAGE_DIR=$(TOP_DIR) ECO_DIR=$(ECO_TOP_DIR) THREADS=3 \
  MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64" \
  BLOCK_LEFS=$(LANE_VIEW_DIR)/lta_lane.lef BLOCK_LIBS=$(LANE_VIEW_DIR)/lta_lane_SS.lib \
  SOURCE_STAGE=$(ECO_SOURCE) SPEF_DIR=$(ECO_SPEF_DIR) START_ODB=$(TOP_DIR)/$(ECO_SOURCE).odb \
  CORNERS="SS FF"

eco-trig: eco-netlists
	$(STAGE) $(ECO_TOP_DIR)/6_1_eco_func.odb $(ECO_TOP_DIR)/logs/6_1_eco_func.log \
	  $(TOP_DIR)/$(ECO_SOURCE).odb $(ECO_SPEF) $(ECO_TOP_DIR)/1_synth.odb $(ECO_TOP_DIR)/1_synth_rel11.odb \
	  $(ECO_TRIG) $(TOP_FLOW_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(ECO_ENV) ECO_STEP=func SDC=constraints/lta_top.flow.sdc $(RUN_OPENROAD) flow/scripts/eco_trig_width.tcl
	$(STAGE) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/logs/6_final.log \
	  $(ECO_TOP_DIR)/6_1_eco_func.odb $(ECO_SPEF) $(TOP_DIR)/$(ECO_SOURCE).odb $(LANE_DIR)/6_final.gds \
	  $(ECO_TRIG) constraints/lta_top.shift.sdc $(TOP_SDC) $(TOP_LANE_VIEWS) -- \
	  env $(ECO_ENV) ECO_STEP=shift SDC=constraints/lta_top.shift.sdc BLOCK_GDS=$(LANE_DIR)/6_final.gds \
	  $(RUN_OPENROAD) flow/scripts/eco_trig_width.tcl
