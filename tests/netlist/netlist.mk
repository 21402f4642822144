# ============================================================================
# netlist.mk
# Smoke scenario on the synthesized netlist
# ============================================================================

NETLIST_BUILD ?= build/netlist
NETLIST_CASE  ?= tests/cases/ports_all.scn
NETLIST_JOBS  ?= $(TB_JOBS)
NETLIST_CELLS := tests/netlist/ecp5_netlist_sim.sv
NETLIST_BITS  := $(shell sed -n 's/^ *localparam int *SLOT_BITS *= *\([0-9]*\) *;.*/\1/p' rtl/mdr_pkg.sv)

.PHONY: netlist-smoke

netlist-smoke: $(NETLIST_BUILD)/obj/tb_mdr
	$< $(NETLIST_CASE) > $(NETLIST_BUILD)/smoke.log 2>&1 || { tail -n 30 $(NETLIST_BUILD)/smoke.log; exit 1; }
	grep -E '^simulated |^[0-9]+ passed, 0 failed$$' $(NETLIST_BUILD)/smoke.log

# ----------------------------------------------------------------------------
# Netlist as Verilog
# ----------------------------------------------------------------------------
$(NETLIST_BUILD)/mdr_top.v: $(NETLIST)
	mkdir -p $(@D)
	yosys -q -l $(NETLIST_BUILD)/write.log \
	  -p "read_json $<; hierarchy -top mdr_top; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Verilated netlist and harness
# ----------------------------------------------------------------------------
# The netlist keeps the default SLOT_BITS of the package. The added cell models
# are read ahead of the yosys library because Verilator keeps the first of two
# module definitions. NO_INCLUDES keeps the library from reading its flip-flop
# and pad wrappers twice, and the netlist uses none of them.
$(NETLIST_BUILD)/obj/tb_mdr: $(NETLIST_BUILD)/mdr_top.v $(NETLIST_CELLS) $(TB_SIM) $(TB_SOURCES) \
    $(TB_HEADERS) $(TB_PKG) $(wildcard $(TB_MODEL_LIB)) | tb-model
	rm -f $@
	$(MAKE) --no-print-directory TB_BUILD=$(NETLIST_BUILD) $(NETLIST_BUILD)/include/tb_params.h
	verilator --cc --exe --build -j $(NETLIST_JOBS) --top-module mdr_top \
	  --x-assign unique --x-initial unique --pins-inout-enables \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MODDUP \
	  -I$(YOSYS_DATDIR)/ecp5 +define+NO_INCLUDES \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -CFLAGS "-O1 -std=c++17 -DTB_SLOT_BITS_BUILD=$(NETLIST_BITS) -I$(abspath tests/tb) \
	    -I$(abspath $(NETLIST_BUILD)/include) $(foreach d,$(TB_MODEL_INC),-I$(abspath $(d)))" \
	  -LDFLAGS "$(abspath $(TB_MODEL_LIB))" \
	  --Mdir $(NETLIST_BUILD)/obj -o tb_mdr \
	  $(NETLIST_CELLS) $(TB_SIM) $(YOSYS_DATDIR)/ecp5/cells_sim.v $< $(abspath $(TB_SOURCES)) \
	  > $(NETLIST_BUILD)/verilate.log 2>&1 || { tail -n 30 $(NETLIST_BUILD)/verilate.log; exit 1; }
	tail -n 3 $(NETLIST_BUILD)/verilate.log
