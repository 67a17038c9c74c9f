# Hand-made mutants of the register bank's clear-all and ID logic, each a
# patch on rtl/gba_regs.sv. Every mutant must make one of the bench runs below
# print BENCH FAIL, and the unchanged register bank must pass them all. A run
# that ends without the bench's verdict fails the check.
REGS_MUTANTS ?= $(sort $(wildcard tests/mutants/gba_regs/*.patch))
REGS_MUTANT_OUT ?= $(BUILD)/mutants/gba_regs
REGS_MUTANT_RUNS = $(filter +test=ooo +test=apb% +test=resets%,$(call bench_runs,gba_cluster))

# The runs on $(REGS_MUTANT_OUT)/$mutant/gba_regs.sv set verdict to pass, fail
# or none, and detail to the failed runs with the first error of each.
define regs_mutant_runs
verdict=pass; detail=; \
for run in $(REGS_MUTANT_RUNS); do \
  args=$$(echo $$run | tr ',' ' '); log=$(REGS_MUTANT_OUT)/$$mutant/$$(echo $$run | tr -c 'a-zA-Z0-9=_\n' '_').log; \
  $(SIM) sim --cache $(REGS_MUTANT_OUT)/$$mutant/cache $(SIM_MODELS) \
    $(patsubst rtl/gba_regs.sv,$(REGS_MUTANT_OUT)/$$mutant/gba_regs.sv,$(call bench_files,gba_cluster)) \
    --top gba_cluster_tb --seed $(SIM_SEED) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
  if grep -qx 'BENCH FAIL' $$log; then \
    [ $$verdict = none ] || verdict=fail; detail="$$detail\n  $$args: $$(grep -m1 '^ERROR' $$log)"; \
  elif [ "$$(tail -1 $$log)" != 'BENCH PASS' ]; then \
    verdict=none; detail="$$detail\n  $$args ended without the bench's verdict, log in $$log"; \
  fi; \
done
endef

.PHONY: check-regs-mutants check-regs-mutants-case
check-regs-mutants: rtl/gba_regs.sv $(REGS_MUTANTS) bench-sources
	@test -n "$(REGS_MUTANTS)" || { echo "FAIL check-regs-mutants: no mutant in tests/mutants/gba_regs"; exit 1; }
	@test "$(words $(REGS_MUTANT_RUNS))" = 3 || { echo "FAIL check-regs-mutants: designs/gba_cluster.json lacks the ooo, apb or resets run"; exit 1; }
	@test "$(filter rtl/gba_regs.sv,$(call bench_files,gba_cluster))" = rtl/gba_regs.sv \
	  || { echo "FAIL check-regs-mutants: designs/gba_cluster.json does not name rtl/gba_regs.sv"; exit 1; }
	@rm -rf $(REGS_MUTANT_OUT) && mkdir -p $(REGS_MUTANT_OUT)/unchanged
	@start=$$(date +%s); \
	  mutant=unchanged; cp rtl/gba_regs.sv $(REGS_MUTANT_OUT)/unchanged/gba_regs.sv; \
	  $(regs_mutant_runs); \
	  [ $$verdict = pass ] || { printf 'FAIL check-regs-mutants: the unchanged register bank fails%b\n' "$$detail"; exit 1; }; \
	  echo "unchanged: $(words $(REGS_MUTANT_RUNS)) runs pass ($(REGS_MUTANT_RUNS))"; \
	  survivors=0; \
	  for patch in $(REGS_MUTANTS); do \
	    mutant=$$(basename $$patch .patch); mkdir -p $(REGS_MUTANT_OUT)/$$mutant; \
	    patch --quiet --fuzz=0 --reject-file=- -o - rtl/gba_regs.sv $$patch > $(REGS_MUTANT_OUT)/$$mutant/gba_regs.sv \
	      || { echo "FAIL check-regs-mutants: $$patch does not apply to rtl/gba_regs.sv"; exit 1; }; \
	    $(regs_mutant_runs); \
	    case $$verdict in \
	      fail) printf 'caught %s%b\n' "$$mutant" "$$detail";; \
	      pass) echo "SURVIVED $$mutant: every run passes"; survivors=$$((survivors + 1));; \
	      *) printf 'FAIL check-regs-mutants: %s%b\n' "$$mutant" "$$detail"; exit 1;; \
	    esac; \
	  done; \
	  total=$(words $(REGS_MUTANTS)); \
	  [ $$survivors = 0 ] || { echo "FAIL check-regs-mutants: $$survivors of $$total mutants survived"; exit 1; }; \
	  echo "PASS check-regs-mutants: $$total of $$total mutants caught in $$(( $$(date +%s) - start )) s"

# a mutant that changes only a comment survives, so the check must fail on it
check-regs-mutants-case: rtl/gba_regs.sv tests/cases/regs_mutant_comment_only.patch
	@mkdir -p $(BUILD)/mutants
	@$(MAKE) --no-print-directory check-regs-mutants REGS_MUTANTS=tests/cases/regs_mutant_comment_only.patch \
	  REGS_MUTANT_OUT=$(BUILD)/mutants/gba_regs_case > $(BUILD)/mutants/gba_regs_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|SURVIVED)' $(BUILD)/mutants/gba_regs_case.log; \
	  test $$status -ne 0 && grep -qx 'SURVIVED regs_mutant_comment_only: every run passes' $(BUILD)/mutants/gba_regs_case.log \
	  && echo "check-regs-mutants fails on tests/cases/regs_mutant_comment_only.patch, as it must"
