# A stage depends on the digest of its own scripts and on the previous
# stage's database, whose date moves only when that stage ran again.

SLICE_NETLIST ?= $(BUILD)/gba_slice/synth/gba_slice.v
SLICE_SDC = constraints/gba_slice.sdc
SLICE_SETTINGS = flow/slice/settings.tcl
SLICE_PNR = $(BUILD)/gba_slice/pnr
SLICE_VIEWS = $(BUILD)/gba_slice/views
OPENROAD ?= openroad

SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) tools/pnr.mk \
  flow/common/open.tcl flow/common/kit.tcl \
  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/taps.tcl flow/slice/grid.tcl

slice_env = DESIGN=gba_slice FLOW_SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) REPORTS=$(SLICE_PNR)/reports

# $(1) stage script, $(2) input, $(3) results folder, $(4) log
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
picture-gba_slice: $(SLICE_PNR)/gba_slice_placed.png

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_NETLIST) $(call digest,gba_slice-floorplan,$(SLICE_FLOORPLAN_INPUTS))
	$(call slice_stage,flow/slice/floorplan.tcl,$(SLICE_NETLIST),$(SLICE_PNR),1_floorplan)

$(SLICE_PNR)/2_scan.odb: $(SLICE_PNR)/1_floorplan.odb $(call digest,gba_slice-scan,flow/common/scan_swap.tcl)
	$(call slice_stage,flow/common/scan_swap.tcl,$<,$(SLICE_PNR),2_scan)

# also the DEF, the netlist with scan for equivalence, and the reports
$(SLICE_PNR)/3_place.odb: $(SLICE_PNR)/2_scan.odb \
  $(call digest,gba_slice-place,flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl)
	$(call slice_stage,flow/common/place.tcl,$<,$(SLICE_PNR),3_place)

# LEF abstract and slow-corner Liberty model for the top, then the typical
# and fast models, each corner in a session of its own
$(SLICE_VIEWS)/gba_slice.lef: $(SLICE_PNR)/3_place.odb $(call digest,gba_slice-views,flow/common/views.tcl flow/common/kit.tcl)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views_tt,CORNER=TT)
	$(call slice_stage,flow/common/views.tcl,$<,$(SLICE_VIEWS),4_views_ff,CORNER=FF)

$(SLICE_PNR)/gba_slice_placed.png: $(SLICE_PNR)/3_place.odb $(call digest,gba_slice-picture,flow/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_PNR)/3_place.def PICTURE=$@ PICTURE_WIDTH=800 \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_PNR)/logs/5_picture.log 2>&1 \
	  || { tail -20 $(SLICE_PNR)/logs/5_picture.log; exit 1; }

# the placed slice against the floorplan and scan targets
check_floorplan = CHECK_DEF=$(SLICE_PNR)/3_place.def CHECK_LIMITS=signoff/gba_slice.limits.toml \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-gba_slice: $(SLICE_PNR)/3_place.odb
	CHECK_SETTINGS=$(SLICE_SETTINGS) $(check_floorplan) > $(SLICE_PNR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(SLICE_PNR)/reports/check_floorplan.txt; exit $$status

# the check must fail on settings that put the link on the wrong edge
check-floorplan-case-gba_slice: $(SLICE_PNR)/3_place.odb
	CHECK_SETTINGS=tests/cases/slice_pin_side_swapped.tcl $(check_floorplan) > $(SLICE_PNR)/reports/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -E '^FAIL|check_floorplan' $(SLICE_PNR)/reports/check_floorplan_case.txt; \
	  test $$status -eq 1 && grep -q '^FAIL pins' $(SLICE_PNR)/reports/check_floorplan_case.txt
