# FLAT TIMING AND CLOCK SKEW
# The top's netlist links the routed tile's netlist for each of its six
# instances, each level's parasitics are read by path, and every mode and
# corner is timed in a session of its own.
FLAT_DIR := $(BUILD)/checks/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TILES := $(addprefix u_tile,0 1 2 3 4 5)
FLAT_TILE_SDC := constraints/flat_tiles.sdc
FLAT_MEMORIES := fakeram*
FLAT_SLACK_TARGET := 0

# The crossbar ports of a tile, as constraints/rde_tile.func.sdc groups them.
FLAT_CROSSING_OUTPUTS := pwr_valid pwr_bank[*] pwr_req[*] pwr_data[*] pwr_next_valid pwr_next_bank[*] \
	prd_valid prd_bank[*] prd_req[*] bret_valid bret_port[*] bret_tag[*] bret_data[*] bret_next_valid \
	bret_next_port[*] back[*]
FLAT_CROSSING_INPUTS := pret_valid pret_tag[*] pret_data[*] pack[*] bwr_valid bwr_port[*] bwr_req[*] \
	bwr_data[*] brd_valid[*] brd_req[*]

# The top's ports by interface. Every port but a clock must match one pattern.
FLAT_CORE_PORTS := core?_*
FLAT_WEST_PORTS := row_start_* disp_* ahb_* rst_* scan_* test_mode

CLOCK_INSERTION_LIMIT := 650
CLOCK_SKEW_LIMIT := 120
CLOCK_TILE_SKEW_LIMIT := 60

# The core links are unretimed, so the cores' link flops are clocked at the
# mean arrival of the tiles' core-port registers. The mean over every register
# and the mean over the top's own registers, from which the port budgets of the
# flat run and of the top count, must stay this close to it.
CLOCK_REFERENCE := u_tile*/u_core_port.*
CLOCK_REFERENCE_TOLERANCE := 15

# INPUTS
# FLAT_INPUTS names a folder with a top database and the routed tile's final.v
# and final.spef, for development before the top is routed. Its top parasitics
# are then estimated from the placement.
ifneq ($(FLAT_INPUTS),)
FLAT_TOP_DB ?= $(FLAT_INPUTS)/global_route.odb
FLAT_TILE_NETLIST ?= $(FLAT_INPUTS)/final.v
FLAT_TILE_SPEF ?= $(FLAT_INPUTS)/final.spef
FLAT_TOP_SPEF ?=
FLAT_PARASITICS ?= estimated
endif
FLAT_TOP_DB ?= $(BUILD)/$(TOP)/layout/final.odb
FLAT_TILE_NETLIST ?= $(BUILD)/$(TILE)/layout/final.v
FLAT_TILE_SPEF ?= $(BUILD)/$(TILE)/layout/final.spef
FLAT_TOP_SPEF ?= $(wildcard $(BUILD)/$(TOP)/layout/final.spef)
FLAT_PARASITICS ?= $(if $(FLAT_TOP_SPEF),given,extracted)

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
FLAT_ARRIVALS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/arrivals-$(corner).txt)
RUN_CHECK := $(PYTHON) scripts/checks/run_check.py --pending signoff/pending

.PHONY: flat-timing clock-skew timing-checks test-flat-timing test-clock-skew test-run-check test-timing-checks

flat-timing: $(FLAT_REPORTS)
	@$(RUN_CHECK) --name flat-timing --prefix flat-timing- -- \
	  $(PYTHON) scripts/checks/flat_timing.py --target $(FLAT_SLACK_TARGET) --crossings func $(FLAT_REPORTS) \
	  | tee $(FLAT_DIR)/flat_timing.txt

clock-skew: $(FLAT_ARRIVALS)
	@$(RUN_CHECK) --name clock-skew --prefix clock- -- \
	  $(PYTHON) scripts/checks/clock_skew.py $(addprefix --arrivals ,$(FLAT_ARRIVALS)) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  $(addprefix --block ,$(FLAT_TILES)) --insertion $(CLOCK_INSERTION_LIMIT) --skew $(CLOCK_SKEW_LIMIT) \
	  --block-skew $(CLOCK_TILE_SKEW_LIMIT) --reference '$(CLOCK_REFERENCE)' --tolerance $(CLOCK_REFERENCE_TOLERANCE) \
	  | tee $(FLAT_DIR)/clock_skew.txt

