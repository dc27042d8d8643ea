SURVIVORS := build/survivors
SURVIVOR_PATCHES := tests/cases/mutants
SURVIVOR_ASSERTIONS := tb/echo_eq_assertions.sv
SURVIVOR_WALL ?= 600

# The folder that holds rtl/ (a patched copy for a later release), and the RTL files inside it.
SURVIVOR_SOURCE ?= .
SURVIVOR_FILES = $(patsubst $(SURVIVOR_SOURCE)/%,%,$(RTL_FILES))
DESIGN_JSON ?= design.json

# runs beside those of design.json, as name:plusargs
SURVIVOR_EXTRA_RUNS ?=

# mutants shown by a run, as name:assertion, where 'bench' stands for the bench's own port checks
SURVIVOR_RUNS ?= tap_memory_read_during_write:memory_one_access \
    buffer_select_every_macro:buffer_read_for_burst_or_writeback \
    buffer_gate_reset:gate_open_in_reset \
    lane_mask_every_cycle:lane_masked_operand_zero \
    tap_gate_stuck_open:tap_gate_closed_when_quiet \
    front_on_every_open:bench \
    occupied_flush_slot0:bench

# mutants proved equal to the frozen RTL at the ports of their module, as name:module
# A module that also clocks registers on the free-running clk is proved with clk tied to its gclk, in the frozen and
# the mutated copy alike, where SURVIVOR_TIED_<module> is set. With the two clocks free the proof ran out of time.
SURVIVOR_PROOFS ?= tap_update_compare_bit6:tap_store hi_base_without_reset:sequencer

.PHONY: survivors survivor_frozen survivor_run survivor_proof

