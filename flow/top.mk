# TOP LEVEL LAYOUT
TOP_LAYOUT := $(BUILD)/$(TOP)/layout
TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/synth.v
TOP_FUNC_SDC ?= constraints/$(TOP).func.sdc
TOP_SCRIPTS := flow/top
TOP_THREADS := 8

# The tile is a macro here: its abstract and its timing views.
TILE_VIEWS := $(BUILD)/$(TILE)/views
TILE_LEF ?= $(TILE_VIEWS)/$(TILE).lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/$(TILE)_ss.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/$(TILE)_ff.lib
TILE_GDS ?= $(BUILD)/$(TILE)/final.gds

# From the clock tree on, the tile's views go through a copy that gives the clock
# pin of a view without insertion delay the load of one BUFx16f_ASAP7_75t_L (SS).
TILE_TREE_VIEWS := $(BUILD)/$(TOP)/tile_views
TILE_TREE_LIB_SLOW := $(TILE_TREE_VIEWS)/$(TILE)_ss.lib
TILE_TREE_LIB_FAST := $(TILE_TREE_VIEWS)/$(TILE)_ff.lib
TILE_TREE_TCL := $(TILE_TREE_VIEWS)/tile_tree.tcl
TILE_TREE_FAST_TCL := $(TILE_TREE_VIEWS)/tile_tree_fast.tcl
TILE_CLOCK_PIN_CAP := 2.256

# The abstract is written in the same session as the slow view.
$(TILE_VIEWS)/$(TILE).lef: $(TILE_VIEWS)/$(TILE)_ss.lib ;

# FLOORPLAN
# The spine's height (um) is set from the global route after placement: with
# the long nets kept to M4-M7, a spine of 140 um with 45 um mux bands left 1,036
# gcell edges short of horizontal tracks in the bands, one of 140 um with
# 65 um bands 34,185, and one of 170 um with 60 um bands none.
TOP_SPINE_HEIGHT := 170
TOP_TILE_CHANNEL := 10
TOP_TILE_HALO := 2
# Rows between each tile's outer edge and the die edge for the core ports'
# buffers (um). The specification allows a strip of up to 5 um; the tile's
# 2 um halo takes part of it, which leaves 8 rows for the buffers.
TOP_PORT_BAND := 4.32

# PLACEMENT
# Setup repair at placement and at the tree stage works to this margin (ps),
# and on the global routes to the second. On the layouts of
# runs/top-route-9.rst, repaired to 0 ps, the crossbar links between far tiles
# read -16.7 ps after placement and -59.5 ps routed, after the setup ECO; the
# design as a whole -47.0 ps after the repair rounds on the global routes and
# -74.3 ps on the last global route of the whole design. On one tile of this
# flow the last global route read -88.5 ps (74 regions over) with no margins
# and -47.4 ps (15 regions) with these; margins of 40 and 25 ps read -61.9 ps
# (96 regions) on a tile from the step before, the repairs' buffers crowding
# the spine (runs/top-route-10.rst).
TOP_PLACE_SETUP_MARGIN := 20
TOP_ROUTE_SETUP_MARGIN := 10
TOP_MUX_BAND := 60
# Distance (um) between the north and the south bands, across the middle lane.
TOP_MUX_GAP := 20
TOP_MUX_SLICES := 6
TOP_MUX_ROWS := 16
# Nets that reach further than this (um) keep to these layers. With M4-M7
# alone the spine's long nets crowded those layers: the global route after
# placement was short of 17,337 tracks, and 7,083 with M2 and M3 free to them,
# while the extraction rules' estimate prices each layer as it is.
TOP_LONG_NET := 50
TOP_LONG_NET_LAYERS := M2-M7

