# ==============================================================================
# integration.mk
# Flat figures of the integration notes
# ==============================================================================

INTEGRATION_HANDOFF_DIR ?= $(BUILD_DIR)/handoff
INTEGRATION_REPORT      ?= $(CHECK_DIR)/integration_figures.txt

# The hand-off constraints hold func and shift only
INTEGRATION_MODES       ?= func shift

.PHONY: integration-figures integration-doc-figures

# ------------------------------------------------------------------------------
# Clock insertion and unobserved D pins
# ------------------------------------------------------------------------------
integration_reports = $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(CHECK_DIR)/integration_$(mode)_$(corner).txt))

# The reference pins are read from the hand-off constraints, so make handoff
# runs first: $(1) mode, $(2) corner
define integration_run
	  $(call check_flat_env,$(1),$(2)) CHECK_HANDOFF_SDC=$(INTEGRATION_HANDOFF_DIR)/vtsel_top/vtsel_top.$(1).sdc \
	    $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/integration_figures.tcl \
	    > $(CHECK_DIR)/integration_$(1)_$(2).log 2>&1 || status=1; \
	  $(call check_log,$(CHECK_DIR)/integration_$(1)_$(2).log); \

endef

integration-figures: check-spef
	@rm -f $(INTEGRATION_REPORT) $(integration_reports)
	@status=0; \
	$(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(CHECK_CORNERS),$(call integration_run,$(mode),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "integration-figures: FAIL"; exit 1; fi; \
	{ echo "# make integration-figures at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	    || echo ' with uncommitted changes'), run $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  cat $(integration_reports); } > $(INTEGRATION_REPORT); \
	echo "integration-figures: written to $(INTEGRATION_REPORT)"

# ------------------------------------------------------------------------------
# Figures of the notes
# ------------------------------------------------------------------------------
# Every figure of the integration notes that a run gives, with its file and line
integration-doc-figures:
	@$(CHECK_PYTHON) checks/integration_doc_figures.py --build $(BUILD_DIR) \
	  --handoff $(INTEGRATION_HANDOFF_DIR) --checks $(CHECK_DIR) --integration $(INTEGRATION_REPORT)
