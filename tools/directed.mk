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
