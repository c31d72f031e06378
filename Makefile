SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD := build
LEVELS := rx_port bremen_rx

RTL_FILES ?= rtl/bremen_pkg.sv $(filter-out rtl/bremen_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Constraints by level and mode. The flow itself times the func mode.
MODES := func shift
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval SDC_$(level)_$(mode) ?= constraints/$(level)_$(mode).sdc)))

PYTHON_EXE ?= python3
export FLOW_HOME

.DEFAULT_GOAL := all
all: rx_port-abstract bremen_rx-abstract

# The CI flow: the partition through placement. Its stages stop on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro
# and an unconnected supply. Other fragments add their own goals to ci.
ci-place: rx_port-place rx_port-modes

# Every CI step, ending on a count of passed and failed steps.
ci:
	scripts/ci.sh

# The floorplan and scan targets on the placed partition, and the check's own
# bad cases.
check-floorplan: $(BUILD)/rx_port/4_place.odb
	openroad -python -no_splash scripts/check_floorplan.py rx_port $(BUILD)/rx_port/4_place.odb
	tests/cases/floorplan/run.sh $(BUILD)/rx_port/4_place.odb

# The top's floorplan: outline, partitions and their channels, notch, pins,
# chains and layers.
check-floorplan-bremen_rx: $(BUILD)/bremen_rx/4_place.odb
	openroad -python -no_splash scripts/check_floorplan.py bremen_rx $(BUILD)/bremen_rx/4_place.odb

# SIGN-OFF
# Every level to GDS, then the sign-off command at each level and the
# project's own checks on the results. Each step runs even after another has
# failed, and the target fails at the end. The command exits 0 on an open
# verdict, where every failure stands in signoff/pending.
SIGNOFF_JOBS ?= $(THREADS)
OWN_CHECKS := check-floorplan-bremen_rx check-targets-rx_port check-targets-bremen_rx check-targets-flat check-budgets-flat \
  check-spares check-scan check-reset

signoff: rx_port-final rx_port-abstract bremen_rx-final bremen_rx-abstract
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level signoff/$$level.toml || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

.PHONY: signoff

-include tb/tb.mk
-include model/model.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/targets.mk
-include scripts/handoff.mk

# STAGE RUNNER
# $(1) level, $(2) stage, $(3) command. The log goes to the level's logs
# folder and the run time to reports/runtime.txt.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)_func) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtime.txt
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# The partition's port budgets count among every stage's inputs: its SDC
# reads them, and its abstract stage writes the top's budget view from them.
FLOW_COMMON := flow/kit.tcl flow/common.tcl flow/layer_rc.tcl constraints/rx_port_budgets.tcl
MACRO_PLACEMENT_rx_port := flow/sram_column.tcl

# STAGE SCRIPTS
# The partition and the top share synthesis; the top has its own floorplan,
# grid and placement, which place the partitions as hard macros.
FLOORPLAN_rx_port := flow/floorplan.tcl flow/scan_swap.tcl flow/sram_column.tcl flow/macro_check.tcl flow/pins.tcl
PDN_rx_port := flow/pdn.tcl flow/supply_check.tcl
GLOBAL_rx_port := flow/global_place.tcl flow/scan_stitch.tcl
PLACE_rx_port := flow/place.tcl flow/spare_cells.tcl flow/supply_check.tcl flow/macro_check.tcl flow/top/geometry.tcl flow/top/port_buffers.tcl
CTS_rx_port := flow/output_hold.tcl flow/top/geometry.tcl
ROUTE_rx_port := flow/output_hold.tcl flow/top/geometry.tcl
ECO_rx_port := flow/output_hold.tcl flow/top/geometry.tcl

TOP_COMMON := flow/top/geometry.tcl flow/top/settings.tcl
# The sign-off configuration reads the bump sources that the top's grid stage
# writes; the committed copy must equal the build's.
POWER_SOURCES_bremen_rx := signoff/bremen_rx_bumps.toml
FLOORPLAN_bremen_rx := flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_COMMON)
PDN_bremen_rx := flow/top_pdn.tcl flow/top/pins.tcl $(TOP_COMMON)
GLOBAL_bremen_rx := flow/top_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/top/port_buffers.tcl $(TOP_COMMON)
PLACE_bremen_rx := flow/top_place.tcl
CTS_bremen_rx := flow/top/htree.tcl flow/top/clock_leaves.tcl $(TOP_COMMON)
ECO_bremen_rx := flow/top/eco_steps.tcl flow/top/port_buffers.tcl flow/top/clock_leaves.tcl flow/top/geometry.tcl flow/top/settings.tcl

