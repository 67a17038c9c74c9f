CLUSTER_VIEWS = $(BUILD)/gba_cluster/routed_views
CLUSTER_READ = $(CLUSTER_VIEWS)/read
CLUSTER_COMPARE = $(CLUSTER_VIEWS)/compare
CLUSTER_VIEW_SDC = $(CLUSTER_VIEWS)/gba_cluster_views.sdc
CLUSTER_MODES = func shift
CLUSTER_MODELS = $(foreach mode,$(CLUSTER_MODES),$(foreach corner,$(CLUSTER_CORNERS),gba_cluster_$(mode)_$(corner)))
# the SDC's load on every output, at which the models are compared
PORT_LOAD_FF = 10

.PHONY: routed-views-gba_cluster check-model-gba_cluster check-model-case-gba_cluster handoff

routed-views-gba_cluster: $(CLUSTER_VIEWS)/gba_cluster.lef
check-model-gba_cluster: $(CLUSTER_VIEWS)/model_vs_routed.txt
	@cat $<

cluster_view_env = DESIGN=gba_cluster FLOW_SETTINGS=$(CLUSTER_SETTINGS) REPORTS=$(CLUSTER_VIEWS)/reports \
  SLICE_LEF=$(SLICE_ROUTED_VIEWS)/gba_slice.lef STAGE_INPUT=$(SHIP_PNR)/6_final.odb

# A failed step removes the abstract, so that the next call writes every view
# again.
# $(1) script, $(2) log, $(3) corner, $(4) more settings
define cluster_view
@mkdir -p $(SHIP_PNR)/logs
$(cluster_view_env) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_$(3).lib CORNER=$(3) $(4) RESULTS=$(CLUSTER_VIEWS) \
  $(PNR_RUN) $(1) > $(SHIP_PNR)/logs/$(2).log 2>&1 \
  || { tail -30 $(SHIP_PNR)/logs/$(2).log; rm -f $(CLUSTER_VIEWS)/gba_cluster.lef; exit 1; }
endef

# $(1) view, $(2) file, $(3) log, $(4) more settings
define read_view
@mkdir -p $(CLUSTER_READ)
DESIGN=gba_cluster READ_VIEW=$(1) VIEW_FILE=$(2) READ_OUT=$(CLUSTER_READ) $(4) \
  $(OPENROAD) -no_init -no_splash -exit flow/cluster/read_views.tcl > $(CLUSTER_READ)/$(3).log 2>&1 \
  || { tail -5 $(CLUSTER_READ)/$(3).log; echo "FAIL reading $(2) back, log in $(CLUSTER_READ)/$(3).log"; \
    rm -f $(CLUSTER_VIEWS)/gba_cluster.lef; exit 1; }
endef

# $(1) mode
cluster_model_env = SDC_FILE=$(CLUSTER_VIEW_SDC) SPEF_FILE=$(SHIP_PNR)/gba_cluster.spef SIGNOFF_MODE=$(1)

read_netlist_env = SLICE_LEF=$(SLICE_ROUTED_VIEWS)/gba_slice.lef SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib

CLUSTER_VIEW_INPUTS = flow/cluster/abstract.tcl flow/cluster/views_sdc.tcl flow/cluster/routed_model.tcl \
  flow/cluster/read_views.tcl flow/common/open.tcl flow/common/kit.tcl flow/common/liberty.tcl \
  $(CLUSTER_SDC) $(CLUSTER_SETTINGS) $(CLUSTER_BUMPS)

