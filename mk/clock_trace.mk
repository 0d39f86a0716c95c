# Port-register trace of the clock check
# The check must follow the eight added cells to the registers of req_data[0] and egr_data[0], and report
# exactly the two ports that were cut from theirs.
.PHONY: check-clock-trace-negative

check-clock-trace-negative: $(BUILD)/4_cts.odb
	@mkdir -p $(BUILD)/checks
	DATABASE=$< OUT=$(BUILD)/checks/clock_trace.odb $(OPENROAD) scripts/break_clock_trace.tcl \
	  > $(BUILD)/checks/break_clock_trace.log 2>&1 || { tail -5 $(BUILD)/checks/break_clock_trace.log; exit 1; }
	@if DATABASE=$(BUILD)/checks/clock_trace.odb CORNER=slow $(OPENROAD) scripts/check_clock.tcl \
	  > $(BUILD)/checks/check_clock_trace.log 2>&1; then \
	  echo "FAIL  check_clock passed a copy with two ports cut from their registers"; exit 1; fi
	@grep -qF 'FAIL  every functional port reaches a register: 2 of ' $(BUILD)/checks/check_clock_trace.log && \
	  grep -qF '(egr_data[1] req_data[1])' $(BUILD)/checks/check_clock_trace.log || \
	  { grep -E '^(FAIL|check_)' $(BUILD)/checks/check_clock_trace.log; echo "FAIL  cut ports not reported as the only ones"; exit 1; }
	@echo "ok    check_clock follows the added chains and rejects the cut ports:"
	@grep -E '^(put|cut) ' $(BUILD)/checks/break_clock_trace.log
	@grep -E '^(FAIL|check_)' $(BUILD)/checks/check_clock_trace.log
