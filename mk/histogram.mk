# Histogram engine and trace buffer

HIST_RTL   := rtl/histogram/hist_rmw.sv rtl/histogram/hist_fifo.sv rtl/histogram/hist_window.sv \
              rtl/histogram/histogram.sv
TRACE_RTL  := rtl/trace/trace_buffer.sv
HIST_OUT   := $(BUILD)/histogram
TRACE_OUT  := $(BUILD)/trace
HIST_SBY   := tb/histogram/formal_conservation.sby
HIST_TASKS := pixel windows run counters sweep pixel_cover run_cover counters_cover windows_cover

LINTS += histogram-lint trace-lint
TESTS += histogram-smoke histogram-smoke-broken trace-smoke trace-smoke-mutant
TESTS += histogram-formal histogram-formal-broken histogram-formal-window-broken
FULL  += histogram-ooc trace-ooc

.PHONY: histogram-lint trace-lint histogram-smoke histogram-smoke-broken
.PHONY: trace-smoke trace-smoke-mutant histogram-formal histogram-formal-broken histogram-formal-window-broken
.PHONY: histogram-ooc trace-ooc

# Lint in all three front ends
histogram-lint:
	verilator --lint-only -Wall --top-module histogram $(HIST_RTL)
	iverilog -g2012 -o /dev/null $(HIST_RTL)
	yosys -q -p "read_slang -D SYNTHESIS $(HIST_RTL); hierarchy -check -top histogram"

trace-lint:
	verilator --lint-only -Wall --top-module trace_buffer $(TRACE_RTL)
	iverilog -g2012 -o /dev/null $(TRACE_RTL)
	yosys -q -p "read_slang -D SYNTHESIS $(TRACE_RTL); hierarchy -check -top trace_buffer"

