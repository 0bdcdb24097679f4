# PHYSICAL DESIGN
# Each stage reruns only when the content of its inputs changes (scripts/stage.sh).
BLOCKS = lane merge
THREADS ?= 4
BUILD ?= build
STAGE = scripts/stage.sh
OPENROAD = openroad -no_init -no_splash -exit

design_lane = ulrx_lane
design_merge = ulrx_merge
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
rtl_lane := $(call design_files,ulrx_lane)
rtl_merge := $(call design_files,ulrx_merge)

design = $(design_$*)
build = $(BUILD)/$(design)
setup = flow/$(design)/setup.tcl
flow_env = DESIGN=$(design) BUILD_DIR=$(build) THREADS=$(THREADS)
load = flow/platform.tcl flow/load.tcl

.PHONY: $(foreach block,$(BLOCKS),$(block)-synth $(block)-floorplan $(block)-pdn $(block)-place $(block)-image $(block)-early $(block)-clean)

$(BLOCKS:=-synth): %-synth:
	$(flow_env) RTL_FILES="$(rtl_$*)" $(STAGE) $(build) 1_synth 1_synth.v \
	  $(rtl_$*) flow/platform.tcl flow/synth.tcl flow/abc.script $(setup)@SYNTHESIS \
	  -- yosys -c flow/synth.tcl

$(BLOCKS:=-floorplan): %-floorplan: %-synth
	$(flow_env) $(STAGE) $(build) 2_1_floorplan 2_1_floorplan.odb \
	  $(build)/1_synth.stamp $(load) flow/floorplan.tcl flow/tap_check.tcl flow/scan_swap.tcl flow/$(design)/floorplan.tcl \
	  $(setup)@TIMING,FLOORPLAN,PDN \
	  -- $(OPENROAD) flow/floorplan.tcl

$(BLOCKS:=-pdn): %-pdn: %-floorplan
	$(flow_env) $(STAGE) $(build) 2_2_pdn 2_floorplan.odb \
	  $(build)/2_1_floorplan.stamp $(load) flow/pdn.tcl $(setup)@TIMING,PDN \
	  -- $(OPENROAD) flow/pdn.tcl

$(BLOCKS:=-place): %-place: %-pdn
	$(flow_env) $(STAGE) $(build) 3_1_global_place 3_1_global_place.odb \
	  $(build)/2_2_pdn.stamp $(load) flow/global_place.tcl $(wildcard flow/$(design)/global_place.tcl) flow/timing.tcl \
	  $(setup)@TIMING,PLACEMENT constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/global_place.tcl
	$(flow_env) $(STAGE) $(build) 3_2_place 3_place.odb \
	  $(build)/3_1_global_place.stamp $(load) flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_check.tcl flow/report.tcl \
	  $(setup)@TIMING,SCAN,PLACEMENT constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/place.tcl

$(BLOCKS:=-image): %-image: %-place
	$(flow_env) $(STAGE) $(build) 3_place_image 3_place.png \
	  $(build)/3_2_place.stamp flow/image.py \
	  -- $(PYTHON_EXE) flow/image.py $(build)/3_place.def $(build)/3_place.png

$(BLOCKS:=-early): %-early: %-place
	signoff run signoff/$(design).toml --early $(build)/3_place.odb

$(BLOCKS:=-clean): %-clean:
	rm -rf $(build)

# CLOCK TREE, ROUTING AND HAND-OFF
# The slow and fast corners are loaded together from the tree on. The views
# for the top come from the routed block, one corner a session.
LATE_THREADS ?= 4
ROUTE_THREADS ?= 6
# The merge's detailed route takes three to four hours on six threads, and it
# is the longest stage of the build.
ROUTE_THREADS_merge ?= 8
late_env = DESIGN=$(design) BUILD_DIR=$(build) THREADS=$(LATE_THREADS)
route_env = DESIGN=$(design) BUILD_DIR=$(build) THREADS=$(or $(ROUTE_THREADS_$*),$(ROUTE_THREADS))
corners = flow/platform.tcl flow/corners.tcl flow/timing.tcl
view_corners = SS TT FF

.PHONY: $(foreach block,$(BLOCKS),$(block)-cts $(block)-grt $(block)-route $(block)-eco $(block)-final $(block)-views) handoff

