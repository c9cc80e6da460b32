SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
CELLS_DIR := $(BUILD)/cells
PYTHON := python3
TOP := birzai_rde
TILE := rde_tile

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include flow/signoff.mk
-include tb/bench.mk
-include models/model.mk
-include tools/equiv.mk
-include scripts/checks/scan.mk
-include scripts/checks/timing.mk

# RTL FILES
# The file list comes from the design description once it exists, else from rtl/.
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_JSON := $(wildcard design.json)
TILE_JSON := $(firstword $(wildcard designs/$(TILE).json) $(TOP_JSON))
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
TOP_RTL := $(if $(TOP_JSON),$(call json_files,$(TOP_JSON)),$(RTL_FILES))
TILE_RTL := $(if $(TILE_JSON),$(call json_files,$(TILE_JSON)),$(RTL_FILES))

# CONSTRAINTS
# The functional constraints of each level are used where they exist. Until then a clock of
# 869 ps on clk_core stands in, written into the build folder.
func_sdc = $(firstword $(wildcard constraints/$(1)/func.sdc constraints/$(1).func.sdc constraints/$(1)_func.sdc constraints/func/$(1).sdc))
TILE_SDC ?= $(or $(call func_sdc,$(TILE)),$(BUILD)/$(TILE)/synth/clock.sdc)
TOP_SDC ?= $(or $(call func_sdc,$(TOP)),$(BUILD)/$(TOP)/synth/clock.sdc)

# NETLISTS FOR THE AUDIT
AUDIT_TILE_NETLIST ?= $(BUILD)/$(TILE)/synth/synth.v
AUDIT_TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/synth.v

.PHONY: all cells synth synth-tile synth-top audit test-audit test-cells test ci FORCE

all: synth audit

# BUILD FOLDER
# build/ may be a link into a cache folder that does not exist yet.
$(BUILD)/.exists:
	@if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink -m $(BUILD))"; fi
	@mkdir -p $(BUILD)
	@touch $@

# CELL LIST
KIT_FILES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef) \
             $(wildcard $(PDK_ROOT)/asap7/netlist/*.cdl)

cells: $(CELLS_DIR)/stamp

$(CELLS_DIR)/stamp: scripts/cells/cell_list.py $(KIT_FILES) | $(BUILD)/.exists
	@mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/cells/cell_list.py --out $(CELLS_DIR) | tee $(CELLS_DIR)/counts.txt
	@touch $@

# The lists are rewritten only when their content changes, so synthesis reruns only then.
$(CELLS_DIR)/allowed.txt $(CELLS_DIR)/dont_use_cells.txt $(CELLS_DIR)/cells.tsv: $(CELLS_DIR)/stamp ;

# SYNTHESIS
synth: synth-tile synth-top
synth-tile: $(BUILD)/$(TILE)/synth/synth.v
synth-top: $(BUILD)/$(TOP)/synth/synth.v

$(BUILD)/%/synth/files.f: FORCE | $(BUILD)/.exists
	@mkdir -p $(@D)
	@test -n "$(if $(filter $(TILE),$*),$(TILE_RTL),$(TOP_RTL))" || { echo "no RTL files for $*"; exit 1; }
	@printf '%s\n' $(if $(filter $(TILE),$*),$(TILE_RTL),$(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth/clock.sdc: FORCE | $(BUILD)/.exists
	@mkdir -p $(@D)
	@echo 'create_clock -name clk_core -period 869 [get_ports clk_core]' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/$(TILE)/synth/synth.v: $(BUILD)/$(TILE)/synth/files.f $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) \
                                $(CELLS_DIR)/dont_use_cells.txt
	$(call synthesize,$(TILE),$(@D),$(TILE_SDC),$<,)
	$(PYTHON) scripts/cells/audit.py --cells $(CELLS_DIR) --macro 'fakeram_*' \
		--level $(TILE)=$@ | tee $(@D)/audit.txt

# The top is built with the tile as a black box, because the tile is hardened on its own.
$(BUILD)/$(TOP)/synth/synth.v: $(BUILD)/$(TOP)/synth/files.f $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
                               $(CELLS_DIR)/dont_use_cells.txt
	$(call synthesize,$(TOP),$(@D),$(TOP_SDC),$<,$(TILE))
	$(PYTHON) scripts/cells/audit.py --cells $(CELLS_DIR) --macro 'fakeram_*' --block $(TILE) \
		--level $(TOP)=$@ | tee $(@D)/audit.txt

# AUDIT
# The netlists are prerequisites, so that a parallel make audits them only once written.
audit: $(CELLS_DIR)/stamp $(AUDIT_TILE_NETLIST) $(AUDIT_TOP_NETLIST)
	$(PYTHON) scripts/cells/audit.py --cells $(CELLS_DIR) --macro 'fakeram_*' --block $(TILE) \
		--level $(TILE)=$(AUDIT_TILE_NETLIST) --level $(TOP)=$(AUDIT_TOP_NETLIST)

# CONTINUOUS INTEGRATION
# Every check that a landing must pass, with a count at the end.
ci: | $(BUILD)/.exists
	bash scripts/ci/run_checks.sh

# TESTS
AUDIT_CASES := tests/cases/audit
AUDIT_TEST := $(PYTHON) scripts/cells/audit.py --cells $(CELLS_DIR) --macro 'fakeram_*' --level small_tile=

test: test-cells test-audit

# The bad netlist holds three off-list cells and 60% SLVT, the broken one a behavioural
# statement. Each must fail with its own exit code, and the good one must pass.
test-audit: $(CELLS_DIR)/stamp
	@mkdir -p $(BUILD)/tests
	@set +e; $(AUDIT_TEST)$(AUDIT_CASES)/bad.v > $(BUILD)/tests/audit_bad.log 2>&1; code=$$?; set -e; \
	cat $(BUILD)/tests/audit_bad.log; \
	test $$code -eq 1 || { echo "test-audit: bad netlist gave exit $$code, expected 1"; exit 1; }; \
	grep -q '^AUDIT FAIL (small_tile: 3 off-list, SLVT 60.0%)' $(BUILD)/tests/audit_bad.log \
		|| { echo "test-audit: bad netlist failed for the wrong reason"; exit 1; }
	@set +e; $(AUDIT_TEST)$(AUDIT_CASES)/broken.v > $(BUILD)/tests/audit_broken.log 2>&1; code=$$?; set -e; \
	cat $(BUILD)/tests/audit_broken.log; \
	test $$code -eq 2 || { echo "test-audit: unreadable netlist gave exit $$code, expected 2"; exit 1; }
	@$(AUDIT_TEST)$(AUDIT_CASES)/good.v | tee $(BUILD)/tests/audit_good.log
	@grep -q '^AUDIT PASS' $(BUILD)/tests/audit_good.log
	@echo "test-audit: PASS"

test-cells: | $(BUILD)/.exists
	@mkdir -p $(BUILD)/tests
	$(PYTHON) scripts/cells/cell_list.py --stack-report tests/cases/cells/stacks.cdl > $(BUILD)/tests/stacks.txt
	diff -u tests/cases/cells/stacks.expected $(BUILD)/tests/stacks.txt
	@echo "test-cells: PASS"

FORCE:
