# Revision B1 testbench
.PHONY: b1-bench-files bench-b1 bench-b1-negative

B1_TB := $(BUILD)/b1/tb

# The A0 bench with eco/b1/tb.patch applied, in a fresh copy each time either changes. As for the RTL,
# the patch applies with no fuzz to a staging copy, which replaces the old one only when it is whole.
$(BUILD)/stamps/b1_tb.sha: $(wildcard tb/*) eco/b1/tb.patch FORCE
	$(stamp)

$(B1_TB)/waxwing_tb.sv: $(BUILD)/stamps/b1_tb.sha
	@rm -rf $(BUILD)/b1/tb_stage $(B1_TB)
	@mkdir -p $(BUILD)/b1/tb_stage
	cp -R tb $(BUILD)/b1/tb_stage/
	@patch -s -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(BUILD)/b1/tb_stage < eco/b1/tb.patch || \
	  { echo "b1-bench-files: eco/b1/tb.patch does not apply cleanly to tb/"; rm -rf $(BUILD)/b1/tb_stage; exit 1; }
	@mv $(BUILD)/b1/tb_stage/tb $(B1_TB)
	@rm -rf $(BUILD)/b1/tb_stage
	@echo "b1-bench-files: $(B1_TB) is tb/ with eco/b1/tb.patch"

b1-bench-files: $(B1_TB)/waxwing_tb.sv

bench-b1: b1-rtl b1-bench-files
	signoff run signoff/waxwing_b1.toml --only lock,design,bench --out build/signoff/b1_ci

# The B1 cases run one by one on the A0 RTL, through the same bench check, from copies of
# eco/b1/design.json and signoff/waxwing_b1.toml that name A0's RTL files. Each case but same_source
# must fail there with an error of its own below, not just any error. same_source checks a behaviour
# that B1 keeps from A0, so it must pass, which also shows that the bench itself runs on A0.
B1_NEGATIVE := $(BUILD)/b1/negative
B1_FAILING_CASES := cross_source status status_clear status_read resets
B1_KEPT_CASES := same_source
B1_ON_A0_cross_source := must not be forwarded|which B1 does not allow|left before the write of another source
B1_ON_A0_status := FENCE_WHILE_FULL reads 0
B1_ON_A0_status_clear := bit 7
B1_ON_A0_status_read := bit 7
B1_ON_A0_resets := FENCE_WHILE_FULL reads 0

bench-b1-negative: b1-bench-files
	@mkdir -p $(B1_NEGATIVE)
	@rm -f build/signoff/b1_negative/report.json
	jq --slurpfile a0 design.json --arg cases "$(B1_FAILING_CASES) $(B1_KEPT_CASES)" \
	  '.files = $$a0[0].files | .bench.plusargs = ($$cases | split(" ") | map("+test=b1 +case=" + .))' \
	  eco/b1/design.json > $(B1_NEGATIVE)/design.json
	sed 's|^design = .*|design = "$(B1_NEGATIVE)/design.json"|' signoff/waxwing_b1.toml > $(B1_NEGATIVE)/waxwing_b1_on_a0.toml
	signoff run $(B1_NEGATIVE)/waxwing_b1_on_a0.toml --only design,bench -j 2 --out build/signoff/b1_negative \
	  > $(B1_NEGATIVE)/signoff.log 2>&1 || true
	@report=build/signoff/b1_negative/report.json; status=0; \
	for item in $(foreach case,$(B1_FAILING_CASES),'$(case):$(B1_ON_A0_$(case))') $(addsuffix :,$(B1_KEPT_CASES)); do \
	  case=$${item%%:*}; expected=$${item#*:}; \
	  log="build/signoff/b1_negative/bench/run.test=b1,case=$$case.log"; \
	  result=$$(jq -r --arg run "run/test=b1,case=$$case" '.checks.bench.items[]? | select(.name == $$run) | .status' $$report 2>/dev/null); \
	  if [ -z "$$result" ]; then echo "FAIL  B1 case $$case did not run on A0, see $(B1_NEGATIVE)/signoff.log"; status=1; \
	  elif [ -z "$$expected" ]; then \
	    if [ "$$result" = pass ]; then echo "ok    B1 case $$case passes on A0"; \
	    else echo "FAIL  B1 case $$case fails on A0: $$(grep -m1 '^ERROR' "$$log")"; status=1; fi; \
	  elif [ "$$result" = pass ]; then echo "FAIL  B1 case $$case passes on A0"; status=1; \
	  elif line=$$(grep -m1 -E "^ERROR.*($$expected)" "$$log"); then echo "ok    B1 case $$case fails on A0: $$line"; \
	  else echo "FAIL  B1 case $$case fails on A0 without the expected error: $$(grep -m1 '^ERROR' "$$log")"; status=1; fi; \
	done; exit $$status