$(BLOCKS:=-cts): %-cts: %-place
	$(late_env) $(STAGE) $(build) 4_cts 4_cts.odb \
	  $(build)/3_2_place.stamp $(corners) flow/cts.tcl flow/clock_leaves.tcl flow/scan_restitch.tcl flow/scan_order.tcl flow/scan_check.tcl flow/$(design)/clock.tcl flow/report.tcl \
	  '$(setup)@TIMING,CLOCK TREE' constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/cts.tcl

$(BLOCKS:=-grt): %-grt: %-cts
	$(late_env) $(STAGE) $(build) 5_1_grt 5_1_grt.odb \
	  $(build)/4_cts.stamp $(corners) flow/global_route.tcl flow/report.tcl \
	  '$(setup)@TIMING,CLOCK TREE,ROUTING' constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/global_route.tcl

$(BLOCKS:=-route): %-route: %-grt
	$(route_env) $(STAGE) $(build) 5_2_route 5_route.odb \
	  $(build)/5_1_grt.stamp $(corners) flow/detail_route.tcl \
	  '$(setup)@TIMING,CLOCK TREE,ROUTING,FINISH' constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/detail_route.tcl

# The last slew, setup and hold misses are repaired on the routed database of
# the blocks named here (flow/eco.tcl), and the finishing stage reads its result
# (runs top-route-6 and merge-eco-1).
ECO_BLOCKS ?= merge ulrx_top
routed = $(if $(filter $(1),$(ECO_BLOCKS)),5_3_eco 5_eco.odb,5_2_route 5_route.odb)

$(BLOCKS:=-eco): %-eco: %-route
	$(late_env) $(STAGE) $(build) 5_3_extract 5_route.spef \
	  $(build)/5_2_route.stamp $(load) flow/extract.tcl '$(setup)@TIMING' \
	  -- $(OPENROAD) flow/extract.tcl
	$(route_env) $(STAGE) $(build) 5_3_eco 5_eco.odb \
	  $(build)/5_3_extract.stamp $(corners) flow/eco.tcl $(wildcard flow/$(design)/eco.tcl) flow/report.tcl \
	  '$(setup)@TIMING,CLOCK TREE,ROUTING,FINISH' constraints/$(design).func.sdc \
	  -- $(OPENROAD) flow/eco.tcl

$(ECO_BLOCKS:=-final): %-final: %-eco
$(BLOCKS:=-final): %-final: %-route
	$(late_env) $(STAGE) $(build) 6_1_finish 6_final.odb \
	  $(build)/$(word 1,$(call routed,$*)).stamp $(corners) flow/finish.tcl flow/report.tcl \
	  '$(setup)@TIMING,CLOCK TREE,FINISH' constraints/$(design).func.sdc \
	  -- env ROUTED_DB=$(word 2,$(call routed,$*)) $(OPENROAD) flow/finish.tcl
	$(late_env) $(STAGE) $(build) 6_2_gds 6_final.gds \
	  $(build)/6_1_finish.stamp flow/gds.py \
	  -- $(PYTHON_EXE) flow/gds.py $(design) $(build)/6_final.def $(build)/6_final.gds
	$(late_env) $(STAGE) $(build) 6_3_image 6_final.png \
	  $(build)/6_1_finish.stamp flow/image.py \
	  -- $(PYTHON_EXE) flow/image.py $(build)/6_final.def $(build)/6_final.png

$(BLOCKS:=-views): %-views: %-final
	@for corner in $(view_corners); do \
	  $(late_env) $(STAGE) $(build) 7_views_$$corner views/$(design)_$$(echo $$corner | tr A-Z a-z).lib \
	    $(build)/6_1_finish.stamp flow/platform.tcl flow/views.tcl $(setup) constraints/$(design).func.sdc \
	    -- env VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done

handoff: $(BLOCKS:=-views)

# Early views from global route, one corner a session, for the top's placement
# and routing
.PHONY: $(BLOCKS:=-early-views) early-views
$(BLOCKS:=-early-views): %-early-views: %-grt
	@for corner in $(view_corners); do \
	  $(late_env) $(STAGE) $(build) 5_4_early_views_$$corner views_early/$(design)_$$(echo $$corner | tr A-Z a-z).lib \
	    $(build)/5_1_grt.stamp flow/platform.tcl flow/views.tcl $(setup) constraints/$(design).func.sdc \
	    -- env VIEW_CORNER=$$corner VIEW_STAGE=early $(OPENROAD) flow/views.tcl || exit 1; \
	done

early-views: $(BLOCKS:=-early-views)

