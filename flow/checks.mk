CHECKS ?= $(BUILD)/checks
CHECKS_PLACED ?= $(CHECKS)/placed

routed_outputs = $(SLICE_PNR)/gba_slice_final.v $(SLICE_PNR)/gba_slice.spef \
  $(SHIP_PNR)/gba_cluster_final.v $(SHIP_PNR)/gba_cluster.spef
# routed once both levels have a netlist and SPEF from routing
MEASURE_STAGE ?= $(if $(filter 4,$(words $(wildcard $(routed_outputs)))),routed,placed)
MEASURE_OUT = $(CHECKS)/targets/$(MEASURE_STAGE)
MEASURE_CASES = $(MEASURE_OUT)/cases

ifeq ($(MEASURE_STAGE),routed)
MEASURE_SLICE_NETLIST = $(SLICE_PNR)/gba_slice_final.v
MEASURE_SLICE_SPEF = $(SLICE_PNR)/gba_slice.spef
MEASURE_CLUSTER_NETLIST = $(SHIP_PNR)/gba_cluster_final.v
MEASURE_CLUSTER_SPEF = $(SHIP_PNR)/gba_cluster.spef
MEASURE_SLICE_DEF = $(SLICE_PNR)/6_final.def
MEASURE_CLUSTER_DEF = $(SHIP_PNR)/6_final.def
MEASURE_SLICE_LIB = $(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib
else
# the placed netlists, with parasitics estimated from the placement
MEASURE_SLICE_NETLIST = $(CHECKS_PLACED)/gba_slice.v
MEASURE_SLICE_SPEF = $(CHECKS_PLACED)/gba_slice.spef
MEASURE_CLUSTER_NETLIST = $(CHECKS_PLACED)/gba_cluster.v
MEASURE_CLUSTER_SPEF = $(CHECKS_PLACED)/gba_cluster.spef
MEASURE_SLICE_DEF = $(SLICE_PNR)/3_place.def
MEASURE_CLUSTER_DEF = $(CLUSTER_PNR)/3_place.def
MEASURE_SLICE_LIB = $(SLICE_LIB)
endif

# outputs of the layout stages that the checks read
$(SLICE_PNR)/3_place.def: $(SLICE_PNR)/3_place.odb
$(CLUSTER_PNR)/3_place.def: $(CLUSTER_PNR)/3_place.odb
$(SLICE_PNR)/gba_slice_final.v $(SLICE_PNR)/gba_slice.spef $(SLICE_PNR)/6_final.def: $(SLICE_PNR)/6_final.odb
$(CLUSTER_PNR)/gba_cluster_final.v $(CLUSTER_PNR)/gba_cluster.spef $(CLUSTER_PNR)/6_final.def: $(CLUSTER_PNR)/6_final.odb
$(SLICE_VIEWS)/gba_slice_SS.lib: $(SLICE_VIEWS)/gba_slice.lef
$(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib: $(SLICE_ROUTED_VIEWS)/gba_slice.lef

.PHONY: check-idle-power check-partial-power check-clock-gating check-sram-enables check-cell-mix \
  check-idle-power-case check-clock-gating-case check-sram-enables-case check-cell-mix-case

.PRECIOUS: $(MEASURE_OUT)/sim/%/run.log $(MEASURE_OUT)/activity/%.saif $(MEASURE_OUT)/power/%.txt \
  $(CHECKS)/targets/models/%.v

# prints a script's verdict lines; a script that printed none did not run
# $(1) output, $(2) check
define show_verdicts
grep -hE '^(PASS|FAIL|REPORT|  )' $(1) || echo "FAIL $(2): did not run, log in $(1)"
endef

# netlist runs
MEASURE_MODELS = $(foreach vt,R L SL,$(CHECKS)/targets/models/asap7_$(vt).v)
# the patched bench of the top that ships
bench_own_files = $(shell python3 -c "import json;print(' '.join(json.load(open('$(SHIP_DESIGN)'))['bench']['files']))")
bench_plusargs = $(shell python3 -c "import json;d=json.load(open('$(SHIP_DESIGN)'));print(' '.join(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$(1)'))")
measure_sources = $(MEASURE_MODELS) sim/fakeregfile_128x64.sv rtl/gba_pkg.sv $(bench_own_files) \
  $(MEASURE_SLICE_NETLIST) $(MEASURE_CLUSTER_NETLIST)

$(CHECKS)/targets/models/asap7_%.v: $(SIM_KIT_MODELS) tools/sim.mk
	$(call sim_activity_models,$*,$@)

# A whole run of the bench on the netlists, with the SRAM enable counters.
# Its log is kept only when the bench passed. The simulator's cache of a
# netlist run is large, so it is removed after each run.
$(MEASURE_OUT)/sim/%/run.log: $(measure_sources) scripts/sram_enables.sv \
  $(call digest,measure-sim-$(MEASURE_STAGE),$(measure_sources) scripts/sram_enables.sv)
	@mkdir -p $(@D)
	@test -n "$(call bench_plusargs,$*)" || { echo "FAIL the cluster bench has no run $*"; exit 1; }
	@$(call sim_check_netlist,$(@D)/run.out,gba_cluster_tb,$(measure_sources) scripts/sram_enables.sv \
	  $(call bench_plusargs,$*) +period_ns=$(PERIOD_NS)); \
	  rm -rf $(@D)/cache; \
	  grep -qx 'BENCH PASS' $(@D)/run.out || { tail -5 $(@D)/run.out; echo "FAIL the $* run on the $(MEASURE_STAGE) netlists, log in $(@D)/run.out"; exit 1; }
	@mv $(@D)/run.out $@

# The same run again, ended at the close of the window that the whole run
# printed, with the activity of every net over that window. The bench prints
# the window to 0.1 ns, so the cut is made 50 ps outside each end, where no
# clock edge falls. The cut run must print the same window.
$(MEASURE_OUT)/activity/%.saif: $(MEASURE_OUT)/sim/%/run.log
	@mkdir -p $(@D)
	@start=$$(awk '/^FIGURE window_start_ns/ { printf "%d", $$3 * 1000 - 50 }' $<); \
	  end=$$(awk '/^FIGURE window_end_ns/ { printf "%d", $$3 * 1000 + 50 }' $<); \
	  test -n "$$start" -a -n "$$end" || { echo "FAIL the $* run prints no window"; exit 1; }; \
	  $(call sim_netlist_activity,$(@D)/$*.log,$(measure_sources) $(call bench_plusargs,$*) +period_ns=$(PERIOD_NS),$@.part,$$start,$$end); \
	  rm -rf $(@D)/$*.cache; \
	  grep '^FIGURE window' $< > $(@D)/$*.window; \
	  grep '^FIGURE window' $(@D)/$*.log | cmp -s - $(@D)/$*.window \
	    || { echo "FAIL the $* run cut at $$end ps does not close its window there, log in $(@D)/$*.log"; exit 1; }
	@mv $@.part $@
	@$(call layout_digest,$@,gba_slice/gba_slice.v=$(MEASURE_SLICE_NETLIST) gba_cluster/gba_cluster.v=$(MEASURE_CLUSTER_NETLIST))

# power at SS with a run's activity
# $(1) workload, $(2) activity, $(3) result, $(4) case script
define measure_power
mkdir -p $(dir $(3)); \
POWER_WORKLOAD=$(1) POWER_STAGE=$(MEASURE_STAGE) POWER_ACTIVITY=$(2) POWER_SCOPE=gba_cluster_tb.dut \
  POWER_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) POWER_CLUSTER_NETLIST=$(MEASURE_CLUSTER_NETLIST) \
  POWER_SLICE_SPEF=$(MEASURE_SLICE_SPEF) POWER_CLUSTER_SPEF=$(MEASURE_CLUSTER_SPEF) \
  POWER_RESULT=$(3).part POWER_REPORT=$(basename $(3)).rpt POWER_CASE=$(4) POWER_INSTANCES=$(basename $(3)).instances.tsv \
  $(PNR_RUN) scripts/activity_power.tcl > $(basename $(3)).log 2>&1 \
  || { tail -5 $(basename $(3)).log; echo "FAIL power of the $(1) run, log in $(basename $(3)).log"; exit 1; }; \
mv $(3).part $(3); grep '^$(1) (' $(basename $(3)).log
endef

$(MEASURE_OUT)/power/%.txt: $(MEASURE_OUT)/activity/%.saif $(MEASURE_SLICE_SPEF) $(MEASURE_CLUSTER_SPEF) scripts/activity_power.tcl flow/common/liberty.tcl
	@$(call measure_power,$*,$<,$@,)
	@$(call layout_digest,$@ $(basename $@).rpt,gba_slice/gba_slice.v=$(MEASURE_SLICE_NETLIST) gba_slice/gba_slice_SS.spef=$(MEASURE_SLICE_SPEF) \
	  gba_cluster/gba_cluster.v=$(MEASURE_CLUSTER_NETLIST) gba_cluster/gba_cluster_SS.spef=$(MEASURE_CLUSTER_SPEF))

# idle and partial-load power, each against full load
check-idle-power: $(MEASURE_OUT)/power/idle.txt $(MEASURE_OUT)/power/sustained.txt scripts/power_ratio.tcl
	@tclsh scripts/power_ratio.tcl $(MEASURE_OUT)/power/idle.txt $(MEASURE_OUT)/power/sustained.txt

check-partial-power: $(MEASURE_OUT)/power/partial.txt $(MEASURE_OUT)/power/sustained.txt scripts/power_ratio.tcl
	@tclsh scripts/power_ratio.tcl $(MEASURE_OUT)/power/partial.txt $(MEASURE_OUT)/power/sustained.txt

# the idle check must fail when every clock gate stays open
check-idle-power-case: $(MEASURE_OUT)/activity/idle.saif $(MEASURE_OUT)/power/sustained.txt scripts/power_ratio.tcl
	@$(call measure_power,idle,$<,$(MEASURE_CASES)/idle_clock_gates_open.txt,tests/cases/idle_clock_gates_open.tcl)
	@tclsh scripts/power_ratio.tcl $(MEASURE_CASES)/idle_clock_gates_open.txt $(MEASURE_OUT)/power/sustained.txt \
	  > $(MEASURE_CASES)/idle_clock_gates_open.verdict; status=$$?; cat $(MEASURE_CASES)/idle_clock_gates_open.verdict; \
	  test $$status -ne 0 && grep -q '^FAIL idle_power_ratio:.* is over the limit' $(MEASURE_CASES)/idle_clock_gates_open.verdict \
	  && echo "check-idle-power fails on tests/cases/idle_clock_gates_open.tcl, as it must"

# flops behind clock gates at each level, and each slice's gate level
# $(1) level, $(2) netlist, $(3) output, $(4) case script
measure_gating = GATING_LEVEL=$(1) GATING_NETLIST=$(2) $(if $(filter gba_cluster,$(1)),GATING_SLICE_LIB=$(MEASURE_SLICE_LIB)) GATING_CASE=$(4) \
  $(PNR_RUN) scripts/flop_gating.tcl > $(3) 2>&1

check-clock-gating: $(MEASURE_SLICE_NETLIST) $(MEASURE_CLUSTER_NETLIST) $(MEASURE_SLICE_LIB) scripts/flop_gating.tcl flow/common/liberty.tcl
	@mkdir -p $(MEASURE_OUT)/gating
	@$(call measure_gating,gba_slice,$(MEASURE_SLICE_NETLIST),$(MEASURE_OUT)/gating/gba_slice.txt,); slice=$$?; \
	  $(call measure_gating,gba_cluster,$(MEASURE_CLUSTER_NETLIST),$(MEASURE_OUT)/gating/gba_cluster.txt,); top=$$?; \
	  $(call show_verdicts,$(MEASURE_OUT)/gating/gba_slice.txt,clock gating of gba_slice); \
	  $(call show_verdicts,$(MEASURE_OUT)/gating/gba_cluster.txt,clock gating of gba_cluster); \
	  test $$slice -eq 0 -a $$top -eq 0

# the check must fail on both levels of tests/cases/clock_gates_bypassed.tcl
check-clock-gating-case: $(MEASURE_SLICE_NETLIST) $(MEASURE_CLUSTER_NETLIST) $(MEASURE_SLICE_LIB) scripts/flop_gating.tcl flow/common/liberty.tcl
	@mkdir -p $(MEASURE_CASES)
	@$(call measure_gating,gba_slice,$(MEASURE_SLICE_NETLIST),$(MEASURE_CASES)/gating_gba_slice.txt,tests/cases/clock_gates_bypassed.tcl); slice=$$?; \
	  $(call measure_gating,gba_cluster,$(MEASURE_CLUSTER_NETLIST),$(MEASURE_CASES)/gating_gba_cluster.txt,tests/cases/clock_gates_bypassed.tcl); top=$$?; \
	  grep -h '^FAIL' $(MEASURE_CASES)/gating_gba_slice.txt $(MEASURE_CASES)/gating_gba_cluster.txt; \
	  test $$slice -ne 0 -a $$top -ne 0 \
	  && grep -q '^FAIL gba_slice_gated_flops' $(MEASURE_CASES)/gating_gba_slice.txt \
	  && grep -q '^FAIL slice_gate_level:.* is gated at level' $(MEASURE_CASES)/gating_gba_cluster.txt \
	  && echo "check-clock-gating fails on tests/cases/clock_gates_bypassed.tcl, as it must"

# SRAM enables against accesses, on the sustained and random runs and on
# the power runs, which come at no cost
SRAM_ENABLE_RUNS = sustained random partial idle

check-sram-enables: $(foreach run,$(SRAM_ENABLE_RUNS),$(MEASURE_OUT)/sim/$(run)/run.log) scripts/sram_enables.tcl
	@tclsh scripts/sram_enables.tcl $(foreach run,$(SRAM_ENABLE_RUNS),$(run)=$(MEASURE_OUT)/sim/$(run)/run.log)

# The check must fail on the RTL with tests/cases/gba_sram_128x64_read_on_write.sv
# in place of the SRAM wrapper, with which the bench still passes.
sram_case_sources = $(subst rtl/gba_sram_128x64.sv,tests/cases/gba_sram_128x64_read_on_write.sv,$(SHIP_RTL)) \
  $(bench_own_files) scripts/sram_enables.sv

check-sram-enables-case: $(sram_case_sources) scripts/sram_enables.tcl
	@mkdir -p $(MEASURE_CASES)/sram_read_on_write
	@$(call sim_check_rtl,$(MEASURE_CASES)/sram_read_on_write/run.log,gba_cluster_tb,$(sram_case_sources) \
	  $(call bench_plusargs,sustained) +period_ns=$(PERIOD_NS)); \
	  rm -rf $(MEASURE_CASES)/sram_read_on_write/cache; \
	  tclsh scripts/sram_enables.tcl sustained=$(MEASURE_CASES)/sram_read_on_write/run.log \
	  > $(MEASURE_CASES)/sram_read_on_write/verdict.txt; status=$$?; \
	  grep -m 3 '^  ' $(MEASURE_CASES)/sram_read_on_write/verdict.txt; grep '^FAIL' $(MEASURE_CASES)/sram_read_on_write/verdict.txt; \
	  test $$status -ne 0 && grep -q 'reads more than' $(MEASURE_CASES)/sram_read_on_write/verdict.txt \
	  && echo "check-sram-enables fails on tests/cases/gba_sram_128x64_read_on_write.sv, as it must"

# SLVT share of cells, and utilization of each level
# $(1) level, $(2) layout, $(3) output, $(4) case script
measure_cell_mix = CELL_MIX_LEVEL=$(1) CELL_MIX_DEF=$(2) CELL_MIX_RESULT=$(basename $(3)).counts CELL_MIX_CASE=$(4) \
  $(if $(filter gba_cluster,$(1)),CELL_MIX_SLICE_RESULT=$(dir $(3))gba_slice.counts CELL_MIX_SLICE_LEF=$(SLICE_LEF)) \
  $(PNR_RUN) scripts/cell_mix.tcl > $(3) 2>&1

check-cell-mix: $(MEASURE_SLICE_DEF) $(MEASURE_CLUSTER_DEF) $(SLICE_LEF) scripts/cell_mix.tcl
	@mkdir -p $(MEASURE_OUT)/cell_mix
	@$(call measure_cell_mix,gba_slice,$(MEASURE_SLICE_DEF),$(MEASURE_OUT)/cell_mix/gba_slice.txt,); slice=$$?; \
	  $(call show_verdicts,$(MEASURE_OUT)/cell_mix/gba_slice.txt,cell mix of gba_slice); \
	  $(call measure_cell_mix,gba_cluster,$(MEASURE_CLUSTER_DEF),$(MEASURE_OUT)/cell_mix/gba_cluster.txt,); top=$$?; \
	  $(call show_verdicts,$(MEASURE_OUT)/cell_mix/gba_cluster.txt,cell mix of gba_cluster); \
	  test $$slice -eq 0 -a $$top -eq 0; \
	  $(call layout_digest,$(MEASURE_OUT)/cell_mix/gba_slice.counts,gba_slice/$(notdir $(MEASURE_SLICE_DEF))=$(MEASURE_SLICE_DEF)); \
	  $(call layout_digest,$(MEASURE_OUT)/cell_mix/gba_cluster.counts,gba_cluster/$(notdir $(MEASURE_CLUSTER_DEF))=$(MEASURE_CLUSTER_DEF))

# the check must fail on tests/cases/cell_mix_slvt_swap.tcl
check-cell-mix-case: $(MEASURE_SLICE_DEF) scripts/cell_mix.tcl
	@mkdir -p $(MEASURE_CASES)
	@$(call measure_cell_mix,gba_slice,$(MEASURE_SLICE_DEF),$(MEASURE_CASES)/cell_mix_slvt_swap.txt,tests/cases/cell_mix_slvt_swap.tcl); \
	  status=$$?; grep -h '^FAIL' $(MEASURE_CASES)/cell_mix_slvt_swap.txt; \
	  test $$status -ne 0 && grep -q '^FAIL gba_slice_slvt_share' $(MEASURE_CASES)/cell_mix_slvt_swap.txt \
	  && echo "check-cell-mix fails on tests/cases/cell_mix_slvt_swap.tcl, as it must"

# the placed top against its floorplan and scan targets
check_floorplan_cluster = CHECK_DB=$(CLUSTER_PNR)/3_place.odb CHECK_SETTINGS=$(CLUSTER_SETTINGS) \
  CHECK_LIMITS=signoff/gba_cluster.limits.toml SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
  $(PNR_RUN) scripts/check_floorplan_cluster.tcl

.PHONY: check-floorplan-gba_cluster check-floorplan-case-gba_cluster

check-floorplan-gba_cluster: $(CLUSTER_PNR)/3_place.odb
	CHECK_TARGETS=flow/cluster/floorplan_check.tcl $(check_floorplan_cluster) > $(CLUSTER_PNR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(CLUSTER_PNR)/reports/check_floorplan.txt \
	  || tail -5 $(CLUSTER_PNR)/reports/check_floorplan.txt; exit $$status

# the check must fail on targets that stand slice 5 upright, and on nothing else
check-floorplan-case-gba_cluster: $(CLUSTER_PNR)/3_place.odb
	CHECK_TARGETS=tests/cases/cluster_slice_upright.tcl $(check_floorplan_cluster) > $(CLUSTER_PNR)/reports/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -E '^FAIL|check_floorplan' $(CLUSTER_PNR)/reports/check_floorplan_case.txt \
	  || tail -5 $(CLUSTER_PNR)/reports/check_floorplan_case.txt; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL slices: g_slice\[5\]\.u_slice is MX in the lower row' $(CLUSTER_PNR)/reports/check_floorplan_case.txt \
	  && grep -q '^check_floorplan: .* 1 failed$$' $(CLUSTER_PNR)/reports/check_floorplan_case.txt \
	  && echo "check-floorplan-gba_cluster fails on tests/cases/cluster_slice_upright.tcl, as it must"