# The abstract, the SDC of each mode, then the models of each mode and corner
# from the routed parasitics. The kit's extraction rules hold one corner, so
# one SPEF serves all three and is given each corner's name. The netlist of
# the final stage already leaves out taps, fillers and decaps.
$(CLUSTER_VIEWS)/gba_cluster.lef: $(SHIP_PNR)/6_final.odb $(SHIP_PNR)/gba_cluster_final.v $(SHIP_PNR)/gba_cluster.spef \
  $(SLICE_ROUTED_VIEWS)/gba_slice.lef $(foreach corner,$(CLUSTER_CORNERS),$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib) \
  $(call digest,gba_cluster-routed-views,$(CLUSTER_VIEW_INPUTS))
	@rm -rf $(CLUSTER_READ) $(CLUSTER_VIEWS)/*.lib && mkdir -p $(CLUSTER_VIEWS) $(SHIP_PNR)/logs
	DESIGN=gba_cluster STAGE_INPUT=$(SHIP_PNR)/6_final.odb RESULTS=$(CLUSTER_VIEWS) \
	  $(PNR_RUN) flow/cluster/abstract.tcl > $(SHIP_PNR)/logs/9_abstract.log 2>&1 \
	  || { tail -30 $(SHIP_PNR)/logs/9_abstract.log; rm -f $(CLUSTER_VIEWS)/gba_cluster.lef; exit 1; }
	$(call cluster_view,flow/cluster/views_sdc.tcl,9_sdc_func,SS,SDC_FILE=$(CLUSTER_SDC) SIGNOFF_MODE=func)
	$(call cluster_view,flow/cluster/views_sdc.tcl,9_sdc_shift,SS,SDC_FILE=$(CLUSTER_SDC) SIGNOFF_MODE=shift)
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_func_ss,SS,$(call cluster_model_env,func))
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_func_tt,TT,$(call cluster_model_env,func))
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_func_ff,FF,$(call cluster_model_env,func))
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_shift_ss,SS,$(call cluster_model_env,shift))
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_shift_tt,TT,$(call cluster_model_env,shift))
	$(call cluster_view,flow/cluster/routed_model.tcl,9_model_shift_ff,FF,$(call cluster_model_env,shift))
	cp $(SHIP_PNR)/gba_cluster_final.v $(CLUSTER_VIEWS)/gba_cluster.v
	for corner in $(CLUSTER_CORNERS); do cp $(SHIP_PNR)/gba_cluster.spef $(CLUSTER_VIEWS)/gba_cluster_$$corner.spef; done
	$(call read_view,lef,$(CLUSTER_VIEWS)/gba_cluster.lef,lef,BUMPS=$(CLUSTER_BUMPS))
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_func_SS.lib,liberty_func_ss)
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_func_TT.lib,liberty_func_tt)
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_func_FF.lib,liberty_func_ff)
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_shift_SS.lib,liberty_shift_ss)
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_shift_TT.lib,liberty_shift_tt)
	$(call read_view,liberty,$(CLUSTER_VIEWS)/gba_cluster_shift_FF.lib,liberty_shift_ff)
	$(call read_view,netlist,$(CLUSTER_VIEWS)/gba_cluster.v,netlist,$(read_netlist_env))
	$(call read_view,sdc,$(CLUSTER_VIEWS)/gba_cluster.v,sdc_func,$(read_netlist_env) SDC_FILE=$(CLUSTER_VIEWS)/gba_cluster_func.sdc)
	$(call read_view,sdc,$(CLUSTER_VIEWS)/gba_cluster.v,sdc_shift,$(read_netlist_env) SDC_FILE=$(CLUSTER_VIEWS)/gba_cluster_shift.sdc)
	@for view in lef $(CLUSTER_MODELS); do \
	  cmp -s $(CLUSTER_READ)/ports_netlist.txt $(CLUSTER_READ)/ports_$$view.txt \
	    || { echo "FAIL the ports of $$view differ from the netlist's ($(CLUSTER_READ))"; rm -f $@; exit 1; }; \
	done
	@echo "views of gba_cluster written and read back, ports alike in abstract, models and netlist"

$(foreach model,$(CLUSTER_MODELS),$(CLUSTER_VIEWS)/$(model).lib $(CLUSTER_VIEWS)/reports/$(model)_conditions.txt) \
  $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/gba_cluster_$(corner).spef) \
  $(foreach mode,func shift,$(CLUSTER_VIEWS)/gba_cluster_$(mode).sdc) $(CLUSTER_VIEWS)/gba_cluster.v: $(CLUSTER_VIEWS)/gba_cluster.lef

# models against the routed top
# $(1) mode, $(2) corner
define port_timing
@mkdir -p $(CLUSTER_COMPARE)
$(cluster_view_env) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_$(2).lib CORNER=$(2) RESULTS=$(CLUSTER_COMPARE) \
  $(call cluster_model_env,$(1)) PORT_LOAD_FF=$(PORT_LOAD_FF) PORT_TIMING=$(CLUSTER_COMPARE)/routed_$(1)_$(2).txt \
  $(PNR_RUN) scripts/port_timing.tcl > $(CLUSTER_COMPARE)/routed_$(1)_$(2).log 2>&1 \
  || { tail -20 $(CLUSTER_COMPARE)/routed_$(1)_$(2).log; exit 1; }
endef

model_vs_routed = python3 scripts/model_vs_routed.py --load-ff $(PORT_LOAD_FF)
# $(1) mode, $(2) corner, $(3) folder of the model, $(4) folder of its conditions
model_compare = --compare $(1) $(2) $(3)/gba_cluster_$(1)_$(2).lib $(4)/gba_cluster_$(1)_$(2)_conditions.txt \
  $(CLUSTER_COMPARE)/routed_$(1)_$(2).txt
CLUSTER_COMPARISONS = $(foreach mode,$(CLUSTER_MODES),$(foreach corner,$(CLUSTER_CORNERS),\
  $(call model_compare,$(mode),$(corner),$(CLUSTER_VIEWS),$(CLUSTER_VIEWS)/reports)))

$(CLUSTER_VIEWS)/model_vs_routed.txt: $(CLUSTER_VIEWS)/gba_cluster.lef scripts/port_timing.tcl scripts/model_vs_routed.py
	@rm -rf $(CLUSTER_COMPARE)
	$(call port_timing,func,SS)
	$(call port_timing,func,TT)
	$(call port_timing,func,FF)
	$(call port_timing,shift,SS)
	$(call port_timing,shift,TT)
	$(call port_timing,shift,FF)
	@$(model_vs_routed) $(CLUSTER_COMPARISONS) > $@.part; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@
	@$(call layout_digest,$@,gba_cluster/6_final.odb=$(SHIP_PNR)/6_final.odb gba_cluster/gba_cluster_SS.spef=$(SHIP_PNR)/gba_cluster.spef \
	  $(foreach corner,$(CLUSTER_CORNERS),gba_slice/gba_slice_$(corner).lib=$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib))

# The comparison must fail on a func model written with the clock left ideal,
# as it would be before the tree, and on a shift model whose clock gates pass
# no rising edge.
CLUSTER_CASES = $(BUILD)/gba_cluster/cases
# $(1) mode, $(2) case, $(3) the fault that the comparison must report
define model_case
@rm -rf $(CLUSTER_CASES)/model_$(1) && mkdir -p $(CLUSTER_CASES)/model_$(1)
@$(cluster_view_env) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib CORNER=SS RESULTS=$(CLUSTER_CASES)/model_$(1) \
  REPORTS=$(CLUSTER_CASES)/model_$(1) $(call cluster_model_env,$(1)) MODEL_CASE=$(2) \
  $(PNR_RUN) flow/cluster/routed_model.tcl > $(CLUSTER_CASES)/model_$(1)/model.log 2>&1 \
  || { tail -20 $(CLUSTER_CASES)/model_$(1)/model.log; exit 1; }
@$(model_vs_routed) $(call model_compare,$(1),SS,$(CLUSTER_CASES)/model_$(1),$(CLUSTER_CASES)/model_$(1)) > $(CLUSTER_CASES)/model_$(1)/verdict.txt; \
  status=$$?; cat $(CLUSTER_CASES)/model_$(1)/verdict.txt; \
  test $$status -ne 0 && grep -q '^fault $(3)' $(CLUSTER_CASES)/model_$(1)/verdict.txt \
  && echo "check-model-gba_cluster fails on $(2) in $(1), as it must" \
  || { echo "FAIL check-model-gba_cluster does not report $(2) in $(1) as it must"; exit 1; }
endef

check-model-case-gba_cluster: $(CLUSTER_VIEWS)/model_vs_routed.txt
	$(call model_case,func,tests/cases/model_clock_ideal.tcl,func SS clock_tree_max clk clk .* off by)
	$(call model_case,shift,tests/cases/model_shift_gates_closed.tcl,shift SS: the model has no clock_to_output_max arc on clk for scan:)

# hand-off SDC of each level, mode and corner, counted from the register
# that sign-off picks in that mode and corner, and the origin's arrivals
HANDOFF_SDC = $(BUILD)/handoff_sdc
SIGNOFF_RUNS ?= $(BUILD)/signoff
ORIGIN_MODES = func shift
origin_report = python3 scripts/budget_origin.py report $(HANDOFF_SDC) --modes $(ORIGIN_MODES) --corners $(CLUSTER_CORNERS)
origin_env_gba_slice = DESIGN=gba_slice STAGE_INPUT=$(SLICE_PNR)/6_final.odb STAGE_SPEF=$(SLICE_PNR)/gba_slice.spef \
  SDC_FILE=$(SLICE_SDC)
origin_env_gba_cluster = DESIGN=gba_cluster STAGE_INPUT=$(SHIP_PNR)/6_final.odb STAGE_SPEF=$(SHIP_PNR)/gba_cluster.spef \
  SDC_FILE=$(CLUSTER_SDC) SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_$$corner.lib

# the top's SDCs read back on the routed netlist, each held to check_setup
origin_read_back = for sdc in $(call handoff_sdcs,gba_cluster); do \
  DESIGN=gba_cluster READ_VIEW=sdc VIEW_FILE=$(CLUSTER_VIEWS)/gba_cluster.v READ_OUT=$(HANDOFF_SDC)/read $(read_netlist_env) \
    SDC_FILE=$$sdc $(OPENROAD) -no_init -no_splash -exit flow/cluster/read_views.tcl > $$sdc.read.log 2>&1 \
    || { tail -5 $$sdc.read.log; echo "FAIL reading $$sdc back, log in $$sdc.read.log"; exit 1; }; \
  done

.PHONY: check-budget-origin check-budget-origin-case
check-budget-origin: $(foreach level,$(LEVELS),$(HANDOFF_SDC)/$(level)_origin.txt)
	@cat $^

$(HANDOFF_SDC)/gba_slice_origin.txt: $(call level_run,gba_slice)/report.json
$(HANDOFF_SDC)/gba_cluster_origin.txt: $(call level_run,gba_cluster)/report.json
$(HANDOFF_SDC)/%_origin.txt: flow/common/handoff_sdc.tcl flow/common/liberty.tcl \
  flow/cluster/read_views.tcl $(CLUSTER_VIEWS)/gba_cluster.v scripts/budget_origin.py $(SLICE_SDC) $(CLUSTER_SDC) $(SLICE_PNR)/6_final.odb $(SHIP_PNR)/6_final.odb
	@mkdir -p $(HANDOFF_SDC); rm -f $@
	@for mode in $(ORIGIN_MODES); do for corner in $(CLUSTER_CORNERS); do \
	  references=$$(python3 scripts/budget_origin.py references $(call level_run,$*)/timing/$$mode/$$corner/effective.sdc) || exit 1; \
	  $(origin_env_$*) SIGNOFF_MODE=$$mode CORNER=$$corner ORIGIN_OUT=$(HANDOFF_SDC) ORIGIN_REFERENCES="$$references" \
	    $(PNR_RUN) flow/common/handoff_sdc.tcl > $(HANDOFF_SDC)/$*_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_SDC)/$*_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@$(if $(filter gba_cluster,$*),$(origin_read_back),true)
	@$(origin_report) --level $* --signoff-run $(call level_run,$*) --signoff-report $(call level_run,$*)/report.json > $@.part; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@
	@$(call layout_digest,$@,$*/6_final.odb=$(if $(filter gba_slice,$*),$(SLICE_PNR),$(SHIP_PNR))/6_final.odb \
	  $*/$*_SS.spef=$(if $(filter gba_slice,$*),$(SLICE_PNR)/gba_slice.spef,$(SHIP_PNR)/gba_cluster.spef) \
	  $(if $(filter gba_cluster,$*),$(foreach corner,$(CLUSTER_CORNERS),gba_slice/gba_slice_$(corner).lib=$(SLICE_ROUTED_VIEWS)/gba_slice_$(corner).lib)) \
	  signoff/$*/report.json=$(call level_run,$*)/report.json)

