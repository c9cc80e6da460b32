# SCAN SHIFT
# Each level's layout netlist is simulated in mode shift. At the top the tiles stand in
# as shift registers of the lengths and parities that their own run measured.
SCAN_TILE_DB ?= $(BUILD)/$(TILE)/layout/place.odb
SCAN_TOP_DB ?= $(BUILD)/$(TOP)/layout/place.odb
SCAN_TILE_LOG ?= $(BUILD)/$(TILE)/layout/logs/scan.log
SCAN_TOP_LOG ?= $(BUILD)/$(TOP)/layout/scan.log
SCAN_TILE_DIR := $(BUILD)/$(TILE)/scan_shift
SCAN_TOP_DIR := $(BUILD)/$(TOP)/scan_shift
SCAN_TEST_DIR := $(BUILD)/tests/scan_shift
SCAN_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_TOP_FIRST_TILE_CHAIN := 4
SCAN_SHIFT := $(PYTHON) scripts/checks/scan_shift.py $(foreach model,$(SCAN_MODELS),--model $(model))

.PHONY: scan-shift scan-shift-tile scan-shift-top test-scan-shift

scan-shift: scan-shift-tile scan-shift-top
scan-shift-tile: $(SCAN_TILE_DIR)/report.txt
scan-shift-top: $(SCAN_TOP_DIR)/report.txt

# The databases and logs are named by their full paths, so that this check never
# starts a layout stage of its own.
$(SCAN_TILE_DIR)/netlist.v: flow/scan_netlist.tcl $(abspath $(SCAN_TILE_DB)) | $(BUILD)/.exists
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_TILE_DB) SCAN_NETLIST=$@ $(PNR) flow/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(SCAN_TOP_DIR)/netlist.v: flow/scan_netlist.tcl $(abspath $(SCAN_TOP_DB)) | $(BUILD)/.exists
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$@ $(PNR) flow/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(SCAN_TILE_DIR)/report.txt: scripts/checks/scan_shift.py $(SCAN_TILE_DIR)/netlist.v $(SCAN_MODELS) \
                             $(abspath $(SCAN_TILE_LOG))
	$(SCAN_SHIFT) --netlist $(SCAN_TILE_DIR)/netlist.v --top $(TILE) --work $(SCAN_TILE_DIR) \
	  --clock clk_core --scan-log $(SCAN_TILE_LOG) | tee $@

$(SCAN_TOP_DIR)/report.txt: scripts/checks/scan_shift.py $(SCAN_TOP_DIR)/netlist.v $(SCAN_MODELS) \
                            $(abspath $(SCAN_TOP_LOG)) $(SCAN_TILE_DIR)/report.txt
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_DIR)/netlist.v --top $(TOP) --work $(SCAN_TOP_DIR) \
	  --clock clk_core --clock clk_fabric --scan-log $(SCAN_TOP_LOG) \
	  --block $(SCAN_TILE_DIR)/netlist.v:$(SCAN_TILE_DIR)/chains.json \
	  --block-first $(SCAN_TOP_FIRST_TILE_CHAIN) | tee $@

# The bad tile netlist has the scan inputs of its first and middle scan flops swapped,
# which moves flops between chains.
define swap_scan_inputs
import re, sys
text = open(sys.argv[1]).read()
found = list(re.finditer(r"\.SI\(([^()]*)\)", text))
first, middle = found[0], found[len(found) // 2]
if first.group(1) == middle.group(1):
    sys.exit("the two scan inputs share a net")
text = (text[:first.start()] + middle.group(0) + text[first.end():middle.start()]
        + first.group(0) + text[middle.end():])
open(sys.argv[2], "w").write(text)
endef
export swap_scan_inputs

test-scan-shift: $(SCAN_TILE_DIR)/netlist.v
	@mkdir -p $(SCAN_TEST_DIR)
	$(PYTHON) -c "$$swap_scan_inputs" $(SCAN_TILE_DIR)/netlist.v $(SCAN_TEST_DIR)/swapped.v
	@set +e; $(SCAN_SHIFT) --netlist $(SCAN_TEST_DIR)/swapped.v --top $(TILE) --work $(SCAN_TEST_DIR) \
	  --clock clk_core --scan-log $(SCAN_TILE_LOG) > $(SCAN_TEST_DIR)/swapped.log 2>&1; code=$$?; set -e; \
	cat $(SCAN_TEST_DIR)/swapped.log; \
	test $$code -eq 1 || { echo "test-scan-shift: swapped flops gave exit $$code, expected 1"; exit 1; }; \
	grep -q '^SCAN SHIFT FAIL' $(SCAN_TEST_DIR)/swapped.log \
	  && grep -qE '^ *[0-9]+ .* FAIL' $(SCAN_TEST_DIR)/swapped.log \
	  || { echo "test-scan-shift: swapped flops failed for the wrong reason"; exit 1; }
	@echo "test-scan-shift: PASS"
