CLUSTER_NETLIST ?= $(BUILD)/gba_cluster/synth/gba_cluster.v
CLUSTER_SDC = constraints/gba_cluster.sdc
CLUSTER_SETTINGS = flow/cluster/settings.tcl
CLUSTER_PNR = $(BUILD)/gba_cluster/pnr
SLICE_LEF ?= $(BUILD)/gba_slice/views/gba_slice.lef
SLICE_LIB ?= $(BUILD)/gba_slice/views/gba_slice_SS.lib
CLUSTER_BUMPS = flow/cluster/bumps.csv

CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_SDC) $(CLUSTER_SETTINGS) $(SLICE_LIB) tools/pnr.mk \
  flow/common/open.tcl flow/common/kit.tcl flow/common/liberty.tcl flow/cluster/query.tcl \
  flow/cluster/floorplan.tcl flow/cluster/slices.tcl flow/cluster/pins.tcl flow/cluster/taps.tcl flow/cluster/grid.tcl
CLUSTER_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/common/ties.tcl flow/common/reports.tcl \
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
$(CLUSTER_PNR)/1_floorplan.odb: $(CLUSTER_NETLIST) $(SLICE_LEF) $(SLICE_LIB) \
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

# Clock trees, routing and the hand-off views of the top. From the clock tree
# on, the slices are timed by the routed slice's views, whose models carry
# the slice's own insertion delay, and every corner is loaded for repair. The
# placement keeps the placed views, since its clocks are ideal, so the two
# abstracts must be the same.
SLICE_GDS ?= $(BUILD)/gba_slice/pnr/gba_slice.gds
CLUSTER_CORNERS = SS TT FF
# The DEF reader looks for a relative LEF beside the DEF, and a block whose
# LEF it misses loses its size, which misplaces the mirrored slices.
CLUSTER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(SLICE_LEF))
CLUSTER_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLUSTER_CLOCK_INPUTS = tools/pnr.mk flow/common/kit.tcl flow/common/liberty.tcl flow/cluster/clock.tcl flow/cluster/corners.tcl flow/cluster/channels.tcl flow/cluster/timing_reports.tcl \
  flow/cluster.mk flow/common/port_budgets.tcl tools/timer.tcl

cluster_routed_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) SDC_FILE=$(CLUSTER_SDC) \
  REPORTS=$(CLUSTER_PNR)/reports SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib \
  CORNERS="$(CLUSTER_CORNERS)" SLICE_FRAME=$(SLICE_FRAME) SLICE_FRAME_FF=$(SLICE_FRAME_FF)

# $(1) stage script, $(2) input, $(3) log
define cluster_routed_stage
@mkdir -p $(CLUSTER_PNR)/logs
$(cluster_routed_env) STAGE_INPUT=$(2) RESULTS=$(CLUSTER_PNR) $(PNR_RUN) $(1) > $(CLUSTER_PNR)/logs/$(3).log 2>&1 \
  || { tail -30 $(CLUSTER_PNR)/logs/$(3).log; exit 1; }
endef

.PHONY: cts-gba_cluster grt-gba_cluster route-gba_cluster final-gba_cluster gds-gba_cluster \
  picture-routed-gba_cluster

cts-gba_cluster: $(CLUSTER_PNR)/4_cts.odb
	@cat $(CLUSTER_PNR)/reports/4_cts_clock.txt $(CLUSTER_PNR)/reports/4_cts_summary.txt
grt-gba_cluster: $(CLUSTER_PNR)/5_1_global_route.odb
	@cat $(CLUSTER_PNR)/reports/5_1_global_route_summary.txt
route-gba_cluster: $(CLUSTER_PNR)/5_route.odb
final-gba_cluster: $(CLUSTER_PNR)/6_final.odb
	@cat $(CLUSTER_PNR)/reports/6_final_clock.txt $(CLUSTER_PNR)/reports/6_final_summary.txt
gds-gba_cluster: $(CLUSTER_PNR)/gba_cluster.gds
picture-routed-gba_cluster: $(CLUSTER_PNR)/gba_cluster_routed.png

# slice gates at the clk port, the trunk, the taps and the leaf trees, then
# repair
$(CLUSTER_PNR)/4_cts.odb: $(CLUSTER_PNR)/3_place.odb $(SLICE_ROUTED_VIEWS)/gba_slice.lef \
  $(foreach corner,$(CLUSTER_CORNERS),$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib) $(SLICE_FRAME) $(SLICE_FRAME_FF) \
  $(call digest,gba_cluster-cts,flow/cluster/cts.tcl flow/cluster/slice_budgets.tcl $(CLUSTER_CLOCK_INPUTS) $(CLUSTER_SETTINGS) \
    $(foreach corner,$(CLUSTER_CORNERS),$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib))
	@cmp -s $(SLICE_LEF) $(SLICE_ROUTED_VIEWS)/gba_slice.lef \
	  || { echo "the top was placed on $(SLICE_LEF), which differs from $(SLICE_ROUTED_VIEWS)/gba_slice.lef"; exit 1; }
	$(call cluster_routed_stage,flow/cluster/cts.tcl,$<,4_cts)

