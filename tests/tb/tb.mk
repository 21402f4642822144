# ============================================================================
# tb.mk
# Top-level Verilator testbench targets
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TB_BUILD     ?= build/tb
TB_JOBS      ?= 4
TB_PARALLEL  ?= 4
TB_FULL_PARALLEL ?= 2
TB_THREADS   ?= 1
TB_COVERAGE  ?= 0
TB_TRACE     ?= 0
TB_FAIL_FAST ?= 0
TB_RTL       ?= rtl/mdr_pkg.sv rtl/hamming.sv $(filter-out rtl/mdr_pkg.sv rtl/hamming.sv,$(sort $(wildcard rtl/*.sv)))
TB_PKG       ?= rtl/mdr_pkg.sv
TB_SIM       := tests/sim/ecp5_sim.sv
TB_SOURCES   := $(sort $(wildcard tests/tb/*.cpp))
TB_HEADERS   := $(sort $(wildcard tests/tb/*.h))
TB_MODEL_LIB ?= build/model/libmdr_model.a
TB_MODEL_INC ?= model build/model
TB_VARIANT   := $(if $(filter 1,$(TB_COVERAGE)),cov,$(if $(filter 1,$(TB_TRACE)),trace,fast))
TB_CASES     ?= $(sort $(wildcard tests/cases/*.scn))
TB_SELFTEST  ?= tests/cases/ports_all.scn

TB_BIN_24 := $(TB_BUILD)/$(TB_VARIANT)24/tb_mdr
TB_BIN_16 := $(TB_BUILD)/$(TB_VARIANT)16/tb_mdr

.PHONY: tb-build tb-short tb-full tb-selftest tb-prims tb-model tb-clean tb-release-selftest

tb-build: $(TB_BIN_24) $(TB_BIN_16)

# ----------------------------------------------------------------------------
# Constants from the package
# ----------------------------------------------------------------------------
$(TB_BUILD)/include/tb_params.h: $(TB_PKG)
	mkdir -p $(@D)
	sed -n 's/^ *localparam int *\([A-Z_0-9]*\) *= *\([0-9][0-9]*\) *;.*/#define TB_\1 \2/p' $< > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
# The library is made by the model's own make fragment. A library given on the
# command line is taken as it is.
tb-model:
ifeq ($(TB_MODEL_LIB),build/model/libmdr_model.a)
	test -f model/model.mk || { echo "tb: model/model.mk is missing" >&2; exit 1; }
	$(MAKE) -f model/model.mk $(TB_MODEL_LIB)
else
	test -f $(TB_MODEL_LIB) || { echo "tb: $(TB_MODEL_LIB) is missing" >&2; exit 1; }
endif

# ----------------------------------------------------------------------------
# Verilated design and harness
# ----------------------------------------------------------------------------
define TB_VERILATE
$(TB_BUILD)/$(TB_VARIANT)$(1)/tb_mdr: $(TB_RTL) $(TB_SIM) $(TB_SOURCES) $(TB_HEADERS) \
    $(TB_BUILD)/include/tb_params.h $(wildcard $(TB_MODEL_LIB)) | tb-model
	rm -f $$@
	verilator --cc --exe --build -j $(TB_JOBS) --top-module mdr_top -GSLOT_BITS=$(1) \
	  --x-assign unique --x-initial unique --pins-inout-enables \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  $(if $(filter 1,$(TB_COVERAGE)),--coverage-line) $(if $(filter 1,$(TB_TRACE)),--trace) \
	  --threads $(TB_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  -CFLAGS "-O2 -std=c++17 -DTB_SLOT_BITS_BUILD=$(1) -I$(abspath tests/tb) \
	    -I$(abspath $(TB_BUILD)/include) $(foreach d,$(TB_MODEL_INC),-I$(abspath $(d)))" \
	  -LDFLAGS "$(abspath $(TB_MODEL_LIB))" \
	  --Mdir $(TB_BUILD)/$(TB_VARIANT)$(1) -o tb_mdr \
	  $(TB_RTL) $(TB_SIM) $(abspath $(TB_SOURCES))
endef

$(eval $(call TB_VERILATE,24))
$(eval $(call TB_VERILATE,16))

# ----------------------------------------------------------------------------
# Primitive models
# ----------------------------------------------------------------------------
$(TB_BUILD)/prims/prim_check: $(TB_SIM) tests/sim/prim_check.sv tests/sim/prim_check.cpp
	verilator --cc --exe --build -j $(TB_JOBS) --top-module prim_check --pins-inout-enables \
	  --x-assign unique --x-initial unique -Wno-fatal \
	  --Mdir $(TB_BUILD)/prims -o prim_check \
	  $(TB_SIM) tests/sim/prim_check.sv $(abspath tests/sim/prim_check.cpp)

tb-prims: $(TB_BUILD)/prims/prim_check
	$(TB_BUILD)/prims/prim_check

# ----------------------------------------------------------------------------
# Release 1.2 checks on hand-built launches
# ----------------------------------------------------------------------------
TB_RELEASE_SOURCES := tests/tb/selftest/release_selftest.cpp tests/tb/release_checks.cpp \
  tests/tb/scoreboard.cpp tests/tb/tb_common.cpp tests/tb/scenario.cpp

$(TB_BUILD)/release_selftest: $(TB_RELEASE_SOURCES) $(TB_HEADERS) $(TB_BUILD)/include/tb_params.h
	g++ -O1 -std=c++17 -Wall -Itests/tb -I$(TB_BUILD)/include -o $@ $(TB_RELEASE_SOURCES)

# The expected failures of the bad cases go to the log, which is shown only
# when a case goes the wrong way
tb-release-selftest: $(TB_BUILD)/release_selftest
	$(TB_BUILD)/release_selftest > $(TB_BUILD)/release_selftest.log || { cat $(TB_BUILD)/release_selftest.log; exit 1; }
	tail -n 1 $(TB_BUILD)/release_selftest.log

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
tb-short: tb-build tb-prims tb-release-selftest
	bash tests/tb/run_cases.sh $(if $(filter 1,$(TB_FAIL_FAST)),--fail-fast) short $(TB_BUILD) $(TB_VARIANT) $(TB_PARALLEL) $(TB_CASES)

tb-full: tb-build
	bash tests/tb/run_cases.sh full $(TB_BUILD) $(TB_VARIANT) $(TB_FULL_PARALLEL) $(TB_CASES)

tb-selftest: tb-build
	bash tests/tb/run_cases.sh selftest $(TB_BUILD) $(TB_VARIANT) $(TB_PARALLEL) $(TB_SELFTEST)

tb-clean:
	rm -rf $(TB_BUILD)/fast* $(TB_BUILD)/cov* $(TB_BUILD)/trace* $(TB_BUILD)/prims $(TB_BUILD)/include

# ----------------------------------------------------------------------------
# Coverage, netlist and four-state runs
# ----------------------------------------------------------------------------
-include tests/tb/coverage.mk tests/netlist/netlist.mk tests/xcheck/xcheck.mk