# The top places the partitions from their final abstract and timing views.
BLOCKS_bremen_rx := $(BUILD)/rx_port/rx_port.lef $(BUILD)/rx_port/rx_port_slow.lib $(BUILD)/rx_port/rx_port_fast.lib \
  $(BUILD)/rx_port/rx_port_fast_budget.lib $(BUILD)/rx_port/rx_port_slow.insertion $(BUILD)/rx_port/rx_port_fast.insertion

# LEVEL RULES
# Each stage depends on a stamp of its inputs' content, which flow/stamp.sh
# rewrites only when that content changes.
define level_rules
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-global: $(BUILD)/$(1)/4_1_global.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb

$(BUILD)/$(1)/stamps/synth: FORCE
	@flow/stamp.sh $$@ $$(RTL_FILES) flow/synth.tcl flow/abc.script flow/clock_gate_map.v \
	  flow/kit.tcl flow/$(1).tcl -- "$$(RTL_FILES)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call run_stage,$(1),synth,yosys -c flow/synth.tcl)

$(BUILD)/$(1)/stamps/floorplan: FORCE $(BUILD)/$(1)/1_synth.v $$(BLOCKS_$(1))
	@flow/stamp.sh $$@ $(BUILD)/$(1)/1_synth.v $$(BLOCKS_$(1)) $$(SDC_$(1)_func) $(FLOW_COMMON) flow/$(1).tcl \
	  $$(FLOORPLAN_$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,$(OPENROAD) $$(firstword $$(FLOORPLAN_$(1))))

$(BUILD)/$(1)/stamps/pdn: FORCE $(BUILD)/$(1)/2_floorplan.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/$(1).tcl $$(PDN_$(1))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_stage,$(1),pdn,POWER_SOURCES=$(BUILD)/$(1)/power_sources.toml $(OPENROAD) $$(firstword $$(PDN_$(1))))
	$$(if $$(POWER_SOURCES_$(1)),@cmp -s $(BUILD)/$(1)/power_sources.toml $$(POWER_SOURCES_$(1)) || \
	  { echo "$$(POWER_SOURCES_$(1)) differs from the grid's bump sources in $(BUILD)/$(1)/power_sources.toml: copy it over"; \
	    rm -f $$@; exit 1; })

$(BUILD)/$(1)/stamps/global: FORCE $(BUILD)/$(1)/3_pdn.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/3_pdn.odb $$(SDC_$(1)_func) $(FLOW_COMMON) flow/$(1).tcl \
	  $$(GLOBAL_$(1)) scripts/layout_picture.py

$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/stamps/global
	$$(call run_stage,$(1),global,$(OPENROAD) $$(firstword $$(GLOBAL_$(1))))

$(BUILD)/$(1)/stamps/place: FORCE $(BUILD)/$(1)/4_1_global.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/4_1_global.odb $$(SDC_$(1)_func) $(FLOW_COMMON) flow/$(1).tcl \
	  $$(PLACE_$(1)) scripts/layout_picture.py

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(if $$(filter flow/top_place.tcl,$$(PLACE_$(1))),@test -f $$@,$$(call run_stage,$(1),place,$(OPENROAD) $$(firstword $$(PLACE_$(1)))))
	$$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(1)/4_place.def $(BUILD)/$(1)/reports/4_place.png

# Every mode's SDC, read alone into the placed design.
$(1)-modes: $(BUILD)/$(1)/4_place.odb
	@for pair in $$(foreach mode,$$(MODES),$$(mode)=$$(SDC_$(1)_$$(mode))); do \
	  mode=$$$${pair%%=*}; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$$$$mode SDC_FILE=$$$${pair#*=} THREADS=$(THREADS) \
	  $(OPENROAD) flow/mode_check.tcl 2>&1 | tee $(BUILD)/$(1)/logs/mode_$$$$mode.log; \
	done

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global $(1)-place $(1)-modes
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: all ci ci-place check-floorplan check-floorplan-bremen_rx FORCE
FORCE:
