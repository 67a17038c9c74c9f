CHECKS = $(BUILD)/checks
CHECKS_PLACED = $(CHECKS)/placed

.PHONY: hold-census budget-census link-paths slice-pin-gap check-port-budgets check-port-budgets-case check-signoff-margins check-signoff-margins-case check-flat-timing check-flat-timing-case check-flat-timing-case-margin check-flat-timing-case-unclocked \
  check-flat-timing-case-setup-margin \
  check-ir-125 check-ir-125-case check-ir-125-case-scope

# placed stand-ins
# Until the levels are routed, each level's netlist and parasitics come from
# its placed database, the parasitics estimated from the placement.
placed_parasitics = PLACED_NETLIST=$(CHECKS_PLACED)/$(1).v PLACED_SPEF=$(CHECKS_PLACED)/$(1).spef \
  $(PNR_RUN) scripts/placed_parasitics.tcl > $(CHECKS_PLACED)/$(1).log 2>&1 \
  || { tail -20 $(CHECKS_PLACED)/$(1).log; exit 1; }

$(CHECKS_PLACED)/gba_slice.v $(CHECKS_PLACED)/gba_slice.spef &: $(SLICE_PNR)/3_place.odb scripts/placed_parasitics.tcl
	@mkdir -p $(CHECKS_PLACED)
	$(slice_env) STAGE_INPUT=$< RESULTS=$(CHECKS_PLACED) $(call placed_parasitics,gba_slice)

$(CHECKS_PLACED)/gba_cluster.v $(CHECKS_PLACED)/gba_cluster.spef &: $(CLUSTER_PNR)/3_place.odb scripts/placed_parasitics.tcl
	@mkdir -p $(CHECKS_PLACED)
	$(cluster_env) STAGE_INPUT=$< RESULTS=$(CHECKS_PLACED) $(call placed_parasitics,gba_cluster)

# flat timing
# FLAT_STAGE=placed times the placed netlists with ideal clocks. FLAT_STAGE=routed
# reads the final netlist and SPEF that each level's layout flow writes, and
# FLAT_STAGE=signoff those that each level's sign-off run leaves in its folder,
# both with the clocks propagated. Each mode and corner is a session of its own.
FLAT_STAGE ?= placed
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
# the specification's hold margin across the levels
FLAT_HOLD_MARGIN = 10
FLAT_SETUP_MARGIN = 10
FLAT_OUT = $(CHECKS)/flat_timing/$(FLAT_STAGE)
FLAT_INPUTS =

ifeq ($(FLAT_STAGE),placed)
FLAT_SLICE_NETLIST = $(CHECKS_PLACED)/gba_slice.v
FLAT_SLICE_SPEF = $(CHECKS_PLACED)/gba_slice.spef
FLAT_CLUSTER_NETLIST = $(CHECKS_PLACED)/gba_cluster.v
FLAT_CLUSTER_SPEF = $(CHECKS_PLACED)/gba_cluster.spef
FLAT_INPUTS = $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_CLUSTER_NETLIST) $(FLAT_CLUSTER_SPEF)
else ifeq ($(FLAT_STAGE),routed)
FLAT_SLICE_NETLIST = $(SLICE_PNR)/gba_slice_final.v
FLAT_SLICE_SPEF = $(SLICE_PNR)/gba_slice.spef
FLAT_CLUSTER_NETLIST = $(SHIP_PNR)/gba_cluster_final.v
FLAT_CLUSTER_SPEF = $(SHIP_PNR)/gba_cluster.spef
else
FLAT_SLICE_RUN ?= $(call level_run,gba_slice)
FLAT_CLUSTER_RUN ?= $(call level_run,gba_cluster)
FLAT_SLICE_NETLIST = $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF = $(FLAT_SLICE_RUN)/parasitics/@CORNER@.spef
FLAT_CLUSTER_NETLIST = $(FLAT_CLUSTER_RUN)/layout/final.v
FLAT_CLUSTER_SPEF = $(FLAT_CLUSTER_RUN)/parasitics/@CORNER@.spef
endif

# $(1) output folder, $(2) a script sourced after the constraints, if any
flat_env = FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(1) FLAT_EXTRA=$(2) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF)

