# Revision B1: synthesis of the patched RTL, the metal-only ECO on A0's final database, its route, final
# database and GDS
# Every B1 session runs with BUILD_DIR at $(BUILD)/b1, so flow/eco_route.tcl and flow/final.tcl read and write
# there unchanged. A0_ODB names the start, A0's final database by default.

B1_DIR := $(BUILD)/b1
B1_FINAL := $(B1_DIR)/final
A0_ODB ?= $(BUILD)/final/6_final.odb

.PHONY: b1-synth b1-eco b1-route b1-final

# Each B1 stage's wall time goes to the A0 log folder under a b1_ name.
define b1_stage
	@mkdir -p $(B1_DIR) $(BUILD)/logs
	@start=$$(date +%s); \
	BUILD_DIR=$(B1_DIR) A0_ODB=$(A0_ODB) $(OPENROAD) $(1) > $(BUILD)/logs/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
endef

# Synthesis
# The same ORFS run and settings as A0, in a work folder of its own, on the patched copy of rtl/.
B1_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(B1_DIR)/orfs) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  VERILOG_FILES='$(addprefix $(abspath $(B1_DIR)/rtl)/,$(notdir $(RTL)))'
B1_ORFS_RESULTS := $(B1_DIR)/orfs/results/asap7/waxwing/base

$(BUILD)/stamps/b1_synth.sha: $(B1_DIR)/rtl.applied flow/config.mk constraints/func.sdc FORCE
	$(stamp)

$(B1_DIR)/synth/1_synth.v: $(BUILD)/stamps/b1_synth.sha
	@mkdir -p $(@D) $(BUILD)/logs
	$(B1_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(B1_ORFS) synth > $(BUILD)/logs/b1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/b1_synth.log; exit 1; }; \
	echo "b1_synth $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
	cp $(B1_ORFS_RESULTS)/1_2_yosys.v $@

b1-synth: $(B1_DIR)/synth/1_synth.v

# Spare-cell edit
# The kept nets are checked on the start database first, since the edit cuts and joins exactly those nets.
$(BUILD)/stamps/b1_eco.sha: $(A0_ODB) flow/setup.tcl flow/targets.tcl flow/b1_eco.tcl scripts/check_respin_nets.tcl FORCE
	$(stamp)

$(B1_DIR)/5_3_eco_unrouted.odb: $(BUILD)/stamps/b1_eco.sha
	@mkdir -p $(B1_DIR) $(BUILD)/logs
	@DATABASE=$(A0_ODB) $(OPENROAD) scripts/check_respin_nets.tcl > $(BUILD)/logs/b1_respin_nets.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|note|respin)' $(BUILD)/logs/b1_respin_nets.log; exit $$status
	$(call b1_stage,flow/b1_eco.tcl,b1_eco)
	@grep -E '^(Section|change|  spare|gates|instances|nets rewired|B1 ECO)' $(BUILD)/logs/b1_eco.log

b1-eco: $(B1_DIR)/5_3_eco_unrouted.odb

# Detailed route of the changed nets
# As for A0, a route that stops with DRT-1231 exits with 3, and the next try frees the stopped cell's nets.
$(B1_DIR)/5_3_eco.odb: $(B1_DIR)/5_3_eco_unrouted.odb flow/setup.tcl flow/targets.tcl flow/eco_route.tcl
	cp $< $(B1_DIR)/5_3_eco_route_in.odb
	@mkdir -p $(B1_DIR)/reports
	@cell=; for try in 1 2 3 4 5; do \
	  start=$$(date +%s); \
	  BUILD_DIR=$(B1_DIR) ECO_FREE_CELL="$$cell" $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/b1_eco_route_$$try.log 2>&1; status=$$?; \
	  echo "b1_eco_route_$$try $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt; \
	  [ $$status = 3 ] || break; \
	  cell=$$(sed -n 's|.*DRT-1231\] Pin \(.*\)/[^/ ]* does not have access point.*|\1|p' $(BUILD)/logs/b1_eco_route_$$try.log | head -1); \
	  [ -n "$$cell" ] || break; \
	done; \
	[ $$status = 0 ] || { tail -20 $(BUILD)/logs/b1_eco_route_$$try.log; exit 1; }

b1-route: $(B1_DIR)/5_3_eco.odb

# Final database and GDS
# flow/final.tcl runs as for A0. Its filler step finds every gap of the A0 layout already filled and adds
# nothing.
$(BUILD)/stamps/b1_final.sha: $(B1_DIR)/5_3_eco.odb $(SETUP) flow/final.tcl FORCE
	$(stamp)

$(B1_FINAL)/6_final.odb: $(BUILD)/stamps/b1_final.sha
	$(call b1_stage,flow/final.tcl,b1_final)
	@grep -E 'DPL-0001|Placed [0-9]+ filler' $(BUILD)/logs/b1_final.log || true

$(B1_FINAL)/6_final.gds: $(B1_FINAL)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B1_FINAL)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(B1_FINAL)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=waxwing -rd in_def=$(B1_FINAL)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B1_FINAL)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/b1_gds.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/b1_gds.log; rm -f $@; exit 1; }; \
	echo "b1_gds $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
	@! grep -E '^\[ERROR\]|Could not find|not found' $(BUILD)/logs/b1_gds.log || { rm -f $@; exit 1; }

b1-final: $(B1_FINAL)/6_final.gds