# TOP LEVEL
# The top reads the partitions' views, which come from their routed databases
# one corner a session, and their GDS.
top = ulrx_top
top_build = $(BUILD)/$(top)
top_env = DESIGN=$(top) BUILD_DIR=$(top_build) THREADS=$(THREADS)
top_late_env = DESIGN=$(top) BUILD_DIR=$(top_build) THREADS=$(LATE_THREADS)
top_route_env = DESIGN=$(top) BUILD_DIR=$(top_build) THREADS=$(ROUTE_THREADS)
top_setup = flow/$(top)/setup.tcl
# Each stage counts only the sections of the setup that its scripts read.
top_floorplan_setup = '$(top_setup)@SYNTHESIS,TIMING,FLOORPLAN'
top_pdn_setup = '$(top_setup)@TIMING,FLOORPLAN,PDN'
top_place_setup = '$(top_setup)@SYNTHESIS,TIMING,FLOORPLAN,PLACEMENT'
top_cts_setup = '$(top_setup)@SYNTHESIS,TIMING,FLOORPLAN,SCAN,CLOCK TREE'
top_route_setup = '$(top_setup)@SYNTHESIS,TIMING,CLOCK TREE,ROUTING,FINISH'
top_eco_setup = '$(top_setup)@SYNTHESIS,TIMING,SCAN,CLOCK TREE,ROUTING,FINISH'
top_finish_setup = '$(top_setup)@SYNTHESIS,TIMING,CLOCK TREE,ROUTING,FINISH,FILL AFTER THE ECO'
top_partitions = ulrx_lane ulrx_merge
top_views = $(foreach partition,$(top_partitions),$(foreach corner,$(view_corners),$(BUILD)/$(partition)/7_views_$(corner).stamp))
top_early_views = $(foreach partition,$(top_partitions),$(foreach corner,$(view_corners),$(BUILD)/$(partition)/5_4_early_views_$(corner).stamp))
# The top is placed and routed on the partitions' final views. A trial may
# start on the early views instead (TOP_VIEWS=views_early), whose obstructions
# can end short of a partition's outline, so sign-off needs the final ones.
TOP_VIEWS ?= views
early = env PARTITION_VIEWS=$(TOP_VIEWS)
top_partition_views = $(if $(filter views_early,$(TOP_VIEWS)),$(top_early_views),$(top_views))
top_partition_target = $(if $(filter views_early,$(TOP_VIEWS)),early-views,handoff)
top_gds = $(foreach partition,$(top_partitions),$(BUILD)/$(partition)/views/$(partition).lef:$(BUILD)/$(partition)/6_final.gds)
rtl_top := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-image top-early top-clean

top-synth:
	$(top_env) RTL_FILES="$(rtl_top)" $(STAGE) $(top_build) 1_synth 1_synth.v \
	  $(rtl_top) flow/platform.tcl flow/$(top)/synth.tcl flow/abc.script $(top_setup)@SYNTHESIS \
	  -- yosys -c flow/$(top)/synth.tcl

top-floorplan: top-synth $(top_partition_target)
	$(top_env) $(STAGE) $(top_build) 2_1_floorplan 2_1_floorplan.odb \
	  $(top_build)/1_synth.stamp $(top_partition_views) \
	  $(load) $(top_floorplan_setup) flow/$(top)/floorplan.tcl flow/scan_swap.tcl constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/$(top)/floorplan.tcl

top-pdn: top-floorplan
	$(top_env) $(STAGE) $(top_build) 2_2_pdn 2_floorplan.odb \
	  $(top_build)/2_1_floorplan.stamp $(load) $(top_pdn_setup) flow/$(top)/pdn.tcl flow/$(top)/column_straps.tcl \
	  -- $(early) $(OPENROAD) flow/$(top)/pdn.tcl

top-place: top-pdn
	$(top_env) $(STAGE) $(top_build) 3_place 3_place.odb \
	  $(top_build)/2_2_pdn.stamp $(load) $(top_place_setup) flow/timing.tcl flow/$(top)/place.tcl flow/report.tcl constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/$(top)/place.tcl

top-cts: top-place
	$(top_late_env) $(STAGE) $(top_build) 4_cts 4_cts.odb \
	  $(top_build)/3_place.stamp $(corners) $(top_cts_setup) flow/$(top)/port_reference.tcl flow/$(top)/fences.tcl flow/$(top)/cts.tcl flow/clock_leaves.tcl flow/$(top)/scan.tcl flow/$(top)/scan_outputs.tcl flow/scan_order.tcl flow/report.tcl \
	  constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/$(top)/cts.tcl

