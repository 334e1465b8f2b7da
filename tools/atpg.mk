# ==============================================================================
# atpg.mk
# Stuck-at verdicts against gate-level simulation
# ==============================================================================

.PHONY: atpg-crosscheck

ATPG_CROSS_COUNT ?= 10
ATPG_CROSS_DIR    = $(ATPG_DIR)/crosscheck

# A sample of detected and undetected faults of each level's own cells, each
# tied in a copy of the final netlist: a detected fault runs the pattern that
# the coverage run names, an undetected one every pattern of that run
atpg-crosscheck: atpg-tools
	@failed=""; \
	for level in $(ATPG_LEVELS); do \
	  test -f $(ATPG_DIR)/$$level/patterns.txt || { echo "atpg-crosscheck: FAIL, no coverage run of $$level"; exit 1; }; \
	  out=$(ATPG_CROSS_DIR)/$$level; rm -rf $$out; mkdir -p $$out; \
	  $(ATPG_PYTHON) checks/atpg/crosscheck.py prepare --run $(ATPG_DIR)/$$level --out $$out \
	    --count $(ATPG_CROSS_COUNT) --seed $(ATPG_SEED) || { failed="$$failed $$level"; continue; }; \
	  while read -r name netlists; do \
	    { echo +define+FUNCTIONAL; printf '%s\n' $(CHECK_KIT_MODELS) $$netlists $(CURDIR)/checks/atpg/atpg_pattern_tb.sv; } \
	      > $$out/$$name/files.f; \
	    ( cd $$out/$$name && $(CHECK_SIM) sim -f files.f -nospecify --timescale 1ns/1ps --threads $(ATPG_THREADS) \
	        --build-threads $(ATPG_THREADS) +incdir+$$out/$$name --top atpg_pattern_tb \
	        +patterns=$$out/$$name/patterns.mem +results=$$out/$$name/results.txt > sim.log 2>&1 ) && \
	      grep -q '^ATPG PATTERNS DONE' $$out/$$name/sim.log || \
	      { tail -20 $$out/$$name/sim.log; echo "$$level $$name: simulation failed"; failed="$$failed $$level"; }; \
	  done < $$out/runs.txt; \
	  echo "=== $$level"; \
	  $(ATPG_PYTHON) checks/atpg/crosscheck.py compare --run $(ATPG_DIR)/$$level --out $$out || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "atpg-crosscheck: FAIL at$$failed"; exit 1; fi; \
	echo "atpg-crosscheck: PASS, every sampled verdict agrees with the simulation"
