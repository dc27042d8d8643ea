DIRECTED := build/directed
DIRECTED_SRC := build/eco/clipped
DIRECTED_SEED ?= 1
DIRECTED_THREADS ?= 2
SIM_TIMEOUT ?= 600

CLEAR_EDGES_FAULTS := $(sort $(wildcard tests/cases/faults/clear_edges_*.patch))

.PHONY: clear_edges clear_edges_fault

# clear edges: $(call clear_edges_run,rtl folder,log)
# Release 1.3's counter clear and TAPS_CLIPPED at the edges around a CNT_CLEAR write, on the patched copy that
# releases 1.3, 2.0 and 3.0 share.
clear_edges_run = timeout $(SIM_TIMEOUT) poppy sim --top clear_edges_tb --seed $(DIRECTED_SEED) \
    --threads $(DIRECTED_THREADS) -nospecify $(patsubst rtl/%,$(1)/%,$(RTL)) $(KIT_MODELS) scripts/clear_edges_tb.sv \
    > $(2) 2>&1

clear_edges:
	@$(MAKE) --no-print-directory eco_copy VARIANT=base RELEASE=1.3
	@mkdir -p $(DIRECTED)
	@start=$$(date +%s); \
	$(call clear_edges_run,$(DIRECTED_SRC)/rtl,$(DIRECTED)/clear_edges.log); status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep ': pass$$\|: FAIL$$' $(DIRECTED)/clear_edges.log; \
	result=$$(grep 'CLEAR_EDGES ' $(DIRECTED)/clear_edges.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${result#CLEAR_EDGES PASS}" != "$$result" ]; then \
	    echo "clear_edges: PASS, $${result#CLEAR_EDGES PASS: } in $$seconds s"; \
	else \
	    grep -i 'error\|fatal' $(DIRECTED)/clear_edges.log | head -n 5; \
	    echo "clear_edges: FAIL, exit $$status after $$seconds s: $${result:-no result}"; exit 1; \
	fi

# every planted fault must fail a case of the bench, on a copy that passes it
# A fault counts as caught only when the bench ran and failed a case, so a fault that breaks the build is missed.
clear_edges_fault: clear_edges
	@test -n "$(CLEAR_EDGES_FAULTS)" || { echo "clear_edges_fault: FAIL, no fault in tests/cases/faults"; exit 1; }
	@missed=0; \
	for fault in $(CLEAR_EDGES_FAULTS); do \
	    name=$$(basename $$fault .patch); copy=$(DIRECTED)/faults/$$name; log=$(DIRECTED)/faults/$$name.log; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(DIRECTED_SRC)/rtl $$copy/; \
	    if ! patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $$fault; then \
	        echo "$$name: MISSED, the fault does not apply"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $(call clear_edges_run,$$copy/rtl,$$log); status=$$?; \
	    failed=$$(grep -c ': FAIL$$' $$log); \
	    if [ $$status -ne 0 ] && [ $$failed -gt 0 ] && grep -q 'CLEAR_EDGES FAIL' $$log; then \
	        echo "$$name: caught, $$failed cases failed, first: $$(grep -m 1 ': FAIL$$' $$log)"; \
	    else \
	        echo "$$name: MISSED, exit $$status, $$failed cases failed"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	verdict=$$([ $$missed -eq 0 ] && echo PASS || echo FAIL); \
	echo "clear_edges_fault: $$verdict, $$missed of $(words $(CLEAR_EDGES_FAULTS)) faults missed"; \
	[ $$missed -eq 0 ]

# memory test with injected faults
# The memory test of release 4.0 or 4.1 runs against behavioural memories that hold the faults of
# tests/cases/memory_faults/, once on the patched RTL and, where the outline has one, once on its final netlist.
MEMORY_RELEASE := $(if $(filter 4.0,$(RELEASE)),4.0,4.1)
MEMORY_FAULTS_SRC := build/eco/$(if $(filter 4.0,$(MEMORY_RELEASE)),mbist,free_slot)
MEMORY_FAULTS_CASES ?= tests/cases/memory_faults/faults.hex
MEMORY_FAULTS_NETLIST ?= $(if $(filter 4.0 4.1,$(RELEASE)),$(wildcard $(FINAL_NETLIST)))
MEMORY_FAULTS_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORY_FAULTS_TIMEOUT ?= 3600

.PHONY: memory_faults memory_faults_fault memory_port_rule

# $(call memory_faults_run,design files,log,plusargs)
memory_faults_run = timeout $(MEMORY_FAULTS_TIMEOUT) poppy sim --top memory_faults_tb --seed $(DIRECTED_SEED) \
    --threads $(DIRECTED_THREADS) -nospecify $(1) $(MEMORY_FAULTS_CELLS) scripts/memory_fault_models.sv \
    scripts/memory_faults_tb.sv $(3) > $(2) 2>&1

# $(call memory_faults_result,design name,log) adds the run's outcome to summary and counts a failed design
define memory_faults_result
grep ': FAIL$$' $(2); \
result=$$(grep 'MEMORY_FAULTS ' $(2) | tail -n 1); \
if [ $$status -eq 0 ] && [ "$${result#MEMORY_FAULTS PASS}" != "$$result" ]; then \
    summary="$$summary$${summary:+, }$${result#MEMORY_FAULTS PASS: } passed on $(1)"; \
else \
    grep -i 'error\|fatal' $(2) | head -n 5; failed=$$((failed + 1)); outcome=$${result#MEMORY_FAULTS FAIL: }; \
    summary="$$summary$${summary:+, }$${outcome:-no result, exit $$status,} on $(1)"; \
fi
endef

memory_faults:
	@$(MAKE) --no-print-directory eco_copy VARIANT=compact RELEASE=$(MEMORY_RELEASE)
	@mkdir -p $(DIRECTED)
	@start=$$(date +%s); failed=0; summary=; \
	$(call memory_faults_run,$(MEMORY_FAULTS_SRC)/rtl/*.sv,$(DIRECTED)/memory_faults.log,+cases=$(MEMORY_FAULTS_CASES)); \
	status=$$?; $(call memory_faults_result,the RTL,$(DIRECTED)/memory_faults.log); \
	if [ -n "$(MEMORY_FAULTS_NETLIST)" ]; then \
	    $(call memory_faults_run,$(MEMORY_FAULTS_NETLIST),$(DIRECTED)/memory_faults_netlist.log,+cases=$(MEMORY_FAULTS_CASES)); \
	    status=$$?; $(call memory_faults_result,$(MEMORY_FAULTS_NETLIST),$(DIRECTED)/memory_faults_netlist.log); \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$failed -eq 0 ]; then echo "memory_faults: PASS, $$summary, in $$seconds s"; \
	else echo "memory_faults: FAIL, $$summary, in $$seconds s"; exit 1; fi

# A wrong first failing address in the expectations must fail its case, which passes with the right one.
memory_faults_fault: memory_port_rule
	@$(MAKE) --no-print-directory eco_copy VARIANT=compact RELEASE=$(MEMORY_RELEASE)
	@mkdir -p $(DIRECTED)/faults
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	    index = next(number for number, line in enumerate(lines) if not line.startswith("//")); \
	    lines[index] = "%032x" % (int(lines[index][:32], 16) ^ 1) + lines[index][32:]; \
	    open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    $(MEMORY_FAULTS_CASES) $(DIRECTED)/faults/memory_faults_address.hex
	@$(call memory_faults_run,$(MEMORY_FAULTS_SRC)/rtl/*.sv,$(DIRECTED)/faults/memory_faults_right.log,\
	    +cases=$(MEMORY_FAULTS_CASES) +only=0); right=$$?; \
	$(call memory_faults_run,$(MEMORY_FAULTS_SRC)/rtl/*.sv,$(DIRECTED)/faults/memory_faults_address.log,\
	    +cases=$(DIRECTED)/faults/memory_faults_address.hex +only=0); wrong=$$?; \
	caught=$$(grep -m 1 '^case 0: .*: FAIL$$' $(DIRECTED)/faults/memory_faults_address.log); \
	if [ $$right -eq 0 ] && [ $$wrong -ne 0 ] && [ -n "$$caught" ]; then \
	    echo "memory_faults_fault: PASS, caught $$caught"; \
	else \
	    echo "memory_faults_fault: FAIL, exit $$right with the right address and $$wrong with the wrong one"; exit 1; \
	fi

# The port rule assertions of a memory wrapper must pass the rule kept (case 0, where the core reset or scan mode
# exempts an access) and fire on each of seven breaches, of which 6 and 7 are case 0 without the scan mode or the
# reset.
MEMORY_PORT_RULE_BREACHES := 1 2 3 4 5 6 7

memory_port_rule:
	@$(MAKE) --no-print-directory eco_copy VARIANT=compact RELEASE=$(MEMORY_RELEASE)
	@mkdir -p $(DIRECTED)/faults
	@missed=0; \
	for case in 0 $(MEMORY_PORT_RULE_BREACHES); do \
	    log=$(DIRECTED)/faults/memory_port_rule_$$case.log; \
	    timeout $(SIM_TIMEOUT) poppy sim --top memory_port_rule_tb --seed $(DIRECTED_SEED) --threads 1 -nospecify \
	        $(MEMORY_FAULTS_SRC)/rtl/sram_256x32.sv $(KIT_MODELS) scripts/memory_port_rule_tb.sv +case=$$case \
	        > $$log 2>&1; \
	    status=$$?; fired=$$(grep -c 'ASSERTION FAIL' $$log); ended=$$(grep -c 'MEMORY_PORT_RULE case' $$log); \
	    if [ $$case -eq 0 ]; then good=$$([ $$status -eq 0 ] && [ $$fired -eq 0 ] && [ $$ended -eq 1 ] && echo 1); \
	    else good=$$([ $$status -ne 0 ] && [ $$fired -gt 0 ] && [ $$ended -eq 1 ] && echo 1); fi; \
	    if [ -z "$$good" ]; then echo "case $$case: exit $$status, $$fired assertions failed"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ]; then \
	    echo "memory_port_rule: PASS, the rule kept passes and $(words $(MEMORY_PORT_RULE_BREACHES)) of $(words $(MEMORY_PORT_RULE_BREACHES)) breaches fire"; \
	else echo "memory_port_rule: FAIL, $$missed of $(words $(MEMORY_PORT_RULE_BREACHES) 0) cases wrong"; exit 1; fi