timing-checks: flat-timing clock-skew

# SIGN-OFF BESIDE THE FLAT CHECK
# Sign-off's worst slack by interface, from the endpoint tables of a run's
# slack group, for the same layout as the flat sessions.
SIGNOFF_SLACK_DIR ?= $(BUILD)/signoff/$(TOP)
INTERFACE_SORTING = --core-ports '$(FLAT_CORE_PORTS)' --west-ports '$(FLAT_WEST_PORTS)' \
	--crossing-inputs '$(FLAT_CROSSING_INPUTS)' --crossing-outputs '$(FLAT_CROSSING_OUTPUTS)'

.PHONY: interface-slack test-interface-slack

interface-slack: $(FLAT_REPORTS)
	$(PYTHON) scripts/checks/interface_slack.py --signoff $(SIGNOFF_SLACK_DIR) $(INTERFACE_SORTING) \
	  --blocks '$(FLAT_TILES)' $(FLAT_REPORTS) | tee $(FLAT_DIR)/interface_slack.txt

# The inputs are written down, so that another database or tile reruns the sessions.
$(FLAT_DIR)/inputs.txt: FORCE | $(BUILD)/.exists
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(FLAT_TOP_DB) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF)) \
	  $(FLAT_PARASITICS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The database and the tile's files are named by their full paths, so that this
# check never starts a layout stage of its own.
$(FLAT_DIR)/top.v: scripts/checks/flat_netlist.tcl $(FLAT_DIR)/inputs.txt $(abspath $(FLAT_TOP_DB))
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_DIR=$(FLAT_DIR) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  $(PNR) scripts/checks/flat_netlist.tcl > $(FLAT_DIR)/top.log 2>&1 || { tail -n 20 $(FLAT_DIR)/top.log; exit 1; }
	@grep '^flat netlist' $(FLAT_DIR)/top.log

# $(call flat_session,MODE,CORNER,REPORT,ARRIVALS,TOP NETLIST,TOP SPEF,TILE NETLIST,TILE SPEF,TOP,TILES,SDC,PARASITICS[,WEST PORTS])
define flat_session
FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_REPORT=$(strip $(3)) FLAT_ARRIVALS=$(strip $(4)) \
  FLAT_TOP_NETLIST=$(strip $(5)) FLAT_TOP_SPEF=$(strip $(6)) FLAT_BLOCK_NETLIST=$(strip $(7)) \
  FLAT_BLOCK_SPEF=$(strip $(8)) FLAT_TOP=$(strip $(9)) FLAT_BLOCKS="$(strip $(10))" FLAT_SDC=$(strip $(11)) \
  FLAT_TOP_PARASITICS=$(strip $(12)) FLAT_EXTRA_SDC=$(FLAT_TILE_SDC) FLAT_MEMORIES='$(FLAT_MEMORIES)' \
  FLAT_CROSSING_OUTPUTS='$(FLAT_CROSSING_OUTPUTS)' FLAT_CROSSING_INPUTS='$(FLAT_CROSSING_INPUTS)' \
  FLAT_CORE_PORTS='$(FLAT_CORE_PORTS)' FLAT_WEST_PORTS='$(or $(13),$(FLAT_WEST_PORTS))' \
  $(PNR) scripts/checks/flat_timing.tcl > $(basename $(strip $(3))).log 2>&1 \
  || { tail -n 20 $(basename $(strip $(3))).log; exit 1; }
endef

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# The clock arrivals come from the functional sessions.
$(FLAT_REPORTS): $(FLAT_DIR)/%.rpt: scripts/checks/flat_timing.tcl $(FLAT_DIR)/top.v \
                                   $(abspath $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF)) \
                                   constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(FLAT_TILE_SDC)
	$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$@, \
	  $(if $(filter func,$(call flat_mode,$*)),$(FLAT_DIR)/arrivals-$(call flat_corner,$*).txt), \
	  $(FLAT_DIR)/top.v,$(or $(FLAT_TOP_SPEF),$(FLAT_DIR)/top.spef),$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF),$(TOP), \
	  $(FLAT_TILES),constraints/$(TOP).$(call flat_mode,$*).sdc,$(FLAT_PARASITICS))

