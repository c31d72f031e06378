# HAND-OFF
# The views for chip integration, gathered in one folder with a manifest.
# handoff builds both levels to their final views first; handoff-collect only
# copies and checks what is already built, so it serves an existing build.
# The collection also writes each level's SDCs with the mean-arrival
# reference resolved, and fails if they do not time as sign-off did.
# HANDOFF_RUN labels the run that the views came from.
HANDOFF_RUN ?= unlabelled
HANDOFF_DIR ?= $(BUILD)/handoff
REPORTS_DIR ?= $(BUILD)/reports

handoff: rx_port-final rx_port-abstract bremen_rx-final bremen_rx-abstract
	@$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_LOGS=$(HANDOFF_LOGS) \
	  $(PYTHON_EXE) scripts/handoff.py
	@$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_VIEWS=$(HANDOFF_DIR).partial
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)

# RESOLVED SDC CHECK
# Each level's resolved SDC, read with nothing but the hand-off folder's own
# views and the kit's libraries, must give sign-off's worst setup and hold
# slack of its mode within 0.5 ps at the slow, typical and fast corners.
# Sign-off's figures come from the last signoff run of each level.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_LOGS ?= $(REPORTS_DIR)/handoff_sdc
SIGNOFF_DIR ?= $(BUILD)/signoff

check-handoff-sdc:
	HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_LOGS=$(HANDOFF_LOGS) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  SDC_TABLE=$(REPORTS_DIR)/handoff_sdc.txt $(PYTHON_EXE) scripts/handoff_sdc.py check

# FLAT BOUNDARY REPORT
# The worst path of each boundary class and of each partition port group
# between the partitions and the top, and the partition's own slack by port
# group, one sta session for each mode, corner and level. Neither report
# builds anything.
report-flat:
	@rm -rf $(REPORTS_DIR)/flat $(REPORTS_DIR)/flat_boundary.txt $(REPORTS_DIR)/partition_groups.txt
	@mkdir -p $(REPORTS_DIR)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "== flat boundary $$mode $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BUILD=$(BUILD) REPORTS_DIR=$(REPORTS_DIR)/flat THREADS=$(THREADS) \
	      sta -no_splash -exit scripts/reports/flat_boundary.tcl \
	      > $(REPORTS_DIR)/flat/$${mode}_$${corner}.log 2>&1 || failed=1; \
	    tail -n 20 $(REPORTS_DIR)/flat/$${mode}_$${corner}.log; \
	    echo "== partition groups $$mode $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner PORT_BUILD=$(BUILD) REPORTS_DIR=$(REPORTS_DIR)/flat THREADS=$(THREADS) \
	      sta -no_splash -exit scripts/reports/partition_groups.tcl \
	      > $(REPORTS_DIR)/flat/groups_$${mode}_$${corner}.log 2>&1 || failed=1; \
	    tail -n 22 $(REPORTS_DIR)/flat/groups_$${mode}_$${corner}.log; \
	  done; \
	done; \
	if ((failed)); then echo "report-flat: a session failed, see $(REPORTS_DIR)/flat"; exit 1; fi; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    cat $(REPORTS_DIR)/flat/flat_boundary_$${mode}_$${corner}.txt; \
	    echo; \
	  done; \
	done > $(REPORTS_DIR)/flat_boundary.txt; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    cat $(REPORTS_DIR)/flat/partition_groups_$${mode}_$${corner}.txt; \
	    echo; \
	  done; \
	done > $(REPORTS_DIR)/partition_groups.txt
	@echo "report-flat: $(REPORTS_DIR)/flat_boundary.txt, $(REPORTS_DIR)/partition_groups.txt"

# BOUNDARY ALLOWANCE REPORT
# What the partition's side of every boundary path reads in flat timing
# against the same figure alone, pin by pin over the four copies, which the
# budget allowance must cover. Each corner takes one session for the
# partition alone and one for the cluster. ALLOWANCE_RUN labels the build.
ALLOWANCE_RUN ?= an unlabelled build
ALLOWANCE_DIR = $(REPORTS_DIR)/allowance

