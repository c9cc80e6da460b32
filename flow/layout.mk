OPENROAD ?= openroad
KLAYOUT ?= klayout

TILE_LAYOUT := $(BUILD)/$(TILE)/layout
TILE_VIEWS := $(BUILD)/$(TILE)/views
TILE_NETLIST ?= $(BUILD)/$(TILE)/synth/synth.v
TILE_FUNC_SDC := constraints/$(TILE).func.sdc
TILE_SETUP := flow/tile/setup.tcl $(CELLS_DIR)/dont_use_cells.txt
TILE_CORNERS := flow/tile/corners.tcl $(CELLS_DIR)/dont_use_cells.txt

.PHONY: tile-layout tile-views tile-image tile-cts tile-route tile-eco tile-final

tile-layout: $(TILE_LAYOUT)/place.odb
tile-cts: $(TILE_LAYOUT)/cts.odb
tile-route: $(TILE_LAYOUT)/route.odb
tile-eco: $(TILE_LAYOUT)/eco.odb
tile-final: $(TILE_LAYOUT)/final.odb $(BUILD)/$(TILE)/final.gds
tile-views: $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib $(TILE_VIEWS)/$(TILE)_ff.lib
tile-image: $(TILE_LAYOUT)/placed.png $(TILE_LAYOUT)/routed.png

# Each stage reads the checkpoint of the one before and writes its own.
$(TILE_LAYOUT)/floorplan.odb: flow/tile/floorplan.tcl $(TILE_SETUP) $(TILE_NETLIST) $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/pdn.odb: flow/tile/pdn.tcl $(TILE_LAYOUT)/floorplan.odb
$(TILE_LAYOUT)/scan.odb: flow/tile/scan.tcl $(TILE_LAYOUT)/pdn.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/place.odb: flow/tile/place.tcl $(TILE_LAYOUT)/scan.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/cts.odb: flow/tile/cts.tcl $(TILE_CORNERS) $(TILE_LAYOUT)/place.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/route.odb: flow/tile/route.tcl $(TILE_CORNERS) $(TILE_LAYOUT)/cts.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/eco_setup.odb: flow/tile/eco_setup.tcl $(TILE_ECO_SETUP_TCL) $(TILE_ECO_CORE_TCL) $(TILE_CORNERS) $(TILE_LAYOUT)/route.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/eco.odb: flow/tile/eco.tcl $(TILE_ECO_TCL) $(TILE_CORNERS) $(TILE_LAYOUT)/eco_setup.odb $(TILE_FUNC_SDC)
$(TILE_LAYOUT)/final.odb: flow/tile/final.tcl $(TILE_CORNERS) $(TILE_LAYOUT)/eco.odb $(TILE_FUNC_SDC)

# The tile's core rows, held at the RTL freeze's outline (149.364 x 169.560 um).
TILE_ROWS := 620

# The ECO stages repair setup at SS below 0, and hold below this floor (ps)
# with both corners loaded (flow/tile/eco_setup.tcl, eco.tcl). With both
# loaded, the outputs' least delays count from another register than at FF
# alone: on one tile of this flow the crossbar outputs read -11.8 ps there,
# the repair padded them and sign-off then read 29 of them up to 23.8 ps
# short of setup at SS, where at FF alone the worst hold was -10.2 ps at scan
# inputs, which the stage's own padding takes.
TILE_ECO_HOLD_FLOOR := -15

# Clock pin slew at SS (ps) above which the ECO stage sizes the net's driver
# up (flow/tile/eco.tcl): sign-off's 60 ps at TT times 1.09, the SS to TT
# ratio of the worst leaf in the stage's extraction, less 2% by which
# sign-off's extraction read that leaf's pins above the stage's, less 2 ps.
# At 66 ps a pin at 64.3 ps at SS was left, and sign-off read it at 60.027 ps
# at TT.
TILE_CLOCK_SLEW_SS := 62

# Core inputs' branches are padded for hold in the tree stage
# (flow/tile/cts.tcl) up to this hold slack (ps) at FF, on placement
# estimates, where setup keeps more than CORE_PAD_KEEP (ps) at SS.
TILE_CORE_PAD_MARGIN := 10
TILE_CORE_PAD_KEEP := 30