# The check must fail on an origin whose mean lies 1 ps from sign-off's.
check-budget-origin-case: $(HANDOFF_SDC)/gba_cluster_origin.txt
	@rm -rf $(HANDOFF_SDC)/case && mkdir -p $(HANDOFF_SDC)/case && cp $(HANDOFF_SDC)/gba_cluster_origin_*.tsv $(HANDOFF_SDC)/case/
	@python3 tests/cases/origin_mean_off.py $(HANDOFF_SDC)/case/gba_cluster_origin_func_FF.tsv clk 1.0
	@python3 scripts/budget_origin.py report $(HANDOFF_SDC)/case --modes $(ORIGIN_MODES) --corners $(CLUSTER_CORNERS) \
	  --level gba_cluster --signoff-run $(call level_run,gba_cluster) --signoff-report $(call level_run,gba_cluster)/report.json \
	  > $(HANDOFF_SDC)/case/verdict.txt; status=$$?; grep FAIL $(HANDOFF_SDC)/case/verdict.txt; \
	  test $$status -ne 0 && grep -q '^FAIL budget origin: func FF clk: mean' $(HANDOFF_SDC)/case/verdict.txt \
	  && echo "check-budget-origin fails on tests/cases/origin_mean_off.py, as it must"

# hand-off package
# Reports that only the whole sign-off run writes (make signoff), and those of
# the IR check at 1.25 times full load, are taken as they stand: a missing one
# fails the package with the command that writes it. The sign-off reports
# must also come from the layouts in the package, which the manifest script
# checks against the hashes that each sign-off run recorded. Every other
# report and activity file carries a sidecar that the rule which made it
# wrote (layout_digest below), and the manifest script checks it against the
# package's layout files.
HANDOFF = $(BUILD)/handoff
HANDOFF_MEASURE = $(CHECKS)/targets/routed
HANDOFF_POWER = $(foreach run,idle partial sustained,$(HANDOFF_MEASURE)/power/$(run).txt $(HANDOFF_MEASURE)/power/$(run).rpt)
HANDOFF_ACTIVITY = $(foreach run,idle partial sustained,$(HANDOFF_MEASURE)/activity/$(run).saif)
HANDOFF_SIGNOFF = $(foreach level,$(LEVELS),$(call level_run,$(level))/report.json $(call level_run,$(level))/power/power.log \
  $(call level_run,$(level))/activity/activity.tcl $(foreach rail,VDD VSS,$(call level_run,$(level))/ir/$(rail).log \
  $(call level_run,$(level))/ir/$(rail).voltage.csv))
