# ============================================================================
# coverage.mk
# RTL line coverage over the short scenarios
# ============================================================================

COV_BUILD     ?= build/cov
COV_THRESHOLD ?= 90
COV_PARALLEL  ?= $(TB_PARALLEL)
COV_JOBS      ?= $(TB_JOBS)

.PHONY: coverage coverage-build

# The logs are cleared first so that no earlier run can count. A failing
# scenario still gets its table, and the target fails afterwards.
coverage:
	rm -rf $(COV_BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory tb-short TB_BUILD=$(COV_BUILD) TB_COVERAGE=1 \
	  TB_PARALLEL=$(COV_PARALLEL) TB_JOBS=$(COV_JOBS) || status=1; \
	python3 scripts/coverage_report.py --logs $(COV_BUILD)/logs --out $(COV_BUILD) \
	  --threshold $(COV_THRESHOLD) || status=1; \
	exit $$status

# The instrumented binaries alone, to be built beside the short scenarios
coverage-build:
	$(MAKE) --no-print-directory TB_BUILD=$(COV_BUILD) TB_COVERAGE=1 TB_JOBS=$(COV_JOBS) \
	  tb-build $(COV_BUILD)/prims/prim_check $(COV_BUILD)/release_selftest
