# The functional change to the routed top (release 1.9). The frozen design's
# RTL and benches stay as they are: the change and its tests are patches in
# eco/, applied to copies under $(BUILD)/eco. A patch that does not apply
# exactly stops make.
ECO = $(BUILD)/eco
ECO_PATCHED = rtl/gba_regs.sv model/gba_model_pkg.sv tb/gba_cluster_tb.sv tb/gba_reset_x_tb.sv
ECO_SOURCES = $(addprefix $(ECO)/,$(ECO_PATCHED))

define eco_patch_rule
$(ECO)/$(1): $(1) eco/$(basename $(notdir $(1))).patch
	@mkdir -p $$(@D)
	@patch --quiet --fuzz=0 --reject-file=- -o - $(1) eco/$(basename $(notdir $(1))).patch > $$@.new \
	  || { rm -f $$@.new; echo "eco/$(basename $(notdir $(1))).patch does not apply to $(1)"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach file,$(ECO_PATCHED),$(eval $(call eco_patch_rule,$(file))))

.PHONY: eco-sources function-gba_cluster_eco check-eco-mutants check-eco-mutants-case
eco-sources: $(ECO_SOURCES)

function-gba_cluster_eco: eco-sources
	$(SIGNOFF) run signoff/gba_cluster_eco.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/gba_cluster_eco.function

# Hand-made mutants of the register bank's change, each a patch on the patched
# copy. Every mutant must make one of the runs below print BENCH FAIL, and the
# patched copy must pass them all. A run that ends without the bench's verdict
# fails the check.
ECO_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_OUT ?= $(ECO)/mutants
ECO_MUTANT_RUNS = $(filter +test=ooo +test=apb% +test=resets%,$(call bench_runs,gba_cluster_eco))

# The runs on $(ECO_MUTANT_OUT)/$mutant/gba_regs.sv set verdict to pass, fail
# or none, and detail to the failed runs with the first error of each.
define eco_mutant_runs
verdict=pass; detail=; \
for run in $(ECO_MUTANT_RUNS); do \
  args=$$(echo $$run | tr ',' ' '); log=$(ECO_MUTANT_OUT)/$$mutant/$$(echo $$run | tr -c 'a-zA-Z0-9=_\n' '_').log; \
  $(SIM) sim --cache $(ECO_MUTANT_OUT)/$$mutant/cache $(SIM_MODELS) \
    $(patsubst %/gba_regs.sv,$(ECO_MUTANT_OUT)/$$mutant/gba_regs.sv,$(call bench_files,gba_cluster_eco)) \
    --top gba_cluster_tb --seed $(SIM_SEED) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
  if grep -qx 'BENCH FAIL' $$log; then \
    [ $$verdict = none ] || verdict=fail; detail="$$detail\n  $$args: $$(grep -m1 '^ERROR' $$log)"; \
  elif [ "$$(tail -1 $$log)" != 'BENCH PASS' ]; then \
    verdict=none; detail="$$detail\n  $$args ended without the bench's verdict, log in $$log"; \
  fi; \
done
endef

check-eco-mutants: $(ECO_SOURCES) $(ECO_MUTANTS)
	@test -n "$(ECO_MUTANTS)" || { echo "FAIL check-eco-mutants: no mutant in eco/mutants"; exit 1; }
	@test "$(words $(ECO_MUTANT_RUNS))" = 3 || { echo "FAIL check-eco-mutants: designs/gba_cluster_eco.json lacks the ooo, apb or resets run"; exit 1; }
	@rm -rf $(ECO_MUTANT_OUT) && mkdir -p $(ECO_MUTANT_OUT)/patched
	@start=$$(date +%s); \
	  mutant=patched; cp $(ECO)/rtl/gba_regs.sv $(ECO_MUTANT_OUT)/patched/gba_regs.sv; \
	  $(eco_mutant_runs); \
	  [ $$verdict = pass ] || { printf 'FAIL check-eco-mutants: the patched register bank fails%b\n' "$$detail"; exit 1; }; \
	  echo "patched: $(words $(ECO_MUTANT_RUNS)) runs pass ($(ECO_MUTANT_RUNS))"; \
	  survivors=0; \
	  for patch in $(ECO_MUTANTS); do \
	    mutant=$$(basename $$patch .patch); mkdir -p $(ECO_MUTANT_OUT)/$$mutant; \
	    patch --quiet --fuzz=0 --reject-file=- -o - $(ECO)/rtl/gba_regs.sv $$patch > $(ECO_MUTANT_OUT)/$$mutant/gba_regs.sv \
	      || { echo "FAIL check-eco-mutants: $$patch does not apply to $(ECO)/rtl/gba_regs.sv"; exit 1; }; \
	    $(eco_mutant_runs); \
	    case $$verdict in \
	      fail) printf 'caught %s%b\n' "$$mutant" "$$detail";; \
	      pass) echo "SURVIVED $$mutant: every run passes"; survivors=$$((survivors + 1));; \
	      *) printf 'FAIL check-eco-mutants: %s%b\n' "$$mutant" "$$detail"; exit 1;; \
	    esac; \
	  done; \
	  total=$(words $(ECO_MUTANTS)); \
	  [ $$survivors = 0 ] || { echo "FAIL check-eco-mutants: $$survivors of $$total mutants survived"; exit 1; }; \
	  echo "PASS check-eco-mutants: $$total of $$total mutants caught in $$(( $$(date +%s) - start )) s"

