BUILD ?= build
THREADS ?= 4
LEVELS := gba_slice gba_cluster

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help ci
all: help

# LEVEL is gba_slice or gba_cluster
help:
	@echo "make TARGET, where LEVEL is gba_slice or gba_cluster"
	@echo ""
	@echo "release and CI"
	@echo "  signoff                  both levels to GDS, each sign-off run under the release bars, then every own check"
	@echo "  signoff-LEVEL            one level to GDS and its sign-off run (the top's runs the slice's first)"
	@echo "  handoff                  the hand-off package in build/handoff, after make signoff"
	@echo "  ci                       the checks of every landing"
	@echo "  lock                     the locked limits against signoff/"
	@echo "  function-LEVEL           the sign-off command's design, bench, coverage and mutant checks"
	@echo "  early-gba_slice, early-gba_cluster-synth   early sign-off checks of the placed slice and the top's netlist"
	@echo ""
	@echo "simulation, synthesis and equivalence"
	@echo "  sim-LEVEL TEST=name      one bench run on the RTL"
	@echo "  bench-sim-LEVEL          every bench run on the RTL"
	@echo "  synth-LEVEL              synthesis"
	@echo "  equiv-LEVEL              equivalence of the netlist with the RTL (EQUIV_NETLIST names another netlist)"
	@echo "  equiv-placed-gba_slice   equivalence of the placed slice with the RTL"
	@echo ""
	@echo "layout, by stage"
	@echo "  floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL final-LEVEL gds-LEVEL grt-gba_cluster"
	@echo "  bumps-gba_cluster        writes the bump map from the top's floorplan"
	@echo "  check-bumps-gba_cluster  the committed bump map against the floorplan"
	@echo "  views-gba_slice          the placed slice's abstract and timing models"
	@echo "  routed-views-LEVEL       the routed level's hand-off views"
	@echo "  picture-LEVEL picture-routed-LEVEL   pictures of the placed and routed layouts"
	@echo ""
	@echo "the project's own checks, each with the case that it must fail on"
	@echo "  check-flat-timing(-case, -case-margin, -case-unclocked)   timing across both levels"
	@echo "  check-timing-agreement(-case, -case-duplicate)   the flow's routed timing against sign-off's, per endpoint"
	@echo "  check-ir-cluster(-case, -case-scope, -case-feed)   static IR of the cluster with every slice's own grid"
	@echo "  check-ir-125(-case, -case-scope)     static IR of each level on the slice abstract"
	@echo "  ir-study                 the cluster's IR with one input changed at a time"
	@echo "  hold-census              hold buffers by kind of path at each level"
	@echo "  budget-census            what the top delivers at every slice pin, in the slice's frame (BUDGET_STAGE=routed before sign-off)"
	@echo "  check-port-budgets(-case)   every slice pin group's top-side figure within its budget"
	@echo "  check-signoff-margins(-case)   each level's sign-off slack against the setup and hold margins"
	@echo "  check-idle-power(-case) check-partial-power check-clock-gating(-case) check-sram-enables(-case)"
	@echo "  check-cell-mix(-case) check-scan check-scan-case-cut check-scan-case-test-enable"
	@echo "  check-scan-report-case-skip   the package's chain report on a slice netlist with one flop off its chain"
	@echo "  check-reset-x(-case) check-wake(-case) check-sram-clock-case-gba_slice"
	@echo "  check-floorplan-LEVEL check-floorplan-case-LEVEL"
	@echo "  check-model-gba_cluster check-model-case-gba_cluster   the top's timing models against the routed top"
	@echo "  check-handoff-case   make handoff must stop on a power report made from another layout"
	@echo "  check-budget-origin(-case)   each level's hand-off SDC per mode and corner, counted from sign-off's reference register"
	@echo "  proof-idle-ctrl(-case)   the idle controller's proof under the interface's input rules"
	@echo "  check-regs-mutants(-case)   hand-made mutants of the register bank's clear-all and ID logic, each caught by the bench"

# checks of every landing, in order; scripts/ci.sh runs each as a target
CI_STEPS = lock function-gba_slice function-gba_cluster place-gba_slice equiv-placed-gba_slice \
  early-gba_slice check-floorplan-gba_slice check-floorplan-case-gba_slice views-gba_slice \
  synth-gba_cluster early-gba_cluster-synth check-floorplan-gba_cluster check-floorplan-case-gba_cluster

ci:
	scripts/ci.sh $(CI_STEPS)

SIGNOFF = signoff
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: lock function-gba_slice function-gba_cluster equiv-placed-gba_slice early-gba_slice early-gba_cluster-synth

lock:
	$(SIGNOFF) lock

function-gba_cluster early-gba_cluster-synth: bench-sources

