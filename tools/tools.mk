THREADS := 8

# COMMANDS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,BLACKBOXES)
define synthesize
$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(CELLS_DIR) $(THREADS) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -n 40 $(2)/synth.log; exit 1; }
grep -q '^#### AREA' $(2)/synth.log
grep -v '^generated-by' $(2)/synth.log | grep -E '^(Warning|ERROR|Note: \[FLOW-04)' > $(2)/messages.txt || true
sed -n '/^#### TIMING/,/^#### ENDPOINTS/p' $(2)/synth.log > $(2)/timing.rpt
sed -n '/^#### ENDPOINTS/,/^#### AREA/p' $(2)/synth.log > $(2)/endpoints.rpt
endef

# VERSIONS
tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -n 1; done

.PHONY: tool-versions