top-grt: top-cts
	$(top_late_env) $(STAGE) $(top_build) 5_1_grt 5_1_grt.odb \
	  $(top_build)/4_cts.stamp $(corners) $(top_route_setup) flow/$(top)/port_reference.tcl flow/$(top)/route.tcl flow/report.tcl constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/$(top)/route.tcl

top-route: top-grt
	$(top_route_env) $(STAGE) $(top_build) 5_2_route 5_route.odb \
	  $(top_build)/5_1_grt.stamp $(corners) $(top_route_setup) flow/$(top)/port_reference.tcl flow/detail_route.tcl constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/detail_route.tcl

# The routed top's last misses are repaired as the partitions' are, when
# ECO_BLOCKS names it. Nothing else runs beside it in a build.
TOP_ECO_THREADS ?= 12
.PHONY: top-eco
top-eco: top-route
	$(top_late_env) $(STAGE) $(top_build) 5_3_extract 5_route.spef \
	  $(top_build)/5_2_route.stamp $(load) flow/extract.tcl '$(top_setup)@TIMING' \
	  -- $(early) $(OPENROAD) flow/extract.tcl
	DESIGN=$(top) BUILD_DIR=$(top_build) THREADS=$(TOP_ECO_THREADS) $(STAGE) $(top_build) 5_3_eco 5_eco.odb \
	  $(top_build)/5_3_extract.stamp $(corners) flow/eco.tcl flow/$(top)/eco.tcl flow/$(top)/scan_outputs.tcl flow/$(top)/fences.tcl flow/report.tcl $(top_eco_setup) flow/$(top)/port_reference.tcl \
	  constraints/$(top).func.sdc \
	  -- $(early) $(OPENROAD) flow/eco.tcl

top_routed = $(call routed,$(top))
top-final: $(if $(filter $(top),$(ECO_BLOCKS)),top-eco,top-route) handoff
	$(top_late_env) $(STAGE) $(top_build) 6_1_finish 6_final.odb \
	  $(top_build)/$(word 1,$(top_routed)).stamp $(top_views) $(corners) $(top_finish_setup) flow/$(top)/port_reference.tcl flow/$(top)/finish.tcl flow/finish.tcl flow/report.tcl constraints/$(top).func.sdc \
	  -- env ROUTED_DB=$(word 2,$(top_routed)) $(OPENROAD) flow/$(top)/finish.tcl
	$(top_late_env) $(STAGE) $(top_build) 6_2_gds 6_final.gds \
	  $(top_build)/6_1_finish.stamp flow/gds.py $(foreach partition,$(top_partitions),$(BUILD)/$(partition)/6_2_gds.stamp) \
	  -- $(PYTHON_EXE) flow/gds.py $(top) $(top_build)/6_final.def $(top_build)/6_final.gds $(top_gds)
	$(top_late_env) $(STAGE) $(top_build) 6_3_image 6_final.png \
	  $(top_build)/6_1_finish.stamp flow/$(top)/image.py \
	  -- $(PYTHON_EXE) flow/$(top)/image.py $(top_build)/6_final.def $(top_build)/6_final.png

# The top's own views, one corner a session, for the chip's integration
.PHONY: top-views
top-views: top-final
	@for corner in $(view_corners); do \
	  $(top_late_env) $(STAGE) $(top_build) 7_views_$$corner views/$(top)_$$(echo $$corner | tr A-Z a-z).lib \
	    $(top_build)/6_1_finish.stamp $(top_views) flow/platform.tcl flow/$(top)/views.tcl flow/$(top)/port_reference.tcl \
	    $(top_setup) constraints/$(top).func.sdc \
	    -- env VIEW_CORNER=$$corner $(OPENROAD) flow/$(top)/views.tcl || exit 1; \
	done

top-image: top-place
	$(top_env) $(STAGE) $(top_build) 3_place_image 3_place.png \
	  $(top_build)/3_place.stamp flow/$(top)/image.py \
	  -- $(early) $(PYTHON_EXE) flow/$(top)/image.py $(top_build)/3_place.def $(top_build)/3_place.png

top-early: top-synth
	signoff run signoff/$(top).toml --early $(top_build)/1_synth.v

top-clean:
	rm -rf $(top_build)

