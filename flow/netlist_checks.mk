SIM_SLICE_NETLIST ?= $(SLICE_PNR)/gba_slice_placed.v
SIM_CLUSTER_NETLIST ?= $(CLUSTER_PNR)/gba_cluster_placed.v
NETLIST_CHECKS ?= $(BUILD)/checks
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL = sim/fakeregfile_128x64.sv

$(SLICE_PNR)/gba_slice_placed.v: $(SLICE_PNR)/3_place.odb
$(CLUSTER_PNR)/gba_cluster_placed.v: $(CLUSTER_PNR)/3_place.odb

check_netlists = $(SIM_SLICE_NETLIST) $(SIM_CLUSTER_NETLIST)
netlist_sources = $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(NETLIST_CHECKS)/cells.v \
  $(SRAM_MODEL) rtl/gba_pkg.sv $(check_netlists)

# PASS when the simulator ended well and the bench printed its pass line
# $(1) check, $(2) log, $(3) pass line
define judge
if [ $$status -eq 0 ] && grep -qx '$(3)' $(2); then echo "PASS $(1)"; \
else grep -E '^(ERROR|WAKE slice)' $(2) | head -20; echo "FAIL $(1), log in $(2)"; exit 1; fi
endef

.PHONY: check-scan check-reset-x check-wake \
  check-scan-case-cut check-scan-case-test-enable check-reset-x-case check-wake-case check-scan-report-case-skip

