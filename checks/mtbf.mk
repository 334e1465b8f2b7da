# ==============================================================================
# mtbf.mk
# Synchronizer MTBF at both grades
# ==============================================================================

MTBF_DIR     ?= $(BUILD_DIR)/mtbf
MTBF_THREADS ?= 4
MTBF_CORNER  := slow_1p08V_125C
MTBF_RESULTS := $(MTBF_DIR)/metastability.json

# Settling times of make grade-report, one report a grade
MTBF_GRADES ?= func=$(CHECK_DIR)/grade_func_$(MTBF_CORNER).txt func136=$(CHECK_DIR)/grade_func136_$(MTBF_CORNER).txt

.PHONY: mtbf mtbf-fault metastability

# ------------------------------------------------------------------------------
# Flop characterization
# ------------------------------------------------------------------------------
# Runs again whenever the deck generator changes
$(MTBF_RESULTS): checks/metastability.py
	@mkdir -p $(MTBF_DIR)
	rm -rf $(MTBF_DIR)/spice $@
	python3 checks/metastability.py --work $(MTBF_DIR)/spice --threads $(MTBF_THREADS) \
	  --output $(MTBF_DIR)/metastability.tmp > $(MTBF_DIR)/metastability.log 2>&1 \
	  || { cat $(MTBF_DIR)/metastability.log; echo "metastability: FAIL"; exit 1; }
	cat $(MTBF_DIR)/metastability.log
	mv $(MTBF_DIR)/metastability.tmp $@

metastability: $(MTBF_RESULTS)

# ------------------------------------------------------------------------------
# MTBF
# ------------------------------------------------------------------------------
mtbf: $(MTBF_RESULTS)
	@python3 checks/mtbf.py --metastability $(MTBF_RESULTS) --rates checks/sync_rates.txt \
	  $(foreach grade,$(MTBF_GRADES),--grade $(grade)) \
	  && echo "mtbf: PASS" || { echo "mtbf: FAIL"; exit 1; }

# The func136 report with the settling time of one toggle synchronizer cut to
# 0.5 ns. The target passes only when the check fails on that grade's MTBF.
MTBF_FAULT_DIR ?= $(CHECK_DIR)/fault/mtbf

mtbf-fault: $(MTBF_RESULTS)
	@echo "mtbf-fault: deliberate fault, u_line2/u_toggle_sync given 0.5 ns to settle at 7.349 ns"
	@rm -rf $(MTBF_FAULT_DIR) && mkdir -p $(MTBF_FAULT_DIR)
	@sed 's|^\(u_line2/u_toggle_sync  *sys_clk  *[0-9.]*  *[a-z0-9_]*  *\)[-0-9.]*$$|\1     0.500|' \
	  $(CHECK_DIR)/grade_func136_$(MTBF_CORNER).txt > $(MTBF_FAULT_DIR)/grade_func136.txt
	@grep -q '^u_line2/u_toggle_sync .* 0\.500$$' $(MTBF_FAULT_DIR)/grade_func136.txt \
	  || { echo "mtbf-fault: the fault was not planted"; exit 2; }
	@python3 checks/mtbf.py --metastability $(MTBF_RESULTS) --rates checks/sync_rates.txt \
	  --grade func136=$(MTBF_FAULT_DIR)/grade_func136.txt > $(MTBF_FAULT_DIR)/mtbf.log 2>&1; \
	  status=$$?; cat $(MTBF_FAULT_DIR)/mtbf.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL func136: combined MTBF' $(MTBF_FAULT_DIR)/mtbf.log; then \
	    echo "mtbf-fault: PASS, the check failed on the combined MTBF at 7.349 ns"; \
	  else echo "mtbf-fault: FAIL, the check did not fail on the combined MTBF (exit $$status)"; exit 1; fi
