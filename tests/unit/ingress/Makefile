# ============================================================================
# Makefile
# Ingress port testbench, lint and out-of-context build
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/ingress
SIM    := $(BUILD)/sim
RTL    := $(addprefix $(ROOT)/rtl/,mdr_pkg.sv hamming.sv gray_sync.sv async_fifo.sv ingress_mac.sv ingress_port.sv \
                                  ebr_simple_dual.sv)
PRIMS  := $(ROOT)/tests/sim/ecp5_sim.sv
EBR_BB := $(ROOT)/flow/dp16kd_bb.v
TB     := $(CURDIR)/tb_ingress.sv

export TMPDIR ?= /tmp

# Two simulations at a time keep the default run near half a minute
MAKEFLAGS += -j2

.PHONY: all check test negative mutants lint synth pnr clean

all: lint test negative

check: all mutants

# ----------------------------------------------------------------------------
# Simulation runs
# ----------------------------------------------------------------------------
# Each run: SLOT_BITS, then plusargs
args_p100    := 24 +ppm=100
args_m100    := 12 +ppm=-100
args_p300    := 12 +ppm=300
args_m300    := 24 +ppm=-300
args_slow    := 12 +rxperiod=10000000
args_jitter  := 24 +ppm=-100 +jitter=200000
args_overrun := 12 +ppm=-100 +overrun=1 +txperiod=20000000

RUNS   := p100 m100 p300 m300 slow jitter overrun
BREAKS := fcs runt oversize rxer stamp wlag rlag reset monitor restart probe xprop drain overrun

# A planted fault runs on the first configuration unless listed here. The
# stamp edge shows only where two tx edges fall between two rx edges, which
# the slow receive clock gives on every fourth edge.
config_stamp   := slow
config_overrun := overrun

$(SIM):
	mkdir -p $@

$(SIM)/tb%.vvp: $(RTL) $(PRIMS) $(TB) | $(SIM)
	iverilog -g2012 -o $@ -P tb_ingress.SLOT_BITS=$* $(RTL) $(PRIMS) $(TB)

$(SIM)/run_%.log: $(SIM)/tb24.vvp $(SIM)/tb12.vvp
	vvp -n $(SIM)/tb$(word 1,$(args_$*)).vvp $(wordlist 2,9,$(args_$*)) > $@ 2>&1 || true

$(SIM)/break_%.log: $(SIM)/tb24.vvp $(SIM)/tb12.vvp
	vvp -n $(SIM)/tb$(word 1,$(args_$(or $(config_$*),p100))).vvp \
	  $(wordlist 2,9,$(args_$(or $(config_$*),p100))) +break=$* > $@ 2>&1 || true

# A run passes only on its own PASS line, so a crash counts as a failure
test: $(RUNS:%=$(SIM)/run_%.log)
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	  grep -h '^tb_ingress:' $(SIM)/run_$$run.log || true; \
	  if grep -q '^RESULT: PASS' $(SIM)/run_$$run.log; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAIL $$run (see $(SIM)/run_$$run.log)"; fi; \
	done; \
	echo "ingress: $$pass passed, $$fail failed"; test $$fail -eq 0

# Every planted fault must make the testbench report FAIL
negative: $(BREAKS:%=$(SIM)/break_%.log)
	@pass=0; fail=0; \
	for fault in $(BREAKS); do \
	  if grep -q '^RESULT: FAIL' $(SIM)/break_$$fault.log; then pass=$$((pass + 1)); \
	    echo "caught $$fault: $$(grep -m1 '^ERROR' $(SIM)/break_$$fault.log | cut -c1-110)"; \
	  else fail=$$((fail + 1)); echo "NOT CAUGHT $$fault"; fi; \
	done; \
	echo "ingress faults: $$pass passed, $$fail failed"; test $$fail -eq 0

# Planted RTL faults, each in a patched copy of the sources
mutants:
	bash $(CURDIR)/mutants.sh

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(EBR_BB) $(RTL) --top-module ingress_port

# ----------------------------------------------------------------------------
# Synthesis and out-of-context place and route
# ----------------------------------------------------------------------------
# The FIFO must map to one block RAM and every synchronizer net must keep
# its async_reg attribute.
synth: $(BUILD)/ingress_port.json

$(BUILD)/ingress_port.json: $(RTL) $(EBR_BB)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -v $(EBR_BB) $(RTL) --top ingress_port; \
	  synth_ecp5 -top ingress_port -json $@; \
	  select -assert-count 1 t:DP16KD; \
	  select -assert-count 10 w:* a:async_reg %i; \
	  tee -o $(BUILD)/synth_stat.txt stat"

pnr: $(BUILD)/ingress_port.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $< --pre-pack $(CURDIR)/ooc_clocks.py --freq 125 --threads 1 \
	  --log $(BUILD)/pnr_speed8.log > /dev/null 2>&1
	grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' $(BUILD)/pnr_speed8.log
	grep 'Max frequency' $(BUILD)/pnr_speed8.log | tail -2

clean:
	rm -rf $(SIM) $(BUILD)/ingress_port.json