# global route and repair on its wires
$(CLUSTER_PNR)/5_1_global_route.odb: $(CLUSTER_PNR)/4_cts.odb $(call digest,gba_cluster-grt,flow/cluster/global_route.tcl flow/cluster/slice_budgets.tcl flow/cluster/channels.tcl tools/pnr.mk)
	$(call cluster_routed_stage,flow/cluster/global_route.tcl,$<,5_1_global_route)

# fillers and detailed route
$(CLUSTER_PNR)/5_route.odb: $(CLUSTER_PNR)/5_1_global_route.odb $(call digest,gba_cluster-route,flow/cluster/route.tcl flow/common/extract.tcl)
	$(call cluster_routed_stage,flow/cluster/route.tcl,$<,5_route)

# power recovery at SS on the routed wires and sign-off's parasitics
cluster_recover_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) SDC_FILE=$(CLUSTER_SDC) \
  REPORTS=$(CLUSTER_PNR)/reports SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib \
  CORNER=SS STAGE_SPEF=$(CLUSTER_PNR)/5_route.spef SLICE_FRAME=$(SLICE_FRAME)

$(CLUSTER_PNR)/5_2_recover.odb: $(CLUSTER_PNR)/5_route.odb $(SLICE_FRAME) \
  $(call digest,gba_cluster-recover,flow/cluster/recover.tcl flow/common/recover.tcl flow/common/recovery.tcl flow/common/open.tcl flow/common/port_budgets.tcl $(CLUSTER_SETTINGS) tools/pnr.mk flow/common/extract.tcl)
	@mkdir -p $(CLUSTER_PNR)/logs
	$(cluster_recover_env) STAGE_INPUT=$< RESULTS=$(CLUSTER_PNR) $(PNR_RUN) flow/cluster/recover.tcl > $(CLUSTER_PNR)/logs/5_2_recover.log 2>&1 \
	  || { tail -30 $(CLUSTER_PNR)/logs/5_2_recover.log; exit 1; }

# hold repair at FF on the recovered wires, keeping setup at SS
cluster_eco_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) SDC_FILE=$(CLUSTER_SDC) \
  REPORTS=$(CLUSTER_PNR)/reports SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib \
  CORNERS="SS FF" STAGE_SPEF=$(CLUSTER_PNR)/5_2_recover.spef SLICE_FRAME=$(SLICE_FRAME) SLICE_FRAME_FF=$(SLICE_FRAME_FF)

$(CLUSTER_PNR)/5_3_eco.odb: $(CLUSTER_PNR)/5_2_recover.odb $(SLICE_FRAME) $(SLICE_FRAME_FF) \
  $(call digest,gba_cluster-eco,flow/cluster/eco.tcl flow/cluster/slice_budgets.tcl flow/cluster/scan_enable_slew.tcl tools/pnr.mk flow/common/hold_ends.tcl flow/common/open.tcl $(CLUSTER_SETTINGS))
	@mkdir -p $(CLUSTER_PNR)/logs
	$(cluster_eco_env) STAGE_INPUT=$< RESULTS=$(CLUSTER_PNR) $(PNR_RUN) flow/cluster/eco.tcl > $(CLUSTER_PNR)/logs/5_3_eco.log 2>&1 \
	  || { tail -30 $(CLUSTER_PNR)/logs/5_3_eco.log; exit 1; }

# DEF, netlist, SPEF and the routed timing
$(CLUSTER_PNR)/6_final.odb: $(CLUSTER_PNR)/5_3_eco.odb $(call digest,gba_cluster-final,flow/cluster/final.tcl flow/common/extract.tcl)
	$(call cluster_routed_stage,flow/cluster/final.tcl,$<,6_final)

# The slices' own layout is merged from the slice's GDS, in which the kit's
# SRAM stays an empty cell.
$(CLUSTER_PNR)/gba_cluster.gds: $(CLUSTER_PNR)/6_final.odb $(SLICE_GDS) flow/common/gds.py
	$(KLAYOUT_PYTHON) flow/common/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CLUSTER_PNR)/6_final.def gba_cluster $@ \
	  --lef $(CLUSTER_LEFS) --gds $(CLUSTER_CELL_GDS) $(SLICE_GDS) --empty 'fakeregfile_.*' \
	  > $(CLUSTER_PNR)/logs/7_gds.log 2>&1 || { tail -20 $(CLUSTER_PNR)/logs/7_gds.log; exit 1; }
	@tail -2 $(CLUSTER_PNR)/logs/7_gds.log

$(CLUSTER_PNR)/gba_cluster_routed.png: $(CLUSTER_PNR)/6_final.odb flow/cluster/picture.py
	$(KLAYOUT_PYTHON) flow/cluster/picture.py $(CLUSTER_PNR)/6_final.def $@ 800 $(CLUSTER_LEFS) \
	  > $(CLUSTER_PNR)/logs/8_picture.log 2>&1 || { tail -20 $(CLUSTER_PNR)/logs/8_picture.log; exit 1; }
