SLICE_NETLIST ?= $(BUILD)/gba_slice/synth/gba_slice.v
SLICE_SDC = constraints/gba_slice.sdc
SLICE_SETTINGS = flow/slice/settings.tcl
SLICE_PNR = $(BUILD)/gba_slice/pnr
SLICE_VIEWS = $(BUILD)/gba_slice/views
OPENROAD ?= openroad

SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) tools/pnr.mk \
  flow/common/open.tcl flow/common/kit.tcl flow/common/liberty.tcl \
  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/taps.tcl flow/slice/grid.tcl

slice_env = DESIGN=gba_slice FLOW_SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) REPORTS=$(SLICE_PNR)/reports

# $(1) stage script, $(2) input, $(3) results folder, $(4) log, $(5) more settings
define slice_stage
@mkdir -p $(SLICE_PNR)/logs
$(slice_env) $(5) STAGE_INPUT=$(2) RESULTS=$(3) $(PNR_RUN) $(1) > $(SLICE_PNR)/logs/$(4).log 2>&1 \
  || { tail -30 $(SLICE_PNR)/logs/$(4).log; exit 1; }
endef

.PHONY: floorplan-gba_slice place-gba_slice views-gba_slice picture-gba_slice \
  check-floorplan-gba_slice check-floorplan-case-gba_slice

floorplan-gba_slice: $(SLICE_PNR)/1_floorplan.odb
place-gba_slice: $(SLICE_PNR)/3_place.odb
	@cat $(SLICE_PNR)/reports/3_place_summary.txt
views-gba_slice: $(SLICE_VIEWS)/gba_slice.lef
$(SLICE_VIEWS)/gba_slice_SS.lib: $(SLICE_VIEWS)/gba_slice.lef ;
picture-gba_slice: $(SLICE_PNR)/gba_slice_placed.png

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_NETLIST) $(call digest,gba_slice-floorplan,$(SLICE_FLOORPLAN_INPUTS))
	$(call slice_stage,flow/slice/floorplan.tcl,$(SLICE_NETLIST),$(SLICE_PNR),1_floorplan)

$(SLICE_PNR)/2_scan.odb: $(SLICE_PNR)/1_floorplan.odb $(call digest,gba_slice-scan,flow/common/scan_swap.tcl)
	$(call slice_stage,flow/common/scan_swap.tcl,$<,$(SLICE_PNR),2_scan)

# also the DEF, the netlist with scan for equivalence, and the reports
$(SLICE_PNR)/3_place.odb: $(SLICE_PNR)/2_scan.odb \
  $(call digest,gba_slice-place,flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/ties.tcl flow/common/reports.tcl)
	$(call slice_stage,flow/common/place.tcl,$<,$(SLICE_PNR),3_place)

# LEF abstract and slow-corner Liberty model for the top, then the typical
# and fast models, each corner in a session of its own
$(SLICE_VIEWS)/gba_slice.lef: $(SLICE_PNR)/3_place.odb $(call digest,gba_slice-views,flow/common/views.tcl flow/common/kit.tcl flow/common/liberty.tcl)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views_tt,CORNER=TT)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views_ff,CORNER=FF)

$(SLICE_PNR)/gba_slice_placed.png: $(SLICE_PNR)/3_place.odb $(call digest,gba_slice-picture,flow/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_PNR)/3_place.def PICTURE=$@ PICTURE_WIDTH=800 \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_PNR)/logs/5_picture.log 2>&1 \
	  || { tail -20 $(SLICE_PNR)/logs/5_picture.log; exit 1; }

