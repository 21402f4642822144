# ============================================================================
# xcheck.mk
# Four-state run of the whole design under Icarus Verilog
# ============================================================================

XCHECK_BUILD ?= build/xcheck/run
XCHECK_RTL   ?= $(TB_RTL)

.PHONY: xcheck

# Icarus reports every constant select inside an always_comb or always_ff
# with a "sorry" line. Those only widen the sensitivity list, so they are kept
# in the log and left out of the console.
xcheck:
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -o $(XCHECK_BUILD)/tb_xcheck.vvp -s tb_xcheck \
	  $(XCHECK_RTL) $(TB_SIM) tests/xcheck/tb_xcheck.sv > $(XCHECK_BUILD)/compile.log 2>&1 \
	  || { grep -v "constant selects in always_" $(XCHECK_BUILD)/compile.log; exit 1; }
	vvp -n $(XCHECK_BUILD)/tb_xcheck.vvp > $(XCHECK_BUILD)/run.log 2>&1 \
	  || { tail -n 30 $(XCHECK_BUILD)/run.log; exit 1; }
	grep -E '^xcheck: ' $(XCHECK_BUILD)/run.log
	grep -q '^xcheck: pass$$' $(XCHECK_BUILD)/run.log