$(FLAT_ARRIVALS): $(FLAT_DIR)/arrivals-%.txt: $(FLAT_DIR)/func-%.rpt ;

# TESTS
# A small top with two instances of a small tile, each with its own SPEF. The
# good tile passes both checks, with one top register behind a clock gate and
# one without, both near the tiles' arrival. The long tile has 40 buffers
# between two registers, which misses setup, and the skewed tile clocks one
# register through five more buffers, which misses the skew inside a tile at
# SS and FF. The offset top clocks its ungated register through twelve more
# buffers, which moves the top registers off the reference and misses the skew
# across the block. The late arrivals are the good case's, moved 600 ps later
# and kept as files, to miss the insertion delay. The open top drives one tile's scan_en
# from a register, so the mode's case analysis does not reach it. That, a
# session report that stops early, an arrival line that can't be read and a
# missing corner must stop the checks, and the runner must fail a miss that
# the pending list lacks. In the good case each path of the small top must
# land in its interface, with in_data taken for a core input. A port that no
# pattern takes, an unknown interface and a missing one must stop the check.
TIMING_CASES := tests/cases/timing
TIMING_TEST_DIR := $(BUILD)/tests/timing
TIMING_TESTS := test-flat-timing test-clock-skew test-run-check test-interface-slack
$(TIMING_TESTS): FLAT_CORE_PORTS := in_data
$(TIMING_TESTS): FLAT_WEST_PORTS := out_data scan_en test_mode

# $(call timing_case,NAME,TILE NETLIST[,TOP NETLIST[,CORNER[,WEST PORTS]]])
define timing_case
@mkdir -p $(TIMING_TEST_DIR)
$(call flat_session,func,$(or $(4),SS),$(TIMING_TEST_DIR)/$(1).rpt,$(TIMING_TEST_DIR)/$(1)_arrivals.txt,$(TIMING_CASES)/$(or $(3),small_top.v), \
  $(TIMING_CASES)/small_top.spef,$(TIMING_CASES)/$(2),$(TIMING_CASES)/small_tile.spef,small_top,u_tile0 u_tile1, \
  $(TIMING_CASES)/small.sdc,given,$(5))
endef

# $(call expect,LOG,EXIT,LINE,COMMAND)
define expect
@set +e; $(4) > $(TIMING_TEST_DIR)/$(1).log 2>&1; code=$$?; set -e; \
cat $(TIMING_TEST_DIR)/$(1).log; \
test $$code -eq $(2) || { echo "$@: $(1) gave exit $$code, expected $(2)"; exit 1; }; \
grep -q '^$(3)' $(TIMING_TEST_DIR)/$(1).log || { echo "$@: $(1) ended otherwise"; exit 1; }
endef

# $(call expect_misses,LOG,KEYS)
define expect_misses
@for key in $(2); do grep -q "^MISS $$key " $(TIMING_TEST_DIR)/$(1).log || { echo "$@: $(1) lacks MISS $$key"; exit 1; }; done
endef

FLAT_TIMING_TEST := $(PYTHON) scripts/checks/flat_timing.py --target 0
CLOCK_SKEW_TEST := $(PYTHON) scripts/checks/clock_skew.py $(addprefix --block ,u_tile0 u_tile1) --corner SS --corner FF \
	--insertion $(CLOCK_INSERTION_LIMIT) --skew $(CLOCK_SKEW_LIMIT) --block-skew $(CLOCK_TILE_SKEW_LIMIT) \
	--reference 'u_tile*/capture_reg/*' --tolerance $(CLOCK_REFERENCE_TOLERANCE)
skew_arrivals = $(foreach corner,SS FF,--arrivals $(1)_$(corner)_arrivals.txt)

test-timing-checks: test-flat-timing test-clock-skew test-run-check test-interface-slack test-hold-padding

