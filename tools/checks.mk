CHECKS ?= $(BUILD)/checks
PLACED_NETLIST := $(CHECKS)/7_place.v
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_DB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(BUILD)/reports/6_scan_chains.rpt
TESTBENCH ?= tb/echo_eq_tb.sv
DESIGN_JSON ?= design.json
UTILIZATION_STAGE ?= 7_place
EQCHECK_WALL ?= 1800
SIM_TIMEOUT ?= 600

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check_libs = $(shell echo 'source flow/$(BLOCK)/setup.tcl; puts $$slow_libs' | tclsh)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equivalence equivalence_final scan_shift startup_x latency utilization idle_power test_power spares spares_faults \
    power_breakdown stage_power

# placed netlist
# Written afresh from the placed database on every call. A check never starts the flow, so a missing database
# fails it.
define placed_netlist
	@mkdir -p $(CHECKS)/logs
	@test -f $(BUILD)/7_place.odb || { echo "$(1): FAIL, no placed database $(BUILD)/7_place.odb"; exit 1; }
	@STAGE=7_place NETLIST=$(PLACED_NETLIST) $(call layout,scripts/write_netlist.tcl,$(CHECKS)/logs/7_place.netlist.log) \
	    || { tail -n 5 $(CHECKS)/logs/7_place.netlist.log; echo "$(1): FAIL, no netlist from 7_place.odb"; exit 1; }
endef

