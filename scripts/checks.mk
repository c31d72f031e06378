# SCAN SHIFT AND RESET CHECKS
# Neither builds anything. The scan shift judges each level's final database,
# or its placed one while the flow stops short of the final stage
# (SCAN_STAGE=4_place picks one). The reset check runs on the RTL and the
# synthesized netlists. Each target then shows its own bad cases failing,
# and fails at the end if anything failed.
SCAN_LEVELS ?= rx_port bremen_rx

check-scan:
	@status=0; \
	scripts/scan_shift.sh $(SCAN_LEVELS) || status=1; \
	echo "== bad cases"; \
	tests/cases/scan_shift/run.sh || status=1; \
	exit $$status

check-reset:
	@status=0; \
	scripts/reset_xcheck.sh || status=1; \
	echo "== bad cases"; \
	tests/cases/reset_xcheck/run.sh || status=1; \
	exit $$status

.PHONY: check-scan check-reset
