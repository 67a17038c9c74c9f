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