# SIMULATION
# The sign-off tool builds the bench itself. These targets are for work and
# for the checks that the tool does not make.
bench_build = $(BUILD)/bench
bench_runs := $(shell python3 -c "import json; print(' '.join(r.split('=')[1].split()[0] for r in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench bench-fault latency fourstate model-test cases-check model ci ci-bench ci-lane ci-early ci-model

$(bench_build)/obj/ulrx_tb: $(rtl_top) tb/ulrx_tb.sv tb/ulrx_tb_pkg.sv tb/ulrx_tb_tests.svh tb/models/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(bench_build)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ulrx_tb -Itb --Mdir $(bench_build)/obj -o ulrx_tb \
	  rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_L.sv $(rtl_top) tb/ulrx_tb_pkg.sv tb/ulrx_tb.sv > $(bench_build).log 2>&1

bench: $(bench_build)/obj/ulrx_tb
	@status=0; for run in $(bench_runs); do \
	  timeout 120 $< +test=$$run +period_ns=1.0 > $(bench_build)/run_$$run.log 2>&1; \
	  if grep -v '^- ' $(bench_build)/run_$$run.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(bench_build)/run_$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

# The blockack run on an engine without its forwarding must fail
bench-fault:
	BUILD=$(BUILD) THREADS=$(THREADS) tests/faults/blockack_bench_fails.sh

latency:
	BUILD_DIR=$(BUILD)/latency THREADS=$(THREADS) tb/latency/run.sh

fourstate:
	BUILD_DIR=$(BUILD)/fourstate tb/fourstate/run.sh rtl

# Scan shift through every chain of the partitions, and then flat through the
# top with both partitions' netlists. The chains are stitched again at the
# clock tree, where the chain report is rewritten, so the databases are taken
# from that stage on.
SCAN_LANE_ODB ?= $(BUILD)/ulrx_lane/6_final.odb
SCAN_MERGE_ODB ?= $(BUILD)/ulrx_merge/6_final.odb
SCAN_TOP_ODB ?= $(BUILD)/ulrx_top/6_final.odb
scan_build = $(BUILD)/scan_shift
scan_reports = $(foreach level,ulrx_top ulrx_lane ulrx_merge,$(level)=$(BUILD)/$(level)/reports/scan_chains.rpt)

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(scan_build)
	@status=0; for entry in ulrx_lane:$(SCAN_LANE_ODB) ulrx_merge:$(SCAN_MERGE_ODB) ulrx_top:$(SCAN_TOP_ODB); do \
	  design=$${entry%%:*}; odb=$${entry#*:}; \
	  ODB=$$odb NETLIST=$(scan_build)/$$design.v $(OPENROAD) tb/scan/netlist.tcl > $(scan_build)/$$design.netlist.log 2>&1 \
	    || { echo "SCAN SHIFT FAIL $$design: no netlist from $$odb"; status=1; continue; }; \
	done; \
	for design in ulrx_lane ulrx_merge; do \
	  BUILD_DIR=$(scan_build)/$$design MODELS_DIR=$(scan_build)/models THREADS=$(THREADS) \
	    REPORTS=$$design=$(BUILD)/$$design/reports/scan_chains.rpt \
	    tb/scan/run.sh $$design $(scan_build)/$$design.v || status=1; \
	done; \
	BUILD_DIR=$(scan_build)/ulrx_top MODELS_DIR=$(scan_build)/models THREADS=$(THREADS) REPORTS="$(scan_reports)" \
	  tb/scan/run.sh ulrx_top $(scan_build)/ulrx_top.v $(scan_build)/ulrx_lane.v $(scan_build)/ulrx_merge.v || status=1; \
	exit $$status

model-test:
	cd model && python3 -m unittest -q

# The case files are generated and committed; they must equal a fresh run.
cases-check:
	python3 tests/cases/gen_cases.py > /dev/null
	git diff --quiet -- tests/cases || { echo "tests/cases differ from gen_cases.py"; exit 1; }

# Murphi models, outside CI, then the block-ack model with its forwarding removed
model:
	mkdir -p $(BUILD)/model_check
	for name in credit_link blockack; do \
	  rumur $(CURDIR)/formal/$$name.m --threads $(THREADS) --output $(BUILD)/model_check/$$name.c && \
	  cc -O2 -mcx16 -o $(BUILD)/model_check/$$name $(BUILD)/model_check/$$name.c -lpthread && \
	  timeout 300 $(BUILD)/model_check/$$name > $(BUILD)/model_check/$$name.log 2>&1 && \
	  grep -q "No error found" $(BUILD)/model_check/$$name.log || { echo "model $$name failed"; exit 1; }; \
	done
	BUILD=$(BUILD) THREADS=$(THREADS) tests/faults/blockack_model_fails.sh

# CONTINUOUS INTEGRATION
ci: ci-model
	$(MAKE) -j 3 ci-bench ci-lane ci-early

ci-model: model-test cases-check

ci-bench:
	signoff run signoff/ulrx_top.toml -j 6 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top

ci-lane:
	$(MAKE) THREADS=4 lane-place
	DESIGN=ulrx_lane ODB=$(BUILD)/ulrx_lane/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	tests/faults/check_floorplan_fails.sh
	signoff run signoff/ulrx_lane.toml -j 2 --early $(BUILD)/ulrx_lane/3_place.odb

ci-early:
	$(MAKE) THREADS=2 merge-synth top-synth
	signoff run signoff/ulrx_merge.toml -j 2 --early $(BUILD)/ulrx_merge/1_synth.v
	signoff run signoff/ulrx_top.toml -j 2 --early $(BUILD)/ulrx_top/1_synth.v

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off tool at each
# level and the project's own checks. A failed check does not stop the others.
# The target fails unless every level ends SIGNOFF PASS and every own check
# passes, so a level that fails, errors or stays open fails it.
signoff_verdict = tail -n 1 $(BUILD)/signoff/$(1).log | grep -q '^SIGNOFF PASS ' || { echo "signoff $(1): $$(tail -n 1 $(BUILD)/signoff/$(1).log): FAIL"; status=1; }

.PHONY: signoff
signoff: handoff
	@mkdir -p $(BUILD)/signoff; status=0; \
	for level in ulrx_lane ulrx_merge; do \
	  signoff run signoff/$$level.toml -j 8 --out $(BUILD)/signoff/$$level > $(BUILD)/signoff/$$level.log 2>&1; \
	  tail -n 3 $(BUILD)/signoff/$$level.log; \
	  $(call signoff_verdict,$$level); \
	done; \
	$(MAKE) --no-print-directory top-final top-views || { echo "top layout: FAIL"; status=1; }; \
	signoff run signoff/ulrx_top.toml -j 8 --out $(BUILD)/signoff/ulrx_top > $(BUILD)/signoff/ulrx_top.log 2>&1; \
	tail -n 3 $(BUILD)/signoff/ulrx_top.log; \
	$(call signoff_verdict,ulrx_top); \
	for check in flat-timing targets bus-plan scan-shift latency fourstate model check-faults; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; exit $$status

# PROJECT CHECKS
# The targets that the sign-off tool does not measure, on each level's final
# database and parasitics, one corner a session, and the routed top against
# the bus plan.
target_levels = ulrx_lane ulrx_merge ulrx_top

.PHONY: targets bus-plan check-faults

targets:
	@status=0; \
	for level in $(target_levels); do \
	  for corner in SS FF; do \
	    BUILD_ROOT=$(BUILD) DESIGN=$$level CORNER=$$corner timeout 3600 $(OPENROAD) scripts/check_targets.tcl || status=1; \
	  done; \
	done; \
	BUILD_ROOT=$(BUILD) MODE=compare $(OPENROAD) scripts/check_targets.tcl || status=1; \
	python3 scripts/check_ir_share.py --root $(BUILD)/signoff || status=1; \
	exit $$status

bus-plan:
	ODB=$(top_build)/6_final.odb timeout 1800 $(OPENROAD) scripts/check_bus_plan.tcl

check-faults:
	tests/faults/check_targets_fails.sh
	tests/faults/check_bus_plan_fails.sh
	tests/faults/flat_timing_fails.sh
	tests/faults/scan_shift_fails.sh
	tests/faults/check_floorplan_fails.sh

# FLAT TIMING
# The top with the partitions' gate netlists and every level's parasitics,
# one mode and corner a session, two sessions of one thread at a time.
flat_sessions = func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing $(flat_sessions:%=flat-timing-%)

flat-timing:
	@mkdir -p $(BUILD)/flat_timing
	@status=0; $(MAKE) --no-print-directory -j 2 -k $(flat_sessions:%=flat-timing-%) || status=1; \
	for session in $(flat_sessions); do \
	  grep -h '^flat timing' $(BUILD)/flat_timing/$$session.log || { echo "flat timing $$session: no verdict: FAIL"; status=1; }; \
	done; exit $$status

$(flat_sessions:%=flat-timing-%): flat-timing-%:
	BUILD=$(BUILD) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) THREADS=1 \
	  /usr/bin/time -f "time %e s, memory %M kB" timeout 7200 \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat_timing/$*.log 2>&1