# ROUTING
# M1 holds the cells' pins and rails, so signals start on M2. M8 and M9 are the
# supply mesh.
TOP_ROUTING_LAYERS := M2-M7
# Share of each layer's tracks that the global route leaves to the detailed
# route. Without one, a global route that overflowed in 600 regions left the
# detailed route 1,445,244 violations, most of them shorts on M6 in the middle
# of the spine. Placement spreads its cells for the platform's share, which
# the tile also takes; the route stages keep 0.10, at which the kept placement
# routes with 3 gcell edges over after the clock tree (4,323 regions over at
# 0.25, and the detailed route converged all the same).
TOP_PLACE_ADJUSTMENT := 0.25
TOP_ROUTE_ADJUSTMENT := 0.10
# The clock trunks keep to M6 and M7, on whose resistance the tree is sized:
# on M4 to M7 the global route put the registers 340 ps later than the tree had.
TOP_CLOCK_LAYERS := M6-M7
# Detailed routing starts from a global route with at most this setup miss (ps)
# and at most this many regions over the route stages' track reserve, and stops
# after this many seconds. The last global routes of the kept layouts left 5
# and 12 regions one track over the reserve, each with free tracks, and the
# detailed route had converged from 2,528 and 4,323 regions over a reserve of
# 0.25 (runs/top-route-3.rst); the router's count is the judge after that. A
# first pass that is meant to go through every stage however far it misses
# gives both limits on make's command line, and its record says so.
# The setup floor allows for the core links, which the flow reads about 20 ps
# worse than sign-off: with both corners loaded, the port budgets count from
# a register that is nearest the mean at both, 24 ps after the slow corner's
# own mean in one run, where sign-off loads one corner at a time. At global
# route the layouts with port buffers read -30.3 and -45.0 ps at core link
# inputs, and the ECO stage judges setup in the slow corner alone.
TOP_ROUTE_SLACK_LIMIT := -60
TOP_ROUTE_OVERFLOW_LIMIT := 100
TOP_ROUTE_TIME_LIMIT := 3000

# CLOCK TREE
TOP_CLOCK_SKEW_LIMIT := 40
# Longest wire between two cells of the tree (um).
TOP_CLOCK_BUFFER_DISTANCE := 100
TOP_HOLD_MARGIN := 5
# The top's registers are clocked this much (ps) after R's centre between
# SS and FF, the mean of the two corners' offsets, by the tree stage's
# estimate. Their mean must lie within 15 ps of R at SS and at FF
# (doc/constraints.rst, Core links).
TOP_REGISTER_OFFSET := 0
# The route stage sets the registers' chain again where the centre lies
# further than this (ps) from its target.
TOP_REGISTER_TOLERANCE := 2
# Nominal stretch of clock wire (um) that each stage of the registers' chain
# drives. Trials of the tree and route stages on the placed top of 29257f0,
# with the centre set on the global routes: at 40 um (eight stages, stretched
# to 52 um) the registers stood +3.5 ps from R at SS and -3.3 ps at FF, at
# 80 um (five stages, stretched to 90 um) -2.8 and +2.9 ps. 60 um lies
# between, with the stretch kept well inside the tree's own 100 um.
TOP_CHAIN_SPAN := 60
# A clock gate whose registers come more than this (ps) ahead of the gated
# registers' mean is delayed at its clock pin (flow/top/cts.tcl).
TOP_GATE_TOLERANCE := 5

TOP_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(TOP_THREADS) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
	SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) TILE_CHANNEL=$(TOP_TILE_CHANNEL) TILE_HALO=$(TOP_TILE_HALO) PORT_BAND=$(TOP_PORT_BAND) \
	MUX_BAND=$(TOP_MUX_BAND) MUX_GAP=$(TOP_MUX_GAP) MUX_SLICES=$(TOP_MUX_SLICES) MUX_ROWS=$(TOP_MUX_ROWS) PLACE_ADJUSTMENT=$(TOP_PLACE_ADJUSTMENT) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) LONG_NET=$(TOP_LONG_NET) LONG_NET_LAYERS=$(TOP_LONG_NET_LAYERS) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) LAYOUT_DIR=$(TOP_LAYOUT) CELLS_DIR=$(CELLS_DIR) \
	CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
	CLOCK_BUFFER_DISTANCE=$(TOP_CLOCK_BUFFER_DISTANCE) \
	HOLD_MARGIN=$(TOP_HOLD_MARGIN) REGISTER_OFFSET=$(TOP_REGISTER_OFFSET) REGISTER_TOLERANCE=$(TOP_REGISTER_TOLERANCE) GATE_TOLERANCE=$(TOP_GATE_TOLERANCE) TILE_TREE_LIB_SLOW=$(TILE_TREE_LIB_SLOW) TILE_TREE_LIB_FAST=$(TILE_TREE_LIB_FAST) TILE_TREE_TCL=$(TILE_TREE_TCL) TILE_TREE_FAST_TCL=$(TILE_TREE_FAST_TCL) CHAIN_SPAN=$(TOP_CHAIN_SPAN) \
	PLACE_SETUP_MARGIN=$(TOP_PLACE_SETUP_MARGIN) ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) ROUTE_SLACK_LIMIT=$(TOP_ROUTE_SLACK_LIMIT) ROUTE_OVERFLOW_LIMIT=$(TOP_ROUTE_OVERFLOW_LIMIT) ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) PORT_BUFFER_MARGIN=$(TOP_PORT_BUFFER_MARGIN) PORT_HOLD_TOLERANCE=$(TOP_PORT_HOLD_TOLERANCE)

