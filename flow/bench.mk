# The benches that sign off the top. tb/gba_cluster_tb.sv and
# tb/gba_reset_x_tb.sv are held at release 1.9's text, and each change to
# them since is a patch in tb/patches/, applied here to a copy under
# $(BENCH). A patch that does not apply exactly stops make.
BENCH = $(BUILD)/bench
BENCH_PATCHED = tb/gba_cluster_tb.sv tb/gba_reset_x_tb.sv
BENCH_SOURCES = $(addprefix $(BENCH)/,$(BENCH_PATCHED))

define bench_patch_rule
$(BENCH)/$(1): $(1) tb/patches/$(notdir $(basename $(1))).patch
	@mkdir -p $$(@D)
	@patch --quiet --fuzz=0 --reject-file=- -o - $(1) tb/patches/$(notdir $(basename $(1))).patch > $$@.new \
	  || { rm -f $$@.new; echo "tb/patches/$(notdir $(basename $(1))).patch does not apply to $(1)"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach file,$(BENCH_PATCHED),$(eval $(call bench_patch_rule,$(file))))

.PHONY: bench-sources
bench-sources: $(BENCH_SOURCES)