report-allowance:
	@rm -rf $(ALLOWANCE_DIR) $(REPORTS_DIR)/allowance.txt
	@mkdir -p $(ALLOWANCE_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  for side in alone flat; do \
	    echo "== boundary allowance $$corner, $$side"; \
	    FLAT_CORNER=$$corner ALLOWANCE_SIDE=$$side FLAT_BUILD=$(BUILD) REPORTS_DIR=$(ALLOWANCE_DIR) THREADS=$(THREADS) \
	      BUILD_LABEL="$(ALLOWANCE_RUN)" sta -no_splash -exit scripts/reports/boundary_allowance.tcl \
	      > $(ALLOWANCE_DIR)/$${corner}_$$side.log 2>&1 || { failed=1; tail -n 5 $(ALLOWANCE_DIR)/$${corner}_$$side.log; break 2; }; \
	  done; \
	done; \
	if ((failed)); then echo "report-allowance: a session failed, see $(ALLOWANCE_DIR)"; exit 1; fi; \
	{ cat $(ALLOWANCE_DIR)/allowance_slow.txt; echo; tail -n +2 $(ALLOWANCE_DIR)/allowance_fast.txt; } > $(REPORTS_DIR)/allowance.txt
	@echo "report-allowance: $(REPORTS_DIR)/allowance.txt, pins in $(ALLOWANCE_DIR)"

# TAP SPREAD REPORT
# The cluster's insertion and skew are the clock target script's, run on both
# final databases. The taps and the spine are measured one corner a session,
# and the H-tree's wires on the final database.
TAP_DATABASE := $(BUILD)/bremen_rx/7_final.odb
TAPS_DIR = $(REPORTS_DIR)/taps

report-taps:
	@rm -rf $(TAPS_DIR) $(REPORTS_DIR)/tap_spread.txt
	@mkdir -p $(TAPS_DIR)
	@failed=0; \
	for pair in rx_port=$(SDC_rx_port_func) bremen_rx=$(SDC_bremen_rx_func); do \
	  level=$${pair%%=*}; \
	  echo "== clock $$level"; \
	  LEVEL=$$level BUILD_DIR=$(TAPS_DIR)/clock_$$level TARGETS_DIR=$(TAPS_DIR)/clock_$$level SDC_FILE=$${pair#*=} \
	    THREADS=$(THREADS) DATABASE=$(BUILD)/$$level/7_final.odb PARTITION_VIEWS=$(BUILD)/rx_port \
	    PARTITION_CLOCK=$(TAPS_DIR)/clock_rx_port/clock_tree.rpt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/targets/clock.tcl \
	    > $(TAPS_DIR)/clock_$$level.log 2>&1 || failed=1; \
	  tail -n 3 $(TAPS_DIR)/clock_$$level.log; \
	done; \
	for part in slow typical fast htree_wires; do \
	  echo "== taps $$part"; \
	  TAP_PART=$$part LEVEL=bremen_rx BUILD_DIR=$(TAPS_DIR) REPORTS_DIR=$(TAPS_DIR) SDC_FILE=$(SDC_bremen_rx_func) \
	    THREADS=$(THREADS) DATABASE=$(TAP_DATABASE) PARTITION_VIEWS=$(BUILD)/rx_port \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/reports/tap_spread.tcl \
	    > $(TAPS_DIR)/$$part.log 2>&1 || failed=1; \
	  tail -n 12 $(TAPS_DIR)/$$part.log; \
	done; \
	grep -E '^(slow|fast): cluster' $(TAPS_DIR)/clock_bremen_rx.log > $(TAPS_DIR)/cluster.txt || true; \
	missing=0; \
	[[ $$(wc -l < $(TAPS_DIR)/cluster.txt) -eq 2 ]] || { echo "report-taps: no cluster figures of both corners"; missing=1; }; \
	for section in slow typical fast htree_wires clock_bremen_rx/clock_insertion_ps clock_bremen_rx/clock_skew_ps; do \
	  [[ -s $(TAPS_DIR)/$$section.txt ]] && ! grep -q ' none ' $(TAPS_DIR)/$$section.txt \
	    || { echo "report-taps: no figures in $(TAPS_DIR)/$$section.txt"; missing=1; }; \
	done; \
	if ((missing)); then exit 1; fi; \
	{ echo "Clock arrival at each partition's clk pin from the clk port in ps, alone and with the partition's own"; \
	  echo "mean insertion added, on $(TAP_DATABASE)."; \
	  echo; \
	  for corner in slow typical fast; do cat $(TAPS_DIR)/$$corner.txt; echo; done; \
	  echo "CLUSTER"; \
	  echo "  Insertion and skew over the spine's flops and the partitions' flops behind their taps, from the"; \
	  echo "  clock target script."; \
	  sed 's/^/  /' $(TAPS_DIR)/cluster.txt; \
	  cat $(TAPS_DIR)/clock_bremen_rx/clock_insertion_ps.txt $(TAPS_DIR)/clock_bremen_rx/clock_skew_ps.txt \
	    | sed 's/^/  /'; \
	  echo; \
	  cat $(TAPS_DIR)/htree_wires.txt; \
	} > $(REPORTS_DIR)/tap_spread.txt; \
	echo "report-taps: $(REPORTS_DIR)/tap_spread.txt"; \
	if ((failed)); then echo "report-taps: a session failed or a limit is missed, see $(TAPS_DIR)"; exit 1; fi

.PHONY: handoff handoff-collect check-handoff-sdc report-flat report-taps report-allowance