define flat_timing
mkdir -p $(1); rm -f $(1)/*.result; \
for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
  $(call flat_env,$(1),$(2)) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR_RUN) scripts/flat_timing.tcl \
    > $(1)/$${mode}_$$corner.log 2>&1 || tail -5 $(1)/$${mode}_$$corner.log; \
done; done; \
python3 scripts/flat_timing_verdict.py $(1) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --stage $(FLAT_STAGE) \
  --hold-margin $(FLAT_HOLD_MARGIN) --setup-margin $(FLAT_SETUP_MARGIN)$(if $(filter signoff,$(FLAT_STAGE)),; \
$(call layout_digest,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner).result \
  $(1)/$(mode)_$(corner).rpt)),$(flat_layout)))
endef
flat_layout = $(foreach run,gba_slice=$(FLAT_SLICE_RUN) gba_cluster=$(FLAT_CLUSTER_RUN),$(call run_layout,$(run),$(FLAT_CORNERS)))

# a sign-off run's netlist and parasitics under their roles
# $(1) LEVEL=RUN folder, $(2) corners
run_layout = signoff/$(word 1,$(subst =, ,$(1)))/final.v=$(word 2,$(subst =, ,$(1)))/layout/final.v \
  $(foreach corner,$(2),signoff/$(word 1,$(subst =, ,$(1)))/$(corner).spef=$(word 2,$(subst =, ,$(1)))/parasitics/$(corner).spef)

check-flat-timing: $(FLAT_INPUTS) flow/common/liberty.tcl scripts/flat_timing.tcl scripts/flat_timing_verdict.py
	@$(call flat_timing,$(FLAT_OUT),)

# the check must fail when one slice's clock branch comes late
check-flat-timing-case: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing_verdict.py
	@{ $(call flat_timing,$(CHECKS)/flat_timing/case,tests/cases/flat_slice_clock_late.tcl); } \
	  > $(CHECKS)/flat_timing_case.txt 2>&1; status=$$?; cat $(CHECKS)/flat_timing_case.txt; \
	  test $$status -ne 0 && grep -q '^FAIL flat_timing:.*hold func [A-Z]* -' $(CHECKS)/flat_timing_case.txt

# the check must fail when hold is met but under the margin
check-flat-timing-case-margin: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing_verdict.py
	@{ $(call flat_timing,$(CHECKS)/flat_timing/case_margin,tests/cases/flat_hold_under_margin.tcl); } \
	  > $(CHECKS)/flat_timing_case_margin.txt 2>&1; status=$$?; cat $(CHECKS)/flat_timing_case_margin.txt; \
	  test $$status -ne 0 && grep -q '^FAIL flat_timing:.*hold [a-z]* [A-Z]* [0-9.]* ps, under the' $(CHECKS)/flat_timing_case_margin.txt

# the check must fail when setup is met but under the margin
check-flat-timing-case-setup-margin: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing_verdict.py
	@{ $(call flat_timing,$(CHECKS)/flat_timing/case_setup_margin,tests/cases/flat_setup_under_margin.tcl); } \
	  > $(CHECKS)/flat_timing_case_setup_margin.txt 2>&1; status=$$?; cat $(CHECKS)/flat_timing_case_setup_margin.txt; \
	  test $$status -ne 0 && grep -q '^FAIL flat_timing:.*setup [a-z]* SS [0-9.]* ps, under the' $(CHECKS)/flat_timing_case_setup_margin.txt

# the check must fail when the registers behind the clock gates get no clock in shift
check-flat-timing-case-unclocked: $(FLAT_INPUTS) flow/common/liberty.tcl scripts/flat_timing.tcl scripts/flat_timing_verdict.py
	@{ $(call flat_timing,$(CHECKS)/flat_timing/case_unclocked,tests/cases/flat_gate_clock_off.tcl); } \
	  > $(CHECKS)/flat_timing_case_unclocked.txt 2>&1; status=$$?; cat $(CHECKS)/flat_timing_case_unclocked.txt; \
	  test $$status -ne 0 && grep -q '^FAIL flat_timing:.*shift [A-Z]*: [0-9]* registers with an unclocked clock pin' \
	    $(CHECKS)/flat_timing_case_unclocked.txt

# static IR at 1.25 times full load
# The slice is fed over its M9 pins, the top at the points under each bump of
# the bump map, which is written again from the top's floorplan and must equal
# the committed one. The slice runs first, since every slice copy at the top
# draws the slice's full-load power. Full load is the activity of the bench's
# sustained run on the netlists of the stage that the power checks measure:
# slice 0's nets for the slice, the top's own nets for the top.
IR_SCALE = 1.25
IR_SUPPLY = 0.63
IR_OUT = $(CHECKS)/ir_125
# The top reads the slice's model of the same stage: the placed model, whose
# clock tree is not built, puts every slice register on its clk pin (825 fF
# in R26).
ifeq ($(MEASURE_STAGE),routed)
IR_SLICE_DB ?= $(SLICE_PNR)/6_final.odb
IR_CLUSTER_DB ?= $(SHIP_PNR)/6_final.odb
IR_SLICE_MODEL ?= $(SLICE_ROUTED_VIEWS)/gba_slice_SS.lib
else
IR_SLICE_DB ?= $(SLICE_PNR)/3_place.odb
IR_CLUSTER_DB ?= $(CLUSTER_PNR)/3_place.odb
IR_SLICE_MODEL ?= $(SLICE_LIB)
endif
IR_SAIF ?= $(MEASURE_OUT)/activity/sustained.saif
IR_CLUSTER_SCOPE = gba_cluster_tb dut
IR_SLICE_SCOPE = $(IR_CLUSTER_SCOPE) g_slice\[0\]\.u_slice

ir_env = IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_SAIF=$(IR_SAIF)

# $(1) level, $(2) database, $(3) feed, $(4) more settings
define ir_level
mkdir -p $(IR_OUT)/$(1); \
$(4) $(ir_env) STAGE_INPUT=$(2) RESULTS=$(IR_OUT)/$(1) REPORTS=$(IR_OUT)/$(1) IR_OUT=$(IR_OUT)/$(1) IR_FEED=$(3) \
  $(PNR_RUN) scripts/ir_125.tcl > $(IR_OUT)/$(1)/ir_125.log 2>&1 || tail -20 $(IR_OUT)/$(1)/ir_125.log
endef

# $(1) a script sourced before the top's analysis, if any
define ir_125
rm -f $(IR_OUT)/*/ir_125.result; mkdir -p $(IR_OUT); \
python3 scripts/bump_map.py --def $(CLUSTER_PNR)/1_floorplan.def --lef $(SLICE_LEF) \
  --csv $(IR_OUT)/bumps.csv --sources $(IR_OUT)/power_sources.toml > $(IR_OUT)/bump_map.log \
  || { echo "FAIL ir_125: no bump map from the top floorplan"; exit 1; }; \
