SYNTH = gatesyn
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# slow corner, RVT first so that flops and clock buffers default to it, no SLVT;
# the SRAM last, since the first library sets the units (ps, fF)
SYNTH_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(wildcard $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib)

.PHONY: synth-gba_slice synth-gba_cluster equiv-gba_slice equiv-gba_cluster

# $(1) level, $(2) sources, $(3) more libraries
define synth_recipe
@test "$(words $(SYNTH_LIBS))" = 11 || { echo "synthesis: expected 11 libraries in $(ASAP7_LIB_DIR)"; exit 1; }
@mkdir -p $(@D)
@echo "synthesis $(1), log in $(@D)/synth.log"
@SYNTH_LIBS="$(strip $(SYNTH_LIBS) $(3))" $(SYNTH) tools/synth.tcl $(1) $(@D) $(THREADS) $(2) > $(@D)/synth.log 2>&1 \
  || { tail -40 $(@D)/synth.log; exit 1; }
@grep -h 'SDC-0\|FLOW-04[012]' $(@D)/synth.log || true
@cat $(@D)/counts.txt
endef

synth-gba_slice: $(BUILD)/gba_slice/synth/gba_slice.v
synth-gba_cluster: $(BUILD)/gba_cluster/synth/gba_cluster.v

$(BUILD)/gba_slice/synth/gba_slice.v: $(call digest,synth-gba_slice,$(RTL_SLICE) constraints/gba_slice.sdc tools/synth.tcl tools/synth.mk)
	$(call synth_recipe,gba_slice,$(RTL_SLICE))

# The slice's slow timing model from its placed views gives the slice pins their
# times; CI and the full flow read the same one, so both build the same netlist.
SYNTH_SLICE_LIB ?= $(BUILD)/gba_slice/views/gba_slice_SS.lib

$(BUILD)/gba_cluster/synth/gba_cluster.v: $(SYNTH_SLICE_LIB) $(call digest,synth-gba_cluster,$(RTL_CLUSTER) constraints/gba_cluster.sdc tools/synth.tcl tools/synth.mk $(SYNTH_SLICE_LIB))
	$(call synth_recipe,gba_cluster,$(RTL_CLUSTER),$(SYNTH_SLICE_LIB))

# make equiv-gba_slice [EQUIV_NETLIST=netlist]; without a netlist, the synthesized one
EQUIV_NETLIST ?=
EQUIV_BUDGET_S ?= 1800
EQUIV_ENV = SYNTH_LIBS="$(SYNTH_LIBS)" THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

equiv-gba_slice: $(if $(EQUIV_NETLIST),,synth-gba_slice)
	@$(EQUIV_ENV) tools/eqcheck/run.sh $(BUILD) gba_slice $(or $(EQUIV_NETLIST),$(BUILD)/gba_slice/synth/gba_slice.v) $(RTL_SLICE)

equiv-gba_cluster: $(if $(EQUIV_NETLIST),,synth-gba_cluster)
	@$(EQUIV_ENV) tools/eqcheck/run.sh $(BUILD) gba_cluster $(or $(EQUIV_NETLIST),$(BUILD)/gba_cluster/synth/gba_cluster.v) $(RTL_CLUSTER)

# the ECO'd top (or EQUIV_NETLIST) against the patched RTL
equiv-gba_cluster_eco: eco-sources $(if $(EQUIV_NETLIST),,$(BUILD)/gba_cluster_eco/pnr/gba_cluster_final.v)
	@$(EQUIV_ENV) tools/eqcheck/run.sh $(BUILD) gba_cluster_eco $(or $(EQUIV_NETLIST),$(BUILD)/gba_cluster_eco/pnr/gba_cluster_final.v) $(RTL_CLUSTER_ECO)
