# Waxwing-OE: synthesis to GDS, checks and sign-off entry points

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/waxwing
# Recipes run in bash with pipefail, so that a check piped into grep ends with the check's status.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export BUILD_DIR := $(BUILD)
export NUM_CORES := $(THREADS)

# The platform sets its own DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(BUILD)/orfs) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/waxwing/base

RTL := $(sort $(wildcard rtl/*.v))
SETUP := flow/setup.tcl flow/targets.tcl flow/respin_reserve.tcl flow/respin_same_source.tcl constraints/func.sdc

.PHONY: all signoff-a0 signoff-b1 signoff-release pictures eco check-reserve check-reserve-final check-reserve-negative ci bench-ci check-xcheck check-xcheck-final check-xcheck-negative check-scan check-scan-final check-scan-negative synth floorplan place cts route gds signoff check-layout check-layout-negative check-cts check-clock check-clock-negative check-ci-final flow-ci check-floorplan check-floorplan-negative check-ci check-respin-nets check-respin-nets-negative check-axi-reset model bench clean FORCE

all: gds

# A stage runs again when the content of its inputs changes. Each stamp holds their hashes and is
# rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Each stage's wall time goes to logs/stage_times.txt.
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(OPENROAD) $(1) > $(BUILD)/logs/$(or $(2),$(notdir $(basename $(1)))).log 2>&1 || \
	  { tail -20 $(BUILD)/logs/$(or $(2),$(notdir $(basename $(1)))).log; exit 1; }; \
	echo "$(or $(2),$(notdir $(basename $(1)))) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
endef

# Synthesis
# HOLD_SYNTH=1 keeps the netlist in build/ as it is, so that a layout run has a stable base while the RTL
# moves. Without it, synthesis reruns whenever the RTL's content changes.
HOLD_SYNTH ?= 0
ifneq ($(HOLD_SYNTH),1)
$(BUILD)/stamps/synth.sha: $(RTL) flow/config.mk constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/synth/1_synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D) $(BUILD)/logs
	$(ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(ORFS) synth > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	DATABASE=$(ORFS_RESULTS)/1_synth.odb $(OPENROAD) scripts/check_respin_nets.tcl | tee $(BUILD)/synth/respin_nets.txt | \
	  grep -E '^(ok|FAIL|note|respin)' || { rm -f $@; exit 1; }

endif

synth: $(BUILD)/synth/1_synth.v

# Floorplan
$(BUILD)/stamps/floorplan.sha: $(BUILD)/synth/1_synth.v $(SETUP) flow/floorplan.tcl FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run_stage,flow/floorplan.tcl)

$(BUILD)/stamps/scan.sha: $(BUILD)/2_1_floorplan.odb $(SETUP) flow/scan.tcl FORCE
	$(stamp)
$(BUILD)/2_2_scan.odb: $(BUILD)/stamps/scan.sha
	$(call run_stage,flow/scan.tcl)

$(BUILD)/stamps/pdn.sha: $(BUILD)/2_2_scan.odb $(SETUP) flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/pdn.sha
	$(call run_stage,flow/pdn.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# Placement
$(BUILD)/stamps/global_place.sha: $(BUILD)/2_floorplan.odb $(SETUP) flow/global_place.tcl FORCE
	$(stamp)
$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place.sha
	$(call run_stage,flow/global_place.tcl)

$(BUILD)/stamps/spares.sha: $(BUILD)/3_1_global_place.odb $(SETUP) flow/spares.tcl FORCE
	$(stamp)
$(BUILD)/3_2_spares.odb: $(BUILD)/stamps/spares.sha
	$(call run_stage,flow/spares.tcl)

$(BUILD)/stamps/scan_stitch.sha: $(BUILD)/3_2_spares.odb $(SETUP) flow/scan_stitch.tcl FORCE
	$(stamp)
$(BUILD)/3_3_scan_chains.odb: $(BUILD)/stamps/scan_stitch.sha
	$(call run_stage,flow/scan_stitch.tcl)

$(BUILD)/stamps/detail_place.sha: $(BUILD)/3_3_scan_chains.odb $(SETUP) flow/detail_place.tcl FORCE
	$(stamp)
$(BUILD)/3_place.odb: $(BUILD)/stamps/detail_place.sha
	$(call run_stage,flow/detail_place.tcl)

$(BUILD)/stamps/report_place.sha: $(BUILD)/3_place.odb $(SETUP) flow/report_place.tcl scripts/layout_image.py FORCE
	$(stamp)
$(BUILD)/reports/place_summary.txt: $(BUILD)/stamps/report_place.sha
	$(call run_stage,flow/report_place.tcl)
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD)/3_place.def -rd out=$(BUILD)/reports/place.png -rd width=400
	cat $@

place: $(BUILD)/reports/place_summary.txt

# Clock tree
$(BUILD)/stamps/cts.sha: $(BUILD)/3_place.odb $(SETUP) flow/cts.tcl FORCE
	$(stamp)
$(BUILD)/4_1_cts_tree.odb: $(BUILD)/stamps/cts.sha
	$(call run_stage,flow/cts.tcl)

$(BUILD)/stamps/scan_restitch.sha: $(BUILD)/4_1_cts_tree.odb $(BUILD)/scan_chains.txt flow/setup.tcl flow/scan_restitch.tcl FORCE
	$(stamp)
$(BUILD)/4_1_cts_chains.odb: $(BUILD)/stamps/scan_restitch.sha
	$(call run_stage,flow/scan_restitch.tcl)

$(BUILD)/stamps/cts_repair.sha: $(BUILD)/4_1_cts_chains.odb $(SETUP) flow/cts_repair.tcl FORCE
	$(stamp)
$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts_repair.sha
	$(call run_stage,flow/cts_repair.tcl)

cts: $(BUILD)/4_cts.odb

# Routing
$(BUILD)/stamps/global_route.sha: $(BUILD)/4_cts.odb $(SETUP) flow/global_route.tcl FORCE
	$(stamp)
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/global_route.sha
	$(call run_stage,flow/global_route.tcl)

$(BUILD)/stamps/detail_route.sha: $(BUILD)/5_1_grt.odb $(SETUP) flow/detail_route.tcl FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/detail_route.sha
	$(call run_stage,flow/detail_route.tcl)

route: $(BUILD)/5_2_route.odb

# Timing ECO on the routed database
$(BUILD)/5_2_route.spef: export DATABASE = $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.spef: export SPEF = $(BUILD)/5_2_route.spef
$(BUILD)/stamps/extract.sha: $(BUILD)/5_2_route.odb flow/setup.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/5_2_route.spef: $(BUILD)/stamps/extract.sha
	$(call run_stage,flow/extract.tcl)

# The ECO runs in three sessions: shift hold at FF alone (Vt swaps, then buffers), the clock edits, then func.
$(BUILD)/stamps/eco.sha: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(SETUP) constraints/shift.sdc flow/eco.tcl FORCE
	$(stamp)
# A target's variables reach its prerequisites too, and the first round's sessions are made as
# prerequisites of the second's: each session names its round.
$(BUILD)/5_3_eco_swap.odb: export ECO_MODE = swap
$(BUILD)/5_3_eco_swap.odb: export ECO_ROUND = 1
$(BUILD)/5_3_eco_swap.odb: $(BUILD)/stamps/eco.sha
	$(call run_stage,flow/eco.tcl,eco_swap)
$(BUILD)/5_3_eco_shift.odb: export ECO_MODE = shift
$(BUILD)/5_3_eco_shift.odb: export ECO_ROUND = 1
$(BUILD)/5_3_eco_shift.odb: $(BUILD)/5_3_eco_swap.odb
	$(call run_stage,flow/eco.tcl,eco_shift)
# A route that stops with DRT-1231 exits with 3, and the next try frees the stopped cell's nets.
# $(1) is the round's database prefix and $(2) the name of its logs.
define eco_route_tries
	cp $< $(BUILD)/$(1)_route_in.odb
	@cell=; for try in 1 2 3 4 5; do \
	  start=$$(date +%s); \
	  ECO_PREFIX=$(1) ECO_FREE_CELL="$$cell" $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/$(2)_$$try.log 2>&1; status=$$?; \
	  echo "$(2)_$$try $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt; \
	  [ $$status = 3 ] || break; \
	  cell=$$(sed -n 's|.*DRT-1231\] Pin \(.*\)/[^/ ]* does not have access point.*|\1|p' $(BUILD)/logs/$(2)_$$try.log | head -1); \
	  [ -n "$$cell" ] || break; \
	done; \
	[ $$status = 0 ] || { tail -20 $(BUILD)/logs/$(2)_$$try.log; exit 1; }
endef

# ECO=0 takes the route as it stands, to judge it while the ECO is open.
ECO ?= 1
ifeq ($(ECO),0)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb
	cp $< $@
	@echo "eco_copy 0 s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
$(BUILD)/5_4_eco2.odb: $(BUILD)/5_3_eco.odb
	cp $< $@
else
$(BUILD)/5_3_eco_unrouted.odb: export ECO_MODE = func
$(BUILD)/5_3_eco_unrouted.odb: export ECO_ROUND = 1
$(BUILD)/5_3_eco_unrouted.odb: $(BUILD)/5_3_eco_shift.odb
	$(call run_stage,flow/eco.tcl,eco_func)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco_unrouted.odb flow/eco_route.tcl
	$(call eco_route_tries,5_3_eco,eco_route)

# Second round on the first round's own extraction (flow/eco.tcl): swap and func sessions, no clock edits.
$(BUILD)/5_3_eco.spef: export DATABASE = $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.spef: export SPEF = $(BUILD)/5_3_eco.spef
$(BUILD)/stamps/extract_eco.sha: $(BUILD)/5_3_eco.odb flow/setup.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/5_3_eco.spef: $(BUILD)/stamps/extract_eco.sha
	$(call run_stage,flow/extract.tcl,extract_eco)

$(BUILD)/stamps/eco2.sha: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(SETUP) constraints/shift.sdc flow/eco.tcl FORCE
	$(stamp)
$(BUILD)/5_4_eco2_swap.odb: export ECO_MODE = swap
$(BUILD)/5_4_eco2_swap.odb: export ECO_ROUND = 2
$(BUILD)/5_4_eco2_swap.odb: $(BUILD)/stamps/eco2.sha
	$(call run_stage,flow/eco.tcl,eco2_swap)
$(BUILD)/5_4_eco2_unrouted.odb: export ECO_MODE = func
$(BUILD)/5_4_eco2_unrouted.odb: export ECO_ROUND = 2
$(BUILD)/5_4_eco2_unrouted.odb: $(BUILD)/5_4_eco2_swap.odb
	$(call run_stage,flow/eco.tcl,eco2_func)

$(BUILD)/5_4_eco2.odb: $(BUILD)/5_4_eco2_unrouted.odb flow/eco_route.tcl
	$(call eco_route_tries,5_4_eco2,eco2_route)
endif

eco: $(BUILD)/5_4_eco2.odb

# Final database and GDS
# The .lyt names its LEFs relative to the DEF's folder, as ORFS writes it. Streamed with paths from
# anywhere else, the GDS would lose its vias with only a warning.
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(BUILD)/stamps/final.sha: $(BUILD)/5_4_eco2.odb $(SETUP) flow/final.tcl FORCE
	$(stamp)
$(FINAL)/6_final.odb: export ECO_DATABASE = 5_4_eco2.odb
$(FINAL)/6_final.odb: $(BUILD)/stamps/final.sha
	$(call run_stage,flow/final.tcl)

# The fakeregfile has no layout, so its cell is allowed to stay empty.
$(FINAL)/6_final.gds: $(FINAL)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(FINAL)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=waxwing -rd in_def=$(FINAL)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt
	@! grep -E '^\[ERROR\]|Could not find|not found' $(BUILD)/logs/gds.log || { rm -f $@; exit 1; }

gds: $(FINAL)/6_final.gds

# Checks
# check_floorplan.tcl holds a database to the floorplan, scan, spare and Vt targets, check_clock.tcl the
# tree's insertion delay and skew at one corner. Each negative target feeds its check a bad input and
# fails unless the check rejects it.
define floorplan_check
	@mkdir -p $(BUILD)/checks
	DATABASE=$(1) NETLIST=$(BUILD)/synth/1_synth.v CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/checks/$(2).log 2>&1; status=$$?; grep -E '^(ok|FAIL|note|check_)' $(BUILD)/checks/$(2).log; exit $$status
endef

define floorplan_negative
	@mkdir -p $(BUILD)/checks
	DATABASE=$(1) OUT=$(BUILD)/checks/broken.odb $(OPENROAD) scripts/break_floorplan.tcl > $(BUILD)/checks/break_floorplan.log 2>&1
	@if DATABASE=$(BUILD)/checks/broken.odb NETLIST=$(BUILD)/synth/1_synth.v CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/checks/check_floorplan_broken.log 2>&1; then \
	  echo "FAIL  check_floorplan passed a broken database"; exit 1; fi
	@for item in 'macro data_slice_0' 'keep-out holds no cell' 'keep-out holds no M1 to M3 wire' 'SLVT share'; do \
	  grep -q "^FAIL  $$item" $(BUILD)/checks/check_floorplan_broken.log || { echo "FAIL  not reported: $$item"; exit 1; }; done
	@grep -q '^FAIL  keep-out holds no M1 to M3 wire.*keepout_route' $(BUILD)/checks/check_floorplan_broken.log || \
	  { echo "FAIL  not reported: routed wire keepout_route in the keep-out"; exit 1; }
	@echo "ok    check_floorplan rejects the broken copy:"
	@grep '^FAIL' $(BUILD)/checks/check_floorplan_broken.log
endef

define clock_check
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in slow fast; do \
	  DATABASE=$(1) CORNER=$$corner $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/checks/$(2)_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|note|check_)' $(BUILD)/checks/$(2)_$$corner.log; \
	  grep -q '^check_clock: all passed' $(BUILD)/checks/$(2)_$$corner.log || status=1; \
	done; exit $$status
endef

check-floorplan: $(BUILD)/3_place.odb
	$(call floorplan_check,$(BUILD)/3_place.odb,check_floorplan)

check-floorplan-negative: $(BUILD)/3_place.odb
	$(call floorplan_negative,$(BUILD)/3_place.odb)

check-layout: $(FINAL)/6_final.odb
	$(call floorplan_check,$(FINAL)/6_final.odb,check_layout)

check-layout-negative: $(FINAL)/6_final.odb
	$(call floorplan_negative,$(FINAL)/6_final.odb)

check-cts: $(BUILD)/4_cts.odb
	$(call clock_check,$(BUILD)/4_cts.odb,check_clock_cts)

check-clock: $(FINAL)/6_final.odb
	$(call clock_check,$(FINAL)/6_final.odb,check_clock_final)

# The placed database has no tree, so the clock check must fail on it.
check-clock-negative: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/checks
	@if DATABASE=$(BUILD)/3_place.odb CORNER=slow $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/checks/check_clock_broken.log 2>&1; then \
	  echo "FAIL  check_clock passed a database without a clock tree"; exit 1; fi
	@grep -q '^FAIL  clock tree built' $(BUILD)/checks/check_clock_broken.log || { echo "FAIL  missing tree not reported"; exit 1; }
	@echo "ok    check_clock rejects a database without a tree:"
	@grep '^FAIL' $(BUILD)/checks/check_clock_broken.log

# check_reserve.tcl holds the setup slack through hold_s and forward_s to the 150 ps respin reserve, and
# forward_s's slack less the same-source compare's lateness behind it to the same. The stitched database,
# before any repair, lacks both, so the check must fail on it.
check-reserve: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/checks
	DATABASE=$< $(OPENROAD) scripts/check_reserve.tcl > $(BUILD)/checks/check_reserve.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_)' $(BUILD)/checks/check_reserve.log; exit $$status

check-reserve-final: $(FINAL)/6_final.odb
	@mkdir -p $(BUILD)/checks
	DATABASE=$< $(OPENROAD) scripts/check_reserve.tcl > $(BUILD)/checks/check_reserve_final.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_)' $(BUILD)/checks/check_reserve_final.log; exit $$status

check-reserve-negative: $(BUILD)/3_3_scan_chains.odb
	@mkdir -p $(BUILD)/checks
	@if DATABASE=$< $(OPENROAD) scripts/check_reserve.tcl > $(BUILD)/checks/check_reserve_broken.log 2>&1; then \
	  echo "FAIL  check_reserve passed the database before repair"; exit 1; fi
	@grep -q '^FAIL  hold_s: worst setup slack' $(BUILD)/checks/check_reserve_broken.log || \
	  { echo "FAIL  short reserve not reported"; exit 1; }
	@grep -q '^FAIL  same_source: compare at' $(BUILD)/checks/check_reserve_broken.log || \
	  { echo "FAIL  late same-source compare not reported"; exit 1; }
	@echo "ok    check_reserve rejects the database before repair:"
	@grep '^FAIL' $(BUILD)/checks/check_reserve_broken.log

check-ci: $(BUILD)/3_place.odb
	scripts/check_ci.sh $(BUILD)/3_place.odb $(BUILD)/checks
	$(MAKE) --no-print-directory check-respin-nets

# One driver and some loads on each net kept for B1; RESPIN_DB picks the database.
RESPIN_DB ?= $(BUILD)/3_place.odb
check-respin-nets: $(RESPIN_DB)
	DATABASE=$(RESPIN_DB) $(OPENROAD) scripts/check_respin_nets.tcl | grep -E '^(ok|FAIL|note|respin)'

# The same recipe must reject a copy of the placed database with a second driver on fence_in_s.
check-respin-nets-negative: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/checks
	@DATABASE=$< OUTPUT=$(BUILD)/checks/respin_broken.odb $(OPENROAD) tests/gate/break_respin_net.tcl \
	  > $(BUILD)/checks/break_respin_net.log 2>&1 || { tail -5 $(BUILD)/checks/break_respin_net.log; exit 1; }
	@grep '^second driver' $(BUILD)/checks/break_respin_net.log
	@if $(MAKE) --no-print-directory check-respin-nets RESPIN_DB=$(BUILD)/checks/respin_broken.odb \
	  > $(BUILD)/checks/check_respin_nets_broken.log 2>&1; then \
	  cat $(BUILD)/checks/check_respin_nets_broken.log; \
	  echo "FAIL  check-respin-nets passed a net with two drivers"; exit 1; fi
	@grep -q '^FAIL .*fence_in_s: 2 driver' $(BUILD)/checks/check_respin_nets_broken.log || \
	  { cat $(BUILD)/checks/check_respin_nets_broken.log; echo "FAIL  second driver on fence_in_s not reported"; exit 1; }
	@echo "ok    check-respin-nets rejects the copy with two drivers on fence_in_s:"
	@grep -E '^(FAIL|respin)' $(BUILD)/checks/check_respin_nets_broken.log

flow-ci: place
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-negative || status=1; \
	$(MAKE) --no-print-directory check-ci || status=1; \
	$(MAKE) --no-print-directory check-respin-nets-negative || status=1; \
	$(MAKE) --no-print-directory check-reserve || status=1; \
	$(MAKE) --no-print-directory check-reserve-negative || status=1; \
	signoff run signoff/waxwing.toml --early $(BUILD)/3_place.odb --out build/signoff/early || status=1; \
	exit $$status

# Everything from the RTL to signed-off GDS of both revisions, with the project's own checks
# B1 is built and judged even when A0 fails, so that one run gives both results. Each revision's sign-off
# records its figures, and then both runs go again under the release bars, which compare the figures with
# that record and fail on any item left in signoff/pending. signoff refuses --record and --release together.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b1 || status=1; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	exit $$status

# The two release runs share the cores.
HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff-release:
	@mkdir -p $(BUILD)/logs
	@status=0; start=$$(date +%s); \
	( signoff run signoff/waxwing.toml -j $(HALF_THREADS) --release --out build/signoff/release_a0 \
	  > $(BUILD)/logs/signoff_release_a0.log 2>&1; echo $$? > $(BUILD)/logs/signoff_release_a0.status ) & \
	( signoff run signoff/waxwing_b1.toml -j $(HALF_THREADS) --release --out build/signoff/release_b1 \
	  > $(BUILD)/logs/signoff_release_b1.log 2>&1; echo $$? > $(BUILD)/logs/signoff_release_b1.status ) & \
	wait; \
	for revision in a0 b1; do \
	  cat $(BUILD)/logs/signoff_release_$$revision.log; \
	  [ "$$(cat $(BUILD)/logs/signoff_release_$$revision.status)" = 0 ] || status=1; done; \
	echo "signoff_release $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt; \
	exit $$status

# The sign-off run goes in the background while our own checks run, and its log follows theirs.
signoff-a0: gds
	@mkdir -p $(BUILD)/logs
	@status=0; start=$$(date +%s); \
	( signoff run signoff/waxwing.toml -j $(THREADS) --record --out build/signoff/full > $(BUILD)/logs/signoff.log 2>&1; \
	  echo $$? > $(BUILD)/logs/signoff.status ) & \
	for target in check-layout check-layout-negative check-clock check-clock-negative check-clock-trace-negative \
	  check-instances-negative check-ci-final check-xcheck-final check-xcheck-negative check-scan-final \
	  check-scan-negative check-reserve-final check-reserve-negative pictures report-paths report-hold-buffers; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	wait; cat $(BUILD)/logs/signoff.log; \
	[ "$$(cat $(BUILD)/logs/signoff.status)" = 0 ] || status=1; \
	for target in power-report power-report-negative power-corners power-corners-negative check-macro-floor \
	  check-macro-floor-negative; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	echo "signoff $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(BUILD)/logs/stage_times.txt; \
	exit $$status

check-ci-final: $(FINAL)/6_final.odb
	scripts/check_ci.sh $(FINAL)/6_final.odb $(BUILD)/checks/final

# Pictures of the final layout: one colour, and one colour for each unit
pictures: $(FINAL)/6_final.odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(FINAL)/6_final.def -rd out=$(BUILD)/reports/final.png -rd width=400
	klayout -zz -r scripts/layout_units.py -rd def_file=$(FINAL)/6_final.def -rd out=$(BUILD)/reports/units.png

# Power of a signed-off run by kind, unit, macro and clock gate, with the list of gates beside the report
# The inputs are read as they stand and have no rule here, so that a report on an older run never starts
# the flow. RUN names the run that the figures are credited to.
.PHONY: power-report power-report-negative
SIGNOFF_DIR ?= build/signoff/full
POWER_DEF ?= $(FINAL)/6_final.def
RUN ?= local
POWER_OUT ?= $(BUILD)/reports/power_report.rst
POWER_CHECKS := $(BUILD)/checks/power_report

power-report:
	@mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_report.py --signoff $(SIGNOFF_DIR) --def $(POWER_DEF) --run $(RUN) --out $(POWER_OUT) \
	  --config $(MACRO_CONFIG)

# The report must reject a copy of the sign-off with one power line garbled, and one without the activity
# of a macro's write enable. Unchanged inputs are linked, not copied.
power-report-negative:
	@rm -rf $(POWER_CHECKS)
	@mkdir -p $(POWER_CHECKS)/garbled/power $(POWER_CHECKS)/garbled/activity \
	  $(POWER_CHECKS)/no_enable/power $(POWER_CHECKS)/no_enable/activity
	@for copy in garbled no_enable; do ln -s $(abspath $(SIGNOFF_DIR))/report.json $(POWER_CHECKS)/$$copy/; done
	sed '2s/\t/ /' $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_CHECKS)/garbled/power/instances.tsv
	ln -s $(abspath $(SIGNOFF_DIR))/activity/activity.tcl $(POWER_CHECKS)/garbled/activity/
	ln -s $(abspath $(SIGNOFF_DIR))/power/instances.tsv $(POWER_CHECKS)/no_enable/power/
	grep -vF '(u_write_buffer.u_data_slice_3.macro.wen_in)' $(SIGNOFF_DIR)/activity/activity.tcl \
	  > $(POWER_CHECKS)/no_enable/activity/activity.tcl
	@if python3 scripts/power_report.py --signoff $(POWER_CHECKS)/garbled --def $(POWER_DEF) --run broken \
	  --out $(POWER_CHECKS)/garbled.rst > $(POWER_CHECKS)/garbled.log 2>&1; then \
	  echo "FAIL  power_report passed a sign-off with a garbled power line"; exit 1; fi
	@grep -q '^power_report: FAIL  .*instances.tsv line 2 has 5 fields' $(POWER_CHECKS)/garbled.log || \
	  { cat $(POWER_CHECKS)/garbled.log; echo "FAIL  garbled power line not reported"; exit 1; }
	@if python3 scripts/power_report.py --signoff $(POWER_CHECKS)/no_enable --def $(POWER_DEF) --run broken \
	  --out $(POWER_CHECKS)/no_enable.rst > $(POWER_CHECKS)/no_enable.log 2>&1; then \
	  echo "FAIL  power_report passed a sign-off without the activity of a macro pin"; exit 1; fi
	@grep -q '^power_report: FAIL  no activity line for u_write_buffer.u_data_slice_3.macro.wen_in$$' \
	  $(POWER_CHECKS)/no_enable.log || \
	  { cat $(POWER_CHECKS)/no_enable.log; echo "FAIL  missing macro pin activity not reported"; exit 1; }
	@echo "ok    power_report rejects both broken copies:"
	@cat $(POWER_CHECKS)/garbled.log $(POWER_CHECKS)/no_enable.log

# Every macro enters the sign-off's power, and so its IR drop, at 2 mW or more, as the specification takes
# it. The negative copy gives one header macro 1.5 mW.
.PHONY: check-macro-floor check-macro-floor-negative
MACRO_CONFIG ?= signoff/waxwing.toml
FLOOR_CHECKS := $(BUILD)/checks/macro_floor

check-macro-floor:
	python3 scripts/check_macro_floor.py --signoff $(SIGNOFF_DIR) --config $(MACRO_CONFIG)

check-macro-floor-negative:
	@rm -rf $(FLOOR_CHECKS)
	@mkdir -p $(FLOOR_CHECKS)/power
	python3 -c 'import json, sys; source, copy = sys.argv[1:]; report = json.load(open(f"{source}/report.json")); \
	  rows = [line.rstrip("\n").split("\t") for line in open(f"{source}/power/instances.tsv")]; \
	  change = [row for row in rows if row[0] == "u_write_buffer.u_header_1.macro"][0]; \
	  report["figures"]["macro_power_mw"] += 1.5 - float(change[5]) * 1e3; change[5] = "0.0015"; \
	  json.dump(report, open(f"{copy}/report.json", "w")); \
	  open(f"{copy}/power/instances.tsv", "w").writelines("\t".join(row) + "\n" for row in rows)' \
	  $(SIGNOFF_DIR) $(FLOOR_CHECKS)
	@if python3 scripts/check_macro_floor.py --signoff $(FLOOR_CHECKS) --config $(MACRO_CONFIG) --floor-mw 2.0 \
	  > $(FLOOR_CHECKS)/check.log 2>&1; then \
	  cat $(FLOOR_CHECKS)/check.log; echo "FAIL  check_macro_floor passed a macro at 1.5 mW"; exit 1; fi
	@grep -q '^FAIL u_write_buffer.u_header_1.macro: ' $(FLOOR_CHECKS)/check.log || \
	  { cat $(FLOOR_CHECKS)/check.log; echo "FAIL  check_macro_floor failed for another reason"; exit 1; }
	@echo "ok    check_macro_floor rejects a macro at 1.5 mW"

# The AXI4-Lite reset bench alone, in Verilator. The sign-off runs it as an extra bench in its coverage
# and mutant checks, and its faults check plants tests/faults/axi_write_request_reset.patch and calls this.
check-axi-reset:
	THREADS=$(THREADS) scripts/axi_reset_bench.sh

# Entry points kept by other parts of the project
model:
	bash model/murphi/run.sh

bench:
	signoff run signoff/waxwing.toml --only lock,design,bench

# The test command that CI runs: the lock, the testbench with its coverage and mutants (the extra bench
# among them), the planted faults, the B1 bench on the patched RTL and its cases on A0, and the flow
# through placement
bench-ci:
	signoff run signoff/waxwing.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci

ci:
	@status=0; \
	$(MAKE) --no-print-directory bench-ci || status=1; \
	$(MAKE) --no-print-directory bench-b1 || status=1; \
	$(MAKE) --no-print-directory bench-b1-negative || status=1; \
	$(MAKE) --no-print-directory flow-ci || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Gate-level checks of our own: four-state reset simulation and scan shift simulation
GATE := build/gatechecks
SCAN_DB ?= $(BUILD)/3_place.odb

check-xcheck: $(BUILD)/synth/1_synth.v $(GATE)/scan_netlist.v
	scripts/xcheck_sim.sh rtl
	scripts/xcheck_sim.sh $(BUILD)/synth/1_synth.v
	scripts/xcheck_sim.sh $(GATE)/scan_netlist.v $(GATE)/xcheck_scan

check-xcheck-final: $(FINAL)/6_final.odb
	scripts/xcheck_sim.sh $(FINAL)/6_final.v $(GATE)/xcheck_final

# The check must reject a netlist in which one AXI valid flop has lost its reset.
check-xcheck-negative: $(BUILD)/synth/1_synth.v
	@mkdir -p $(GATE)
	python3 tests/gate/break_reset.py $< $(GATE)/xcheck_no_reset.v u_axi_regs.b_valid
	@if scripts/xcheck_sim.sh $(GATE)/xcheck_no_reset.v $(GATE)/xcheck_no_reset > $(GATE)/xcheck_no_reset.txt; then \
	  cat $(GATE)/xcheck_no_reset.txt; echo "FAIL  xcheck_sim passed a flop without reset"; exit 1; fi
	@grep -q '^xcheck: s_axi_bvalid wrong' $(GATE)/xcheck_no_reset.txt || \
	  { cat $(GATE)/xcheck_no_reset.txt; echo "FAIL  unknown s_axi_bvalid not reported"; exit 1; }
	@echo "ok    xcheck_sim rejects the copy without reset:"
	@grep -E '^xcheck(_sim)?:? ' $(GATE)/xcheck_no_reset.txt | grep -v 'before the first'

$(GATE)/scan_netlist.v: $(SCAN_DB) scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	DATABASE=$(SCAN_DB) NETLIST=$@ $(OPENROAD) scripts/scan_shift_sim.tcl > $(GATE)/scan_netlist.log 2>&1 || \
	  { tail -5 $(GATE)/scan_netlist.log; exit 1; }

check-scan: $(GATE)/scan_netlist.v $(BUILD)/scan_chains.txt
	python3 scripts/scan_shift_sim.py $< --chains $(BUILD)/scan_chains.txt --out $(GATE)/scan --threads $(THREADS)

# From the clock tree on, the chains follow the order that scan_restitch.tcl wrote.
check-scan-final: $(FINAL)/6_final.odb $(BUILD)/4_1_cts_chains.odb
	python3 scripts/scan_shift_sim.py $(FINAL)/6_final.v --chains $(BUILD)/scan_chains_cts.txt --out $(GATE)/scan_final --threads $(THREADS)

# The check must reject a copy with the SI nets of two flops on different chains exchanged, in the trace
# and in the simulation.
check-scan-negative: $(GATE)/scan_netlist.v $(BUILD)/scan_chains.txt
	python3 tests/gate/break_chain.py $< $(GATE)/scan_swapped.v swap
	@if python3 scripts/scan_shift_sim.py $(GATE)/scan_swapped.v --chains $(BUILD)/scan_chains.txt --keep-going \
	  --out $(GATE)/scan_swapped --threads $(THREADS) > $(GATE)/scan_swapped.txt; then \
	  cat $(GATE)/scan_swapped.txt; echo "FAIL  scan_shift_sim passed a netlist with two links swapped"; exit 1; fi
	@grep -q '^scan: chain .* ends at scan_out' $(GATE)/scan_swapped.txt || \
	  { cat $(GATE)/scan_swapped.txt; echo "FAIL  crossed chains not traced"; exit 1; }
	@grep -q 'simulation: SCAN FAIL' $(GATE)/scan_swapped.txt || \
	  { cat $(GATE)/scan_swapped.txt; echo "FAIL  simulation did not see the swap"; exit 1; }
	@echo "ok    scan_shift_sim rejects the swapped copy:"
	@grep -E '^scan: chain .*(ends|mismatches)|^scan_shift_sim' $(GATE)/scan_swapped.txt

# Revision B1, hand-off views and the like, one file each
include $(sort $(wildcard mk/*.mk))
