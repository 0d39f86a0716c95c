# Route of B1's changed nets alone, every other wire held
# The steps below can stand in for the detailed route in mk/b1_flow.mk, with the result copied to
# $(B1_DIR)/5_3_eco.odb. Until then the database stays in $(B1_ROUTE).

B1_ROUTE := $(B1_DIR)/b1_route
B1_ROUTE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
B1_ROUTE_TCL = BUILD_DIR=$(B1_DIR) ECO_ROUTE_STEP=$(1) $(OPENROAD) flow/b1_route.tcl
B1_ROUTE_DEF = python3 scripts/b1_route_def.py

.PHONY: b1-route-held

# Each step's wall time goes to the A0 log folder under a b1_route_ name.
define b1_route_step
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/b1_route_$(1).log 2>&1 || { tail -20 $(BUILD)/logs/b1_route_$(1).log; exit 1; }; \
	echo "b1_route_$(1) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
endef

# Python steps, on the files that the OpenROAD steps write into $(B1_ROUTE)
B1_ROUTE_FILES = $(B1_ROUTE)/nets.txt $(B1_ROUTE)/layers.txt
B1_ROUTE_HOLD = $(B1_ROUTE_DEF) hold $(B1_ROUTE)/eco.def $(B1_ROUTE_FILES) $(B1_ROUTE)/all_guides.txt \
  $(B1_ROUTE)/held.def $(B1_ROUTE)/guides.txt
B1_ROUTE_WIRES = $(B1_ROUTE_DEF) wires $(B1_ROUTE)/routed.def $(B1_ROUTE_FILES) $(B1_ROUTE)/wires.tcl
B1_ROUTE_CHECK = $(B1_ROUTE_DEF) check $(B1_ROUTE)/eco_routed.def $(B1_ROUTE_FILES) $(B1_ROUTE)/routed.def \
  $(B1_ROUTE_LEFS)
B1_ROUTE_STEPS := export hold hold_check route wires splice verify check drc

# The spliced database becomes the target only after every check has passed.
$(B1_ROUTE)/5_3_eco.odb: $(B1_DIR)/5_3_eco_unrouted.odb flow/setup.tcl flow/targets.tcl flow/b1_route.tcl \
  scripts/b1_route_def.py
	@mkdir -p $(B1_ROUTE) $(BUILD)/logs
	$(call b1_route_step,export,$(call B1_ROUTE_TCL,export))
	$(call b1_route_step,hold,$(B1_ROUTE_HOLD))
	$(call b1_route_step,hold_check,$(call B1_ROUTE_TCL,hold_check))
	$(call b1_route_step,route,$(call B1_ROUTE_TCL,route))
	$(call b1_route_step,wires,$(B1_ROUTE_WIRES))
	$(call b1_route_step,splice,$(call B1_ROUTE_TCL,splice))
	$(call b1_route_step,verify,$(call B1_ROUTE_TCL,verify))
	$(call b1_route_step,check,$(B1_ROUTE_CHECK))
	$(call b1_route_step,drc,$(call B1_ROUTE_TCL,drc))
	@grep -hE '^(ECO route|hold|wires|check)' $(patsubst %,$(BUILD)/logs/b1_route_%.log,$(B1_ROUTE_STEPS))
	cp $(B1_ROUTE)/spliced.odb $@

b1-route-held: $(B1_ROUTE)/5_3_eco.odb

# Negative test, on the files of the last run of the stage
# Each check gets one bad input and must fail on it: a held segment twice as wide, a held net without its
# wire in the spliced database, and a changed net without its first M1 via.
B1_ROUTE_BAD := $(B1_ROUTE)/negative

.PHONY: b1-route-negative
b1-route-negative:
	@rm -rf $(B1_ROUTE_BAD) && mkdir -p $(B1_ROUTE_BAD)/b1_route
	@ln -s $(abspath $(B1_DIR)/5_3_eco_unrouted.odb) $(B1_ROUTE_BAD)/5_3_eco_unrouted.odb
	@cp $(B1_ROUTE_FILES) $(B1_ROUTE_BAD)/b1_route/
	@sed '0,/+ FIXED M2 18 (/s//+ FIXED M2 36 (/' $(B1_ROUTE)/held.def > $(B1_ROUTE_BAD)/b1_route/held.def
	@DATABASE=$(B1_ROUTE)/spliced.odb NETS=$(B1_ROUTE)/nets.txt OUTPUT=$(B1_ROUTE_BAD)/b1_route/spliced.odb \
	  $(OPENROAD) scripts/break_b1_route.tcl | grep '^wire removed'
	@first=$$(head -1 $(B1_ROUTE)/nets.txt); \
	awk -v net="$$first" '$$1 == "-" { inside = ($$2 == net) } inside && !done && / VIA12$$/ { done = 1; next } 1' \
	  $(B1_ROUTE)/eco_routed.def > $(B1_ROUTE_BAD)/b1_route/eco_routed.def
	@status=0; \
	if BUILD_DIR=$(B1_ROUTE_BAD) ECO_ROUTE_STEP=hold_check $(OPENROAD) flow/b1_route.tcl > $(B1_ROUTE_BAD)/hold_check.log 2>&1; \
	  then echo "negative: hold check passed a widened segment"; status=1; \
	  else grep '^hold check: FAIL' $(B1_ROUTE_BAD)/hold_check.log || status=1; fi; \
	if BUILD_DIR=$(B1_ROUTE_BAD) ECO_ROUTE_STEP=verify $(OPENROAD) flow/b1_route.tcl > $(B1_ROUTE_BAD)/verify.log 2>&1; \
	  then echo "negative: verify passed a removed wire"; status=1; \
	  else grep '^ECO route: FAIL' $(B1_ROUTE_BAD)/verify.log || status=1; fi; \
	if $(B1_ROUTE_DEF) check $(B1_ROUTE_BAD)/b1_route/eco_routed.def $(B1_ROUTE_FILES) $(B1_ROUTE)/routed.def \
	  $(B1_ROUTE_LEFS) > $(B1_ROUTE_BAD)/check.log 2>&1; \
	  then echo "negative: check passed a missing via"; status=1; \
	  else grep 'FAIL' $(B1_ROUTE_BAD)/check.log || status=1; fi; \
	exit $$status