diff -q $(CLUSTER_BUMPS) $(IR_OUT)/bumps.csv > /dev/null \
  || { echo "FAIL ir_125: the floorplan gives another bump map than $(CLUSTER_BUMPS)"; exit 1; }; \
$(call ir_level,gba_slice,$(IR_SLICE_DB),pins,$(slice_env) IR_SAIF_SCOPE='$(IR_SLICE_SCOPE)'); \
$(call ir_level,gba_cluster,$(IR_CLUSTER_DB),$(CLUSTER_BUMPS),$(cluster_env) SLICE_LIB=$(IR_SLICE_MODEL) IR_SAIF_SCOPE='$(IR_CLUSTER_SCOPE)' IR_EXTRA=$(1) \
  IR_PAD_UM=$(IR_PAD_UM) IR_CONTACT_UM=$(IR_CONTACT_UM) IR_SLICE_MW=$$(sed -n 's/.* full_load_mw \([0-9.]*\) .*/\1/p' $(IR_OUT)/gba_slice/ir_125.result)); \
python3 scripts/ir_125_verdict.py $(IR_OUT)/gba_slice/ir_125.result $(IR_OUT)/gba_cluster/ir_125.result --scale $(IR_SCALE); \
$(call layout_digest,$(addprefix $(IR_OUT)/gba_slice/,ir_125.rpt ir_125.result ir_125.log VDD.voltage.csv VSS.voltage.csv),gba_slice/6_final.odb=$(IR_SLICE_DB)); \
$(call layout_digest,$(addprefix $(IR_OUT)/gba_cluster/,ir_125.rpt ir_125.result ir_125.log VDD.voltage.csv VSS.voltage.csv),gba_cluster/6_final.odb=$(IR_CLUSTER_DB) gba_slice/6_final.odb=$(IR_SLICE_DB))
endef

IR_INPUTS = $(IR_SLICE_DB) $(IR_CLUSTER_DB) $(IR_SAIF) $(IR_SLICE_MODEL) $(CLUSTER_PNR)/1_floorplan.odb $(CLUSTER_BUMPS) \
  scripts/ir_125.tcl scripts/bump_feed.tcl scripts/ir_125_verdict.py

check-ir-125: $(IR_INPUTS)
	@$(call ir_125,)

# the check must fail when the top is fed from the west column of bumps alone
check-ir-125-case: IR_OUT = $(CHECKS)/ir_125_case
check-ir-125-case: $(IR_INPUTS)
	@{ $(call ir_125,tests/cases/ir_west_bumps_only.tcl); } > $(CHECKS)/ir_125_case.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/ir_125_case.txt; \
	  test $$status -ne 0 && grep -Eq '^FAIL ir_125:.*; VDD [0-9.]+%' $(CHECKS)/ir_125_case.txt