HANDOFF_IR_125 = $(foreach level,$(LEVELS),$(IR_OUT)/$(level)/ir_125.rpt $(IR_OUT)/$(level)/ir_125.result \
  $(IR_OUT)/$(level)/ir_125.log $(IR_OUT)/$(level)/VDD.voltage.csv $(IR_OUT)/$(level)/VSS.voltage.csv)

# layout digests
# Writes REPORT.layout beside each report: the report's own SHA-256 under its
# file name, then a "sha256 role" line for each layout file that the tool
# read, the role naming the file as the package holds it
# (gba_cluster/gba_cluster_SS.spef), or by level for a database or DEF, which
# the package lacks (gba_cluster/6_final.odb). Call it in the rule that makes
# the report, with the variables that gave the tool its files. It keeps a
# failed status of the command before it, so that a check whose verdict fails
# still ties its reports.
# usage: $(call layout_digest,REPORTS,ROLE=FILE ...)
layout_digest = status=$$?; python3 scripts/layout_digest.py $(1) $(addprefix --read ,$(2)) || status=1; test $$status -eq 0

# layout files that the package lacks, under their roles
HANDOFF_LAYOUT_SOURCES = gba_slice/6_final.odb=$(SLICE_PNR)/6_final.odb gba_slice/6_final.def=$(SLICE_PNR)/6_final.def \
  gba_cluster/6_final.odb=$(SHIP_PNR)/6_final.odb gba_cluster/6_final.def=$(SHIP_PNR)/6_final.def \
  $(foreach level,$(LEVELS),$(call run_layout,$(level)=$(call level_run,$(level)),$(CLUSTER_CORNERS)))

