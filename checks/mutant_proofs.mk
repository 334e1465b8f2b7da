# ==============================================================================
# mutant_proofs.mk
# Equivalence proofs of surviving mutants
# ==============================================================================

.PHONY: mutant-proofs mutant-proofs-fault

MUTANT_PROOF_DIR ?= $(CURDIR)/build/mutant_proofs
MUTANT_PROOF_RUN := checks/mutant_proofs/run_proof.sh

# name:level:patches, the patches joined by commas
MUTANT_PROOFS := post_now:top:checks/mutant_proofs/post_now.patch \
                 multiframe_start_unreset:line:checks/mutant_proofs/multiframe_start_unreset.patch \
                 provision_observe_stuck:top:checks/mutant_proofs/provision_observe_stuck.patch \
                 eval_valid_stuck:top_visit:checks/mutant_proofs/eval_valid_stuck.patch \
                 sync_falling_clear:line:checks/mutant_proofs/sync_falling_clear.patch

# Each must be disproved
MUTANT_PROOF_FAULTS := provision_exchange_reset:top:checks/mutant_proofs/post_now.patch,tests/faults/provision_exchange_reset.patch \
                       multiframe_start_set:line:tests/faults/multiframe_start_set.patch \
                       provision_observe_zero:top:checks/mutant_proofs/provision_observe_stuck.patch,tests/faults/provision_observe_zero.patch \
                       writeback_over_init:top_visit:checks/mutant_proofs/eval_valid_stuck.patch,tests/faults/writeback_over_init.patch \
                       sync_falling_unreset:line:checks/mutant_proofs/sync_falling_clear.patch,tests/faults/sync_falling_unreset.patch

# $(1) list, $(2) folder, $(3) exit code that passes, $(4) word for a pass
define mutant_proof_loop
	@failed=0; for item in $(1); do \
	  name=$${item%%:*}; rest=$${item#*:}; level=$${rest%%:*}; patches=$$(echo $${rest#*:} | tr ',' ' '); \
	  $(MUTANT_PROOF_RUN) $$level $(2)/$$name $$patches > $(2)/$$name.log 2>&1; status=$$?; \
	  sed "s/^/$$name: /" $(2)/$$name.log; \
	  if [ $$status -eq $(3) ]; then echo "$$name: $(4)"; else echo "$$name: exit $$status, not $(4)"; failed=1; fi; \
	done; test $$failed = 0
endef

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR),0,proved)
	@echo "mutant-proofs: PASS"

mutant-proofs-fault:
	@mkdir -p $(MUTANT_PROOF_DIR)/fault
	$(call mutant_proof_loop,$(MUTANT_PROOF_FAULTS),$(MUTANT_PROOF_DIR)/fault,2,disproved)
	@echo "mutant-proofs-fault: PASS"