# the check must fail when the SAIF has no nets under the slice's scope
check-ir-125-case-scope: IR_OUT = $(CHECKS)/ir_125_scope_case
check-ir-125-case-scope: IR_SLICE_SCOPE = $(IR_CLUSTER_SCOPE) g_slice_missing
check-ir-125-case-scope: $(IR_INPUTS)
	@{ $(call ir_125,); } > $(CHECKS)/ir_125_scope_case.txt 2>&1; \
	  status=$$?; grep -E '^(FAIL|Error)' $(CHECKS)/ir_125_scope_case.txt; \
	  test $$status -ne 0 && grep -q '^FAIL ir_125: no result for gba_slice' $(CHECKS)/ir_125_scope_case.txt

# Static IR of the whole cluster in one solve at 1.25 times full load: the
# routed top with every slice copy's own grid and cells drawn in place of its
# abstract, fed at the bump pads, each cell at its power in the sustained
# run. Each slice copy is also solved alone, fed over its M9 pins, which gives
# the slice's part; the top's part is the rest. The specification's exit
# criterion reads this check.
.PHONY: check-ir-cluster check-ir-cluster-case check-ir-cluster-case-scope check-ir-cluster-case-feed
IR_CLUSTER_OUT = $(CHECKS)/ir_cluster
IR_POWER_TABLE ?= $(MEASURE_OUT)/power/sustained.instances.tsv
IR_POWER_RESULT = $(MEASURE_OUT)/power/sustained.txt
# bump pad and the pillar's contact on it, the pessimistic ends of the ranges
# that the specification derives (section Grid and bumps)
IR_PAD_UM ?= 16
IR_CONTACT_UM ?= 8
IR_CLUSTER_SCRIPTS = scripts/ir_slice_grid.tcl scripts/ir_slice_copies.tcl scripts/ir_cluster.tcl scripts/ir_common.tcl \
  scripts/bump_feed.tcl scripts/ir_cluster_verdict.py scripts/ir_map.py
ir_cluster_env = IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_PAD_UM=$(IR_PAD_UM) IR_CONTACT_UM=$(IR_CONTACT_UM) \
  IR_BUMPS=$(CLUSTER_BUMPS) IR_SLICE_GRID=$(IR_CLUSTER_OUT)/slice_grid.tsv

# $(1) a command run on the slice grid before the solves, $(2) power table
define ir_cluster
rm -rf $(IR_CLUSTER_OUT); mkdir -p $(IR_CLUSTER_OUT); \
python3 scripts/bump_map.py --def $(CLUSTER_PNR)/1_floorplan.def --lef $(SLICE_LEF) \
  --csv $(IR_CLUSTER_OUT)/bumps.csv --sources $(IR_CLUSTER_OUT)/power_sources.toml > $(IR_CLUSTER_OUT)/bump_map.log \
  || { echo "FAIL ir_cluster: no bump map from the top floorplan"; exit 1; }; \
diff -q $(CLUSTER_BUMPS) $(IR_CLUSTER_OUT)/bumps.csv > /dev/null \
  || { echo "FAIL ir_cluster: the floorplan gives another bump map than $(CLUSTER_BUMPS)"; exit 1; }; \
test -s $(2) || { echo "FAIL ir_cluster: no power table $(2); run the power of the sustained run again"; exit 1; }; \
$(slice_env) STAGE_INPUT=$(IR_SLICE_DB) RESULTS=$(IR_CLUSTER_OUT) IR_SLICE_GRID=$(IR_CLUSTER_OUT)/slice_grid.tsv \
  $(PNR_RUN) scripts/ir_slice_grid.tcl > $(IR_CLUSTER_OUT)/slice_grid.log 2>&1 \
  || { tail -5 $(IR_CLUSTER_OUT)/slice_grid.log; echo "FAIL ir_cluster: no slice grid from $(IR_SLICE_DB)"; exit 1; }; \
$(1) \
$(slice_env) IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) STAGE_INPUT=$(IR_SLICE_DB) RESULTS=$(IR_CLUSTER_OUT) \
  IR_OUT=$(IR_CLUSTER_OUT) IR_POWER=$(2) $(PNR_RUN) scripts/ir_slice_copies.tcl > $(IR_CLUSTER_OUT)/ir_slices.log 2>&1 \
  || { grep -m5 -E '^(Error|\[ERROR)' $(IR_CLUSTER_OUT)/ir_slices.log; echo "FAIL ir_cluster: the slice copies' solves stopped, log in $(IR_CLUSTER_OUT)/ir_slices.log"; exit 1; }; \