survivors:
	@test -n "$(KIT_MODELS)" || { echo "survivors: FAILED, no simulation models (tools/checks.mk not read)"; exit 1; }
	@rm -rf $(SURVIVORS) && mkdir -p $(SURVIVORS)
	@start=$$(date +%s); caught=0; proved=0; failed=0; \
	$(MAKE) --no-print-directory survivor_frozen || failed=$$((failed + 1)); \
	for entry in $(SURVIVOR_RUNS); do \
	    if $(MAKE) --no-print-directory survivor_run NAME=$${entry%%:*} EXPECT=$${entry#*:}; then \
	        caught=$$((caught + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for entry in $(SURVIVOR_PROOFS); do \
	    if $(MAKE) --no-print-directory survivor_proof NAME=$${entry%%:*} MODULE=$${entry#*:}; then \
	        proved=$$((proved + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "survivors: $$caught caught, $$proved proved, $$failed failed in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0

# bench runs: $(call survivor_sims,folder holding rtl/,folder of the logs)
# Each run is a simulator process of one thread, THREADS of them side by side.
define survivor_sims
	rm -rf $(2) && mkdir -p $(2); \
	python3 scripts/bench_runs.py $(DESIGN_JSON) > $(2)/runs.txt || { echo "$(NAME): FAILED, no list of runs"; exit 1; }; \
	$(if $(SURVIVOR_EXTRA_RUNS),printf '%s\n' $(SURVIVOR_EXTRA_RUNS) | tr ':' ' ' >> $(2)/runs.txt;) \
	FILES="$(addprefix $(1)/,$(SURVIVOR_FILES))" xargs -P $(THREADS) -L 1 sh -c \
	    'name=$$1; shift; timeout $(SIM_TIMEOUT) poppy sim --top echo_eq_tb --threads 1 --build-threads 1 \
	        -nospecify $$FILES $(KIT_MODELS) $(TESTBENCH) $(SURVIVOR_ASSERTIONS) "$$@" > $(2)/$$name.log 2>&1; \
	    echo $$? > $(2)/$$name.status' run < $(2)/runs.txt
endef

# frozen RTL
# Every run must end with BENCH PASS, exit 0 and no assertion failure.
survivor_frozen: NAME := frozen
survivor_frozen:
	@$(call survivor_sims,$(SURVIVOR_SOURCE),$(SURVIVORS)/frozen)
	@cd $(SURVIVORS)/frozen && total=0; bad=""; \
	while read -r name plusargs; do \
	    total=$$((total + 1)); \
	    if [ "$$(cat $$name.status 2>/dev/null)" != 0 ] || ! grep -q '^BENCH PASS' $$name.log \
	        || grep -q 'ASSERTION FAIL' $$name.log; then bad="$$bad $$name"; fi; \
	done < runs.txt; \
	if [ -z "$$bad" ] && [ $$total -gt 0 ]; then \
	    echo "frozen RTL: PASS, $$total runs with the assertions bound"; \
	else \
	    for name in $$bad; do \
	        echo "  $$name, exit $$(cat $$name.status 2>/dev/null):" \
	            "$$(grep -m 1 -h 'ASSERTION FAIL\|^ERROR\|BENCH FAIL' $$name.log)"; \
	    done; \
	    echo "frozen RTL: FAILED in$${bad:- every run (no runs)}"; exit 1; \
	fi

# mutant against the runs: make survivor_run NAME=patch EXPECT=assertion|bench
survivor_run:
	@rm -rf $(SURVIVORS)/$(NAME) && mkdir -p $(SURVIVORS)/$(NAME) && cp -r $(SURVIVOR_SOURCE)/rtl $(SURVIVORS)/$(NAME)/rtl
	@patch -d $(SURVIVORS)/$(NAME) -p1 < $(SURVIVOR_PATCHES)/$(NAME).patch > $(SURVIVORS)/$(NAME)/patch.log 2>&1 \
	    || { echo "$(NAME): FAILED, the patch does not apply"; exit 1; }
	@$(call survivor_sims,$(SURVIVORS)/$(NAME),$(SURVIVORS)/$(NAME)/runs)
	@cd $(SURVIVORS)/$(NAME)/runs && total=$$(wc -l < runs.txt); \
	if [ "$(EXPECT)" = bench ]; then pattern='^ERROR at '; what="the bench's port checks"; \
	else pattern='ASSERTION FAIL $(EXPECT):'; what=$(EXPECT); fi; \
	hits=""; \
	while read -r name plusargs; do \
	    if grep -q "$$pattern" $$name.log; then hits="$$hits $$name"; fi; \
	done < runs.txt; \
	if [ -n "$$hits" ]; then \
	    first=$${hits# }; first=$${first%% *}; \
	    echo "$(NAME): CAUGHT by $$what in $$(echo $$hits | wc -w) of $$total runs ($${hits# }); $$first:" \
	        "$$(grep -m 1 -h "$$pattern" $$first.log | sed 's/^ERROR: [^ ]* //; s/^ERROR at [^:]*: //')"; \
	else \
	    others=""; \
	    while read -r name plusargs; do \
	        [ "$$(cat $$name.status 2>/dev/null)" = 0 ] || others="$$others $$name"; \
	    done < runs.txt; \
	    echo "$(NAME): FAILED, no run fails on $$what (runs failing otherwise:$${others:- none})"; exit 1; \
	fi

# mutant proved at the ports of its module: make survivor_proof NAME=patch MODULE=module
# The mutated module is synthesized, and its netlist is proved equal both to the frozen RTL and to the mutated
# RTL, so the proof does not rest on synthesis. Both jobs start from a reset of two clock ticks.
survivor_proof: PROOF = $(SURVIVORS)/$(NAME)
survivor_proof:
	@rm -rf $(PROOF) && mkdir -p $(PROOF)/in $(PROOF)/frozen && cp -r $(SURVIVOR_SOURCE)/rtl $(PROOF)/rtl \
	    && cp -r $(SURVIVOR_SOURCE)/rtl $(PROOF)/frozen/rtl
	@patch -d $(PROOF) -p1 < $(SURVIVOR_PATCHES)/$(NAME).patch > $(PROOF)/patch.log 2>&1 \
	    || { echo "$(NAME): FAILED, the patch does not apply"; exit 1; }
	@if [ -n "$(SURVIVOR_TIED_$(MODULE))" ]; then \
	    for copy in $(PROOF) $(PROOF)/frozen; do \
	        grep -q 'posedge clk ' $$copy/rtl/$(MODULE).sv || { echo "$(NAME): FAILED, no clk register in $(MODULE)"; exit 1; }; \
	        sed -i 's/posedge clk /posedge gclk /' $$copy/rtl/$(MODULE).sv; \
	    done; \
	fi
	@gatesyn ref --top $(MODULE) $(addprefix --lib ,$(check_libs)) -G LANES=$(LANES) \
	    --findings $(PROOF)/in/frozen.findings -o $(PROOF)/in/frozen.v \
	    $(addprefix $(PROOF)/frozen/,$(SURVIVOR_FILES)) > $(PROOF)/ref_frozen.log 2>&1 \
	    || { tail -n 5 $(PROOF)/ref_frozen.log; echo "$(NAME): FAILED, no reference from the frozen RTL"; exit 1; }
	@gatesyn ref --top $(MODULE) $(addprefix --lib ,$(check_libs)) -G LANES=$(LANES) \
	    --findings $(PROOF)/in/mutant.findings -o $(PROOF)/in/mutant.v $(addprefix $(PROOF)/,$(SURVIVOR_FILES)) \
	    > $(PROOF)/ref_mutant.log 2>&1 \
	    || { tail -n 5 $(PROOF)/ref_mutant.log; echo "$(NAME): FAILED, no reference from the mutated RTL"; exit 1; }
	@gatesyn --top $(MODULE) $(addprefix --lib ,$(check_libs)) -G LANES=$(LANES) --registers keep --same-polarity \
	    --period 9114 --threads $(THREADS) --stages $(PROOF)/in/stages -o $(PROOF)/in/net.v \
	    $(addprefix $(PROOF)/,$(SURVIVOR_FILES)) > $(PROOF)/synth.log 2>&1 \
	    || { tail -n 5 $(PROOF)/synth.log; echo "$(NAME): FAILED, the mutated $(MODULE) does not synthesize"; exit 1; }
	@start=$$(date +%s); \
	for golden in frozen mutant; do \
	    job=$(PROOF)/$$golden; mkdir -p $$job/in; \
	    cp $(PROOF)/in/$$golden.v $$job/in/ref.v; cp $(PROOF)/in/$$golden.v.boxes $$job/in/ref.v.boxes; \
	    cp $(PROOF)/in/net.v $$job/in/net.v; cp -r $(PROOF)/in/stages $$job/in/stages; \
	    printf '%s\n' \
	        "input_paths:" \
	        "  - ['in/ref.v', 'in/ref.v.boxes']" \
	        "  - ['in/net.v', 'in/ref.v.boxes']" \
	        "verilog_design1_top: $(MODULE)" \
	        "verilog_design2_top: $(MODULE)" \
	        "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(check_libs)))]" \
	        "mode: replace" \
	        "golden_x: free" \
	        "coarse_cells: true" \
	        "clock: [gclk]" \
	        "reset: {rst_n: 0}" \
	        "reset_cycles: 2" \
	        "hints: [in/stages]" \
	        "report_json: report.json" \
	        "log_file: eqcheck.log" \
	        "budget_wall_s: $(SURVIVOR_WALL)" \
	        "threads: $(THREADS)" > $$job/job.yaml; \
	    (cd "$$(realpath $$job)" && timeout $$(($(SURVIVOR_WALL) + 300)) eqcheck --config job.yaml > run.log 2>&1; \
	        echo $$? > status); \
	    status=$$(cat $$job/status); verdict=$$(sed -n 's/.*Verdict: //p' $$job/run.log | tail -n 1); \
	    if [ "$$status" != 0 ] || [ "$${verdict#EQUIVALENT (exit 0)}" = "$$verdict" ]; then \
	        tail -n 3 $$job/run.log; \
	        echo "$(NAME): FAILED, netlist of the mutant against the $$golden RTL of $(MODULE), exit $$status:" \
	            "$${verdict:-no verdict}"; exit 1; \
	    fi; \
	done; \
	echo "$(NAME): PROVED equivalent at the ports of $(MODULE) (LANES=$(LANES)), from a reset: the mutant's netlist" \
	    "equals both the frozen and the mutated RTL in $$(($$(date +%s) - start)) s"