# the placed slice against the floorplan and scan targets
check_floorplan = CHECK_DEF=$(SLICE_PNR)/3_place.def CHECK_LIMITS=signoff/gba_slice.limits.toml CHECK_TOP=gba_slice \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-gba_slice: $(SLICE_PNR)/3_place.odb $(SLICE_NETLIST)
	CHECK_SETTINGS=$(SLICE_SETTINGS) CHECK_NETLIST=$(SLICE_NETLIST) $(check_floorplan) > $(SLICE_PNR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(SLICE_PNR)/reports/check_floorplan.txt; exit $$status

# The check must fail on settings that put the link on the wrong edge, and on
# a netlist that fills only a quarter of the core at the start.
check-floorplan-case-gba_slice: $(SLICE_PNR)/3_place.odb $(SLICE_NETLIST) tests/cases/slice_netlist_srams_only.v
	CHECK_SETTINGS=tests/cases/slice_pin_side_swapped.tcl CHECK_NETLIST=$(SLICE_NETLIST) $(check_floorplan) \
	  > $(SLICE_PNR)/reports/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -E '^FAIL|check_floorplan' $(SLICE_PNR)/reports/check_floorplan_case.txt; \
	  test $$status -eq 1 && grep -q '^FAIL pins' $(SLICE_PNR)/reports/check_floorplan_case.txt \
	  && test $$(grep -c '^FAIL' $(SLICE_PNR)/reports/check_floorplan_case.txt) -eq 1
	CHECK_SETTINGS=$(SLICE_SETTINGS) CHECK_NETLIST=tests/cases/slice_netlist_srams_only.v $(check_floorplan) \
	  > $(SLICE_PNR)/reports/check_floorplan_case_netlist.txt 2>&1; \
	  status=$$?; grep -E '^FAIL|check_floorplan' $(SLICE_PNR)/reports/check_floorplan_case_netlist.txt; \
	  test $$status -eq 1 && grep -q '^FAIL utilization: 25\.[0-9]% at the start' $(SLICE_PNR)/reports/check_floorplan_case_netlist.txt \
	  && test $$(grep -c '^FAIL' $(SLICE_PNR)/reports/check_floorplan_case_netlist.txt) -eq 1

# Clock tree, routing and hand-off views of the routed slice. The tree and
# repair stages time SS and FF in one session. Each view corner is written
# from a session of its own.
SLICE_CORNERS = SS FF
SLICE_ROUTED_VIEWS = $(BUILD)/gba_slice/routed_views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_SRAM_LIB = $(BUILD)/kit/fakeregfile_128x64.lib

.PHONY: cts-gba_slice route-gba_slice final-gba_slice gds-gba_slice routed-views-gba_slice check-sram-clock-case-gba_slice \
  picture-routed-gba_slice

cts-gba_slice: $(SLICE_PNR)/4_cts.odb
	@cat $(SLICE_PNR)/reports/4_cts_summary.txt
route-gba_slice: $(SLICE_PNR)/5_route.odb
	@cat $(SLICE_PNR)/reports/5_1_global_route_summary.txt
final-gba_slice: $(SLICE_PNR)/6_final.odb $(SLICE_SRAM_LIB)
	@cat $(SLICE_PNR)/reports/6_final_summary.txt
gds-gba_slice: $(SLICE_PNR)/gba_slice.gds
routed-views-gba_slice: $(SLICE_ROUTED_VIEWS)/gba_slice.lef
picture-routed-gba_slice: $(SLICE_PNR)/gba_slice_routed.png

# SRAM timing without the kit's placeholder power, for sign-off, which adds
# the specification's SRAM power instead
$(SLICE_SRAM_LIB): flow/common/sram_lib.py
	@mkdir -p $(@D)
	python3 flow/common/sram_lib.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

$(SLICE_PNR)/4_cts.odb: $(SLICE_PNR)/3_place.odb \
  $(call digest,gba_slice-cts,flow/slice/cts.tcl flow/common/scan_stitch.tcl flow/slice/timing_reports.tcl flow/common/kit.tcl flow/common/liberty.tcl $(SLICE_SETTINGS) tools/pnr.mk flow/common/port_budgets.tcl tools/timer.tcl)
	$(call slice_stage,flow/slice/cts.tcl,$<,$(SLICE_PNR),4_cts,CORNERS="$(SLICE_CORNERS)")

# global route, repair, fillers and detailed route
$(SLICE_PNR)/5_route.odb: $(SLICE_PNR)/4_cts.odb $(call digest,gba_slice-route,flow/slice/route.tcl tools/pnr.mk flow/common/extract.tcl)
	$(call slice_stage,flow/slice/route.tcl,$<,$(SLICE_PNR),5_route,CORNERS="$(SLICE_CORNERS)")

# power recovery at SS on the routed wires and sign-off's parasitics
$(SLICE_PNR)/5_2_recover.odb: $(SLICE_PNR)/5_route.odb \
  $(call digest,gba_slice-recover,flow/common/recover.tcl flow/common/recovery.tcl flow/common/open.tcl flow/common/port_budgets.tcl $(SLICE_SETTINGS) tools/pnr.mk flow/common/extract.tcl)
	$(call slice_stage,flow/common/recover.tcl,$<,$(SLICE_PNR),5_2_recover,CORNER=SS STAGE_SPEF=$(SLICE_PNR)/5_route.spef)

# hold repair at FF on the recovered wires, keeping setup at SS
$(SLICE_PNR)/5_3_eco.odb: $(SLICE_PNR)/5_2_recover.odb $(call digest,gba_slice-eco,flow/slice/eco.tcl tools/pnr.mk flow/common/hold_ends.tcl flow/common/open.tcl flow/common/port_budgets.tcl $(SLICE_SETTINGS))
	$(call slice_stage,flow/slice/eco.tcl,$<,$(SLICE_PNR),5_3_eco,CORNERS="$(SLICE_CORNERS)" STAGE_SPEF=$(SLICE_PNR)/5_2_recover.spef)

# DEF, netlist, SPEF and the routed timing
$(SLICE_PNR)/6_final.odb: $(SLICE_PNR)/5_3_eco.odb $(call digest,gba_slice-final,flow/slice/final.tcl flow/common/extract.tcl)
	$(call slice_stage,flow/slice/final.tcl,$<,$(SLICE_PNR),6_final,CORNERS="$(SLICE_CORNERS)")

$(SLICE_PNR)/gba_slice.gds: $(SLICE_PNR)/6_final.odb flow/common/gds.py
	$(KLAYOUT_PYTHON) flow/common/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_PNR)/6_final.def gba_slice $@ \
	  --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) --empty 'fakeregfile_.*' \
	  > $(SLICE_PNR)/logs/7_gds.log 2>&1 || { tail -20 $(SLICE_PNR)/logs/7_gds.log; exit 1; }
	@tail -2 $(SLICE_PNR)/logs/7_gds.log