# The good case's path of each interface, START END, or none.
TIMING_INTERFACES := core_in:in_data:clock_gate/ENA core_out:none \
	crossbar_in:u_tile0/launch_reg/QN:u_tile1/capture_reg/D crossbar_out:none \
	links_in:top_reg/QN:u_tile0/capture_reg/SI links_out:none west_in:none \
	west_out:u_tile1/ram_reg/QN:out_data registers:top_reg/QN:gated_reg/SI inside:u_tile0/ram/rd_out[0]:u_tile0/ram_reg/D

test-flat-timing: | $(BUILD)/.exists
	$(call timing_case,good,small_tile.v)
	$(call timing_case,long,small_tile_long.v)
	$(call timing_case,open,small_tile.v,small_top_open.v)
	$(call timing_case,unsorted,small_tile.v,,,scan_en test_mode)
	@for entry in $(TIMING_INTERFACES); do \
	  set -- $$(echo "$$entry" | tr : ' '); \
	  awk -v name=$$1 -v start=$$2 -v end=$$3 '$$1 == "interface" && $$2 == "setup" && $$3 == name && \
	    ($$4 == start || $$5 == start && $$6 == end) { found = 1 } END { exit !found }' $(TIMING_TEST_DIR)/good.rpt \
	  || { echo "$@: good case lacks $$entry"; exit 1; }; done
	$(call expect,flat_good,0,FLAT TIMING PASS,$(FLAT_TIMING_TEST) --crossings func $(TIMING_TEST_DIR)/good.rpt)
	@grep -q '^  crossbar into tiles  *[0-9.]*  *[0-9.]*$$' $(TIMING_TEST_DIR)/flat_good.log \
	  || { echo "$@: no crossbar row in the interface table"; exit 1; }
	$(call expect,flat_long,1,MISS flat-timing-func-SS-setup,$(FLAT_TIMING_TEST) $(TIMING_TEST_DIR)/long.rpt)
	$(call expect,flat_cut,2,FLAT TIMING ERROR,$(FLAT_TIMING_TEST) $(TIMING_CASES)/cut_short.rpt)
	$(call expect,flat_open,2,FLAT TIMING ERROR,$(FLAT_TIMING_TEST) $(TIMING_TEST_DIR)/open.rpt)
	$(call expect,flat_unsorted,2,FLAT TIMING ERROR: .*fits no interface: port out_data,$(FLAT_TIMING_TEST) \
	  $(TIMING_TEST_DIR)/unsorted.rpt)
	@sed 's/^interface setup registers /interface setup spine /' $(TIMING_TEST_DIR)/good.rpt > $(TIMING_TEST_DIR)/unknown.rpt
	$(call expect,flat_unknown,2,FLAT TIMING ERROR: .*unknown check or interface,$(FLAT_TIMING_TEST) \
	  $(TIMING_TEST_DIR)/unknown.rpt)
	@grep -v '^interface hold inside ' $(TIMING_TEST_DIR)/good.rpt > $(TIMING_TEST_DIR)/partial.rpt
	$(call expect,flat_partial,2,FLAT TIMING ERROR: .*no figure for the interfaces hold inside,$(FLAT_TIMING_TEST) \
	  $(TIMING_TEST_DIR)/partial.rpt)
	@echo "test-flat-timing: PASS"