# The setup ECO repairs the core inputs once more with this much (ps) added
# to their budget (flow/tile/eco_setup.tcl): the flat check of the top of
# runs/top-route-10.rst read them 30.8 ps below the tile alone.
TILE_CORE_INPUT_MARGIN := 35

# Scan inputs with less hold slack than this (ps) in the ECO stage's reading
# get a unit buffer (flow/tile/eco.tcl): sign-off read 2.2 ps less than the
# stage on the one scan path that it failed.
TILE_SI_HOLD_MARGIN := 4

# Data inputs whose hold path starts at a port get a unit buffer below this
# (ps): sign-off read 6.8 ps less than the stage at core_rd_addr[24], because
# it counts the port delays from another register (flow/tile/eco.tcl).
TILE_PORT_HOLD_MARGIN := 10
# Other data inputs below this (ps) get one too.
TILE_REG_HOLD_MARGIN := 2

$(TILE_LAYOUT)/%.odb:
	@mkdir -p $(TILE_LAYOUT)/logs
	TILE_ROWS=$(TILE_ROWS) CORE_PAD_MARGIN=$(TILE_CORE_PAD_MARGIN) CORE_PAD_KEEP=$(TILE_CORE_PAD_KEEP) CORE_INPUT_MARGIN=$(TILE_CORE_INPUT_MARGIN) ECO_HOLD_FLOOR=$(TILE_ECO_HOLD_FLOOR) CLOCK_SLEW_SS=$(TILE_CLOCK_SLEW_SS) SI_HOLD_MARGIN=$(TILE_SI_HOLD_MARGIN) PORT_HOLD_MARGIN=$(TILE_PORT_HOLD_MARGIN) REG_HOLD_MARGIN=$(TILE_REG_HOLD_MARGIN) $(PNR) flow/tile/$*.tcl > $(TILE_LAYOUT)/logs/$*.log 2>&1 || { tail -n 30 $(TILE_LAYOUT)/logs/$*.log; exit 1; }
	@grep -h '^place:\|^scan: [0-9]\|^outline\|^cts:\|^route:\|^eco_setup:\|^eco:\|^final:' $(TILE_LAYOUT)/logs/$*.log || true

$(TILE_LAYOUT)/placed.def: $(TILE_LAYOUT)/place.odb
$(TILE_LAYOUT)/final.def: $(TILE_LAYOUT)/final.odb

# The kit's cell layouts replace the DEF's abstracts. The SRAMs have none.
$(BUILD)/$(TILE)/final.gds: flow/tile/stream.py $(TILE_LAYOUT)/final.def
	$(KLAYOUT) -zz -rd platform=$(FLOW_HOME)/platforms/asap7 -rd in_def=$(TILE_LAYOUT)/final.def -rd out_gds=$@ \
	  -rd top=$(TILE) -r flow/tile/stream.py > $(TILE_LAYOUT)/logs/stream.log 2>&1 || { tail -n 20 $(TILE_LAYOUT)/logs/stream.log; exit 1; }

# One session a corner. Sign-off reads the typical view too.
$(TILE_VIEWS)/$(TILE)_%.lib: flow/tile/views.tcl $(TILE_VIEWS_TCL) $(TILE_LAYOUT)/final.odb $(TILE_FUNC_SDC)
	@mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) flow/tile/views.tcl > $(TILE_LAYOUT)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(TILE_LAYOUT)/logs/views_$*.log; exit 1; }

# OpenROAD renders a DEF, and ImageMagick makes a small copy to commit.
$(TILE_LAYOUT)/placed.png: $(TILE_LAYOUT)/placed.def
$(TILE_LAYOUT)/routed.png: $(TILE_LAYOUT)/final.def
$(TILE_LAYOUT)/%.png: flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(filter %.def,$^) IMAGE_PNG=$(TILE_LAYOUT)/$*_full.png \
	  $(OPENROAD) -no_splash -exit flow/tile/image.tcl > $(TILE_LAYOUT)/logs/image_$*.log 2>&1 \
	  || { tail -n 20 $(TILE_LAYOUT)/logs/image_$*.log; exit 1; }
	convert $(TILE_LAYOUT)/$*_full.png -resize 600x -colors 32 PNG8:$@

-include flow/top.mk
