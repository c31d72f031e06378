# TARGET SCRIPTS
# The specification's targets that signoff does not measure. Each script
# prints its figures and verdict and leaves a record KEY VALUE LIMIT VERDICT
# in build/targets/LEVEL/KEY.txt. The targets judge the final databases by
# default and build nothing. TARGETS_STAGE=5_cts judges an earlier stage
# while the flow is still short of the final one. Every script runs even
# after another has failed, and the target fails at the end.
TARGETS_STAGE ?= 7_final
TARGETS_OUT := $(BUILD)/targets
OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit

define target_rules
check-targets-$(1):
	@mkdir -p $(TARGETS_OUT)/$(1)
	@database=$(BUILD)/$(1)/$(TARGETS_STAGE).odb; failed=0; \
	for script in utilization vt_mix hold_buffers; do \
	  echo "== $$$$script $(1)"; \
	  $(OPENROAD_PYTHON) scripts/targets/$$$$script.py $(1) $$$$database \
	    2>&1 | tee $(TARGETS_OUT)/$(1)/$$$$script.log || failed=1; \
	done; \
	echo "== clock $(1)"; \
	LEVEL=$(1) BUILD_DIR=$(TARGETS_OUT)/$(1) SDC_FILE=$(SDC_$(1)_func) THREADS=$(THREADS) DATABASE=$$$$database \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/targets/clock.tcl \
	  2>&1 | tee $(TARGETS_OUT)/$(1)/clock.log || failed=1; \
	$(if $(filter bremen_rx,$(1)),echo "== ir_sum"; \
	  $(PYTHON_EXE) scripts/targets/ir_sum.py 2>&1 | tee $(TARGETS_OUT)/$(1)/ir_sum.log || failed=1;) \
	echo "targets $(1):"; \
	cat $(TARGETS_OUT)/$(1)/*.txt | sed 's/^/  /' || true; \
	exit $$$$failed

.PHONY: check-targets-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level))))

# FLAT TIMING
# Both final netlists, linked at the top, with each level's extracted SPEF,
# one session for each mode and corner.
check-targets-flat:
	@mkdir -p $(TARGETS_OUT)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "== flat $$mode $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner THREADS=$(THREADS) sta -no_splash -exit scripts/targets/flat_timing.tcl \
	      2>&1 | tee $(TARGETS_OUT)/flat/$${mode}_$${corner}.log || failed=1; \
	  done; \
	done; \
	echo "targets flat:"; \
	cat $(TARGETS_OUT)/flat/flat_*_ps.txt | sed 's/^/  /' || true; \
	exit $$failed

# PORT BUDGETS
# The top's share of each partition port group against the budget table on
# the flat design at the slow and fast corners, and the partition's insertion
# in context against its abstract's figure at every corner.
check-budgets-flat:
	@mkdir -p $(TARGETS_OUT)/flat
	@failed=0; \
	for corner in slow typical fast; do \
	  echo "== flat budgets $$corner"; \
	  FLAT_MODE=func FLAT_CORNER=$$corner THREADS=$(THREADS) sta -no_splash -exit scripts/targets/flat_budgets.tcl \
	    > $(TARGETS_OUT)/flat/budgets_$$corner.log 2>&1 || failed=1; \
	  if [[ -f $(TARGETS_OUT)/flat/budgets_$$corner.rpt ]]; then cat $(TARGETS_OUT)/flat/budgets_$$corner.rpt; fi; \
	  grep -E '^(PASS|FAIL) |^flat budgets: ' $(TARGETS_OUT)/flat/budgets_$$corner.log \
	    || tail -n 20 $(TARGETS_OUT)/flat/budgets_$$corner.log; \
	done; \
	echo "budgets flat:"; \
	cat $(TARGETS_OUT)/flat/flat_budget_*.txt $(TARGETS_OUT)/flat/partition_insertion_*.txt | sed 's/^/  /' || true; \
	exit $$failed

# SPARE CELLS
# The spare groups on each level's database: every group placed is there and
# unused, its gates held and its flop on the clock, and every logic cell lies
# within the plan's distance of one. The bad cases are then made from the
# partition's database.
SPARE_LEVELS ?= $(LEVELS)

check-spares:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
	  echo "== spare_cells $$level"; \
	  mkdir -p $(TARGETS_OUT)/$$level; \
	  $(OPENROAD_PYTHON) scripts/targets/spare_cells.py $$level $(BUILD)/$$level/$(TARGETS_STAGE).odb \
	    2>&1 | tee $(TARGETS_OUT)/$$level/spare_cells.log || failed=1; \
	done; \
	echo "== bad cases"; \
	level=$(firstword $(SPARE_LEVELS)); \
	tests/cases/spare_cells/run.sh $(BUILD)/$$level/$(TARGETS_STAGE).odb $$level || failed=1; \
	exit $$failed

# The target scripts, each shown to fail on a bad input made from the
# databases that exist.
check-targets-cases:
	tests/cases/targets/run.sh

.PHONY: check-targets-flat check-budgets-flat check-targets-cases check-spares
