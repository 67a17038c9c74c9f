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

# Cell models for the power and SRAM enable checks. The simulator leaves the
# pins of a `celldefine module out of its activity file, so the kit's RVT
# models are copied without those lines, and each UDP is kept once. LVT and
# SLVT cells, which the kit gives no models, are renamed copies of RVT.
SIM_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(1) threshold suffix (R, L or SL), $(2) output
define sim_activity_models
@test "$(words $(SIM_KIT_MODELS))" = 6 || { echo "expected 5 cell model files and empty.v, found $(SIM_KIT_MODELS)"; exit 1; }
@mkdir -p $(dir $(2))
cat $(SIM_KIT_MODELS) \
  | awk -v keep=$(if $(filter R,$(1)),1,0) '/^primitive/ { skip = !keep || seen[$$2]++ } !skip && !/^`(end)?celldefine/ { print } /^endprimitive/ { skip = 0 }' \
  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' > $(2)
endef

# A netlist run of the cluster bench that ends at $(5) ps and writes the
# activity of every net below the bench's dut from $(4) ps on, as SAIF.
# $(1) log, $(2) sources and plusargs, $(3) activity file
define sim_netlist_activity
$(SIM) sim --cache $(basename $(1)).cache --threads $(THREADS) --seed $(SIM_SEED) --top gba_cluster_tb -nospecify \
  $(2) --activity $(3) --activity-scope gba_cluster_tb.dut --activity-from $(4) -timeout $(5) > $(1) 2>&1
endef