# a mutant that changes only a comment survives, so the check must fail on it
check-eco-mutants-case: $(ECO_SOURCES) tests/cases/eco_mutant_comment_only.patch
	@$(MAKE) --no-print-directory check-eco-mutants ECO_MUTANTS=tests/cases/eco_mutant_comment_only.patch \
	  ECO_MUTANT_OUT=$(ECO)/mutants_case > $(ECO)/mutants_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|SURVIVED)' $(ECO)/mutants_case.log; \
	  test $$status -ne 0 && grep -qx 'SURVIVED eco_mutant_comment_only: every run passes' $(ECO)/mutants_case.log \
	  && echo "check-eco-mutants fails on tests/cases/eco_mutant_comment_only.patch, as it must"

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

.PHONY: picture-routed-gba_cluster_eco
picture-routed-gba_cluster_eco: $(ECO_PNR)/gba_cluster_routed.png

$(ECO_PNR)/gba_cluster_routed.png: $(ECO_PNR)/6_final.odb flow/cluster/picture.py
	$(KLAYOUT_PYTHON) flow/cluster/picture.py $(ECO_PNR)/6_final.def $@ 800 $(CLUSTER_LEFS) \
	  > $(ECO_PNR)/logs/8_picture.log 2>&1 || { tail -20 $(ECO_PNR)/logs/8_picture.log; exit 1; }

# the ECO's cone before and after, each on its layout's routed parasitics,
# with the routed margins of the top: 15 ps of setup at SS, 11.5 ps of hold
# at FF (specification, Functional ECO)
.PHONY: check-eco-cone check-eco-cone-case
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN = 11.5
# $(1) layout folder, $(2) output, $(3) case script
eco_cone = $(eco_env) CORNERS="SS FF" STAGE_INPUT=$(1)/6_final.odb STAGE_SPEF=$(1)/gba_cluster.spef RESULTS=$(dir $(2)) \
  CONE_OUT=$(2) CONE_CASE=$(3) $(PNR_RUN) scripts/eco_cone.tcl > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
eco_cone_verdict = awk -v setup=$(ECO_SETUP_MARGIN) -v hold=$(ECO_HOLD_MARGIN) \
  '/^setup_/ && $$2 < setup { bad = bad " setup " $$2 " ps under " setup } \
   /^hold_/ && $$2 < hold { bad = bad " hold " $$2 " ps under " hold } \
   END { if (NR == 0) { print "FAIL eco_cone: empty report"; exit 1 } \
     if (bad != "") { print "FAIL eco_cone:" bad; exit 1 } print "PASS eco_cone: the cone keeps the routed margins" }' $(1)

check-eco-cone: $(ECO_PNR)/6_final.odb $(CLUSTER_PNR)/6_final.odb scripts/eco_cone.tcl flow/cluster/eco_query.tcl
	@mkdir -p $(ECO_PNR)/reports
	@$(call eco_cone,$(CLUSTER_PNR),$(ECO_PNR)/reports/eco_cone_before.txt,)
	@$(call eco_cone,$(ECO_PNR),$(ECO_PNR)/reports/eco_cone_after.txt,)
	@for side in before after; do echo "$$side: $$(grep -h '^setup\|^hold' $(ECO_PNR)/reports/eco_cone_$$side.txt | tr '\n' ' ')"; done
	@$(call eco_cone_verdict,$(ECO_PNR)/reports/eco_cone_after.txt)

# the check must fail when the clear-all's net carries 60 fF more
check-eco-cone-case: $(ECO_PNR)/6_final.odb scripts/eco_cone.tcl tests/cases/eco_clear_all_loaded.tcl
	@mkdir -p $(ECO_PNR)/cases
	@$(call eco_cone,$(ECO_PNR),$(ECO_PNR)/cases/eco_cone.txt,tests/cases/eco_clear_all_loaded.tcl)
	@$(call eco_cone_verdict,$(ECO_PNR)/cases/eco_cone.txt) > $(ECO_PNR)/cases/eco_cone_verdict.txt; status=$$?; \
	  cat $(ECO_PNR)/cases/eco_cone_verdict.txt; \
	  test $$status -ne 0 && grep -q '^FAIL eco_cone: setup' $(ECO_PNR)/cases/eco_cone_verdict.txt \
	  && echo "check-eco-cone fails on tests/cases/eco_clear_all_loaded.tcl, as it must"
