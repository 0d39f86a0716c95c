# Hand-off views of the finished databases
# make views builds both revisions. view-files builds one: VIEWS_SOURCE holds the database and its GDS, and
# VIEWS_REVISION names the folder under views/, for example make view-files VIEWS_SOURCE=$(BUILD)/b1/final
# VIEWS_REVISION=b1.

VIEWS_REVISION ?= a0
VIEWS_SOURCE ?= $(FINAL)
VIEWS_CHAINS ?= $(BUILD)/scan_chains_cts.txt
VIEWS_DIR := $(BUILD)/views/$(VIEWS_REVISION)
VIEW_CORNERS := SS TT FF
VIEW_SDC := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/waxwing_$(mode)_$(corner).sdc))

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,waxwing.gds waxwing.lef waxwing.v waxwing.spef \
  $(foreach corner,$(VIEW_CORNERS),waxwing_$(corner).lib)) $(VIEW_SDC) \
  $(addprefix $(VIEWS_DIR)/,waxwing_func_views.sdc scan_chains.txt pin_map.rst)

.PHONY: views view-files check-view-sdc check-view-sdc-negative

# The views take the database as it stands and never rebuild it, so that they are views of the database that
# was signed off. Its files are hashed rather than named as prerequisites, because the flow's own rules would
# otherwise rerun every stage whose scripts have changed since.
VIEWS_INPUTS := $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.gds $(VIEWS_CHAINS)

$(VIEWS_DIR)/source.sha: FORCE
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty, so the database must be built first"; exit 1; }; done
	@mkdir -p $(@D)
	@sha1sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Each view's wall time goes to times.txt beside it, and a view that comes out missing or empty fails.
define view_step
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	@start=$$(date +%s); \
	$(1) > $(BUILD)/logs/views_$(VIEWS_REVISION)_$(notdir $@).log 2>&1 || \
	  { tail -20 $(BUILD)/logs/views_$(VIEWS_REVISION)_$(notdir $@).log; rm -f $@; exit 1; }; \
	test -s $@ || { echo "views: $@ is missing or empty"; exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(VIEWS_DIR)/times.txt
endef

VIEW_SESSION := VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR)

# Layout, abstract and netlist
$(VIEWS_DIR)/waxwing.gds: $(VIEWS_DIR)/source.sha
	$(call view_step,cp $(VIEWS_SOURCE)/6_final.gds $@)

$(VIEWS_DIR)/waxwing.lef: $(VIEWS_DIR)/source.sha flow/views_abstract.tcl
	$(call view_step,$(VIEW_SESSION) $(OPENROAD) flow/views_abstract.tcl)