# The power checks make their reports from the routed netlists only once
# routed layouts stand at the start of a make call.
ifeq ($(MEASURE_STAGE),routed)
$(HANDOFF_MEASURE)/power/%.rpt: $(HANDOFF_MEASURE)/power/%.txt
	@test -f $@ || { echo "FAIL handoff: $< was written without $@"; exit 1; }
else
$(HANDOFF_POWER) $(HANDOFF_ACTIVITY):
	@echo "FAIL handoff: no $@; the layouts are not routed yet: run make signoff"; exit 1
endif

$(HANDOFF_SIGNOFF):
	@echo "FAIL handoff: no $@; run make signoff, or signoff run signoff/$(word 1,$(subst /, ,$(patsubst $(SIGNOFF_RUNS)/%,%,$@))).toml"; exit 1

$(HANDOFF_IR_125): $(IR_SLICE_DB) $(IR_CLUSTER_DB)
	@echo "FAIL handoff: $@ is missing or older than the layouts; run make check-ir-125 MEASURE_STAGE=routed, as make signoff does"; exit 1

HANDOFF_IR_CLUSTER = $(foreach name,ir_cluster.rpt ir_cluster.setup ir_slices.setup VDD_drop.png VSS_drop.png \
  VDD.voltage.csv VSS.voltage.csv VDD.sources.csv VSS.sources.csv,$(IR_CLUSTER_OUT)/$(name))

