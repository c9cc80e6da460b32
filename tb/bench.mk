# TESTBENCH RUNS

BENCH_TOP := birzai_rde_tb
BENCH_LIST := tb/bench.f
BENCH_RTL ?= $(wildcard rtl/*.v)
BENCH_DIR ?= build/tb
BENCH_PERIOD_NS ?= 0.869
BENCH_RUNS := workload reset_core reset_fabric reset_async+seed=3 reset_async+seed=11 pictures links readahead registers \
              ret_ready corners wrap

# Sign-off brings its own models of kit cells. For runs from here the clock gate cell gets a behavioural
# model in the build folder.
BENCH_CELLS := $(BENCH_DIR)/cells/clock_gate_cell.v

.PHONY: bench bench-build bench-widths bench-four-state xcheck xcheck-case

# build/ may be a link into a cache folder that does not exist yet.
$(BENCH_CELLS):
	mkdir -p "$$(readlink -m $(dir $@))"
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);' \
	  '  output GCLK;' \
	  '  input ENA, SE, CLK;' \
	  '  reg enable_latch;' \
	  '  always @(*) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_LIST) $(filter-out +%,$(shell cat $(BENCH_LIST))) $(wildcard tb/*.svh) \
                                    $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p "$$(readlink -m $(BENCH_DIR)/verilator)"
	verilator --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_RTL) \
	  $(BENCH_CELLS) -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/verilator.log | head -n 40; exit 1; }

# Every run goes, and the target fails at the end if one of them failed. Closing notes of the simulator start
# with a dash and are not counted as the last line.
bench: bench-build
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf 'PASS %-20s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL %-20s %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log || tail -n 1 $$log)"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; exit $$status

# The workload at other picture widths, for the throughput table of the plan. These runs are not part of
# sign-off.
BENCH_WIDTHS ?= 24 36 72 108 120 144 180
BENCH_WIDTH_ROWS ?= 36

bench-widths: bench-build
	@status=0; for columns in $(BENCH_WIDTHS); do \
	  log=$(BENCH_DIR)/workload-$$columns.log; \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) +test=workload +columns=$$columns +rows=$(BENCH_WIDTH_ROWS) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%s %3d columns: %s\n' $$result $$columns \
	    "$$(grep -h '^FIGURE\|^wavefront' $$log | sed 's/^FIGURE //' | paste -sd ' ')"; \
	done; exit $$status

bench-four-state: $(BENCH_CELLS)
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$run.four-state.log; \
	  $(SIM) -f $(BENCH_LIST) $(BENCH_RTL) $(BENCH_CELLS) --top $(BENCH_TOP) $$args > $$log 2> $$log.err; rc=$$?; \
	  if [ $$rc = 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit $$rc): $$(grep -h -m1 'BENCH FAIL' $$log || tail -n 1 $$log.err)"; status=1; \
	  fi; \
	done; exit $$status

# Four-state run in which no control output of the top may be unknown once reset has acted.
xcheck: $(BENCH_CELLS)
	@$(SIM) -f $(BENCH_LIST) $(BENCH_RTL) $(BENCH_CELLS) --top $(BENCH_TOP) +test=xcheck +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/xcheck.log 2> $(BENCH_DIR)/xcheck.log.err \
	  && tail -n 1 $(BENCH_DIR)/xcheck.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/xcheck.log \
	  && echo "PASS xcheck" \
	  || { echo "FAIL xcheck: $$(grep -h -m1 'BENCH FAIL' $(BENCH_DIR)/xcheck.log || tail -n 1 $(BENCH_DIR)/xcheck.log.err)"; exit 1; }

# The same run with test_mode left undriven must fail.
xcheck-case: $(BENCH_CELLS)
	@$(SIM) -f $(BENCH_LIST) -f tests/cases/xcheck_undriven.f $(BENCH_RTL) $(BENCH_CELLS) --top $(BENCH_TOP) +test=xcheck \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck_undriven.log 2>&1 || true
	@grep -q 'BENCH FAIL.*unknown' $(BENCH_DIR)/xcheck_undriven.log \
	  && echo "PASS xcheck-case: $$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/xcheck_undriven.log)" \
	  || { echo "FAIL xcheck-case: the undriven input went unnoticed"; exit 1; }