$(cluster_env) $(ir_cluster_env) STAGE_INPUT=$(IR_CLUSTER_DB) RESULTS=$(IR_CLUSTER_OUT) IR_OUT=$(IR_CLUSTER_OUT) IR_POWER=$(2) \
  $(PNR_RUN) scripts/ir_cluster.tcl > $(IR_CLUSTER_OUT)/ir_cluster.log 2>&1 \
  || { grep -m5 -E '^(Error|\[ERROR)' $(IR_CLUSTER_OUT)/ir_cluster.log; echo "FAIL ir_cluster: the cluster's solve stopped, log in $(IR_CLUSTER_OUT)/ir_cluster.log"; exit 1; }; \
$(foreach net,VDD VSS,$(KLAYOUT_PYTHON) scripts/ir_map.py $(IR_CLUSTER_OUT)/$(net).voltage.csv $(IR_CLUSTER_OUT)/ir_cluster.setup \
  $(CLUSTER_BUMPS) $(net) $(IR_CLUSTER_OUT)/$(net)_drop.png 900 > $(IR_CLUSTER_OUT)/$(net)_map.log 2>&1 \
  || { tail -5 $(IR_CLUSTER_OUT)/$(net)_map.log; echo "FAIL ir_cluster: no $(net) drop map"; exit 1; };) \
python3 scripts/ir_cluster_verdict.py $(IR_CLUSTER_OUT) --power-result $(IR_POWER_RESULT) --power-table $(2) \
  --report $(IR_CLUSTER_OUT)/ir_cluster.rpt; \
$(call layout_digest,$(addprefix $(IR_CLUSTER_OUT)/,ir_cluster.rpt ir_cluster.setup ir_slices.setup VDD_drop.png VSS_drop.png \
  VDD.voltage.csv VSS.voltage.csv VDD.sources.csv VSS.sources.csv),gba_slice/6_final.odb=$(IR_SLICE_DB) gba_cluster/6_final.odb=$(IR_CLUSTER_DB))
endef

IR_CLUSTER_INPUTS = $(IR_SLICE_DB) $(IR_CLUSTER_DB) $(IR_POWER_RESULT) $(CLUSTER_PNR)/1_floorplan.odb $(CLUSTER_BUMPS) $(IR_CLUSTER_SCRIPTS)

check-ir-cluster: $(IR_CLUSTER_INPUTS)
	@$(call ir_cluster,,$(IR_POWER_TABLE))

# the check must fail on a slice grid without its M8 to M9 vias
check-ir-cluster-case: IR_CLUSTER_OUT = $(CHECKS)/ir_cluster_case
check-ir-cluster-case: $(IR_CLUSTER_INPUTS)
	@( $(call ir_cluster,python3 tests/cases/ir_slice_grid_without_v8.py $(IR_CLUSTER_OUT)/slice_grid.tsv &&,$(IR_POWER_TABLE)) ) \
	  > $(CHECKS)/ir_cluster_case.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/ir_cluster_case.txt; \
	  test $$status -ne 0 && grep -q 'VDD has shapes or cells cut off from its feed' $(CHECKS)/ir_cluster_case.txt

# the check must fail on a power table whose activity missed the slices
check-ir-cluster-case-scope: IR_CLUSTER_OUT = $(CHECKS)/ir_cluster_scope_case
check-ir-cluster-case-scope: $(IR_CLUSTER_INPUTS)
	@mkdir -p $(CHECKS); grep -v '^g_slice\[[0-9]*\]\.u_slice/' $(IR_POWER_TABLE) > $(CHECKS)/power_without_slices.tsv; \
	( $(call ir_cluster,,$(CHECKS)/power_without_slices.tsv) ) > $(CHECKS)/ir_cluster_scope_case.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/ir_cluster_scope_case.txt; \
	  test $$status -ne 0 && grep -q 'the power run gives 0 slice copies' $(CHECKS)/ir_cluster_scope_case.txt

# the check must fail when the top is fed from the west column of bumps alone
check-ir-cluster-case-feed: IR_CLUSTER_OUT = $(CHECKS)/ir_cluster_feed_case
check-ir-cluster-case-feed: $(IR_CLUSTER_INPUTS)
	@( IR_EXTRA=tests/cases/ir_west_bumps_only.tcl; export IR_EXTRA; $(call ir_cluster,,$(IR_POWER_TABLE)) ) \
	  > $(CHECKS)/ir_cluster_feed_case.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/ir_cluster_feed_case.txt; \
	  test $$status -ne 0 && grep -Eq '^FAIL ir_cluster: .*VDD [0-9.]+% over 3%.*gba_cluster part' $(CHECKS)/ir_cluster_feed_case.txt