test-clock-skew: | $(BUILD)/.exists
	$(call timing_case,even_SS,small_tile.v,,SS)
	$(call timing_case,even_FF,small_tile.v,,FF)
	$(call timing_case,skew_SS,small_tile_skew.v,,SS)
	$(call timing_case,skew_FF,small_tile_skew.v,,FF)
	$(call timing_case,offset_SS,small_tile.v,small_top_offset.v,SS)
	$(call timing_case,offset_FF,small_tile.v,small_top_offset.v,FF)
	@for line in 'gated gated_reg/CLK' 'ungated top_reg/CLK' 'tile u_tile1/capture_reg/CLK'; do \
	  grep -q "^flop clk_core $$line " $(TIMING_TEST_DIR)/even_FF_arrivals.txt || { echo "$@: no flop $$line"; exit 1; }; done
	$(call expect,skew_good,0,CLOCK SKEW PASS,$(CLOCK_SKEW_TEST) $(call skew_arrivals,$(TIMING_TEST_DIR)/even))
	$(call expect,skew_tile,1,CLOCK SKEW FAIL,$(CLOCK_SKEW_TEST) $(call skew_arrivals,$(TIMING_TEST_DIR)/skew))
	$(call expect_misses,skew_tile,clock-skew-u_tile0-clk_core-SS clock-skew-u_tile0-clk_core-FF)
	$(call expect,skew_offset,1,CLOCK SKEW FAIL,$(CLOCK_SKEW_TEST) $(call skew_arrivals,$(TIMING_TEST_DIR)/offset))
	$(call expect_misses,skew_offset,clock-reference-SS clock-reference-FF clock-skew-clk_core-SS clock-skew-clk_core-FF)
	$(call expect,skew_insertion,1,CLOCK SKEW FAIL,$(CLOCK_SKEW_TEST) $(call skew_arrivals,$(TIMING_CASES)/late))
	$(call expect_misses,skew_insertion,clock-insertion-clk_core-SS clock-insertion-clk_core-FF)
	$(call expect,skew_unread,2,CLOCK SKEW ERROR: .*unparsed line,$(CLOCK_SKEW_TEST) \
	  --arrivals $(TIMING_CASES)/unread_arrivals.txt --arrivals $(TIMING_TEST_DIR)/even_FF_arrivals.txt)
	$(call expect,skew_ungrouped,2,CLOCK SKEW ERROR: .*unparsed line,$(CLOCK_SKEW_TEST) \
	  --arrivals $(TIMING_CASES)/ungrouped_arrivals.txt --arrivals $(TIMING_TEST_DIR)/even_FF_arrivals.txt)
	$(call expect,skew_corner,2,CLOCK SKEW ERROR: no arrivals at FF,$(CLOCK_SKEW_TEST) \
	  --arrivals $(TIMING_TEST_DIR)/even_SS_arrivals.txt)
	@echo "test-clock-skew: PASS"

# The sign-off table of the small top is hand-written, in the layout of a
# run's timing folder. A startpoint that no pattern takes, a line of an
# unknown kind and a stated worst slack that its endpoints do not reach must
# stop the comparison.
INTERFACE_TEST = $(PYTHON) scripts/checks/interface_slack.py $(INTERFACE_SORTING) --blocks 'u_tile0 u_tile1'
INTERFACE_CASE := $(TIMING_CASES)/signoff
INTERFACE_BAD := $(TIMING_TEST_DIR)/signoff_bad

# $(call interface_bad,NAME,SED SCRIPT)
define interface_bad
@rm -rf $(INTERFACE_BAD) && cp -r $(INTERFACE_CASE) $(INTERFACE_BAD)
@sed -i '$(2)' $(INTERFACE_BAD)/timing/func/SS/sta.tsv
endef

test-interface-slack: | $(BUILD)/.exists
	$(call timing_case,interface,small_tile.v)
	$(call expect,interface_good,0,  crossbar into tiles  *[0-9.]*  *170.3  *[0-9.]*  *148.0$$,$(INTERFACE_TEST) \
	  --signoff $(INTERFACE_CASE) $(TIMING_TEST_DIR)/interface.rpt)
	@for row in 'core inputs .* 262.1 .* 6.1' 'other links into tiles .* 251.0 .* 52.7' \
	  'west and other outputs .* 172.8 .* 254.1' 'top registers .* 342.0 .* 46.2'; do \
	  grep -q "^  $$row$$" $(TIMING_TEST_DIR)/interface_good.log || { echo "$@: no row '$$row'"; exit 1; }; done
	$(call interface_bad,unsorted,s/\tin_data$$/\tmystery_port/)
	$(call expect,interface_unsorted,2,INTERFACE SLACK ERROR: .*fits no interface: port mystery_port,$(INTERFACE_TEST) \
	  --signoff $(INTERFACE_BAD) $(TIMING_TEST_DIR)/interface.rpt)
	$(call interface_bad,unparsed,1i path\tmax\ttop_reg/D)
	$(call expect,interface_unparsed,2,INTERFACE SLACK ERROR: .*unparsed line,$(INTERFACE_TEST) \
	  --signoff $(INTERFACE_BAD) $(TIMING_TEST_DIR)/interface.rpt)
	$(call interface_bad,stated,s/^worst\tmax\t.*/worst\tmax\t0.100000/)
	$(call expect,interface_stated,2,INTERFACE SLACK ERROR: .*not the one it states,$(INTERFACE_TEST) \
	  --signoff $(INTERFACE_BAD) $(TIMING_TEST_DIR)/interface.rpt)
	@echo "test-interface-slack: PASS"

