# EQUIVALENCE
# Each level's last layout database is written back to Verilog and proved
# against its RTL. The top is proved with the tiles as black boxes.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                $(lastword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
              $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= $(THREADS)

# The database is not a prerequisite, so a check never starts a layout run.
TILE_EQUIV_DB ?= $(BUILD)/$(TILE)/layout/place.odb
TOP_EQUIV_DB ?= $(BUILD)/$(TOP)/layout/place.odb

# Scan is held off, and the chains' outputs are taken off both sides, because the
# RTL ties them low until the layout stitches the chains.
EQUIV_HINTS := "hints: ['inputs/stages']"
TILE_EQUIV_KEYS := 'clock: [clk_core]' 'constants: {scan_en: 0}' $(EQUIV_HINTS)
TOP_EQUIV_KEYS := 'clock: [clk_core, clk_fabric]' 'control_rule: off' 'constants: {scan_en: 0}' $(EQUIV_HINTS)
EQUIV_HIDDEN := scan_out

# $(call equiv_netlist,DATABASE,FOLDER)
define equiv_netlist
@test -n "$(realpath $(BUILD))" || { echo "equiv: no build folder"; exit 1; }
@test -f $(1) || { echo "equiv: no database $(1)"; exit 1; }
rm -rf $(2)
mkdir -p $(2)/inputs
@NETLIST_DB=$(abspath $(1)) NETLIST_OUT=$(2)/inputs/layout.v $(PNR) flow/netlist.tcl > $(2)/netlist.log 2>&1 \
	|| { tail -n 20 $(2)/netlist.log; exit 1; }
$(PYTHON) scripts/equiv/hide_output.py $(addprefix --port ,$(EQUIV_HIDDEN)) $(2)/inputs/layout.v $(2)/inputs/netlist.v
endef

# $(call equiv_stages,FOLDER,TOP,SDC,FILE LIST,BLACKBOXES)
# Synthesis runs again to write its inner stages, which guide the search. The
# checker believes nothing in them. Without them the tile ended with exit 2 after
# 12 minutes.
define equiv_stages
@mkdir -p $(1)/synth
@STAGES_DIR=$(1)/inputs/stages $(SYNTH) tools/stages.tcl $(2) $(1)/synth $(3) $(SDC_HELPER_DIR) $(4) $(CELLS_DIR) \
	$(THREADS) $(5) > $(1)/synth/synth.log 2>&1 || { tail -n 20 $(1)/synth/synth.log; exit 1; }
endef

# $(call equiv_job,FOLDER,TOP,SOURCES,BLACKBOXES,HIDDEN PORTS,KEYS)
# The reference and the netlist lie in inputs/, one folder below the job,
# because the checker refuses inputs in its own folder.
define equiv_job
mkdir -p $(1)/inputs
@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	$(addprefix --remove-port ,$(5)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) \
	> $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
@{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $() ,$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  printf '%s\n' $(6); \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "threads: $(EQUIV_THREADS)"; } > $(1)/job.yaml
endef

# $(call equiv_run,FOLDER)
# Only exit 0 is a proof. Exit 2 can hide a real difference.
define equiv_run
@cd $(1) && start=$$(date +%s); \
$(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; \
echo "equiv: $(1) exit $$code after $$(( $$(date +%s) - start )) s"; \
grep -h 'Verdict' run.log | sed 's/^.*\] //' | tail -n 1; \
test $$code -eq 0
endef

comma := ,

.PHONY: equiv equiv-tile equiv-top test-equiv

equiv: equiv-tile equiv-top

equiv-tile: $(BUILD)/$(TILE)/synth/files.f $(TILE_SDC) $(CELLS_DIR)/dont_use_cells.txt
	$(eval folder := $(realpath $(BUILD))/$(TILE)/equiv)
	$(call equiv_netlist,$(TILE_EQUIV_DB),$(folder))
	$(call equiv_stages,$(folder),$(TILE),$(TILE_SDC),$<,)
	$(call equiv_job,$(folder),$(TILE),$(TILE_RTL),,$(EQUIV_HIDDEN),$(TILE_EQUIV_KEYS))
	$(call equiv_run,$(folder))

equiv-top: $(BUILD)/$(TOP)/synth/files.f $(TOP_SDC) $(CELLS_DIR)/dont_use_cells.txt
	$(eval folder := $(realpath $(BUILD))/$(TOP)/equiv)
	$(call equiv_netlist,$(TOP_EQUIV_DB),$(folder))
	$(call equiv_stages,$(folder),$(TOP),$(TOP_SDC),$<,$(TILE))
	$(call equiv_job,$(folder),$(TOP),$(TOP_RTL),$(TILE),$(EQUIV_HIDDEN),$(TOP_EQUIV_KEYS))
	$(call equiv_run,$(folder))

# The bad netlist is the good one with a single NAND2 turned into a NOR2. The good
# one must be proved and the bad one must end with exit 1, a difference found.
EQUIV_CASES := tests/cases/equiv
EQUIV_CASE_KEYS := 'clock: [clk_core]'

test-equiv: | $(BUILD)/.exists
	$(eval folder := $(realpath $(BUILD))/tests/equiv)
	@rm -rf $(folder)
	$(call equiv_job,$(folder),rde_link_arbiter,rtl/rde_link_arbiter.v,,,$(EQUIV_CASE_KEYS))
	cp $(EQUIV_CASES)/link_arbiter.v $(folder)/inputs/netlist.v
	$(call equiv_run,$(folder))
	cp $(EQUIV_CASES)/link_arbiter_bad.v $(folder)/inputs/netlist.v
	@set +e; cd $(folder) && $(EQUIV) --config job.yaml > run_bad.log 2>&1; code=$$?; set -e; \
	grep -h 'Verdict' run_bad.log | sed 's/^.*\] //' | tail -n 1; \
	test $$code -eq 1 || { echo "test-equiv: altered netlist gave exit $$code, expected 1"; exit 1; }
	@echo "test-equiv: PASS"
