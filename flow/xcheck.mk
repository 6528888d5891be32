# FOUR-STATE RESET CHECK

.PHONY: xcheck
xcheck:
	XCHECK_DIR=$(BUILD)/xcheck tests/four_state/run.sh