$(HANDOFF_IR_CLUSTER): $(IR_SLICE_DB) $(IR_CLUSTER_DB)
	@echo "FAIL handoff: $@ is missing or older than the layouts; run make check-ir-cluster MEASURE_STAGE=routed, as make signoff does"; exit 1

# Reports tied by their sidecars, each with the command that remakes it. Make
# remakes a report only when it is older than its inputs, so the command
# removes the report first where its target is a file.
# $(1) folder in the package, $(2) reports, $(3) command
handoff_reports = $(foreach report,$(2),--report $(1)/$(notdir $(report)) '$(strip $(3))')
handoff_power_check = check-$(if $(filter partial,$(1)),partial,idle)-power

HANDOFF_REPORTS = $(foreach run,idle partial sustained, \
    $(call handoff_reports,power,$(filter %/$(run).txt %/$(run).rpt,$(HANDOFF_POWER)), \
      rm -f $(HANDOFF_MEASURE)/power/$(run).txt && make $(call handoff_power_check,$(run)) MEASURE_STAGE=routed) \
    $(call handoff_reports,activity,$(filter %/$(run).saif,$(HANDOFF_ACTIVITY)), \
      rm -f $(HANDOFF_MEASURE)/activity/$(run).saif && make $(call handoff_power_check,$(run)) MEASURE_STAGE=routed)) \
  $(foreach level,$(LEVELS),$(call handoff_reports,ir_125/$(level),$(filter $(IR_OUT)/$(level)/%,$(HANDOFF_IR_125)), \
    make check-ir-125 MEASURE_STAGE=routed)) \
  $(call handoff_reports,ir_cluster,$(HANDOFF_IR_CLUSTER),make check-ir-cluster MEASURE_STAGE=routed) \
  $(call handoff_reports,gba_cluster,$(CLUSTER_VIEWS)/model_vs_routed.txt, \
    rm -f $(CLUSTER_VIEWS)/model_vs_routed.txt && make check-model-gba_cluster) \
  $(foreach level,$(LEVELS),$(call handoff_reports,$(level),$(HANDOFF_SDC)/$(level)_origin.txt, \
    rm -f $(HANDOFF_SDC)/$(level)_origin.txt && make check-budget-origin)) \
  $(call handoff_reports,budgets,$(HANDOFF_CENSUS),make check-port-budgets BUDGET_STAGE=signoff) \
  $(call handoff_reports,flat_timing,$(HANDOFF_FLAT),make check-flat-timing FLAT_STAGE=signoff) \
  $(call handoff_reports,cells,$(HANDOFF_CELLS),make check-cell-mix MEASURE_STAGE=routed) \
  $(call handoff_reports,gba_cluster,abstract.txt scan_chains.txt,make handoff) \
  $(call handoff_reports,signoff,worst_paths.txt,make handoff)
HANDOFF_REPORT_FOLDERS = power activity ir_125 ir_cluster budgets flat_timing cells

# $(1) reports, $(2) folder in the package; a sidecar goes where there is one
handoff_copy = cp $(1) $(HANDOFF)/$(2)/ && for report in $(1); do test ! -f $$report.layout || cp $$report.layout $(HANDOFF)/$(2)/; done

# the origin and SDCs of each level, and the reports of the own checks that
# the integration notes cite
HANDOFF_ORIGIN = $(foreach level,$(LEVELS),$(HANDOFF_SDC)/$(level)_origin.txt)
handoff_sdcs = $(foreach mode,$(ORIGIN_MODES),$(foreach corner,$(CLUSTER_CORNERS),$(HANDOFF_SDC)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_CENSUS = $(CHECKS)/budget_census/signoff/census.txt $(CHECKS)/budget_census/signoff/census.tsv
HANDOFF_FLAT = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing/signoff/$(mode)_$(corner).result \
  $(CHECKS)/flat_timing/signoff/$(mode)_$(corner).rpt))
HANDOFF_CELLS = $(foreach level,$(LEVELS),$(CHECKS)/targets/routed/cell_mix/$(level).counts)

$(HANDOFF_CENSUS):
	@echo "FAIL handoff: no $@ or its sidecar; run make check-port-budgets BUDGET_STAGE=signoff, as make signoff does"; exit 1
