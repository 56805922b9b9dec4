# Independent check of the trace buffer

TRACE_CHECK_BUILD := $(BUILD)/trace_check

.PHONY: test-trace-check

TESTS += test-trace-check

test-trace-check:
	@mkdir -p $(TRACE_CHECK_BUILD)
	@iverilog -g2012 -o $(TRACE_CHECK_BUILD)/check.vvp tb/trace/trace_check.sv rtl/trace/trace_buffer.sv
	@timeout 120 vvp -n $(TRACE_CHECK_BUILD)/check.vvp | tee $(TRACE_CHECK_BUILD)/check.log
	@grep -qx '[1-9][0-9]* passed, 0 failed' $(TRACE_CHECK_BUILD)/check.log
