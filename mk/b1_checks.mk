# Own checks on revision B1's final database
# The same scripts as for A0, pointed at B1's database, netlist and synthesis. The scan chains are A0's,
# since B1 keeps every cell and the spare flop that holds FENCE_WHILE_FULL stays on its chain.
.PHONY: signoff-b1 check-b1 check-b1-layout check-b1-clock check-b1-scan check-b1-xcheck check-b1-reserve

B1_CHECK_DB = $(B1_FINAL)/6_final.odb

check-b1-layout:
	@test -s $(B1_CHECK_DB) || { echo "FAIL  no B1 database $(B1_CHECK_DB)"; exit 1; }
	@mkdir -p $(B1_DIR)/checks
	DATABASE=$(B1_CHECK_DB) NETLIST=$(B1_DIR)/synth/1_synth.v CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(B1_DIR)/checks/check_layout.log 2>&1; status=$$?; grep -E '^(ok|FAIL|note|check_)' $(B1_DIR)/checks/check_layout.log; exit $$status

check-b1-clock:
	@test -s $(B1_CHECK_DB) || { echo "FAIL  no B1 database $(B1_CHECK_DB)"; exit 1; }
	@mkdir -p $(B1_DIR)/checks
	@status=0; for corner in slow fast; do \
	  DATABASE=$(B1_CHECK_DB) CORNER=$$corner $(OPENROAD) scripts/check_clock.tcl > $(B1_DIR)/checks/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|note|check_)' $(B1_DIR)/checks/check_clock_$$corner.log; \
	  grep -q '^check_clock: all passed' $(B1_DIR)/checks/check_clock_$$corner.log || status=1; \
	done; exit $$status

check-b1-scan:
	@test -s $(B1_FINAL)/6_final.v || { echo "FAIL  no B1 netlist $(B1_FINAL)/6_final.v"; exit 1; }
	python3 scripts/scan_shift_sim.py $(B1_FINAL)/6_final.v --chains $(BUILD)/scan_chains_cts.txt --out $(GATE)/scan_b1 --threads $(THREADS)

check-b1-xcheck:
	@test -s $(B1_FINAL)/6_final.v || { echo "FAIL  no B1 netlist $(B1_FINAL)/6_final.v"; exit 1; }
	scripts/xcheck_sim.sh $(B1_FINAL)/6_final.v $(GATE)/xcheck_b1

# B1 must keep setup slack through the respin nets; what it used of A0's reserve is A0's figure less this.
check-b1-reserve:
	@test -s $(B1_CHECK_DB) || { echo "FAIL  no B1 database $(B1_CHECK_DB)"; exit 1; }
	@mkdir -p $(B1_DIR)/checks
	BUILD_DIR=$(B1_DIR) RESERVE_PS=0 DATABASE=$(B1_CHECK_DB) $(OPENROAD) scripts/check_reserve.tcl > $(B1_DIR)/checks/check_reserve.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_)' $(B1_DIR)/checks/check_reserve.log; exit $$status

check-b1:
	@status=0; for target in check-b1-layout check-b1-clock check-b1-scan check-b1-xcheck check-b1-reserve \
	  check-instances check-instances-negative; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Sign-off of B1 beside its own checks, as for A0
signoff-b1: b1-final b1-synth b1-rtl b1-bench-files
	@mkdir -p $(BUILD)/logs
	@status=0; start=$$(date +%s); \
	( signoff run signoff/waxwing_b1.toml -j $(THREADS) --record --out build/signoff/b1 > $(BUILD)/logs/signoff_b1.log 2>&1; \
	  echo $$? > $(BUILD)/logs/signoff_b1.status ) & \
	$(MAKE) --no-print-directory check-b1 || status=1; \
	wait; cat $(BUILD)/logs/signoff_b1.log; \
	[ "$$(cat $(BUILD)/logs/signoff_b1.status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory check-macro-floor SIGNOFF_DIR=build/signoff/b1 MACRO_CONFIG=signoff/waxwing_b1.toml \
	  || status=1; \
	$(MAKE) --no-print-directory power-report SIGNOFF_DIR=build/signoff/b1 POWER_DEF=$(B1_FINAL)/6_final.def \
	  MACRO_CONFIG=signoff/waxwing_b1.toml POWER_OUT=$(BUILD)/reports/power_report_b1.rst || status=1; \
	echo "signoff_b1 $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt; \
	exit $$status