$(HANDOFF_FLAT):
	@echo "FAIL handoff: no $@ or its sidecar; run make check-flat-timing FLAT_STAGE=signoff, as make signoff does"; exit 1
$(HANDOFF_CELLS):
	@echo "FAIL handoff: no $@ or its sidecar; run make check-cell-mix MEASURE_STAGE=routed, as make signoff does"; exit 1

HANDOFF_DOCS = doc/specification.rst doc/interface.rst doc/integration.rst

HANDOFF_INPUTS = $(SLICE_ROUTED_VIEWS)/gba_slice.lef $(SLICE_PNR)/gba_slice.gds \
  $(CLUSTER_VIEWS)/gba_cluster.lef $(CLUSTER_VIEWS)/model_vs_routed.txt $(SHIP_PNR)/gba_cluster.gds $(CLUSTER_BUMPS) \
  $(HANDOFF_POWER) $(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF) $(HANDOFF_IR_125) $(HANDOFF_IR_CLUSTER) $(HANDOFF_DOCS) \
  $(HANDOFF_ORIGIN) $(HANDOFF_CENSUS) $(HANDOFF_FLAT) $(HANDOFF_CELLS) \
  scripts/handoff_manifest.py scripts/layout_digest.py scripts/abstract_report.py scripts/lef_obstruction.py \
  scripts/signoff_paths.py scripts/scan_chains.py scripts/netlist.py

handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gba_slice $(HANDOFF)/gba_cluster $(HANDOFF)/power $(HANDOFF)/activity $(HANDOFF)/doc $(HANDOFF)/ir_cluster \
	  $(HANDOFF)/budgets $(HANDOFF)/flat_timing $(HANDOFF)/cells \
	  $(foreach level,$(LEVELS),$(HANDOFF)/ir_workload/$(level) $(HANDOFF)/ir_125/$(level) $(HANDOFF)/signoff/$(level))
	cp $(SLICE_PNR)/gba_slice.gds $(SLICE_ROUTED_VIEWS)/gba_slice.lef $(SLICE_ROUTED_VIEWS)/gba_slice.v \
	  $(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib $(SLICE_ROUTED_VIEWS)/gba_slice_TT.lib $(SLICE_ROUTED_VIEWS)/gba_slice_FF.lib \
	  $(call handoff_sdcs,gba_slice) $(HANDOFF)/gba_slice/
	for corner in $(CLUSTER_CORNERS); do cp $(SLICE_ROUTED_VIEWS)/gba_slice.spef $(HANDOFF)/gba_slice/gba_slice_$$corner.spef; done
	cp $(SHIP_PNR)/gba_cluster.gds $(CLUSTER_VIEWS)/gba_cluster.lef $(CLUSTER_VIEWS)/gba_cluster.v \
	  $(foreach model,$(CLUSTER_MODELS),$(CLUSTER_VIEWS)/$(model).lib) \
	  $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/gba_cluster_$(corner).spef) \
	  $(call handoff_sdcs,gba_cluster) $(CLUSTER_VIEWS)/model_vs_routed.txt \
	  $(CLUSTER_BUMPS) $(HANDOFF)/gba_cluster/
	$(foreach level,$(LEVELS),$(call handoff_copy,$(HANDOFF_SDC)/$(level)_origin.txt,$(level)) &&) true
	$(call handoff_copy,$(HANDOFF_CENSUS),budgets)
	$(call handoff_copy,$(HANDOFF_FLAT),flat_timing)
	$(call handoff_copy,$(HANDOFF_CELLS),cells)
	test ! -f $(CLUSTER_VIEWS)/model_vs_routed.txt.layout || cp $(CLUSTER_VIEWS)/model_vs_routed.txt.layout $(HANDOFF)/gba_cluster/
	$(call handoff_copy,$(HANDOFF_POWER),power)
	$(call handoff_copy,$(HANDOFF_ACTIVITY),activity)
	cp $(HANDOFF_DOCS) $(HANDOFF)/doc/
	$(call handoff_copy,$(HANDOFF_IR_CLUSTER),ir_cluster)
	$(foreach level,$(LEVELS),cp $(call level_run,$(level))/ir/*.log $(call level_run,$(level))/ir/*.voltage.csv \
	  $(call level_run,$(level))/activity/activity.tcl $(HANDOFF)/ir_workload/$(level)/ && \
	  cp $(call level_run,$(level))/report.json $(call level_run,$(level))/power/power.log $(HANDOFF)/signoff/$(level)/ && \
	  $(call handoff_copy,$(filter $(IR_OUT)/$(level)/%,$(HANDOFF_IR_125)),ir_125/$(level)) &&) true
	python3 scripts/abstract_report.py $(HANDOFF) --output $(HANDOFF)/gba_cluster/abstract.txt
	@$(call layout_digest,$(HANDOFF)/gba_cluster/abstract.txt,$(foreach file,gba_cluster/gba_cluster.lef gba_cluster/bumps.csv \
	  gba_slice/gba_slice.lef,$(file)=$(HANDOFF)/$(file)))
	$(call scan_report,$(HANDOFF)/gba_slice/gba_slice.v,$(HANDOFF)/gba_cluster/gba_cluster.v,$(HANDOFF)/gba_cluster/scan_chains.txt)
	@$(call layout_digest,$(HANDOFF)/gba_cluster/scan_chains.txt,$(foreach file,gba_slice/gba_slice.v gba_cluster/gba_cluster.v,$(file)=$(HANDOFF)/$(file)))
	python3 scripts/signoff_paths.py $(foreach level,$(LEVELS),$(HANDOFF)/signoff/$(level)/report.json) \
	  --output $(HANDOFF)/signoff/worst_paths.txt
	@$(call layout_digest,$(HANDOFF)/signoff/worst_paths.txt,$(foreach level,$(LEVELS),signoff/$(level)/report.json=$(HANDOFF)/signoff/$(level)/report.json))
	python3 scripts/handoff_manifest.py $(HANDOFF) \
	  --layout $(call level_run,gba_slice)/report.json $(SLICE_PNR)/6_final.def $(SLICE_PNR)/gba_slice.gds \
	  --layout $(call level_run,gba_cluster)/report.json $(SHIP_PNR)/6_final.def $(SHIP_PNR)/gba_cluster.gds \
	  $(addprefix --source ,$(HANDOFF_LAYOUT_SOURCES)) $(addprefix --report-folder ,$(HANDOFF_REPORT_FOLDERS)) \
	  $(HANDOFF_REPORTS)

# The package must stop on a power report whose sidecar records the slice's
# placed netlist in place of the routed one, and on one whose sidecar records
# the top's synthesized netlist in place of the routed one, each time on that
# report alone. Each is built in a folder of its own, from copies of the routed
# power reports and activity.
.PHONY: check-handoff-case
HANDOFF_CASE = $(BUILD)/handoff_case

# $(1) case folder, $(2) report, $(3) role, $(4) the other file, $(5) check that remakes it
define handoff_case
@rm -rf $(1) && mkdir -p $(1)/measure/power $(1)/measure/activity
@cp $(HANDOFF_POWER) $(addsuffix .layout,$(HANDOFF_POWER)) $(1)/measure/power/
@cp $(HANDOFF_ACTIVITY) $(addsuffix .layout,$(HANDOFF_ACTIVITY)) $(1)/measure/activity/
@python3 tests/cases/report_other_netlist.py $(1)/measure/power/$(2).layout $(3) $(4)
@$(MAKE) --no-print-directory handoff HANDOFF=$(1)/package HANDOFF_MEASURE=$(1)/measure \
  > $(1)/handoff.txt 2>&1; status=$$?; grep '^FAIL' $(1)/handoff.txt; \
  test $$status -ne 0 && test ! -f $(1)/package/MANIFEST.txt \
  && test $$(grep -c '^FAIL' $(1)/handoff.txt) -eq 1 \
  && grep -q '^FAIL handoff: power/$(2) was made from another $(3) than .*; remake it: rm -f .*/$(2) && make $(5) MEASURE_STAGE=routed$$' \
    $(1)/handoff.txt \
  && echo "make handoff stops on power/$(2) made from $(4), as it must"
endef

check-handoff-case: $(HANDOFF_INPUTS) tests/cases/report_other_netlist.py
	$(call handoff_case,$(HANDOFF_CASE)/slice_placed,idle.txt,gba_slice/gba_slice.v,$(SLICE_PNR)/gba_slice_placed.v,check-idle-power)
	$(call handoff_case,$(HANDOFF_CASE)/top_synthesized,partial.txt,gba_cluster/gba_cluster.v,$(CLUSTER_NETLIST),check-partial-power)
