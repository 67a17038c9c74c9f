# The flow's routed timing against sign-off's
# Each level is timed as its routed stages time it (their timer settings and
# output budgets, on the flow's SPEF) and on sign-off's parasitics, at SS for
# setup and FF for hold, and every endpoint is set beside sign-off's own table
# of the runs in AGREE_SIGNOFF. Every class of path, and every slice clk pin,
# must agree within AGREE_LIMIT ps but the SRAM pins, whose gap comes from the
# timer's effective load (R21), and paths from or to a port, whose budgets the
# two timers may count from different registers (R22), and the slice's
# registers where the flow reads less slack than sign-off, whose gap comes
# from the SN slew of a loaded RVT full adder (R25); all are listed. The
# FF run also gives the largest loss of an end that the routed hold pass
# repaired.
AGREE_OUT = $(CHECKS)/agreement
AGREE_SIGNOFF ?= $(BUILD)/signoff
AGREE_LIMIT = 2
AGREE_ALLOW = --allow "SRAM pins=3" --port-allow 5 --pessimistic-allow "registers=14"

.PHONY: check-timing-agreement check-timing-agreement-case

# $(1) level, $(2) corner, $(3) SPEF, $(4) tag, $(5) more settings
agreement_session = AGREE_LEVEL=$(1) AGREE_CORNER=$(2) AGREE_DB=$(BUILD)/$(1)/pnr/6_final.odb AGREE_SPEF=$(3) \
  AGREE_SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_@CORNER@.lib AGREE_OUT=$(AGREE_OUT) AGREE_TAG=$(4) AGREE_AS_FLOW=1 $(5) \
  $(PNR_RUN) scripts/timing_agreement.tcl > $(AGREE_OUT)/$(4).log 2>&1 || { tail -5 $(AGREE_OUT)/$(4).log; exit 1; }

# $(1) level, $(2) corner, $(3) side, $(4) more options
agreement_verdict = python3 scripts/timing_agreement.py --level $(1) --flow $(AGREE_OUT)/$(1)_$(2)_flow \
  --session $(AGREE_OUT)/$(1)_$(2)_signoff --signoff $(AGREE_SIGNOFF)/$(1)/timing/func/$(2)/sta.tsv \
  --side $(3) --limit $(AGREE_LIMIT) $(AGREE_ALLOW) $(4)

check-timing-agreement: scripts/timing_agreement.tcl scripts/timing_agreement.py flow/common/port_budgets.tcl
	@mkdir -p $(AGREE_OUT)
	@for level in gba_slice gba_cluster; do for corner in SS FF; do \
	  $(call agreement_session,$${level},$${corner},$(BUILD)/$$level/pnr/$$level.spef,$${level}_$${corner}_flow); \
	  $(call agreement_session,$${level},$${corner},$(AGREE_SIGNOFF)/$$level/parasitics/$$corner.spef,$${level}_$${corner}_signoff); \
	done; done
	@status=0; for level in gba_slice gba_cluster; do \
	  echo "== $$level, setup at SS"; $(call agreement_verdict,$${level},SS,max,) || status=1; \
	  echo "== $$level, hold at FF"; \
	  $(call agreement_verdict,$${level},FF,min,--repaired $(BUILD)/$$level/pnr/reports/5_3_eco_repaired.tsv) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS timing_agreement"; else echo "FAIL timing_agreement"; fi; exit $$status

# the check must fail when the flow's session reads one clock net heavier
check-timing-agreement-case: scripts/timing_agreement.tcl scripts/timing_agreement.py tests/cases/agreement_clock_load.tcl
	@mkdir -p $(AGREE_OUT)
	@$(call agreement_session,gba_slice,FF,$(BUILD)/gba_slice/pnr/gba_slice.spef,gba_slice_FF_case,AGREE_CASE=tests/cases/agreement_clock_load.tcl)
	@$(call agreement_session,gba_slice,FF,$(AGREE_SIGNOFF)/gba_slice/parasitics/FF.spef,gba_slice_FF_signoff)
	@python3 scripts/timing_agreement.py --level gba_slice --flow $(AGREE_OUT)/gba_slice_FF_case \
	  --session $(AGREE_OUT)/gba_slice_FF_signoff --signoff $(AGREE_SIGNOFF)/gba_slice/timing/func/FF/sta.tsv \
	  --side min --limit $(AGREE_LIMIT) $(AGREE_ALLOW) > $(AGREE_OUT)/case.txt 2>&1; status=$$?; \
	  tail -3 $(AGREE_OUT)/case.txt; test $$status -ne 0 && grep -q "over the limit" $(AGREE_OUT)/case.txt