# The cluster's drop analysis with one input changed at a time, for the
# reconciliation with check-ir-125 and with sign-off and for the range of the
# bump feed. Each variant runs check-ir-cluster into a folder of its own;
# scripts/ir_study.sh lists the variants and tabulates them.
.PHONY: ir-study
IR_STUDY = $(CHECKS)/ir_study

# power without parasitics, as check-ir-125 prices its cells
$(IR_STUDY)/power/sustained.txt: MEASURE_CLUSTER_SPEF =
$(IR_STUDY)/power/sustained.txt: $(MEASURE_OUT)/activity/sustained.saif scripts/activity_power.tcl flow/common/liberty.tcl
	@$(call measure_power,sustained,$<,$@,)

ir-study: $(IR_CLUSTER_INPUTS) $(IR_STUDY)/power/sustained.txt
	@scripts/ir_study.sh $(IR_STUDY)

# hold census
# Hold buffers of each routed level by the kind of path that they sit on,
# timed as each level's sign-off times it. Reads the sign-off runs'
# parasitics and reports. The slice pins against their budgets are the budget
# census's.
CENSUS = $(CHECKS)/hold_census
CENSUS_SLICE_RUN ?= $(call level_run,gba_slice)
CENSUS_CLUSTER_RUN ?= $(call level_run,gba_cluster)

census_level = CENSUS_LEVEL=$(1) CENSUS_MODE=$$mode CENSUS_CORNER=$$corner CENSUS_OUT=$(CENSUS) \
  CENSUS_DB=$(if $(filter gba_cluster,$(1)),$(SHIP_PNR),$(BUILD)/$(1)/pnr)/6_final.odb CENSUS_SPEF=$(2)/parasitics/@CORNER@.spef \
  $(if $(filter gba_cluster,$(1)),CENSUS_SLICE_LIB=$(SLICE_ROUTED_VIEWS)/gba_slice_@CORNER@.lib) \
  $(PNR_RUN) scripts/hold_census.tcl > $(CENSUS)/$(1)_$${mode}_$$corner.log 2>&1 || tail -5 $(CENSUS)/$(1)_$${mode}_$$corner.log

