# ------------------------------------------------------------------------------
# tools.mk
# Programs that the build calls, checked before it starts
# ------------------------------------------------------------------------------

.PHONY: tools tools-test

tools:
	checks/tools.py

# The check must fail and name xvfb-run and iverilog on a PATH without them
tools-test:
	tests/tools_test.py
