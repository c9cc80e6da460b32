THREADS := 8

# COMMANDS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SDC_HELPER_DIR ?= /opt/signoff
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck

# LAYOUT SETTINGS
# The tree keeps a reserve for routing within its skew limit, and setup repair
# goes on past the ends that stay behind.
export CTS_ARGS := -max_skew 20
export PRE_CTS_TCL := tools/hooks/repair.tcl
export POST_CTS_TCL := tools/hooks/clock_tree.tcl
export PRE_GLOBAL_ROUTE_TCL := tools/hooks/repair.tcl
export POST_DETAIL_ROUTE_TCL := tools/hooks/routed.tcl
# The top's stages: layers of the long spine nets, and the price of area.
export TOP_STAGE_TCL := tools/hooks/top_stage.tcl
export TOP_WIRES_TCL := tools/hooks/top_wires.tcl
# The ECO stages' repair of each routed level.
export TILE_ECO_SETUP_TCL := tools/hooks/tile_eco_setup.tcl
export TILE_ECO_CORE_TCL := tools/hooks/tile_eco_core.tcl
export TILE_ECO_TCL := tools/hooks/routed.tcl
export TOP_ECO_SETUP_TCL := tools/hooks/top_eco_setup.tcl
export TOP_ECO_TCL := tools/hooks/top_eco.tcl
export TOP_ECO_DESIGN_TCL := tools/hooks/top_eco_design.tcl
# scan_en is held by case analysis in the functional mode, and its net is still buffered.
export REPAIR_DESIGN_ARGS := -case_ports
# The tile's views time tied inputs of a gate one by one, as sign-off does.
export TILE_VIEWS_TCL := tools/hooks/views.tcl

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,BLACKBOXES)
define synthesize
$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(SDC_HELPER_DIR) $(4) $(CELLS_DIR) $(THREADS) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -n 40 $(2)/synth.log; exit 1; }
grep -q '^#### AREA' $(2)/synth.log
grep -v '^generated-by' $(2)/synth.log | grep -E '^(Warning|ERROR|Note: \[FLOW-04)' > $(2)/messages.txt || true
sed -n '/^#### ESTIMATE/,/^#### TIMING/p' $(2)/synth.log > $(2)/estimate.rpt
sed -n '/^#### TIMING/,/^#### ENDPOINTS/p' $(2)/synth.log > $(2)/timing.rpt
sed -n '/^#### ENDPOINTS/,/^#### CELLS/p' $(2)/synth.log > $(2)/endpoints.rpt
sed -n '/^#### CELLS/,/^#### AREA/p' $(2)/synth.log > $(2)/cell_counts.txt
endef

# VERSIONS
tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -n 1; done

.PHONY: tool-versions