SLICE_FRAME = $(SLICE_ROUTED_VIEWS)/gba_slice_frame_func_SS.tsv
SLICE_FRAME_FF = $(SLICE_ROUTED_VIEWS)/gba_slice_frame_func_FF.tsv
$(SLICE_FRAME) $(SLICE_FRAME_FF): $(SLICE_ROUTED_VIEWS)/gba_slice.lef ;

frame_env = STAGE_SPEF=$(SLICE_PNR)/gba_slice.spef
routed_model_env = SDC_FILE=$(SLICE_ROUTED_VIEWS)/gba_slice_views.sdc SPEF_FILE=$(SLICE_PNR)/gba_slice.spef

# The abstract and the filtered SDC come from the placed views' script on the
# routed database. Its slow model, from estimated wires, is then replaced by
# one from the extracted parasitics like the other two.
$(SLICE_ROUTED_VIEWS)/gba_slice.lef: $(SLICE_PNR)/6_final.odb $(SLICE_PNR)/gba_slice.gds \
  $(call digest,gba_slice-routed-views,flow/common/views.tcl flow/slice/routed_model.tcl flow/slice/frame.tcl flow/common/kit.tcl flow/common/liberty.tcl)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_ROUTED_VIEWS),8_views)
	$(call slice_stage,flow/slice/routed_model.tcl,$<,$(SLICE_ROUTED_VIEWS),8_model_ss,$(routed_model_env) CORNER=SS)
	$(call slice_stage,flow/slice/routed_model.tcl,$<,$(SLICE_ROUTED_VIEWS),8_model_tt,$(routed_model_env) CORNER=TT)
	$(call slice_stage,flow/slice/routed_model.tcl,$<,$(SLICE_ROUTED_VIEWS),8_model_ff,$(routed_model_env) CORNER=FF)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_func_SS,$(frame_env) FRAME_MODE=func CORNER=SS)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_func_TT,$(frame_env) FRAME_MODE=func CORNER=TT)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_func_FF,$(frame_env) FRAME_MODE=func CORNER=FF)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_shift_SS,$(frame_env) FRAME_MODE=shift CORNER=SS)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_shift_TT,$(frame_env) FRAME_MODE=shift CORNER=TT)
	$(call slice_stage,flow/slice/frame.tcl,$<,$(SLICE_ROUTED_VIEWS),8_frame_shift_FF,$(frame_env) FRAME_MODE=shift CORNER=FF)
	cp $(SLICE_PNR)/gba_slice_final.v $(SLICE_ROUTED_VIEWS)/gba_slice.v
	cp $(SLICE_PNR)/gba_slice.spef $(SLICE_PNR)/gba_slice.gds $(SLICE_ROUTED_VIEWS)/
	cp $(SLICE_SDC) $(SLICE_ROUTED_VIEWS)/gba_slice.sdc

$(foreach corner,TT FF,$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib): $(SLICE_ROUTED_VIEWS)/gba_slice.lef

$(SLICE_PNR)/gba_slice_routed.png: $(SLICE_PNR)/6_final.odb flow/slice/picture.py
	$(KLAYOUT_PYTHON) flow/slice/picture.py $(SLICE_PNR)/6_final.def $@ 800 $(SLICE_LEFS) \
	  > $(SLICE_PNR)/logs/8_picture.log 2>&1 || { tail -20 $(SLICE_PNR)/logs/8_picture.log; exit 1; }

# The tree stage must stop when the SRAM clocks come from the leaves, where
# their inputs miss hold before repair.
SLICE_CASES = $(BUILD)/gba_slice/cases
check-sram-clock-case-gba_slice: $(SLICE_PNR)/3_place.odb
	@mkdir -p $(SLICE_CASES)/sram_clock
	$(slice_env) FLOW_SETTINGS=tests/cases/slice_sram_clock_late.tcl CORNERS="$(SLICE_CORNERS)" \
	  STAGE_INPUT=$< RESULTS=$(SLICE_CASES)/sram_clock REPORTS=$(SLICE_CASES)/sram_clock \
	  $(PNR_RUN) flow/slice/cts.tcl > $(SLICE_CASES)/sram_clock/4_cts.log 2>&1; \
	  status=$$?; grep 'misses hold' $(SLICE_CASES)/sram_clock/4_cts.log; \
	  test $$status -ne 0 && grep -q 'SRAM input .* misses hold by' $(SLICE_CASES)/sram_clock/4_cts.log