# LVT wrappers of the kit's RVT models, and empty physical cells
$(NETLIST_CHECKS)/cells.v: $(check_netlists) scripts/cell_models.py scripts/netlist.py
	@mkdir -p $(@D)
	@test -n "$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)" || { echo "FAIL no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	python3 scripts/cell_models.py --models $(KIT_CELL_MODELS) --macro fakeregfile_128x64 --output $@ $(check_netlists)

# Every chain from the netlists (length, inversions, clock), then a random
# pattern through all of them at once, first from every slice asleep, then
# with the slices' gates held closed and every other gate enable redrawn at
# random in each shift cycle.
check-scan: $(NETLIST_CHECKS)/cells.v
	@mkdir -p $(NETLIST_CHECKS)/scan
	@python3 scripts/scan_chains.py --top gba_cluster --models $(KIT_CELL_MODELS) --macro $(SRAM_MODEL) \
	  $(addprefix --netlist ,$(check_netlists)) --clock 0-18=clk --clock 19=pclk \
	  --report $(NETLIST_CHECKS)/scan/chains.txt --plusargs $(NETLIST_CHECKS)/scan/chains.f \
	  --gates $(NETLIST_CHECKS)/scan/scan_gates.svh; \
	  status=$$?; [ $$status -eq 0 ] || { echo "FAIL check-scan, chains in $(NETLIST_CHECKS)/scan/chains.txt"; exit 1; }
	@$(call sim_check_netlist,$(NETLIST_CHECKS)/scan/scan.log,gba_scan_tb,$(netlist_sources) tb/gba_scan_tb.sv,$(NETLIST_CHECKS)/scan/chains.f,$(NETLIST_CHECKS)/scan); \
	  status=$$?; grep -E ': chain [0-9]+,' $(NETLIST_CHECKS)/scan/scan.log | grep -v ' 0 wrong$$'; \
	  $(call judge,check-scan,$(NETLIST_CHECKS)/scan/scan.log,SCAN PASS)

# The chains as the hand-off netlists hold them, for the package. The kit's
# cell models give only the pin directions.
# $(1) slice netlist, $(2) cluster netlist, $(3) report
scan_report = python3 scripts/scan_chains.py --top gba_cluster --models $(KIT_CELL_MODELS) \
  --netlist $(1) --netlist $(2) --clock 0-18=clk --clock 19=pclk --report $(3)

# from unknown through both resets at their minimum lengths, on the RTL and
# on the netlists
check-reset-x: $(NETLIST_CHECKS)/cells.v $(BENCH)/tb/gba_reset_x_tb.sv
	@mkdir -p $(NETLIST_CHECKS)/reset_x
	@$(call sim_check_rtl,$(NETLIST_CHECKS)/reset_x/rtl.log,gba_reset_x_tb,$(SHIP_RTL) tb/gba_slice_x_monitor.sv $(BENCH)/tb/gba_reset_x_tb.sv); \
	  status=$$?; grep '^FIGURE' $(NETLIST_CHECKS)/reset_x/rtl.log | sed 's/^/rtl: /'; \
	  $(call judge,check-reset-x on the RTL,$(NETLIST_CHECKS)/reset_x/rtl.log,RESET X PASS)
	@$(call sim_check_netlist,$(NETLIST_CHECKS)/reset_x/netlist.log,gba_reset_x_tb,$(netlist_sources) tb/gba_slice_x_monitor.sv $(BENCH)/tb/gba_reset_x_tb.sv); \
	  status=$$?; grep '^FIGURE' $(NETLIST_CHECKS)/reset_x/netlist.log | sed 's/^/netlist: /'; \
	  $(call judge,check-reset-x on the netlists,$(NETLIST_CHECKS)/reset_x/netlist.log,RESET X PASS)

# the cluster bench's wake-up and sleep race runs on the netlists
WAKE_TESTS = wake sleep_race

check-wake: $(NETLIST_CHECKS)/cells.v bench-sources
	@mkdir -p $(NETLIST_CHECKS)/wake
	@for test in $(WAKE_TESTS); do \
	  $(call sim_check_netlist,$(NETLIST_CHECKS)/wake/$$test.log,gba_cluster_tb,$(netlist_sources) $(bench_own_files) tb/gba_wake_monitor.sv +test=$$test); \
	  status=$$?; grep '^FIGURE wake' $(NETLIST_CHECKS)/wake/$$test.log | sed "s/^/$$test: /"; \
	  grep -qx 'BENCH PASS' $(NETLIST_CHECKS)/wake/$$test.log || status=1; \
	  $(call judge,check-wake $$test,$(NETLIST_CHECKS)/wake/$$test.log,WAKE PASS); \
	done

# Each case edits the netlists as its file under tests/cases/ says and runs a
# check on them, which must fail with the given message.
# $(1) case, $(2) check, $(3) message
define netlist_case
@mkdir -p $(NETLIST_CHECKS)/cases/$(1)
@for level in gba_slice gba_cluster; do \
  python3 scripts/netlist_edit.py --case tests/cases/$(1).edit --level $$level \
    $$(if [ $$level = gba_slice ]; then echo $(SIM_SLICE_NETLIST); else echo $(SIM_CLUSTER_NETLIST); fi) \
    $(NETLIST_CHECKS)/cases/$(1)/$$level.v || exit 1; \
done
@$(MAKE) --no-print-directory $(2) NETLIST_CHECKS=$(NETLIST_CHECKS)/cases/$(1) \
  SIM_SLICE_NETLIST=$(NETLIST_CHECKS)/cases/$(1)/gba_slice.v SIM_CLUSTER_NETLIST=$(NETLIST_CHECKS)/cases/$(1)/gba_cluster.v \
  > $(NETLIST_CHECKS)/cases/$(1)/check.log 2>&1; \
  status=$$?; grep -E '^(FAIL|ERROR)' $(NETLIST_CHECKS)/cases/$(1)/check.log | head -6; \
  test $$status -ne 0 && grep -rqF '$(3)' $(NETLIST_CHECKS)/cases/$(1) --include='*.log' --include='*.txt' \
  && echo "$(2) fails on tests/cases/$(1).edit, as it must"
endef

check-scan-case-cut: $(check_netlists)
	$(call netlist_case,scan_chain_cut,check-scan,on its chain input)

check-scan-case-test-enable: $(check_netlists)
	$(call netlist_case,scan_gate_test_enable_low,check-scan,asleep: scan_out[6] is x)

check-reset-x-case: $(check_netlists)
	$(call netlist_case,reset_ready_unknown,check-reset-x,u_x_monitor: in_ready x)

check-wake-case: $(check_netlists)
	$(call netlist_case,wake_gate_late,check-wake,slice 2 took its beat at edge 5)

# one flop dropped from a slice chain of the package's netlists
PACKAGE_NETLISTS = $(BUILD)/handoff/gba_slice/gba_slice.v $(BUILD)/handoff/gba_cluster/gba_cluster.v
SCAN_SKIP = $(NETLIST_CHECKS)/cases/scan_chain_skip

check-scan-report-case-skip: $(PACKAGE_NETLISTS) tests/cases/scan_chain_skip.edit scripts/scan_chains.py scripts/netlist_edit.py
	@mkdir -p $(SCAN_SKIP)
	@python3 scripts/netlist_edit.py --case tests/cases/scan_chain_skip.edit --level gba_slice \
	  $(word 1,$(PACKAGE_NETLISTS)) $(SCAN_SKIP)/gba_slice.v
	@$(call scan_report,$(SCAN_SKIP)/gba_slice.v,$(word 2,$(PACKAGE_NETLISTS)),$(SCAN_SKIP)/scan_chains.txt) \
	  > $(SCAN_SKIP)/report.log 2>&1; \
	  status=$$?; grep '^ERROR' $(SCAN_SKIP)/report.log; \
	  test $$status -ne 0 && grep -q '^ERROR [0-9]* of [0-9]* scan flops are on the chains$$' $(SCAN_SKIP)/scan_chains.txt \
	  && echo "the scan report fails on tests/cases/scan_chain_skip.edit, as it must"