$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/$*.function

equiv-placed-gba_slice: place-gba_slice
	$(MAKE) equiv-gba_slice EQUIV_NETLIST=$(BUILD)/gba_slice/pnr/gba_slice_placed.v

# the sign-off configuration reads the SRAM's timing view from a run-time copy
early-gba_slice: place-gba_slice $(BUILD)/kit/fakeregfile_128x64.lib
	$(SIGNOFF) run signoff/gba_slice.toml --early $(BUILD)/gba_slice/pnr/3_place.def --out $(BUILD)/signoff/gba_slice.early

# the top's synthesized netlist, with the slice's placed views
early-gba_cluster-synth: synth-gba_cluster views-gba_slice
	$(SIGNOFF) run signoff/gba_cluster.toml -D slice_views=$(BUILD)/gba_slice/views --early $(BUILD)/gba_cluster/synth/gba_cluster.v --out $(BUILD)/signoff/gba_cluster.early

# digest of a stage's inputs; its date moves only when the content changes
# usage: $(call digest,NAME,FILES) as a prerequisite
# Files under $(BUILD) are left out, since a digest is taken before the
# stages run: they are the stage's own prerequisites, judged by date.
define digest
$(shell mkdir -p $(BUILD)/digest && sha256sum $(filter-out $(BUILD)/%,$(2)) 2>/dev/null | sha256sum > $(BUILD)/digest/$(1).new && \
  (cmp -s $(BUILD)/digest/$(1).new $(BUILD)/digest/$(1) || mv $(BUILD)/digest/$(1).new $(BUILD)/digest/$(1)); \
  rm -f $(BUILD)/digest/$(1).new; echo $(BUILD)/digest/$(1))
endef

RTL_SLICE = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/gba_slice.json'))['files']))")
RTL_CLUSTER = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/gba_cluster.json'))['files']))")

# the top that ships: its layout, sign-off run, RTL and bench, which the own
# checks of the top and the package read
SHIP_PNR = $(BUILD)/gba_cluster/pnr
SHIP_DESIGN = designs/gba_cluster.json
SHIP_RTL = $(RTL_CLUSTER)
SIGNOFF_RUNS ?= $(BUILD)/signoff
SHIP_RUN = $(SIGNOFF_RUNS)/gba_cluster
# a level's sign-off run folder
level_run = $(if $(filter gba_cluster,$(1)),$(SHIP_RUN),$(SIGNOFF_RUNS)/$(1))

-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include flow/slice.mk
-include flow/cluster.mk
-include flow/bench.mk
-include flow/mutants.mk
-include flow/checks.mk
-include flow/netlist_checks.mk
-include flow/signoff_checks.mk
-include flow/formal.mk
-include flow/agreement.mk
# reads the other includes' variables, so it comes last
-include flow/handoff.mk

# Every level from the RTL to GDS, each level's whole sign-off run, then the
# project's own checks, in that order. Outside CI: it takes hours.
OWN_CHECKS = check-flat-timing check-timing-agreement check-ir-cluster check-ir-125 check-idle-power check-partial-power check-clock-gating \
  check-sram-enables check-cell-mix check-scan check-reset-x check-wake check-floorplan-gba_slice \
  check-floorplan-gba_cluster proof-idle-ctrl check-model-gba_cluster check-port-budgets check-signoff-margins check-budget-origin \
  check-regs-mutants

.PHONY: signoff signoff-gba_slice signoff-gba_cluster

# each level's run under the release bars, with nothing open; SIGNOFF_RELEASE=
# runs without them
SIGNOFF_RELEASE ?= --release

signoff-gba_slice:
	$(MAKE) gds-gba_slice routed-views-gba_slice picture-routed-gba_slice $(SLICE_SRAM_LIB)
	$(SIGNOFF) run signoff/gba_slice.toml -j 8 $(SIGNOFF_RELEASE)

signoff-gba_cluster: signoff-gba_slice
	$(MAKE) bench-sources gds-gba_cluster picture-routed-gba_cluster
	$(SIGNOFF) run signoff/gba_cluster.toml -j 8 $(SIGNOFF_RELEASE)

# the checks read the routed netlists, the sign-off runs' parasitics and the
# routed databases
ROUTED_CHECK_SETTINGS = MEASURE_STAGE=routed FLAT_STAGE=signoff \
  SIM_SLICE_NETLIST=$(SLICE_PNR)/gba_slice_final.v SIM_CLUSTER_NETLIST=$(SHIP_PNR)/gba_cluster_final.v \
  NETLIST_CHECKS=$(BUILD)/checks_routed

signoff: signoff-gba_cluster
	$(ROUTED_CHECK_SETTINGS) scripts/ci.sh $(OWN_CHECKS)