# Each pending list names a key of its own, so that the project's list never decides these cases.
test-run-check: | $(BUILD)/.exists
	$(call timing_case,runner,small_tile_long.v)
	$(call expect,run_unlisted,1,OWN CHECK FAIL,$(PYTHON) scripts/checks/run_check.py --pending $(TIMING_CASES)/pending_other \
	  --name flat-timing -- $(FLAT_TIMING_TEST) $(TIMING_TEST_DIR)/runner.rpt)
	$(call expect,run_listed,0,OWN CHECK PENDING,$(PYTHON) scripts/checks/run_check.py --pending $(TIMING_CASES)/pending \
	  --name flat-timing -- $(FLAT_TIMING_TEST) $(TIMING_TEST_DIR)/runner.rpt)
	$(call expect,run_error,2,OWN CHECK ERROR,$(PYTHON) scripts/checks/run_check.py --pending $(TIMING_CASES)/pending \
	  --name flat-timing -- $(FLAT_TIMING_TEST) $(TIMING_CASES)/cut_short.rpt)
	@echo "test-run-check: PASS"

# HOLD PADDING ON THE CORE INPUTS
# The buffers from each core input port to the first pins that its net
# reaches, on the top's netlist and parasitics of the flat check, with the
# tile's view of each corner. Hold repair names its buffers hold<N>.
PADDING_DIR := $(BUILD)/checks/hold_padding
PADDING_CORNERS := SS FF
PADDING_NAMES := hold*
PADDING_TILE_VIEWS ?= $(BUILD)/$(TILE)/views
PADDING_REPORTS := $(foreach corner,$(PADDING_CORNERS),$(PADDING_DIR)/chains-$(corner).txt)
lower = $(subst F,f,$(subst S,s,$(subst T,t,$(1))))

# $(call padding_session,CORNER,REPORT,TOP NETLIST,TOP SPEF,TILE VIEW,TOP,TILE,SDC,PORTS)
define padding_session
PADDING_CORNER=$(strip $(1)) PADDING_REPORT=$(strip $(2)) PADDING_NETLIST=$(strip $(3)) PADDING_SPEF=$(strip $(4)) \
  PADDING_TILE_VIEW=$(strip $(5)) PADDING_TOP=$(strip $(6)) PADDING_TILE=$(strip $(7)) PADDING_SDC=$(strip $(8)) \
  PADDING_PORTS='$(strip $(9))' $(PNR) scripts/checks/hold_padding.tcl > $(basename $(strip $(2))).log 2>&1 \
  || { tail -n 20 $(basename $(strip $(2))).log; exit 1; }
endef

.PHONY: hold-padding test-hold-padding

hold-padding: $(PADDING_REPORTS)
	$(PYTHON) scripts/checks/hold_padding.py --hold-names '$(PADDING_NAMES)' $(PADDING_REPORTS) \
	  | tee $(PADDING_DIR)/hold_padding.txt

$(foreach corner,$(PADDING_CORNERS),$(eval $(PADDING_DIR)/chains-$(corner).txt: \
  $(PADDING_TILE_VIEWS)/$(TILE)_$(call lower,$(corner)).lib))

$(PADDING_REPORTS): $(PADDING_DIR)/chains-%.txt: scripts/checks/hold_padding.tcl $(FLAT_DIR)/top.v \
                    constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	$(call padding_session,$*,$@,$(FLAT_DIR)/top.v,$(or $(FLAT_TOP_SPEF),$(FLAT_DIR)/top.spef), \
	  $(PADDING_TILE_VIEWS)/$(TILE)_$(call lower,$*).lib,$(TOP),$(TILE),constraints/$(TOP).func.sdc,$(FLAT_CORE_PORTS))

