# Checks of the placed stage in CI, run in the layout flow on laypnr. The timer's warnings for a
# name that matches nothing (STA-0363 to STA-0368) and check_setup's findings fail the step.
.PHONY: place-checks
place-checks:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_place_checks \
		PROJECT_CONSTRAINTS=$(or $(CONSTRAINTS_DIR),$(PROJECT_DIR)/constraints)
	@log=$(FLOW_LOGS)/3_place_checks.log; \
	if grep -E 'STA-036[0-9]|unconstrained endpoints|unclocked|missing set_(input|output)_delay|loop|MISS:' $$log; then \
		echo "place checks failed, see $$log"; exit 1; \
	fi; \
	grep -q 'place checks: 0 misses' $$log
