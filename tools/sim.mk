# simulator runs of the benches (Poppy), outside the sign-off command

SIM = poppy
SIM_SEED ?= 1
SIM_MODELS = sim/fakeregfile_128x64.sv sim/ICGx2_ASAP7_75t_R.sv
PERIOD_NS ?= 0.943

bench_files = $(shell python3 -c "import json;d=json.load(open('designs/$(1).json'));print(' '.join(d['files']+d['bench']['files']))")
bench_runs = $(shell python3 -c "import json;d=json.load(open('designs/$(1).json'));print('\n'.join(p.replace(' ',',') for p in d['bench']['plusargs']))")

.PHONY: sim-gba_slice sim-gba_cluster bench-sim-gba_slice bench-sim-gba_cluster

# one run: make sim-gba_slice TEST=sustained
$(addprefix sim-,$(LEVELS)): sim-%:
	@mkdir -p $(BUILD)/sim/$*
	$(SIM) sim --cache $(BUILD)/sim/$*/cache $(SIM_MODELS) $(call bench_files,$*) --top $*_tb --seed $(SIM_SEED) +test=$(TEST) $(SIM_ARGS) +period_ns=$(PERIOD_NS) 2>&1 | tee $(BUILD)/sim/$*/$(TEST).log
	@tail -1 $(BUILD)/sim/$*/$(TEST).log | grep -qx 'BENCH PASS'

# every run that design.json lists, each to its own log; fails on the first run without BENCH PASS
$(addprefix bench-sim-,$(LEVELS)): bench-sim-%:
	@mkdir -p $(BUILD)/sim/$*
	@set -e; for run in $(call bench_runs,$*); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9=_\n' '_'); \
	  $(SIM) sim --cache $(BUILD)/sim/$*/cache $(SIM_MODELS) $(call bench_files,$*) --top $*_tb --seed $(SIM_SEED) $$args +period_ns=$(PERIOD_NS) > $(BUILD)/sim/$*/$$name.log 2>&1 || true; \
	  last=$$(tail -1 $(BUILD)/sim/$*/$$name.log); \
	  echo "$$name: $$last"; \
	  [ "$$last" = "BENCH PASS" ]; \
	done

# Check benches, outside the sign-off command. A netlist runs from unknown
# with the kit's cell models and without their timing blocks, so that it is a
# zero-delay four-state simulation.
# $(1) log, $(2) bench top, $(3) sources, $(4) argument file, $(5) include folder
define sim_check_rtl
$(SIM) sim --cache $(dir $(1))cache --threads $(THREADS) --seed $(SIM_SEED) --top $(2) \
  $(SIM_MODELS) $(3) $(if $(4),-f $(4)) $(if $(5),-I $(5)) > $(1) 2>&1
endef

define sim_check_netlist
$(SIM) sim --cache $(dir $(1))cache --threads $(THREADS) --seed $(SIM_SEED) --top $(2) -nospecify \
  $(3) $(if $(4),-f $(4)) $(if $(5),-I $(5)) > $(1) 2>&1
endef