hold-census: scripts/hold_census.tcl scripts/hold_census.py
	@mkdir -p $(CENSUS); rm -f $(CENSUS)/*.tsv; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call census_level,gba_slice,$(CENSUS_SLICE_RUN)); \
	  $(call census_level,gba_cluster,$(CENSUS_CLUSTER_RUN)); \
	done; done; \
	python3 scripts/hold_census.py $(CENSUS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  > $(CENSUS)/census.txt; status=$$?; cat $(CENSUS)/census.txt; exit $$status

# port budget census
# What the top delivers at each slice pin, in the slice's frame: the pin's
# budget plus the slice's own slack through the pin less the flat slack
# through it, for every pin of every copy. BUDGET_STAGE=signoff reads the
# sign-off runs' netlists and parasitics and counts the slice's budgets from
# the register that its sign-off chose; BUDGET_STAGE=routed reads the
# layouts' own, before any sign-off run. The modes and corners run side by
# side.
BUDGET_STAGE ?= signoff
BUDGET_CENSUS = $(CHECKS)/budget_census/$(BUDGET_STAGE)
BUDGET_CORNERS = SS FF
ifeq ($(BUDGET_STAGE),routed)
budget_slice_spef = $(SLICE_PNR)/gba_slice.spef
budget_flat = FLAT_STAGE=routed FLAT_SLICE_NETLIST=$(SLICE_PNR)/gba_slice_final.v FLAT_SLICE_SPEF=$(SLICE_PNR)/gba_slice.spef \
  FLAT_CLUSTER_NETLIST=$(SHIP_PNR)/gba_cluster_final.v FLAT_CLUSTER_SPEF=$(SHIP_PNR)/gba_cluster.spef
budget_reference =
else
budget_slice_spef = $(CENSUS_SLICE_RUN)/parasitics/@CORNER@.spef
budget_flat = FLAT_STAGE=signoff FLAT_SLICE_NETLIST=$(CENSUS_SLICE_RUN)/layout/final.v \
  FLAT_SLICE_SPEF=$(CENSUS_SLICE_RUN)/parasitics/@CORNER@.spef \
  FLAT_CLUSTER_NETLIST=$(CENSUS_CLUSTER_RUN)/layout/final.v FLAT_CLUSTER_SPEF=$(CENSUS_CLUSTER_RUN)/parasitics/@CORNER@.spef
budget_reference = $$(grep -m1 -o 'reference_pin \[get_pins {[^}]*}' $(CENSUS_SLICE_RUN)/timing/$$mode/$$corner/effective.sdc \
  | sed 's/.*{//; s/}$$//')
endif
budget_layout = gba_slice/6_final.odb=$(SLICE_PNR)/6_final.odb gba_cluster/6_final.def=$(SHIP_PNR)/6_final.def \
  $(if $(filter routed,$(BUDGET_STAGE)),gba_slice/gba_slice.v=$(SLICE_PNR)/gba_slice_final.v \
    gba_slice/gba_slice_SS.spef=$(SLICE_PNR)/gba_slice.spef gba_cluster/gba_cluster.v=$(SHIP_PNR)/gba_cluster_final.v \
    gba_cluster/gba_cluster_SS.spef=$(SHIP_PNR)/gba_cluster.spef, \
  $(foreach run,gba_slice=$(CENSUS_SLICE_RUN) gba_cluster=$(CENSUS_CLUSTER_RUN),$(call run_layout,$(run),$(BUDGET_CORNERS))))

budget-census: scripts/budget_census_flat.tcl scripts/budget_census_slice.tcl scripts/budget_groups.tcl scripts/budget_census.py
	@mkdir -p $(BUDGET_CENSUS); rm -f $(BUDGET_CENSUS)/*.tsv; \
	for mode in $(FLAT_MODES); do for corner in $(BUDGET_CORNERS); do { \
	  BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_CENSUS)/slice_$${mode}_$$corner.tsv \
	    BUDGET_DB=$(SLICE_PNR)/6_final.odb BUDGET_SPEF=$(budget_slice_spef) BUDGET_REFERENCE="$(budget_reference)" \
	    $(PNR_RUN) scripts/budget_census_slice.tcl > $(BUDGET_CENSUS)/slice_$${mode}_$$corner.log 2>&1 \
	    || tail -5 $(BUDGET_CENSUS)/slice_$${mode}_$$corner.log; \
	  BUDGET_OUT=$(BUDGET_CENSUS)/flat_$${mode}_$$corner.tsv BUDGET_DEF=$(SHIP_PNR)/6_final.def \
	    $(budget_flat) FLAT_OUT=$(BUDGET_CENSUS)/flat_$$mode FLAT_EXTRA=scripts/budget_census_flat.tcl \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(BUDGET_CENSUS)/flat_$${mode}_$$corner.log 2>&1 \
	    || tail -5 $(BUDGET_CENSUS)/flat_$${mode}_$$corner.log; } & \
	done; done; wait; \
	python3 scripts/budget_census.py $(BUDGET_CENSUS) --modes $(FLAT_MODES) --corners $(BUDGET_CORNERS) \
	  > $(BUDGET_CENSUS)/census.txt; $(call layout_digest,$(BUDGET_CENSUS)/census.txt $(BUDGET_CENSUS)/census.tsv,$(budget_layout)); \
	  status=$$?; cat $(BUDGET_CENSUS)/census.txt; exit $$status

# link-path record: the flat path through the latest link pin of each copy
# at SS and the earliest at FF and SS, split into its parts, from the budget
# census's per-pin rows
LINK_PATHS = $(CHECKS)/link_paths/$(BUDGET_STAGE)
link-paths: scripts/link_paths.tcl scripts/link_paths.py
	@mkdir -p $(LINK_PATHS); \
	for corner in SS FF; do { \
	  python3 scripts/link_paths.py --pick $(BUDGET_CENSUS)/census.tsv --corners $$corner --out $(LINK_PATHS)/pins_$$corner.txt \
	  && LINK_PINS=$(LINK_PATHS)/pins_$$corner.txt LINK_OUT=$(LINK_PATHS)/link_$$corner.rpt LINK_REFERENCE="$(link_reference)" \
	    $(budget_flat) FLAT_OUT=$(LINK_PATHS)/flat_func FLAT_EXTRA=scripts/link_paths.tcl FLAT_MODE=func FLAT_CORNER=$$corner \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(LINK_PATHS)/flat_$$corner.log 2>&1 \
	  || tail -5 $(LINK_PATHS)/flat_$$corner.log; } & \
	done; wait; \
	python3 scripts/link_paths.py $(LINK_PATHS)/link_SS.rpt $(LINK_PATHS)/link_FF.rpt --corners SS FF > $(LINK_PATHS)/paths.tsv \
	  && echo "link paths: $(LINK_PATHS)/paths.tsv"
link_reference = $$(grep -m1 -o 'reference_pin \[get_pins {[^}]*}' $(CENSUS_SLICE_RUN)/timing/func/$$corner/effective.sdc | sed 's/.*{//; s/}$$//')

# The top's power recovery reads each slice pin in the slice's frame from the
# slice's reference arrival. Its reading on the finished top against the
# budget census gives the gap that the recovery's margin covers.
SLICE_PIN_GAP = $(CHECKS)/slice_pin_gap/$(BUDGET_STAGE)
slice-pin-gap: scripts/slice_pin_reading.tcl scripts/slice_pin_gap.py flow/common/recovery.tcl
	@mkdir -p $(SLICE_PIN_GAP)
	@$(cluster_recover_env) STAGE_INPUT=$(SHIP_PNR)/6_final.odb STAGE_SPEF=$(SHIP_PNR)/gba_cluster.spef \
	  RESULTS=$(SLICE_PIN_GAP) READING_OUT=$(SLICE_PIN_GAP)/reading.tsv \
	  $(PNR_RUN) scripts/slice_pin_reading.tcl > $(SLICE_PIN_GAP)/reading.log 2>&1 \
	  || { tail -20 $(SLICE_PIN_GAP)/reading.log; exit 1; }
	@python3 scripts/slice_pin_gap.py $(SLICE_PIN_GAP)/reading.tsv $(BUDGET_CENSUS)/census.tsv | tee $(SLICE_PIN_GAP)/gap.txt

# the census judged: every group's top-side figure within its maximum budget
# in both modes, and within its minimum but where the top pads each position
# (specification, Slice budgets)
BUDGET_TOP_PADS = link_inputs out_stream status
budget_verdict = python3 scripts/budget_census.py $(1) --modes $(FLAT_MODES) --corners $(BUDGET_CORNERS) \
  --judge --top-pads $(BUDGET_TOP_PADS)

check-port-budgets: budget-census
	@$(call budget_verdict,$(BUDGET_CENSUS)) > $(BUDGET_CENSUS)/verdict.txt; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(BUDGET_CENSUS)/verdict.txt; exit $$status

# the check must fail when the top needs one stream output 1 ps more than its
# budget gives, and when it delivers one link input 1 ps past its budget
check-port-budgets-case: scripts/budget_census.py tests/cases/budget_top_late.py
	@python3 tests/cases/budget_top_late.py $(BUDGET_CENSUS) $(BUDGET_CENSUS)/case out_stream 1
	@$(call budget_verdict,$(BUDGET_CENSUS)/case) > $(BUDGET_CENSUS)/case.txt 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(BUDGET_CENSUS)/case.txt; \
	  test $$status -ne 0 && grep -q '^FAIL budget_census: func setup SS out_stream' $(BUDGET_CENSUS)/case.txt
	@python3 tests/cases/budget_top_late.py $(BUDGET_CENSUS) $(BUDGET_CENSUS)/case_link link_inputs 1
	@$(call budget_verdict,$(BUDGET_CENSUS)/case_link) > $(BUDGET_CENSUS)/case_link.txt 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(BUDGET_CENSUS)/case_link.txt; \
	  test $$status -ne 0 && grep -q '^FAIL budget_census: func setup SS link_inputs' $(BUDGET_CENSUS)/case_link.txt

# each level's sign-off slack against the specification's margins
SIGNOFF_MARGIN_REPORTS = $(call level_run,gba_slice)/report.json $(call level_run,gba_cluster)/report.json
signoff_margins = python3 scripts/signoff_margins.py $(1) --setup-margin $(FLAT_SETUP_MARGIN) --hold-margin $(FLAT_HOLD_MARGIN)

check-signoff-margins: scripts/signoff_margins.py
	@$(call signoff_margins,$(SIGNOFF_MARGIN_REPORTS))

# the check must fail on a slice report with func setup at SS 0.1 ps under the margin
check-signoff-margins-case: scripts/signoff_margins.py tests/cases/signoff_setup_under_margin.py
	@mkdir -p $(CHECKS)/signoff_margins
	@python3 tests/cases/signoff_setup_under_margin.py $(call level_run,gba_slice)/report.json \
	  $(CHECKS)/signoff_margins/gba_slice_case.json
	@$(call signoff_margins,$(CHECKS)/signoff_margins/gba_slice_case.json $(call level_run,gba_cluster)/report.json) \
	  > $(CHECKS)/signoff_margins/case.txt 2>&1; status=$$?; tail -2 $(CHECKS)/signoff_margins/case.txt; \
	  test $$status -ne 0 && grep -q '^FAIL signoff_margins: gba_slice: setup func SS 9.90 ps, under the margin' \
	    $(CHECKS)/signoff_margins/case.txt
