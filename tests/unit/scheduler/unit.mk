# ============================================================================
# unit.mk
# Feed scheduler unit test targets
# ============================================================================

.PHONY: unit-scheduler faults-scheduler

unit-scheduler:
	tests/unit/scheduler/run.sh

faults-scheduler: unit-scheduler
	tests/unit/scheduler/faults.sh