# $(call top_stage,NAME)
define top_stage
@mkdir -p $(TOP_LAYOUT)
$(TOP_ENV) $(PNR) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_LAYOUT)/$(1).log 2>&1 \
	|| { tail -n 40 $(TOP_LAYOUT)/$(1).log; exit 1; }
endef

.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-shift top-route top-eco top-final top-picture top-final-picture top-die-picture top-drop-map \
	floorplan-check test-floorplan-check placement-check test-placement-case

top-floorplan: $(TOP_LAYOUT)/floorplan.odb
top-pdn: $(TOP_LAYOUT)/pdn.odb
top-scan: $(TOP_LAYOUT)/scan.odb
top-place: $(TOP_LAYOUT)/placed.def

$(TOP_LAYOUT)/floorplan.odb: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_NETLIST) \
                             $(TOP_FUNC_SDC) $(TILE_LEF) $(TILE_LIB_SLOW)
	$(call top_stage,floorplan)

$(TOP_LAYOUT)/pdn.odb: $(TOP_SCRIPTS)/pdn.tcl $(TOP_LAYOUT)/floorplan.odb
	$(call top_stage,pdn)

$(TOP_LAYOUT)/power_sources.toml: $(TOP_LAYOUT)/pdn.odb ;

$(TOP_LAYOUT)/scan.odb: $(TOP_SCRIPTS)/scan.tcl $(TOP_LAYOUT)/pdn.odb
	$(call top_stage,scan)

$(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/placed.def &: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/long_nets.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_LAYOUT)/scan.odb \
                                                   $(CELLS_DIR)/dont_use_cells.txt
	$(call top_stage,place)

$(TILE_TREE_LIB_SLOW) $(TILE_TREE_TCL) &: $(TILE_LIB_SLOW) $(TOP_SCRIPTS)/clock_pin_view.py
	@mkdir -p $(@D)
	$(PYTHON) $(TOP_SCRIPTS)/clock_pin_view.py --view $< --out $(TILE_TREE_LIB_SLOW) --capacitance $(TILE_CLOCK_PIN_CAP) \
		--tree-out $(TILE_TREE_TCL)

$(TILE_TREE_LIB_FAST) $(TILE_TREE_FAST_TCL) &: $(TILE_LIB_FAST) $(TOP_SCRIPTS)/clock_pin_view.py
	@mkdir -p $(@D)
	$(PYTHON) $(TOP_SCRIPTS)/clock_pin_view.py --view $< --out $(TILE_TREE_LIB_FAST) --capacitance $(TILE_CLOCK_PIN_CAP) \
		--tree-out $(TILE_TREE_FAST_TCL) --tree-name tile_tree_fast

top-cts: $(TOP_LAYOUT)/cts.odb

$(TOP_LAYOUT)/cts.odb: $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_SCRIPTS)/clocks.tcl $(TOP_LAYOUT)/place.odb \
                       $(TILE_TREE_LIB_SLOW) $(TILE_TREE_LIB_FAST) $(TILE_TREE_TCL) $(TILE_TREE_FAST_TCL)
	$(call top_stage,cts)

# Hold in the shift mode, padded before routing.
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc

top-shift: $(TOP_LAYOUT)/shift.odb

$(TOP_LAYOUT)/shift.odb: $(TOP_SCRIPTS)/shift.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_LAYOUT)/cts.odb $(TOP_SHIFT_SDC)
	$(call top_stage,shift)

top-route: $(TOP_LAYOUT)/route.odb

$(TOP_LAYOUT)/route.odb: $(TOP_SCRIPTS)/route.tcl $(TOP_LAYOUT)/shift.odb
	$(call top_stage,route)

