# Block power by mode and corner for the chip's power budget
# The sign-off folder is read as it stands and has no rule here, like the power report's. Each mode and
# corner runs in a session of its own, one after another, because a session holds a few GB and keeps the
# activities that it was given. The func session at TT goes first, since it holds the figures to the
# sign-off's own total.
.PHONY: power-corners power-corners-negative
POWER_SIGNOFF ?= build/signoff/full
CORNERS_OUT ?= $(BUILD)/reports/power_corners.rst
CORNERS_CHECKS := $(BUILD)/checks/power_corners
POWER_SESSIONS := func:TT func:SS func:FF shift:SS shift:TT shift:FF

# $(1) is the sign-off folder, $(2) the folder for the sessions' rows and logs and $(3) the table.
define power_corners
	@rm -rf $(2)
	@mkdir -p $(2) $(dir $(3))
	@for session in $(POWER_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; log=$(2)/$${mode}_$$corner.log; \
	  SIGNOFF=$(1) ROWS=$(2) MODE=$$mode CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/power_corners.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep '^power_corners: ' $$log; \
	  [ $$status = 0 ] || { grep -q '^power_corners: FAIL' $$log || tail -20 $$log; exit 1; }; \
	done
	@SIGNOFF=$(1) ROWS=$(2) MODE=table OUT=$(3) $(OPENROAD) flow/power_corners.tcl > $(2)/table.log 2>&1 || \
	  { tail -20 $(2)/table.log; exit 1; }
	@grep '^power_corners: ' $(2)/table.log
endef

power-corners:
	$(call power_corners,$(POWER_SIGNOFF),$(basename $(CORNERS_OUT))_sessions,$(CORNERS_OUT))
	@cat $(CORNERS_OUT)

# The table must refuse a copy of the sign-off whose FF parasitics are missing. Every other entry of the
# folder is linked, not copied.
power-corners-negative:
	@rm -rf $(CORNERS_CHECKS)
	@mkdir -p $(CORNERS_CHECKS)/no_ff_spef/parasitics
	@for entry in $(abspath $(POWER_SIGNOFF))/*; do \
	  [ "$$(basename $$entry)" = parasitics ] || ln -s $$entry $(CORNERS_CHECKS)/no_ff_spef/; done
	@for corner in SS TT; do \
	  ln -s $(abspath $(POWER_SIGNOFF))/parasitics/$$corner.spef $(CORNERS_CHECKS)/no_ff_spef/parasitics/; done
	@if $(MAKE) --no-print-directory power-corners POWER_SIGNOFF=$(CORNERS_CHECKS)/no_ff_spef \
	  CORNERS_OUT=$(CORNERS_CHECKS)/no_ff_spef.rst > $(CORNERS_CHECKS)/no_ff_spef.log 2>&1; then \
	  echo "FAIL  power_corners passed a sign-off without FF.spef"; exit 1; fi
	@grep -q '^power_corners: FAIL  missing or empty: .*/no_ff_spef/parasitics/FF.spef' $(CORNERS_CHECKS)/no_ff_spef.log || \
	  { cat $(CORNERS_CHECKS)/no_ff_spef.log; echo "FAIL  missing FF.spef not reported"; exit 1; }
	@test ! -e $(CORNERS_CHECKS)/no_ff_spef.rst || { echo "FAIL  power_corners wrote a table without FF.spef"; exit 1; }
	@echo "ok    power_corners rejects the copy without FF.spef:"
	@grep '^power_corners: FAIL' $(CORNERS_CHECKS)/no_ff_spef.log
