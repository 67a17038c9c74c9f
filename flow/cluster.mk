# The cluster top from its synthesized netlist to placement with scan, the
# slices as hardened blocks, and its bump map. Each stage reads the previous
# stage's database. The slices' views come from views-gba_slice, unless
# SLICE_LEF and SLICE_LIB name others.

CLUSTER_NETLIST ?= $(BUILD)/gba_cluster/synth/gba_cluster.v
CLUSTER_SDC = constraints/gba_cluster.sdc
CLUSTER_SETTINGS = flow/cluster/settings.tcl
CLUSTER_PNR = $(BUILD)/gba_cluster/pnr
SLICE_LEF ?= $(BUILD)/gba_slice/views/gba_slice.lef
SLICE_LIB ?= $(BUILD)/gba_slice/views/gba_slice_SS.lib
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLUSTER_BUMPS = flow/cluster/bumps.csv

CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_SDC) $(CLUSTER_SETTINGS) $(SLICE_LIB) tools/pnr.mk \
  flow/common/open.tcl flow/common/kit.tcl flow/cluster/query.tcl \
  flow/cluster/floorplan.tcl flow/cluster/slices.tcl flow/cluster/pins.tcl flow/cluster/taps.tcl flow/cluster/grid.tcl
CLUSTER_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/common/reports.tcl \
  flow/cluster/place.tcl flow/cluster/regions.tcl flow/cluster/scan.tcl

cluster_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) SDC_FILE=$(CLUSTER_SDC) \
  REPORTS=$(CLUSTER_PNR)/reports SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)

# $(1) stage script, $(2) input, $(3) log
define cluster_stage
@mkdir -p $(CLUSTER_PNR)/logs
$(cluster_env) STAGE_INPUT=$(2) RESULTS=$(CLUSTER_PNR) $(PNR_RUN) $(1) > $(CLUSTER_PNR)/logs/$(3).log 2>&1 \
  || { tail -30 $(CLUSTER_PNR)/logs/$(3).log; exit 1; }
endef

.PHONY: floorplan-gba_cluster place-gba_cluster picture-gba_cluster early-gba_cluster \
  bumps-gba_cluster check-bumps-gba_cluster

floorplan-gba_cluster: $(CLUSTER_PNR)/1_floorplan.odb
place-gba_cluster: $(CLUSTER_PNR)/3_place.odb
	@cat $(CLUSTER_PNR)/reports/3_place_summary.txt
picture-gba_cluster: $(CLUSTER_PNR)/gba_cluster_placed.png

# slices placed with their halos, pins, taps and grid, and the DEF for the bump map
$(CLUSTER_PNR)/1_floorplan.odb: $(CLUSTER_NETLIST) $(SLICE_LEF) \
  $(call digest,gba_cluster-floorplan,$(CLUSTER_FLOORPLAN_INPUTS))
	$(call cluster_stage,flow/cluster/floorplan.tcl,$(CLUSTER_NETLIST),1_floorplan)

$(CLUSTER_PNR)/2_scan.odb: $(CLUSTER_PNR)/1_floorplan.odb $(call digest,gba_cluster-scan,flow/common/scan_swap.tcl)
	$(call cluster_stage,flow/common/scan_swap.tcl,$<,2_scan)

# also the DEF for the early sign-off check, the placed netlist and the reports
$(CLUSTER_PNR)/3_place.odb: $(CLUSTER_PNR)/2_scan.odb $(call digest,gba_cluster-place,$(CLUSTER_PLACE_INPUTS))
	$(call cluster_stage,flow/cluster/place.tcl,$<,3_place)

$(CLUSTER_PNR)/gba_cluster_placed.png: $(CLUSTER_PNR)/3_place.odb flow/cluster/picture.py
	$(KLAYOUT_PYTHON) flow/cluster/picture.py $(CLUSTER_PNR)/3_place.def $@ 800 \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF) \
	  > $(CLUSTER_PNR)/logs/4_picture.log 2>&1 || { tail -20 $(CLUSTER_PNR)/logs/4_picture.log; exit 1; }

# constraints and taps of the placed top, before routing
early-gba_cluster: $(CLUSTER_PNR)/3_place.odb
	signoff run signoff/gba_cluster.toml --early $(CLUSTER_PNR)/3_place.def

# The bump map is committed: bumps-gba_cluster writes it again from the
# floorplan, check-bumps-gba_cluster fails where the committed one differs.
# The feed points for sign-off (power.sources) are written beside the layout.
bump_map = python3 scripts/bump_map.py --def $(CLUSTER_PNR)/1_floorplan.def --lef $(SLICE_LEF) \
  --sources $(CLUSTER_PNR)/power_sources.toml

bumps-gba_cluster: $(CLUSTER_PNR)/1_floorplan.odb scripts/bump_map.py
	$(bump_map) --csv $(CLUSTER_BUMPS)

check-bumps-gba_cluster: $(CLUSTER_PNR)/1_floorplan.odb scripts/bump_map.py
	$(bump_map) --csv $(CLUSTER_PNR)/bumps.csv
	diff $(CLUSTER_BUMPS) $(CLUSTER_PNR)/bumps.csv