# ECO
# The last misses of the routed database are repaired on extracted wires:
# setup at SS alone, then hold with both corners loaded below this floor (ps).
TOP_ECO_HOLD_FLOOR := 0
# A core port's buffer is sized up in the setup ECO where its output pin has
# less setup slack than this (ps) at SS (flow/top/eco_setup.tcl). The flow's
# reading of the port paths came within 0.05 ps of sign-off's on the top of
# runs/top-route-11.rst; the margin covers the routes that the sizing changes.
TOP_PORT_BUFFER_MARGIN := 5
# The shift ECO pads the inputs timed against the core clock with their least
# input delay this much (ps) earlier: the top registers' tolerance against R
# (doc/constraints.rst, Core links), for a flat reading that counts from R.
TOP_PORT_HOLD_TOLERANCE := 15

top-eco: $(TOP_LAYOUT)/eco.odb

$(TOP_LAYOUT)/eco_setup.odb: $(TOP_SCRIPTS)/eco_setup.tcl $(TOP_ECO_SETUP_TCL) $(TOP_SCRIPTS)/corners.tcl $(TOP_LAYOUT)/route.odb
	$(call top_stage,eco_setup)

$(TOP_LAYOUT)/eco.odb: $(TOP_SCRIPTS)/eco.tcl $(TOP_ECO_TCL) $(TOP_ECO_DESIGN_TCL) $(TOP_SCRIPTS)/corners.tcl $(TOP_LAYOUT)/eco_setup.odb
	$(call top_stage,eco)

# FINAL LAYOUT AND GDS
# KLayout streams the final DEF with the platform's technology (layer map, and
# pins on datatype 251), and merges the cells' GDS and the tile's.
KLAYOUT ?= klayout
TOP_GDS := $(BUILD)/$(TOP)/final.gds
PLATFORM_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(TILE_LEF))

top-final: $(TOP_GDS)

# Hold in the shift mode once more, on the routed database.
$(TOP_LAYOUT)/eco_shift.odb: $(TOP_SCRIPTS)/eco_shift.tcl $(TOP_ECO_TCL) $(TOP_ECO_DESIGN_TCL) $(TOP_SCRIPTS)/corners.tcl $(TOP_LAYOUT)/eco.odb $(TOP_SHIFT_SDC)
	$(call top_stage,eco_shift)

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def &: $(TOP_SCRIPTS)/final.tcl $(TOP_LAYOUT)/eco_shift.odb
	$(call top_stage,final)

$(TOP_GDS): $(TOP_SCRIPTS)/merge_gds.py $(TOP_LAYOUT)/final.def $(PLATFORM_GDS) $(TILE_GDS)
	$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/merge_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd def=$(TOP_LAYOUT)/final.def -rd lefs="$(TOP_GDS_LEFS)" \
		-rd gds="$(PLATFORM_GDS) $(abspath $(TILE_GDS))" \
		-rd open_cells="" -rd top=$(TOP) -rd out=$@ \
		> $(TOP_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/gds.log; exit 1; }
	@grep '^merge_gds' $(TOP_LAYOUT)/gds.log

# PICTURE
# The router draws no pictures, so OpenROAD renders the placed DEF.
OPENROAD ?= openroad
TOP_PICTURE := $(TOP_LAYOUT)/placed.png
TOP_FINAL_PICTURE := $(TOP_LAYOUT)/final.png

top-picture: $(TOP_PICTURE)
top-final-picture: $(TOP_FINAL_PICTURE)

$(TOP_PICTURE): $(TOP_SCRIPTS)/picture.tcl $(TOP_LAYOUT)/placed.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_LAYOUT)/placed.def \
	PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/picture.log; exit 1; }
	@test -s $@

# The routed picture is reduced to a small copy for the run records.
$(TOP_FINAL_PICTURE): $(TOP_SCRIPTS)/picture.tcl $(TOP_LAYOUT)/final.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_LAYOUT)/final.def \
	PICTURE_PNG=$(TOP_LAYOUT)/final_full.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_LAYOUT)/final_picture.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/final_picture.log; exit 1; }
	convert $(TOP_LAYOUT)/final_full.png -resize 900x -colors 64 PNG8:$@

