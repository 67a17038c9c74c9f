AGREE_OUT = $(CHECKS)/agreement
AGREE_SIGNOFF ?= $(SIGNOFF_RUNS)
agree_pnr = if [ $(1) = gba_cluster ]; then echo $(SHIP_PNR); else echo $(BUILD)/$(1)/pnr; fi
agree_run = if [ $(1) = gba_cluster ]; then echo $(AGREE_SIGNOFF)/$(notdir $(SHIP_RUN)); else echo $(AGREE_SIGNOFF)/$(1); fi
AGREE_SESSIONS = func:SS func:FF func:TT shift:SS shift:FF
AGREE_LIMIT = 2

# listed gaps: the router's timer reads an SRAM clock pin's load lighter (R21),
# the two timers may count port budgets from different near-tie registers
# (R22), and in the slice only, the router's timer reads a loaded RVT full
# adder's SN slew slower, so some registers read less slack in the flow (R25)
AGREE_ALLOW = --allow "SRAM pins=3" --port-allow 5
AGREE_SLICE_ALLOW = --pessimistic-allow registers=14

.PHONY: check-timing-agreement check-timing-agreement-case check-timing-agreement-case-duplicate

# $(1) level, $(2) mode, $(3) corner, $(4) SPEF, $(5) tag, $(6) more settings
agreement_session = AGREE_LEVEL=$(1) AGREE_MODE=$(2) AGREE_CORNER=$(3) AGREE_DB=$$($(call agree_pnr,$(1)))/6_final.odb \
  AGREE_SPEF=$(4) AGREE_SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_@CORNER@.lib AGREE_OUT=$(AGREE_OUT) AGREE_TAG=$(5) \
  $(6) $(PNR_RUN) scripts/timing_agreement.tcl > $(AGREE_OUT)/$(5).log 2>&1 \
  || { tail -5 $(AGREE_OUT)/$(5).log; exit 1; }

# $(1) level, $(2) mode, $(3) corner, $(4) more options
agreement_verdict = python3 scripts/timing_agreement.py --level $(1) --flow $(AGREE_OUT)/$(1)_$(2)_$(3)_flow \
  --session $(AGREE_OUT)/$(1)_$(2)_$(3)_signoff --signoff $$($(call agree_run,$(1)))/timing/$(2)/$(3)/sta.tsv \
  --limit $(AGREE_LIMIT) $(AGREE_ALLOW) $(4)

# both sides in every mode and corner that sign-off times
check-timing-agreement: scripts/timing_agreement.tcl scripts/timing_agreement.py flow/common/port_budgets.tcl
	@mkdir -p $(AGREE_OUT)
	@for level in gba_slice gba_cluster; do for session in $(AGREE_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  pnr=$$($(call agree_pnr,$$level)); run=$$($(call agree_run,$$level)); \
	  $(call agreement_session,$$level,$$mode,$$corner,$$pnr/$$level.spef,$${level}_$${mode}_$${corner}_flow); \
	  $(call agreement_session,$$level,$$mode,$$corner,$$run/parasitics/$$corner.spef,$${level}_$${mode}_$${corner}_signoff); \
	done; done
	@status=0; for level in gba_slice gba_cluster; do for session in $(AGREE_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; options=; \
	  if [ $$level = gba_slice ]; then options="$(AGREE_SLICE_ALLOW)"; fi; \
	  if [ $$session = func:FF ]; then options="$$options --repaired $(BUILD)/$$level/pnr/reports/5_3_eco_repaired.tsv"; fi; \
	  echo "== $$level, $$mode at $$corner"; \
	  $(call agreement_verdict,$${level},$${mode},$${corner},$$options) || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS timing_agreement"; else echo "FAIL timing_agreement"; fi; exit $$status

# the check must fail when the flow's session reads one clock net heavier
check-timing-agreement-case: scripts/timing_agreement.tcl scripts/timing_agreement.py tests/cases/agreement_clock_load.tcl
	@mkdir -p $(AGREE_OUT)
	@$(call agreement_session,gba_slice,func,FF,$(BUILD)/gba_slice/pnr/gba_slice.spef,gba_slice_func_FF_case,AGREE_CASE=tests/cases/agreement_clock_load.tcl)
	@$(call agreement_session,gba_slice,func,FF,$(AGREE_SIGNOFF)/gba_slice/parasitics/FF.spef,gba_slice_func_FF_signoff)
	@python3 scripts/timing_agreement.py --level gba_slice --flow $(AGREE_OUT)/gba_slice_func_FF_case \
	  --session $(AGREE_OUT)/gba_slice_func_FF_signoff --signoff $(AGREE_SIGNOFF)/gba_slice/timing/func/FF/sta.tsv \
	  --side min --limit $(AGREE_LIMIT) $(AGREE_ALLOW) $(AGREE_SLICE_ALLOW) > $(AGREE_OUT)/case.txt 2>&1; status=$$?; \
	  tail -3 $(AGREE_OUT)/case.txt; test $$status -ne 0 && grep -q "over the limit" $(AGREE_OUT)/case.txt

# the check must fail when the first of an end's two setup rows, the worse,
# reads 5 ps less slack; reads the top's func SS session
check-timing-agreement-case-duplicate: scripts/timing_agreement.py tests/cases/agreement_duplicate.py
	@python3 tests/cases/agreement_duplicate.py $(AGREE_OUT)/gba_cluster_func_SS_flow $(AGREE_OUT)/gba_cluster_func_SS_duplicate
	@$(call agreement_verdict,gba_cluster,func,SS,--flow $(AGREE_OUT)/gba_cluster_func_SS_duplicate) \
	  > $(AGREE_OUT)/case_duplicate.txt 2>&1; status=$$?; \
	  tail -2 $(AGREE_OUT)/case_duplicate.txt; test $$status -ne 0 && grep -q "over the limit" $(AGREE_OUT)/case_duplicate.txt