# Smoke tests, each must end with failures counted as zero
$(HIST_OUT)/smoke_histogram.vvp: tb/histogram/smoke_histogram.sv $(HIST_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $^

# An assertion of the histogram prints an ERROR line and fails the test too
histogram-smoke: $(HIST_OUT)/smoke_histogram.vvp
	vvp -n $< | tee $(HIST_OUT)/smoke_histogram.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(HIST_OUT)/smoke_histogram.log
	! grep '^ERROR' $(HIST_OUT)/smoke_histogram.log

$(TRACE_OUT)/smoke_trace_buffer.vvp: tb/trace/smoke_trace_buffer.sv $(TRACE_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $^

trace-smoke: $(TRACE_OUT)/smoke_trace_buffer.vvp
	vvp -n $< | tee $(TRACE_OUT)/smoke_trace_buffer.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TRACE_OUT)/smoke_trace_buffer.log

# The smoke tests must catch a planted fault: lost forwarding in the
# histogram, swapped samples in the trace
$(HIST_OUT)/smoke_histogram_broken.vvp: tb/histogram/smoke_histogram.sv $(HIST_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -DHIST_BREAK_FORWARDING -o $@ $^

histogram-smoke-broken: $(HIST_OUT)/smoke_histogram_broken.vvp
	vvp -n $< > $(HIST_OUT)/smoke_histogram_broken.log
	! grep -q 'timeout' $(HIST_OUT)/smoke_histogram_broken.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(HIST_OUT)/smoke_histogram_broken.log
	@echo "histogram-smoke-broken: smoke test failed on the planted fault, as required"

$(TRACE_OUT)/mutant/trace_buffer.sv: $(TRACE_RTL)
	@mkdir -p $(@D)
	sed 's/{sample_odd, sample_even}/{sample_even, sample_odd}/' $< > $@
	! cmp -s $< $@

$(TRACE_OUT)/smoke_trace_mutant.vvp: tb/trace/smoke_trace_buffer.sv $(TRACE_OUT)/mutant/trace_buffer.sv
	iverilog -g2012 -o $@ $^

trace-smoke-mutant: $(TRACE_OUT)/smoke_trace_mutant.vvp
	vvp -n $< > $(TRACE_OUT)/smoke_trace_mutant.log
	! grep -q 'timeout' $(TRACE_OUT)/smoke_trace_mutant.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(TRACE_OUT)/smoke_trace_mutant.log
	@echo "trace-smoke-mutant: smoke test failed on the planted fault, as required"

# The histogram's assertions must fire on inputs that break run control's
# side of the contract: a run-start clear of 7 cycles, a clear of 4,094
# cycles after reset, an increment before that clear, a counter pulse into
# the draining bank, a pixel tag moved to it, and a bank drained again while
# its late window entries wait
HIST_BAD_NAMES := CLEAR RESET EARLY PULSE TAG EPOCH

.PHONY: histogram-assert-selfcheck
TESTS += histogram-assert-selfcheck

$(HIST_OUT)/smoke_bad_%.vvp: tb/histogram/smoke_histogram.sv $(HIST_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -DSMOKE_BAD_$* -o $@ $^

histogram-assert-selfcheck: $(foreach case,$(HIST_BAD_NAMES),$(HIST_OUT)/smoke_bad_$(case).vvp)
	@fired=0; total=0; \
	for entry in "CLEAR:mem_clear lasted 7 cycles, 8 needed" \
	             "RESET:mem_clear lasted 4094 cycles after reset, 4095 needed" \
	             "EARLY:increment before the clear" "PULSE:counter pulse for bank" \
	             "TAG:moved to bank" "EPOCH:began with a late entry"; do \
	    case=$${entry%%:*}; text=$${entry#*:}; log=$(HIST_OUT)/smoke_bad_$$case.log; total=$$((total + 1)); \
	    echo "histogram-assert-selfcheck: bad input $$case"; \
	    timeout 60 vvp -n $(HIST_OUT)/smoke_bad_$$case.vvp > $$log 2>&1; \
	    if grep -q "^ERROR: .*hist[a-z_]*: .*$$text" $$log; then \
	        fired=$$((fired + 1)); echo "  fired: $$(grep -m1 '^ERROR' $$log)"; \
	    else \
	        echo "  no '$$text' error in $$log"; \
	    fi; \
	done; \
	echo "$$fired passed, $$((total - fired)) failed"; test $$fired -eq $$total

# Count conservation on the reduced histogram, bounded as doc/design.rst
# states. Every check task must pass and every cover task must be reached,
# three tasks at a time, and each planted fault must give a counterexample
# (sby status 2), not an error or a time-out.
HIST_FORMAL_IN := $(HIST_SBY) tb/histogram/formal_conservation.sv $(HIST_RTL)

$(HIST_OUT)/formal_%.pass: $(HIST_FORMAL_IN)
	@mkdir -p $(@D)
	@echo "histogram-formal: task $* started"
	cd tb/histogram && timeout 300 sby -f -d $(abspath $(HIST_OUT))/formal_$* formal_conservation.sby $* \
	    > $(abspath $(HIST_OUT))/formal_$*.log 2>&1 || { tail -5 $(abspath $(HIST_OUT))/formal_$*.log; exit 1; }
	@grep -m1 'summary: Elapsed clock time' $(HIST_OUT)/formal_$*/logfile.txt | sed 's/.*summary: /histogram-formal: task $* passed, /'
	touch $@

histogram-formal:
	$(MAKE) --no-print-directory -j3 $(foreach task,$(HIST_TASKS),$(HIST_OUT)/formal_$(task).pass)

histogram-formal-broken: $(HIST_FORMAL_IN)
	@mkdir -p $(HIST_OUT)
	status=0; cd tb/histogram && timeout 600 sby -f -d $(abspath $(HIST_OUT))/formal_broken \
	    formal_conservation.sby broken || status=$$?; test $$status -eq 2
	grep -q 'failed assertion' $(HIST_OUT)/formal_broken/logfile.txt
	@echo "histogram-formal-broken: counterexample found on the planted fault, as required"

# The window check must catch an entry that is taken in the cycle in which
# its bank begins to drain and is still counted. The task runs on a copy of
# the RTL with that fault and a copy of the sby file pointing at it.
HIST_WINDOW_MUTANT := $(HIST_OUT)/window_mutant

$(HIST_WINDOW_MUTANT)/hist_window.sv: rtl/histogram/hist_window.sv
	@mkdir -p $(@D)
	sed 's/assign head_late  = .*/assign head_late  = head[ENTRY_BITS-1] != epoch[head_bank];/' $< > $@
	! cmp -s $< $@

$(HIST_WINDOW_MUTANT)/formal.sby: $(HIST_SBY) $(HIST_WINDOW_MUTANT)/hist_window.sv
	sed -e 's#^\.\./\.\./rtl/histogram/hist_window.sv#$(abspath $(HIST_WINDOW_MUTANT))/hist_window.sv#' \
	    -e 's#^\.\./\.\./#$(CURDIR)/#' -e 's#^formal_conservation.sv#$(CURDIR)/tb/histogram/formal_conservation.sv#' \
	    $< > $@
	grep -q '^$(abspath $(HIST_WINDOW_MUTANT))/hist_window.sv$$' $@

histogram-formal-window-broken: $(HIST_WINDOW_MUTANT)/formal.sby $(HIST_FORMAL_IN)
	status=0; timeout 600 sby -f -d $(abspath $(HIST_WINDOW_MUTANT))/run $< window_broken || status=$$?; test $$status -eq 2
	grep -q 'failed assertion' $(HIST_WINDOW_MUTANT)/run/logfile.txt
	@echo "histogram-formal-window-broken: counterexample found on the planted window fault, as required"

# Out-of-context timing, about a third above the 65 MHz core clock
histogram-ooc:
	bash scripts/ooc_timing.sh histogram 87 $(HIST_OUT)/ooc $(HIST_RTL)

trace-ooc:
	bash scripts/ooc_timing.sh trace_buffer 87 $(TRACE_OUT)/ooc $(TRACE_RTL)

# The unit testbench must catch a planted fault in the pixel counters: the
# output count of bank 1 is routed to bank 0
HIST_COUNTER_MUTANT := $(HIST_OUT)/counter_mutant

.PHONY: histogram-counters-mutant
TESTS += histogram-counters-mutant

$(HIST_COUNTER_MUTANT)/histogram.sv: rtl/histogram/histogram.sv
	@mkdir -p $(@D)
	sed 's/\(output_pulse && \)\(output_bank, input_pulse\)/\1!\2/' $< > $@
	! cmp -s $< $@

# The testbench links the model, whose sources are compiled here so that no other
# build's objects are shared
HIST_MUTANT_MODEL := $(sort $(wildcard model/src/*.cpp))

$(HIST_COUNTER_MUTANT)/histogram_tb: $(HIST_COUNTER_MUTANT)/histogram.sv rtl/histogram/hist_rmw.sv \
    rtl/histogram/hist_fifo.sv rtl/histogram/hist_window.sv tb/histogram/histogram_tb.cpp $(HIST_MUTANT_MODEL)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module histogram --vpi --public-flat-rw \
	    -Mdir $(HIST_COUNTER_MUTANT)/obj -o $(abspath $@) \
	    rtl/histogram/hist_rmw.sv rtl/histogram/hist_fifo.sv rtl/histogram/hist_window.sv $< \
	    $(CURDIR)/tb/histogram/histogram_tb.cpp $(addprefix $(CURDIR)/,$(HIST_MUTANT_MODEL)) \
	    -CFLAGS "-std=c++17 -O2 -ffp-contract=off -DHISTOGRAM_TB_VPI -I$(CURDIR)/model/include" \
	    > $(HIST_COUNTER_MUTANT)/build.log 2>&1 || { tail -30 $(HIST_COUNTER_MUTANT)/build.log; exit 1; }

histogram-counters-mutant: $(HIST_COUNTER_MUTANT)/histogram_tb
	timeout 300 $< > $(HIST_COUNTER_MUTANT)/run.log 2>&1; test $$? -eq 1
	tail -n 1 $(HIST_COUNTER_MUTANT)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
	grep -q 'output count: read' $(HIST_COUNTER_MUTANT)/run.log
	@echo "histogram-counters-mutant: $$(grep -c '^FAIL' $(HIST_COUNTER_MUTANT)/run.log) cases fail on the misrouted output count, as required"