# The README's picture of the whole die, drawn from the final DEF with cells
# shaded by kind. The database is not a prerequisite, so the picture never
# starts a layout run, and it fails if the database is missing.
TOP_DIE_DEF ?= $(TOP_LAYOUT)/final.def
TOP_DIE_PICTURE := runs/top-die.png

# Drop maps of the port bands from sign-off's ir folders (TOP_DROP_MAP_IR,
# one or more), for the run records.
TOP_DROP_MAP_IR ?=
TOP_DROP_MAP ?= $(BUILD)/$(TOP)/drop_map.png
top-drop-map:
	@test -n "$(TOP_DROP_MAP_IR)" || { echo "top-drop-map: name sign-off's ir folders in TOP_DROP_MAP_IR"; exit 1; }
	$(PYTHON) $(TOP_SCRIPTS)/drop_map.py $(addprefix --ir ,$(TOP_DROP_MAP_IR)) --def $(TOP_LAYOUT)/final.def \
		--band $(TOP_PORT_BAND) --out $(TOP_DROP_MAP)

top-die-picture:
	@test -s $(TOP_DIE_DEF) || { echo "top-die-picture: no database $(TOP_DIE_DEF)"; exit 1; }
	@test -s $(TILE_LEF) || { echo "top-die-picture: no tile abstract $(TILE_LEF)"; exit 1; }
	@mkdir -p $(TOP_LAYOUT)
	$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/die_picture.py -rd def=$(TOP_DIE_DEF) -rd lefs="$(CELL_LEFS)" \
		-rd tile_lef=$(TILE_LEF) -rd width=900 -rd out=$(TOP_LAYOUT)/die.png > $(TOP_LAYOUT)/die_picture.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/die_picture.log; exit 1; }
	@grep '^die_picture' $(TOP_LAYOUT)/die_picture.log
	cp $(TOP_LAYOUT)/die.png $(TOP_DIE_PICTURE)

# FLOORPLAN CHECK
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach size,256x128 256x64,$(FLOW_HOME)/platforms/asap7/lef/fakeram_$(size).lef)
FLOORPLAN_CHECK := $(PYTHON) scripts/checks/floorplan_check.py
TILE_PLACED_DEF ?= $(BUILD)/$(TILE)/layout/placed.def

# The tile is held to the specification's 62% within 2 points, because its outline is
# sized from the synthesized area and placement repair moves it by about a point.
floorplan-check: $(TILE_PLACED_DEF) $(TOP_LAYOUT)/placed.def
	@status=0; \
	$(FLOORPLAN_CHECK) --level tile --def $(TILE_PLACED_DEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
		--limits signoff/$(TILE).limits.toml --flow-script flow/tile/floorplan.tcl \
		--utilization 62 --tolerance 2 || status=1; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_LAYOUT)/placed.def $(addprefix --lef ,$(CELL_LEFS) $(TILE_LEF)) \
		--limits signoff/$(TOP).limits.toml --routing-layers $(TOP_ROUTING_LAYERS) || status=1; \
	exit $$status

# The bad top floorplan holds a wide channel, an unmirrored south tile, a port on the
# wrong edge, a cell in a keep-out and a pin above M7. The bad tile has 52% utilization,
# an odd row count, an SRAM turned away from its partner and a core pin on the inner
# edge. Each must fail on exactly those, the good ones must pass, and a DEF that names
# an unknown cell must stop the check.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_TOP_CASE = $(FLOORPLAN_CHECK) --level top $(addprefix --lef ,$(CELL_LEFS) $(FLOORPLAN_CASES)/tile.lef) \
	--limits signoff/$(TOP).limits.toml --routing-layers M2-M7 --def
FLOORPLAN_TILE_CASE = $(FLOORPLAN_CHECK) --level tile $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	--limits signoff/$(TILE).limits.toml --routing-layers M2-M6 --utilization 62 --tolerance 2 --def

# $(call floorplan_case,COMMAND,DEF,EXIT,LAST LINE)
define floorplan_case
@set +e; $(1) $(FLOORPLAN_CASES)/$(2).def > $(BUILD)/tests/floorplan_$(2).log 2>&1; code=$$?; set -e; \
cat $(BUILD)/tests/floorplan_$(2).log; \
test $$code -eq $(3) || { echo "test-floorplan-check: $(2) gave exit $$code, expected $(3)"; exit 1; }; \
grep -q '^$(4)' $(BUILD)/tests/floorplan_$(2).log || { echo "test-floorplan-check: $(2) ended otherwise"; exit 1; }
endef