# The small top's in_data passes a port buffer and two hold buffers to a tile
# pin, and a register takes it after the port buffer. An end of no known kind
# and a cut report must stop the count.
test-hold-padding: | $(BUILD)/.exists
	@mkdir -p $(TIMING_TEST_DIR)
	$(call padding_session,SS,$(TIMING_TEST_DIR)/chains-SS.txt,$(TIMING_CASES)/padding_top.v,,$(TIMING_CASES)/small_tile.v, \
	  small_top,small_tile,$(TIMING_CASES)/small.sdc,in_data)
	$(call padding_session,FF,$(TIMING_TEST_DIR)/chains-FF.txt,$(TIMING_CASES)/padding_top.v,,$(TIMING_CASES)/small_tile.v, \
	  small_top,small_tile,$(TIMING_CASES)/small.sdc,in_data)
	$(call expect,padding_good,0,hold buffers (hold\*) between 1 core inputs and their first pins: 2$$,$(PYTHON) \
	  scripts/checks/hold_padding.py $(TIMING_TEST_DIR)/chains-SS.txt $(TIMING_TEST_DIR)/chains-FF.txt)
	@grep -q '^in_data  *1  *3  *2  *0-2  *[0-9.]*  *[0-9.]*   2 register, 1 tile$$' $(TIMING_TEST_DIR)/padding_good.log \
	  || { echo "$@: no row for in_data"; exit 1; }
	@sed 's/^chain in_data tile /chain in_data port /' $(TIMING_TEST_DIR)/chains-FF.txt > $(TIMING_TEST_DIR)/chains-odd.txt
	$(call expect,padding_odd,2,HOLD PADDING ERROR: .*a pin of no known kind,$(PYTHON) \
	  scripts/checks/hold_padding.py $(TIMING_TEST_DIR)/chains-SS.txt $(TIMING_TEST_DIR)/chains-odd.txt)
	@grep -v '^end' $(TIMING_TEST_DIR)/chains-FF.txt > $(TIMING_TEST_DIR)/chains-cut.txt
	$(call expect,padding_cut,2,HOLD PADDING ERROR: .*ended before,$(PYTHON) \
	  scripts/checks/hold_padding.py $(TIMING_TEST_DIR)/chains-SS.txt $(TIMING_TEST_DIR)/chains-cut.txt)
	@echo "test-hold-padding: PASS"

# INPUT DEPTH
# The worst path from each core link input of the tile to its first register,
# on the synthesized netlist at SS with no wires.
DEPTH_DIR := $(BUILD)/checks/input_depth
DEPTH_NETLIST ?= $(BUILD)/$(TILE)/synth/synth.v
DEPTH_GROUPS := core_wr_valid core_wr_header core_wr_data core_rd_valid core_rd_addr core_ret_ready \
	core_start_ready core_done_valid core_done_token
DEPTH_TARGETS := core_rd_addr:u_core_port.read_failed* core_rd_addr:u_core_port.prd_valid* \
	core_rd_addr:u_core_port.prd_req*

.PHONY: input-depth

input-depth: scripts/checks/input_depth.tcl $(DEPTH_NETLIST) $(TILE_SDC) | $(BUILD)/.exists
	@mkdir -p $(DEPTH_DIR)
	DEPTH_NETLIST=$(DEPTH_NETLIST) DEPTH_TOP=$(TILE) DEPTH_SDC=$(TILE_SDC) DEPTH_GROUPS='$(DEPTH_GROUPS)' \
	  DEPTH_TARGETS='$(DEPTH_TARGETS)' \
	  DEPTH_REPORT=$(DEPTH_DIR)/depth.txt sta -no_init -exit scripts/checks/input_depth.tcl \
	  > $(DEPTH_DIR)/depth.log 2>&1 || { grep -v '^Warning' $(DEPTH_DIR)/depth.log | tail -n 20; exit 1; }
	@cat $(DEPTH_DIR)/depth.txt