# equivalence: $(call equivalence,target,netlist)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan is compared in functional mode (scan_en held low, scan_out removed). Where
# synthesis inferred clock gates, a gate may stand for its registers' enable, the layout's copies of a gate count
# as that gate, and scan_mode is held low too, because it opens every inferred gate where the RTL has none.
define equivalence
	@test -f $(2) || { echo "$(1): FAIL, no netlist $(2)"; exit 1; }
	@rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)/in
	@gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(check_libs)) -G LANES=$(LANES) --remove-port scan_out \
	    --findings $(CHECKS)/$(1)/in/ref.findings -o $(CHECKS)/$(1)/in/ref.v $(RTL_FILES) \
	    > $(CHECKS)/$(1)/ref.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/$(1)/ref.log; echo "$(1): FAIL, no reference from the RTL"; exit 1; }
	@python3 scripts/remove_ports.py $(2) $(CHECKS)/$(1)/in/net.v --top $(BLOCK) --port scan_out \
	    || { echo "$(1): FAIL, scan_out not removed from $(2)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "$(1): FAIL, no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(CHECKS)/$(1)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(BLOCK)" \
	    "verilog_design2_top: $(BLOCK)" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(check_libs)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk, clk_axi]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0$(if $(filter 1,$(CLOCK_GATING)),$(comma) scan_mode: 0)}" \
	    $(if $(filter 1,$(CLOCK_GATING)),"clock_gates: as_enables" "cloned_gates: allow") \
	    "hints: [in/stages]" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "threads: $(THREADS)" > $(CHECKS)/$(1)/job.yaml
	@cd "$$(realpath $(CHECKS)/$(1))" && start=$$(date +%s); \
	timeout $$(($(EQCHECK_WALL) + 300)) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	verdict=$$(sed -n 's/.*Verdict: //p' run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict#EQUIVALENT (exit 0)}" != "$$verdict" ]; then \
	    echo "$(1): PASS, $(2) equals the RTL (LANES=$(LANES)) in $$seconds s"; \
	else \
	    tail -n 5 run.log; \
	    echo "$(1): FAIL, exit $$status after $$seconds s: $${verdict:-no verdict}"; exit 1; \
	fi
endef

equivalence:
	$(call placed_netlist,equivalence)
	$(call equivalence,equivalence,$(PLACED_NETLIST))

equivalence_final:
	$(call equivalence,equivalence_final,$(FINAL_NETLIST))

# scan shift
# The final netlist once it exists, else the placed one. Chain lengths come from the stitching report.
scan_shift:
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL, no chain report $(SCAN_CHAINS)"; exit 1; }
	$(if $(wildcard $(FINAL_NETLIST)),,$(call placed_netlist,scan_shift))
	@mkdir -p $(CHECKS)/scan_shift
	@netlist=$(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST)); \
	lengths=$$(awk 'NF >= 3 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_CHAINS)); \
	timeout $(SIM_TIMEOUT) poppy sim --top scan_shift_tb --threads $(THREADS) -nospecify \
	    $$netlist $(KIT_MODELS) scripts/scan_shift_tb.sv $$lengths $(SCAN_SHIFT_FLAGS) > $(CHECKS)/scan_shift/sim.log 2>&1; \
	status=$$?; \
	result=$$(grep '^SCAN ' $(CHECKS)/scan_shift/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${result#SCAN PASS}" != "$$result" ]; then \
	    echo "scan_shift: PASS, $$netlist: $${result#SCAN PASS: }"; \
	else \
	    grep '^chain' $(CHECKS)/scan_shift/sim.log | head -n 5; \
	    echo "scan_shift: FAIL, $$netlist, exit $$status: $${result:-no result}"; exit 1; \
	fi

# startup state
startup_x:
	@mkdir -p $(CHECKS)/startup_x
	@timeout $(SIM_TIMEOUT) poppy sim --top startup_x_tb --threads $(THREADS) -nospecify \
	    $(RTL_FILES) $(KIT_MODELS) scripts/startup_x_tb.sv > $(CHECKS)/startup_x/sim.log 2>&1; \
	status=$$?; \
	result=$$(grep '^STARTUP ' $(CHECKS)/startup_x/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${result#STARTUP PASS}" != "$$result" ]; then \
	    echo "startup_x: PASS, $${result#STARTUP PASS: }"; \
	else \
	    grep '^unknown' $(CHECKS)/startup_x/sim.log | head -n 5; \
	    echo "startup_x: FAIL, exit $$status: $${result:-no result}"; exit 1; \
	fi

# equalizer latency over every bench run, four-state
latency:
	@rm -rf $(CHECKS)/latency && mkdir -p $(CHECKS)/latency
	@python3 scripts/bench_runs.py $(DESIGN_JSON) | while read -r name plusargs; do \
	    timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --threads $(THREADS) -nospecify \
	        $(RTL_FILES) $(KIT_MODELS) $(TESTBENCH) $$plusargs \
	        > $(CHECKS)/latency/$$name.log 2>&1; \
	    echo $$? > $(CHECKS)/latency/$$name.status; \
	done
	@python3 scripts/bench_latency.py $(CHECKS)/latency

# utilization of the placed core
utilization:
	@mkdir -p $(CHECKS)/logs
	@test -f $(BUILD)/$(UTILIZATION_STAGE).odb || { echo "utilization: FAIL, no database $(BUILD)/$(UTILIZATION_STAGE).odb"; exit 1; }
	@STAGE=$(UTILIZATION_STAGE) $(call layout,scripts/utilization.tcl,$(CHECKS)/logs/utilization.log); status=$$?; \
	result=$$(grep '^utilization: ' $(CHECKS)/logs/utilization.log | tail -n 1); \
	echo "$${result:-utilization: FAIL, no result (exit $$status)}"; \
	[ $$status -eq 0 ] && [ "$${result#utilization: PASS}" != "$$result" ]

# idle against workload power
# Activity comes from netlist runs of the bench over two windows: the idle run between its idle_start_ns and
# idle_end_ns figures, taken from a quick RTL run, and one symbol period of the workload run from the start of
# burst WORKLOAD_BURST to the next. The final database is extracted, a placed one only estimated.
# The dump is switched off at the window's end, but its file runs on to the end of the simulation, and the power
# analysis divides every net's toggles by the file's span. Each dump is therefore cut at its window's end and
# refused unless it spans exactly the window that its run printed.
WORKLOAD_BURST ?= 4
POWER := $(CHECKS)/idle_power
power_sim = timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --top activity_window --threads $(THREADS) -nospecify \
    $(FINAL_NETLIST) $(KIT_MODELS) $(TESTBENCH) scripts/activity_window.sv

idle_power:
	@test -f $(FINAL_NETLIST) || { echo "idle_power: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }
	@test -f $(FINAL_DB) || { echo "idle_power: FAIL, no database $(FINAL_DB)"; exit 1; }
	@rm -rf $(POWER) && mkdir -p $(POWER)
	@timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --threads $(THREADS) -nospecify \
	    $(RTL_FILES) $(KIT_MODELS) $(TESTBENCH) +test=idle > $(POWER)/idle_rtl.log 2>&1; \
	from=$$(sed -n 's/^FIGURE idle_start_ns //p' $(POWER)/idle_rtl.log); \
	to=$$(sed -n 's/^FIGURE idle_end_ns //p' $(POWER)/idle_rtl.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "idle_power: FAIL, no idle window in $(POWER)/idle_rtl.log"; exit 1; }; \
	$(power_sim) +test=idle +window_from_ns=$$from +window_to_ns=$$to +window_file=$(POWER)/idle.vcd \
	    > $(POWER)/idle.log 2>&1 && grep -q '^BENCH PASS' $(POWER)/idle.log \
	    || { tail -n 5 $(POWER)/idle.log; echo "idle_power: FAIL, idle run on the netlist"; exit 1; }
	@$(power_sim) +test=workload +window_burst=$(WORKLOAD_BURST) +window_file=$(POWER)/workload.vcd \
	    > $(POWER)/workload.log 2>&1 && grep -q '^BENCH PASS' $(POWER)/workload.log \
	    || { tail -n 5 $(POWER)/workload.log; echo "idle_power: FAIL, workload run on the netlist"; exit 1; }
	@for run in idle workload; do \
	    python3 scripts/vcd_window.py cut $(POWER)/$$run.vcd $(POWER)/$$run.log || exit 1; \
	    python3 scripts/vcd_window.py check $(POWER)/$$run.vcd $(POWER)/$$run.log || exit 1; \
	done
	@for run in idle workload; do \
	    POWER_DB=$(FINAL_DB) VCD=$(POWER)/$$run.vcd VCD_SCOPE=echo_eq_tb/dut REPORT=$(POWER)/$$run.json \
	        $(call layout,scripts/power.tcl,$(POWER)/$$run.power.log) \
	        || { tail -n 5 $(POWER)/$$run.power.log; echo "idle_power: FAIL, power of the $$run run"; exit 1; }; \
	done
	@python3 scripts/power_ratio.py $(POWER)/idle.json $(POWER)/workload.json \
	    --idle-run "test=idle, $$(sed -n 's/^WINDOW \([0-9.]*\) \([0-9.]*\)$$/\1 to \2 ns/p' $(POWER)/idle.log)" \
	    --workload-run "test=workload, $$(sed -n 's/^WINDOW \([0-9.]*\) \([0-9.]*\)$$/\1 to \2 ns/p' $(POWER)/workload.log)" \
	    --note "$$(sed -n 's/^parasitics: //p' $(POWER)/workload.power.log) parasitics, typical corner"

# memory test power
# Activity of a netlist run of the memory test alone, over the window from the START write to DONE that a quick RTL
# run prints, gives the test's power and, from the same cell powers and the outline's feed points, the static drop
# of each rail at the typical corner, judged against 3% per rail.
TEST_POWER := $(CHECKS)/test_power

test_power:
	@test -f $(FINAL_NETLIST) || { echo "test_power: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }
	@test -f $(FINAL_DB) || { echo "test_power: FAIL, no database $(FINAL_DB)"; exit 1; }
	@rm -rf $(TEST_POWER) && mkdir -p $(TEST_POWER)
	@timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --threads $(THREADS) -nospecify \
	    $(RTL_FILES) $(KIT_MODELS) $(TESTBENCH) +test=memory_pass > $(TEST_POWER)/rtl.log 2>&1; \
	from=$$(sed -n 's/^FIGURE memory_test_start_ns //p' $(TEST_POWER)/rtl.log); \
	to=$$(sed -n 's/^FIGURE memory_test_end_ns //p' $(TEST_POWER)/rtl.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "test_power: FAIL, no test window in $(TEST_POWER)/rtl.log"; exit 1; }; \
	$(power_sim) +test=memory_pass +window_from_ns=$$from +window_to_ns=$$to +window_file=$(TEST_POWER)/test.vcd \
	    > $(TEST_POWER)/test.log 2>&1 && grep -q '^BENCH PASS' $(TEST_POWER)/test.log \
	    || { tail -n 5 $(TEST_POWER)/test.log; echo "test_power: FAIL, memory test run on the netlist"; exit 1; }
	@python3 scripts/vcd_window.py cut $(TEST_POWER)/test.vcd $(TEST_POWER)/test.log
	@python3 scripts/vcd_window.py check $(TEST_POWER)/test.vcd $(TEST_POWER)/test.log
	@python3 scripts/feed_points.py signoff/$(BLOCK).$(VARIANT).power.toml $(TEST_POWER)/feed --volts 1.2 > /dev/null
	@POWER_DB=$(FINAL_DB) VCD=$(TEST_POWER)/test.vcd VCD_SCOPE=echo_eq_tb/dut REPORT=$(TEST_POWER)/test.json \
	    FEED_POINTS=$(TEST_POWER)/feed $(call layout,scripts/power.tcl,$(TEST_POWER)/test.power.log) \
	    || { tail -n 5 $(TEST_POWER)/test.power.log; echo "test_power: FAIL, power of the test run"; exit 1; }
	@python3 scripts/supply_drop.py $(TEST_POWER)/test.json $(TEST_POWER)/test.power.log \
	    --run "test=memory_pass, $$(sed -n 's/^WINDOW \([0-9.]*\) \([0-9.]*\)$$/\1 to \2 ns/p' $(TEST_POWER)/test.log)"

# power by class and unit
# 'make power_breakdown' reads the workload window of the last idle power check on the final layout.
# 'make stage_power POWER_STAGE=8_clock_tree' runs the workload on a placed stage's netlist and estimates its
# wires, to judge a layout before routing.
POWER_STAGE ?= 8_clock_tree
STAGE_POWER := $(CHECKS)/power_$(POWER_STAGE)

power_breakdown:
	@test -f $(POWER)/workload.vcd -a -f $(POWER)/workload.spef || { echo "power_breakdown: FAIL, no idle power run in $(POWER)"; exit 1; }
	@POWER_DB=$(FINAL_DB) SPEF=$(POWER)/workload.spef VCD=$(POWER)/workload.vcd VCD_SCOPE=echo_eq_tb/dut \
	    REPORT=$(POWER)/breakdown.tsv $(call layout,scripts/power_breakdown.tcl,$(POWER)/breakdown.log) \
	    || { tail -n 5 $(POWER)/breakdown.log; echo "power_breakdown: FAIL"; exit 1; }
	@python3 scripts/power_breakdown.py $(POWER)/breakdown.tsv --json $(POWER)/breakdown.json | tee $(POWER)/breakdown.txt

stage_power:
	@test -f $(BUILD)/$(POWER_STAGE).odb || { echo "stage_power: FAIL, no database $(BUILD)/$(POWER_STAGE).odb"; exit 1; }
	@rm -rf $(STAGE_POWER) && mkdir -p $(STAGE_POWER)
	@STAGE=$(POWER_STAGE) NETLIST=$(STAGE_POWER)/netlist.v $(call layout,scripts/write_netlist.tcl,$(STAGE_POWER)/netlist.log) \
	    || { tail -n 5 $(STAGE_POWER)/netlist.log; echo "stage_power: FAIL, no netlist"; exit 1; }
	@timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --top activity_window --threads $(THREADS) -nospecify \
	    $(STAGE_POWER)/netlist.v $(KIT_MODELS) $(TESTBENCH) scripts/activity_window.sv \
	    +test=workload +window_burst=$(WORKLOAD_BURST) +window_file=$(STAGE_POWER)/workload.vcd \
	    > $(STAGE_POWER)/workload.log 2>&1 && grep -q '^BENCH PASS' $(STAGE_POWER)/workload.log \
	    || { tail -n 5 $(STAGE_POWER)/workload.log; echo "stage_power: FAIL, workload run on the netlist"; exit 1; }
	@python3 scripts/vcd_window.py cut $(STAGE_POWER)/workload.vcd $(STAGE_POWER)/workload.log
	@python3 scripts/vcd_window.py check $(STAGE_POWER)/workload.vcd $(STAGE_POWER)/workload.log
	@POWER_DB=$(BUILD)/$(POWER_STAGE).odb SPEF= VCD=$(STAGE_POWER)/workload.vcd VCD_SCOPE=echo_eq_tb/dut \
	    REPORT=$(STAGE_POWER)/breakdown.tsv $(call layout,scripts/power_breakdown.tcl,$(STAGE_POWER)/breakdown.log) \
	    || { tail -n 5 $(STAGE_POWER)/breakdown.log; echo "stage_power: FAIL, power of the stage"; exit 1; }
	@python3 scripts/power_breakdown.py $(STAGE_POWER)/breakdown.tsv --json $(STAGE_POWER)/breakdown.json \
	    | tee $(STAGE_POWER)/breakdown.txt
	@rm -f $(STAGE_POWER)/workload.vcd

# spare cells of the final layout against the specification
# A later change's edits name the spares that it put to use.
SPARE_FAULTS := $(sort $(wildcard tests/cases/spares/*.tcl))
SPARES_USED ?=

spares:
	@mkdir -p $(CHECKS)/logs
	@test -f $(FINAL_DB) || { echo "spares: FAIL, no database $(FINAL_DB)"; exit 1; }
	@SPARES_DB=$(FINAL_DB) SPARES_USED=$(SPARES_USED) SPARES_FAULT= $(call layout,scripts/check_spares.tcl,$(CHECKS)/logs/spares.log); status=$$?; \
	result=$$(grep '^spares: ' $(CHECKS)/logs/spares.log | tail -n 1); \
	echo "$${result:-spares: FAIL, no result (exit $$status)}"; \
	[ $$status -eq 0 ] && [ "$${result#spares: PASS}" != "$$result" ]

# every planted fault must fail the check, on a database that passes it
spares_faults: spares
	@test -n "$(SPARE_FAULTS)" || { echo "spares_faults: FAIL, no fault in tests/cases/spares"; exit 1; }
	@missed=0; \
	for fault in $(SPARE_FAULTS); do \
	    name=$$(basename $$fault .tcl); log=$(CHECKS)/logs/spares.$$name.log; \
	    SPARES_DB=$(FINAL_DB) SPARES_USED=$(SPARES_USED) SPARES_FAULT=$$fault $(call layout,scripts/check_spares.tcl,$$log); status=$$?; \
	    result=$$(grep '^spares: ' $$log | tail -n 1); \
	    if [ $$status -eq 1 ] && grep -q "^fault: loaded $$fault\$$" $$log && [ "$${result#spares: FAIL}" != "$$result" ]; then \
	        echo "$$name: failed the check, $$result"; \
	    else \
	        echo "$$name: MISSED, exit $$status: $${result:-no result}"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "spares_faults: $$([ $$missed -eq 0 ] && echo PASS || echo FAIL), $$missed of $(words $(SPARE_FAULTS)) faults missed"; \
	[ $$missed -eq 0 ]
