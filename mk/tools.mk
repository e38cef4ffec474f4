# ------------------------------------------------------------------------------
# tools.mk
# Programs that the build calls, checked before it starts
# ------------------------------------------------------------------------------

.PHONY: tools tools-test

tools:
	checks/tools.py

# Three cases: the check must fail and name klayout and iverilog on a PATH
# without them, must fail its offscreen picture probe without the flow's
# folder, and must pass with both
tools-test:
	tests/tools_test.py
