# Path and hold-buffer excerpts of the final database, for run records
.PHONY: report-paths report-hold-buffers

PATH_REPORTS := $(BUILD)/reports/paths

# flow/extract.tcl on the final database gives the same parasitics as the sign-off's own extraction.
$(FINAL)/6_final.spef: $(FINAL)/6_final.odb flow/setup.tcl flow/extract.tcl
	@mkdir -p $(BUILD)/logs
	DATABASE=$< SPEF=$@ $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract_final.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/extract_final.log; exit 1; }

# Setup groups at SS and FF in func, hold at FF in both modes
report-paths: $(FINAL)/6_final.odb $(FINAL)/6_final.spef
	@mkdir -p $(PATH_REPORTS)
	@for run in func_slow func_fast shift_fast; do \
	  DATABASE=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef MODE=$${run%_*} CORNER=$${run#*_} \
	    OUT=$(PATH_REPORTS)/$$run.txt $(OPENROAD) scripts/report_paths.tcl > $(PATH_REPORTS)/$$run.log 2>&1 || \
	    { tail -20 $(PATH_REPORTS)/$$run.log; exit 1; }; \
	  cat $(PATH_REPORTS)/$$run.txt; echo; \
	done

# The stage databases tell which repair put each buffer in.
report-hold-buffers: $(FINAL)/6_final.odb $(FINAL)/6_final.spef
	@mkdir -p $(PATH_REPORTS)
	@for mode in func shift; do \
	  DATABASE=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef MODE=$$mode OUT=$(PATH_REPORTS)/hold_buffers_$$mode.txt \
	    STAGES="cts_repair=$(BUILD)/4_cts.odb global_route=$(BUILD)/5_1_grt.odb" \
	    $(OPENROAD) scripts/report_hold_buffers.tcl > $(PATH_REPORTS)/hold_buffers_$$mode.log 2>&1 || \
	    { tail -20 $(PATH_REPORTS)/hold_buffers_$$mode.log; exit 1; }; \
	  cat $(PATH_REPORTS)/hold_buffers_$$mode.txt; echo; \
	done
