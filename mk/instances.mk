# Instance match of revision B1 against A0
# The metal-only respin must keep every instance's name, master, location and orientation.
A0_ODB ?= $(BUILD)/final/6_final.odb
B1_ODB ?= $(BUILD)/b1/final/6_final.odb

.PHONY: check-instances check-instances-negative

check-instances: $(A0_ODB) $(B1_ODB)
	@mkdir -p $(BUILD)/checks
	@A0_ODB=$(A0_ODB) B1_ODB=$(B1_ODB) $(OPENROAD) scripts/check_instances.tcl > $(BUILD)/checks/check_instances.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|note|diff|check_)' $(BUILD)/checks/check_instances.log; \
	  grep -q '^check_instances: all passed' $(BUILD)/checks/check_instances.log || status=1; exit $$status

# The check must reject a copy of A0 with one cell flipped and one moved by a site, and name both.
check-instances-negative: $(A0_ODB)
	@mkdir -p $(BUILD)/checks
	DATABASE=$(A0_ODB) OUT=$(BUILD)/checks/instances_broken.odb $(OPENROAD) scripts/break_instances.tcl \
	  > $(BUILD)/checks/break_instances.log 2>&1 || { tail -5 $(BUILD)/checks/break_instances.log; exit 1; }
	@if A0_ODB=$(A0_ODB) B1_ODB=$(BUILD)/checks/instances_broken.odb $(OPENROAD) scripts/check_instances.tcl \
	  > $(BUILD)/checks/check_instances_broken.log 2>&1; then \
	  echo "FAIL  check_instances passed a copy with one cell flipped and one moved"; exit 1; fi
	@log=$(BUILD)/checks/check_instances_broken.log; \
	  flipped=$$(sed -n 's/^flipped \([^ ]*\) .*/\1/p' $(BUILD)/checks/break_instances.log); \
	  moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(BUILD)/checks/break_instances.log); \
	  [ -n "$$flipped" ] && [ -n "$$moved" ] || { echo "FAIL  break_instances changed no cell"; exit 1; }; \
	  grep -q '^FAIL  instances with another orientation: 1$$' $$log && grep -qF "diff  orientation $$flipped:" $$log || \
	    { grep -E '^(FAIL|diff)' $$log; echo "FAIL  flipped cell $$flipped not reported"; exit 1; }; \
	  grep -q '^FAIL  instances moved: 1$$' $$log && grep -qF "diff  location $$moved:" $$log || \
	    { grep -E '^(FAIL|diff)' $$log; echo "FAIL  moved cell $$moved not reported"; exit 1; }
	@echo "ok    check_instances rejects the copy:"
	@grep -E '^(flipped|moved) ' $(BUILD)/checks/break_instances.log
	@grep -E '^(FAIL|diff|check_)' $(BUILD)/checks/check_instances_broken.log