test-floorplan-check: | $(BUILD)/.exists
	@mkdir -p $(BUILD)/tests
	$(call floorplan_case,$(FLOORPLAN_TOP_CASE),good,0,FLOORPLAN CHECK PASS (top))
	$(call floorplan_case,$(FLOORPLAN_TOP_CASE),bad,1,FLOORPLAN CHECK FAIL (top: 5 missed))
	$(call floorplan_case,$(FLOORPLAN_TOP_CASE),broken,2,FLOORPLAN CHECK ERROR (top))
	$(call floorplan_case,$(FLOORPLAN_TILE_CASE),tile_good,0,FLOORPLAN CHECK PASS (tile))
	$(call floorplan_case,$(FLOORPLAN_TILE_CASE),tile_bad,1,FLOORPLAN CHECK FAIL (tile: 4 missed))
	@echo "test-floorplan-check: PASS"

# PLACEMENT CHECK
# OpenROAD's check_placement stops on a region member that stands above a gap
# in the rows, because its region test counts rows from the core's bottom edge
# while its grid holds only the rows that exist. The port band rows leave such
# a gap under the spine, so sign-off's legality check stops on the top
# (signoff/pending). This check stands in: every region member must lie inside
# its region, and check_placement must pass once the regions are dropped.
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PLACEMENT_CHECK = $(OPENROAD) -no_splash -no_init -exit scripts/checks/placement_regions.tcl
PLACEMENT_CASES := tests/cases/placement

placement-check: $(TOP_LAYOUT)/final.def
	@mkdir -p $(BUILD)/checks
	PLACEMENT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)" PLACEMENT_DEF=$< \
		$(PLACEMENT_CHECK) > $(BUILD)/checks/placement.log 2>&1; status=$$?; \
	grep -E '^(outside|placement|PLACEMENT)' $(BUILD)/checks/placement.log | tail -n 8; \
	grep -q '^PLACEMENT CHECK PASS' $(BUILD)/checks/placement.log && test $$status -eq 0

# One inverter in its region above one row and a gap must still stop the tool's
# check, and pass without the region or without the gap. Once the first case
# passes, the tool is mended and the pending row goes. The own check must pass
# on the gap and fail on a member outside its region.
# $(call placement_case,NAME,DEF,SETTINGS,RESULT)
define placement_case
@env CASE=$(2) $(3) $(OPENROAD) -no_splash -no_init -exit $(PLACEMENT_CASES)/check.tcl \
	> $(BUILD)/tests/placement_$(1).log 2>&1 || true
@grep -E '^(case|RESULT)' $(BUILD)/tests/placement_$(1).log
@grep -q '^RESULT $(4)' $(BUILD)/tests/placement_$(1).log \
	|| { echo "test-placement-case: $(1) did not give RESULT $(4)"; exit 1; }
endef

# $(call placement_own_case,DEF,EXIT,LAST LINE)
define placement_own_case
@set +e; PLACEMENT_LEFS="$(TECH_LEF) $(CELL_LEFS)" PLACEMENT_DEF=$(PLACEMENT_CASES)/$(1).def \
	$(PLACEMENT_CHECK) > $(BUILD)/tests/placement_own_$(1).log 2>&1; code=$$?; set -e; \
grep -E '^(outside|placement|PLACEMENT)' $(BUILD)/tests/placement_own_$(1).log; \
test $$code -eq $(2) || { echo "test-placement-case: own check on $(1) gave exit $$code, expected $(2)"; exit 1; }; \
grep -q '^$(3)' $(BUILD)/tests/placement_own_$(1).log || { echo "test-placement-case: own check on $(1) ended otherwise"; exit 1; }
endef

test-placement-case: | $(BUILD)/.exists
	@mkdir -p $(BUILD)/tests
	$(call placement_case,gap,region_row_gap,,1 vector::_M_range_check)
	$(call placement_case,gap_without_region,region_row_gap,DROP_REGION=1,0 *$$)
	$(call placement_case,no_gap,region_no_gap,,0 *$$)
	$(call placement_own_case,region_row_gap,0,PLACEMENT CHECK PASS)
	$(call placement_own_case,region_outside,1,PLACEMENT CHECK FAIL)
	@echo "test-placement-case: PASS"
