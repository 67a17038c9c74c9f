# The functional change to the routed top (release 1.9). The frozen design's
# RTL and benches stay as they are: the change and its tests are patches in
# eco/, applied to copies under $(BUILD)/eco. A patch that does not apply
# exactly stops make.
ECO = $(BUILD)/eco
ECO_PATCHED = rtl/gba_regs.sv tb/gba_cluster_tb.sv tb/gba_reset_x_tb.sv
ECO_SOURCES = $(addprefix $(ECO)/,$(ECO_PATCHED))

define eco_patch_rule
$(ECO)/$(1): $(1) eco/$(basename $(notdir $(1))).patch
	@mkdir -p $$(@D)
	@patch --quiet --fuzz=0 --reject-file=- -o - $(1) eco/$(basename $(notdir $(1))).patch > $$@.new \
	  || { rm -f $$@.new; echo "eco/$(basename $(notdir $(1))).patch does not apply to $(1)"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach file,$(ECO_PATCHED),$(eval $(call eco_patch_rule,$(file))))

RTL_CLUSTER_ECO = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/gba_cluster_eco.json'))['files']))")

.PHONY: eco-sources function-gba_cluster_eco
eco-sources: $(ECO_SOURCES)

function-gba_cluster_eco: eco-sources
	$(SIGNOFF) run signoff/gba_cluster_eco.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/gba_cluster_eco.function

# The ECO on release 1.8's routed top, timed on its sign-off parasitics at
# SS and FF, then the final stage and the GDS as in the base flow. The final
# stage reads the router's markers from the ECO's 5_3_eco_drc.rpt.
ECO_PNR = $(BUILD)/gba_cluster_eco/pnr

eco_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) SDC_FILE=$(CLUSTER_SDC) \
  REPORTS=$(ECO_PNR)/reports SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib

.PHONY: eco-gba_cluster final-gba_cluster_eco gds-gba_cluster_eco
eco-gba_cluster: $(ECO_PNR)/5_4_functional_eco.odb
	@cat $(ECO_PNR)/reports/5_4_functional_eco.txt
final-gba_cluster_eco: $(ECO_PNR)/6_final.odb
gds-gba_cluster_eco: $(ECO_PNR)/gba_cluster.gds

$(ECO_PNR)/5_4_functional_eco.odb: $(CLUSTER_PNR)/6_final.odb $(CLUSTER_PNR)/gba_cluster.spef \
  $(call digest,gba_cluster_eco-change,flow/cluster/functional_eco.tcl flow/cluster/eco_query.tcl flow/cluster/channels.tcl \
    flow/common/open.tcl tools/pnr.mk $(CLUSTER_SETTINGS))
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	$(eco_env) CORNERS="SS FF" STAGE_SPEF=$(CLUSTER_PNR)/gba_cluster.spef STAGE_INPUT=$< RESULTS=$(ECO_PNR) \
	  $(PNR_RUN) flow/cluster/functional_eco.tcl > $(ECO_PNR)/logs/5_4_functional_eco.log 2>&1 \
	  || { tail -30 $(ECO_PNR)/logs/5_4_functional_eco.log; exit 1; }

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/5_4_functional_eco.odb $(call digest,gba_cluster_eco-final,flow/cluster/final.tcl flow/common/extract.tcl)
	$(eco_env) CORNERS="$(CLUSTER_CORNERS)" STAGE_INPUT=$< RESULTS=$(ECO_PNR) \
	  $(PNR_RUN) flow/cluster/final.tcl > $(ECO_PNR)/logs/6_final.log 2>&1 \
	  || { tail -30 $(ECO_PNR)/logs/6_final.log; exit 1; }

$(ECO_PNR)/gba_cluster_final.v $(ECO_PNR)/gba_cluster.spef $(ECO_PNR)/6_final.def: $(ECO_PNR)/6_final.odb

$(ECO_PNR)/gba_cluster.gds: $(ECO_PNR)/6_final.odb $(SLICE_GDS) flow/common/gds.py
	$(KLAYOUT_PYTHON) flow/common/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_PNR)/6_final.def gba_cluster $@ \
	  --lef $(CLUSTER_LEFS) --gds $(CLUSTER_CELL_GDS) $(SLICE_GDS) --empty 'fakeregfile_.*' \
	  > $(ECO_PNR)/logs/7_gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/7_gds.log; exit 1; }
	@tail -2 $(ECO_PNR)/logs/7_gds.log

# the patched RTL through the project's synthesis, for sign-off's equivalence
.PHONY: synth-gba_cluster_eco
synth-gba_cluster_eco: $(BUILD)/gba_cluster_eco/synth/gba_cluster.v

$(BUILD)/gba_cluster_eco/synth/gba_cluster.v: $(ECO_SOURCES) $(SYNTH_SLICE_LIB) \
  $(call digest,synth-gba_cluster_eco,$(filter-out $(BUILD)/%,$(RTL_CLUSTER_ECO)) eco/gba_regs.patch constraints/gba_cluster.sdc tools/synth.tcl tools/synth.mk $(SYNTH_SLICE_LIB))
	$(call synth_recipe,gba_cluster,$(RTL_CLUSTER_ECO),$(SYNTH_SLICE_LIB))