$(VIEWS_DIR)/waxwing.v: $(VIEWS_DIR)/source.sha flow/views_netlist.tcl
	$(call view_step,$(VIEW_SESSION) $(OPENROAD) flow/views_netlist.tcl)

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS_DIR)/waxwing.spef: $(VIEWS_DIR)/source.sha flow/setup.tcl flow/extract.tcl
	$(call view_step,DATABASE=$(VIEWS_SOURCE)/6_final.odb SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Constraints, one file for each mode and corner
# The port budgets of the mode's SDC take their reference register from the layout at each corner, and
# these views hold that register's pin written out.
$(VIEWS_DIR)/waxwing_func_%.sdc: $(VIEWS_DIR)/waxwing.spef constraints/func.sdc flow/views_sdc_resolved.tcl flow/views_corner.tcl
	$(call view_step,$(VIEW_SESSION) MODE=func CORNER=$* $(OPENROAD) flow/views_sdc_resolved.tcl)

$(VIEWS_DIR)/waxwing_shift_%.sdc: $(VIEWS_DIR)/waxwing.spef constraints/shift.sdc flow/views_sdc_resolved.tcl flow/views_corner.tcl
	$(call view_step,$(VIEW_SESSION) MODE=shift CORNER=$* $(OPENROAD) flow/views_sdc_resolved.tcl)

$(VIEWS_DIR)/waxwing_func_views.sdc: constraints/func.sdc scripts/views_sdc.tcl
	$(call view_step,tclsh scripts/views_sdc.tcl $< $@)

# Liberty, one corner a session
$(VIEWS_DIR)/waxwing_%.lib: $(VIEWS_DIR)/waxwing.spef $(VIEWS_DIR)/waxwing_func_views.sdc flow/views_liberty.tcl flow/views_corner.tcl
	$(call view_step,$(VIEW_SESSION) CORNER=$* $(OPENROAD) flow/views_liberty.tcl)
	@test -s $(VIEWS_DIR)/clock_crossing_$*.rpt || { echo "views: no clock crossing report at $*"; rm -f $@; exit 1; }
	@grep '^Crossing' $(BUILD)/logs/views_$(VIEWS_REVISION)_$(notdir $@).log
	@grep -q '^crossing: all met' $(BUILD)/logs/views_$(VIEWS_REVISION)_$(notdir $@).log || \
	  { grep '^crossing:' $(BUILD)/logs/views_$(VIEWS_REVISION)_$(notdir $@).log; echo "FAIL  clock crossing at $*"; exit 1; }

# Scan chains and pin map
$(VIEWS_DIR)/scan_chains.txt: $(VIEWS_DIR)/source.sha
	$(call view_step,cp $(VIEWS_CHAINS) $@)

$(VIEWS_DIR)/pin_map.rst: $(VIEWS_DIR)/source.sha scripts/pin_map.tcl
	$(call view_step,DATABASE=$(VIEWS_SOURCE)/6_final.odb OUT=$@ $(OPENROAD) scripts/pin_map.tcl)

views:
	@status=0; \
	$(MAKE) --no-print-directory view-files VIEWS_REVISION=a0 VIEWS_SOURCE=$(FINAL) || status=1; \
	$(MAKE) --no-print-directory view-files VIEWS_REVISION=b1 VIEWS_SOURCE=$(BUILD)/b1/final || status=1; \
	exit $$status

view-files: $(VIEW_FILES)
	@echo "views of $(VIEWS_REVISION) in $(VIEWS_DIR), from $(VIEWS_SOURCE)"
	@status=0; for file in $(VIEW_FILES); do \
	  name=$$(basename $$file); \
	  if [ -s $$file ]; then size=$$(du -h $$file | cut -f1); \
	  elif [ -e $$file ]; then size=empty; status=1; else size=missing; status=1; fi; \
	  time=$$(awk -v name=$$name '$$1 == name { time = $$2 " s" } END { print time }' $(VIEWS_DIR)/times.txt); \
	  printf '%-26s %8s %8s\n' "$$name" "$$size" "$$time"; done; \
	exit $$status

# Check of the constraint views
# Each view SDC is read with the view netlist in a plain OpenSTA session, which has no sign-off helper.
VIEW_CHECKS := $(BUILD)/checks/view_sdc_$(VIEWS_REVISION)

check-view-sdc: $(VIEW_SDC) $(VIEWS_DIR)/waxwing.v
	NETLIST=$(VIEWS_DIR)/waxwing.v LOGS=$(VIEW_CHECKS) tclsh scripts/check_view_sdc.tcl $(VIEW_SDC)

# The check must reject the mode's own SDC, which sources the helper, and a view with one reference pin renamed.
check-view-sdc-negative: $(VIEWS_DIR)/waxwing_func_SS.sdc $(VIEWS_DIR)/waxwing.v
	@mkdir -p $(VIEW_CHECKS)/negative
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing_/' $< > $(VIEW_CHECKS)/negative/renamed_pin_SS.sdc
	@grep -q 'get_pins {missing_' $(VIEW_CHECKS)/negative/renamed_pin_SS.sdc || { echo "FAIL  no reference pin to rename in $<"; exit 1; }
	@if CORNER=SS NETLIST=$(VIEWS_DIR)/waxwing.v LOGS=$(VIEW_CHECKS)/negative tclsh scripts/check_view_sdc.tcl \
	  constraints/func.sdc $(VIEW_CHECKS)/negative/renamed_pin_SS.sdc > $(VIEW_CHECKS)/negative/check.txt; then \
	  cat $(VIEW_CHECKS)/negative/check.txt; echo "FAIL  check_view_sdc passed a file that it must reject"; exit 1; fi
	@grep -q '^FAIL  func.sdc at SS: .*source .*: a view SDC must not read another file' $(VIEW_CHECKS)/negative/check.txt || \
	  { cat $(VIEW_CHECKS)/negative/check.txt; echo "FAIL  sourced helper not reported"; exit 1; }
	@grep -q "^FAIL  renamed_pin_SS.sdc at SS: .*pin 'missing_.*' not found" $(VIEW_CHECKS)/negative/check.txt || \
	  { cat $(VIEW_CHECKS)/negative/check.txt; echo "FAIL  renamed pin not reported"; exit 1; }
	@echo "ok    check_view_sdc rejects constraints/func.sdc and a view with one pin renamed:"
	@grep '^FAIL' $(VIEW_CHECKS)/negative/check.txt
