# Unity-PAM build

# ECO 2's names, which the rules of tools/ use too
ECO := 02_map_done
ECO_PATCH := eco/$(ECO)/map_done.patch
ECO_BUILD := build/eco/$(ECO)
ECO_TREE := $(ECO_BUILD)/tree
ECO_LEVEL := build/upam_top_eco2
ECO_SIGNOFF := build/signoff-run/upam_top_eco2
ECO_COPIED := $(sort $(wildcard rtl/*/* tb/*.sv tb/*.svh tb/*.rst tb/sim_models/*.v model/*)) design.json
ECO_RTL = $(filter %.v %.sv,$(addprefix $(ECO_TREE)/,$(RTL_upam_top)))

include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: build/%/synth.inputs

PYTHON ?= /usr/bin/python3
PYTHON_EXE ?= /opt/eda/bin/python3
LANES ?= 4
THREADS ?= 4
LEVELS := upam_part upam_top
STAGES := floorplan scan_swap pdn place_global scan_stitch spares place_detail cts route eco finish
TIME := /usr/bin/time -f "%e s elapsed, %U s user, %M KB peak"
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_upam_part := $(wildcard rtl/common/* rtl/part/*)
RTL_upam_top := $(wildcard rtl/common/* rtl/part/* rtl/top/*)
RTL_SOURCES := $(filter %.v %.sv,$(RTL_upam_top))

include tools/equivalence.mk
FLOW_SHARED := flow/setup.tcl
PART_VIEWS := build/upam_part/upam_part.lef $(foreach corner,slow typ fast,build/upam_part/upam_part_$(corner).lib) \
    build/upam_part/clock_insertion.txt
VIEWS_upam_top := $(PART_VIEWS)

.PHONY: all synth place views gds handoff flow-check signoff lint bench cases layout-checks layout-checks-top signoff-front signoff-early ci FORCE
all: place

# Synthesis
synth: $(LEVELS:%=synth-%)

build/%/synth.inputs: FORCE
	@STAMP_TEXT="$(synth_run) LANES=$(LANES)" scripts/content_stamp $@ tools/synth.tcl constraints/$*.sdc $(RTL_$*)

build/%/synth.v: build/%/synth.inputs
	LEVEL=$* BUILD=build/$* LANES=$(LANES) THREADS=$(THREADS) SDC=constraints/$*.sdc \
	    $(TIME) -o build/$*/synth.time $(synth_run) > build/$*/synth.log 2>&1 \
	    || { tail -n 30 build/$*/synth.log; exit 1; }
	mkdir -p build/$*/units
	UNITS=1 LEVEL=$* BUILD=build/$*/units LANES=$(LANES) THREADS=$(THREADS) SDC=constraints/$*.sdc \
	    $(synth_run) > build/$*/units/synth.log 2>&1 || { tail -n 30 build/$*/units/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py build/$*/units/synth.v > build/$*/synth_units.txt
	grep -h "FLOW-040" build/$*/synth.log
	cat build/$*/synth_units.txt build/$*/synth.time

# Layout stages, each a script of the router run on the previous database.
# A stage is redone when the content of its script, constraints, netlist,
# input database or the partition's views (at the top) changes, as its
# .inputs stamp records.
# Placement times the functional mode with scan_en and test_mode held by case
# analysis, so that the static test inputs are not buffered for the core
# period across the partition. The clock-tree stage and those after it leave
# them free, so that shift paths get their hold repair there.
free_test_inputs = $(if $(filter cts route eco finish,$(1)),1,0)

define stage_rules
$(2)-$(1): build/$(1)/$(3)_$(2).odb

build/$(1)/$(3)_$(2).inputs: $(4) $(VIEWS_$(1)) FORCE
	@STAMP_TEXT="$$(call pnr_run,flow/$(2).tcl,log) LEVEL=$(1) FREE_TEST_INPUTS=$(call free_test_inputs,$(2))" \
	    scripts/content_stamp $$@ flow/$(2).tcl $(FLOW_SHARED) flow/$(1).tcl $(PNR_SETTINGS) constraints/$(1).sdc $(VIEWS_$(1)) $(4)

build/$(1)/$(3)_$(2).odb: build/$(1)/$(3)_$(2).inputs
	LEVEL=$(1) IN_DB=$(5) OUT_DB=$$@ NETLIST=build/$(1)/synth.v SDC=constraints/$(1).sdc \
	    THREADS=$(THREADS) BUILD=build/$(1) FREE_TEST_INPUTS=$(call free_test_inputs,$(2)) \
	    $(TIME) -o build/$(1)/$(3)_$(2).time \
	    $$(call pnr_run,flow/$(2).tcl,build/$(1)/$(3)_$(2).log) > /dev/null \
	    || { tail -n 30 build/$(1)/$(3)_$(2).log; exit 1; }
	test -s $$@
	cat build/$(1)/$(3)_$(2).time
endef

chain = $(eval $(call stage_rules,$(1),$(2),$(3),build/$(1)/$(4).odb,build/$(1)/$(4).odb))

$(foreach level,$(LEVELS), \
    $(eval $(call stage_rules,$(level),floorplan,1,build/$(level)/synth.v,)) \
    $(call chain,$(level),scan_swap,2,1_floorplan) \
    $(call chain,$(level),pdn,3,2_scan_swap) \
    $(call chain,$(level),place_global,4,3_pdn) \
    $(call chain,$(level),scan_stitch,5,4_place_global) \
    $(call chain,$(level),spares,6,5_scan_stitch) \
    $(call chain,$(level),place_detail,7,6_spares) \
    $(call chain,$(level),cts,8,7_place_detail) \
    $(call chain,$(level),route,9,8_cts) \
    $(call chain,$(level),eco,10,9_route) \
    $(call chain,$(level),finish,11,10_eco))

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))

place: $(LEVELS:%=place_detail-%)

# Partition views for the block: the abstract and one timing model a corner,
# each from the routed partition in a session of its own
views: $(PART_VIEWS)

build/upam_part/upam_part.lef: build/upam_part/11_finish.odb flow/views.tcl $(FLOW_SHARED) flow/upam_part.tcl constraints/upam_part.sdc
	VIEW=lef LEVEL=upam_part IN_DB=$< IN_SPEF=build/upam_part/final.spef OUT_VIEW=$@ SDC=constraints/upam_part.sdc \
	    THREADS=$(THREADS) BUILD=build/upam_part \
	    $(call pnr_run,flow/views.tcl,build/upam_part/views_lef.log) > /dev/null \
	    || { tail -n 30 build/upam_part/views_lef.log; exit 1; }
	test -s $@

build/upam_part/upam_part_%.lib: build/upam_part/11_finish.odb flow/views.tcl $(FLOW_SHARED) flow/upam_part.tcl constraints/upam_part.sdc
	VIEW=$* LEVEL=upam_part IN_DB=$< IN_SPEF=build/upam_part/final.spef OUT_VIEW=$@ SDC=constraints/upam_part.sdc \
	    THREADS=$(THREADS) BUILD=build/upam_part \
	    $(call pnr_run,flow/views.tcl,build/upam_part/views_$*.log) > /dev/null \
	    || { tail -n 30 build/upam_part/views_$*.log; exit 1; }
	test -s $@

# The partition's mean clock insertion at its flops, written by its last stage
build/upam_part/clock_insertion.txt: build/upam_part/11_finish.odb
	test -s $@

# GDS of each routed level, the cells' and banks' layouts merged in; the
# block takes the partition's own GDS
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
GDS_LEFS_upam_top := build/upam_part/upam_part.lef
GDS_CELLS_upam_top := build/upam_part/final.gds

gds: $(LEVELS:%=build/%/final.gds)

build/%/final.gds: build/%/11_finish.odb scripts/gds_merge.py $$(GDS_CELLS_$$*)
	$(PYTHON_EXE) scripts/gds_merge.py $* build/$*/final.def $@ --technology $(PLATFORM)/sg13g2.lyt \
	    --lef $(GDS_LEFS) $(GDS_LEFS_$*) --gds $(GDS_CELLS) $(GDS_CELLS_$*) > build/$*/gds.log 2>&1 \
	    || { tail -n 20 build/$*/gds.log; exit 1; }
	tail -n 1 build/$*/gds.log

# RTL lint, both levels
lint:
	verilator --lint-only -Wall -Irtl/common -DUPAM_LANES=$(LANES) --top-module upam_part \
	    tools/lint_cells.v $(filter %.v %.sv,$(RTL_upam_part))
	verilator --lint-only -Wall -Irtl/common -DUPAM_LANES=$(LANES) --top-module upam_top \
	    tools/lint_cells.v $(RTL_SOURCES)
	$(call synth_lint,upam_part,$(filter %.v %.sv,$(RTL_upam_part)))
	$(call synth_lint,upam_top,$(RTL_SOURCES))

# Testbench: one build, then every run that the design's bench lists. The
# simulator's own closing lines begin with "- " and are not the bench's.
BENCH := build/bench
BENCH_CONFIG ?= design.json
BENCH_SOURCES := $(RTL_SOURCES) $(wildcard tb/*.sv tb/sim_models/*.v)
BENCH_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_INCLUDES ?= rtl/common tb

$(BENCH)/build.inputs: FORCE
	@STAMP_TEXT="LANES=$(LANES)" scripts/content_stamp $@ $(BENCH_SOURCES) \
	    $(wildcard $(BENCH_INCLUDES:%=%/*.vh) $(BENCH_INCLUDES:%=%/*.svh))

$(BENCH)/obj/Vupam_tb: $(BENCH)/build.inputs
	verilator --binary --timing -Wno-fatal -j $(THREADS) $(BENCH_INCLUDES:%=-I%) -DFUNCTIONAL -DUPAM_LANES=$(LANES) \
	    --output-split 20000 --output-split-cfuncs 2000 --top-module upam_tb -Mdir $(BENCH)/obj \
	    $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH)/build.log; exit 1; }

bench: $(BENCH)/obj/Vupam_tb
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(BENCH_CONFIG) > $(BENCH)/runs.txt
	test -s $(BENCH)/runs.txt
	failed=0; \
	while read -r run; do \
	    log=$(BENCH)/$$(tr -c 'A-Za-z0-9=\n' '_' <<< "$${run#+}").log; \
	    status=0; \
	    $(BENCH)/obj/Vupam_tb $$run > $$log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "pass $$run"; \
	    else \
	        echo "FAIL $$run ($$log)"; \
	        failed=1; \
	    fi; \
	done < $(BENCH)/runs.txt; \
	exit $$failed

# Test inputs from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Sign-off, partition first
# Sign-off of both routed levels, partition first, then the project's own
# checks on the final layouts. Each step runs even when one before it fails,
# and the target fails if any did.
SIGNOFF_JOBS ?= 8

signoff: gds views eco eco-tree eco-synth
	mkdir -p build/signoff-run
	status=0; \
	signoff run signoff/upam_part.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-run/upam_part || status=1; \
	signoff run signoff/upam_part_outer_tap.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff-run/upam_part_outer_tap \
	    2>&1 | tee build/signoff-run/upam_part_outer_tap.log || status=1; \
	grep -q "^PASS  ir" build/signoff-run/upam_part_outer_tap.log || status=1; \
	signoff run signoff/upam_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-run/upam_top || status=1; \
	signoff run signoff/upam_top_eco2.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF) || status=1; \
	for check in flow-check gds-check clock-skew flat-timing utilization-final layout-checks-fail drop-maps drop-maps-fail \
	        spares-final scan-nets pictures eco-flow-check eco-layout-checks eco-spares eco-drop-maps eco-picture; do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) netlist-checks netlist-checks-cases netlist-checks-eco SIM_STAGE=final || status=1; \
	$(MAKE) equivalence equivalence-fault formal equivalence-eco equivalence-eco-masked equivalence-eco-fault eco-formal \
	    || status=1; \
	exit $$status

# Release runs of both levels, in which nothing may be open and every figure
# is compared with the record that make signoff wrote to runs/signoff.csv
.PHONY: release
release: gds views eco eco-tree eco-synth
	status=0; \
	signoff run signoff/upam_part.toml -j $(SIGNOFF_JOBS) --release --out build/release-run/upam_part || status=1; \
	signoff run signoff/upam_top.toml -j $(SIGNOFF_JOBS) --release --out build/release-run/upam_top || status=1; \
	signoff run signoff/upam_top_eco2.toml -j $(SIGNOFF_JOBS) --release --out build/release-run/upam_top_eco2 || status=1; \
	exit $$status

# Floorplan and scan targets, utilization by region and pictures of each
# placed level
PLACED_DEF = build/$(1)/7_place_detail.def

layout-checks: place
	for level in $(LEVELS); do \
	    export LEVEL=$$level BUILD=build/$$level DEF=build/$$level/7_place_detail.def QT_QPA_PLATFORM=offscreen; \
	    openroad -exit -no_init -no_splash scripts/utilization.tcl > build/$$level/utilization.log 2>&1 \
	        || { tail -n 20 build/$$level/utilization.log; exit 1; }; \
	    cat build/$$level/utilization.tsv; \
	    IMAGE=build/$$level/7_place_detail.png openroad -exit -no_init -no_splash scripts/layout_picture.tcl \
	        > build/$$level/picture.log 2>&1 || { tail -n 20 build/$$level/picture.log; exit 1; }; \
	done
	export LEVEL=upam_part BUILD=build/upam_part DEF=build/upam_part/7_place_detail.def; \
	openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > build/upam_part/floorplan_check.log 2>&1 \
	    || { tail -n 40 build/upam_part/floorplan_check.log; exit 1; }; \
	grep "^spares" build/upam_part/floorplan_check.log; \
	tail -n 1 build/upam_part/floorplan_check.log
	$(MAKE) spares-fail

# The floorplan check must refuse the placed partition with one spare cluster
# taken out
.PHONY: spares-fail
spares-fail: place_detail-upam_part
	mkdir -p $(LAY)/fail
	$(PYTHON) tests/cases/spares/drop_cluster.py build/upam_part/7_place_detail.def $(LAY)/fail/one_cluster_less.def
	! LEVEL=upam_part BUILD=$(LAY)/fail DEF=$(LAY)/fail/one_cluster_less.def \
	    openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > $(LAY)/fail/spares.log 2>&1
	grep "^FAIL  spare_clusters" $(LAY)/fail/spares.log

layout-checks-top: place
	export LEVEL=upam_top BUILD=build/upam_top DEF=build/upam_top/7_place_detail.def; \
	openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > build/upam_top/floorplan_check.log 2>&1 \
	    || { grep "^FAIL" build/upam_top/floorplan_check.log; tail -n 5 build/upam_top/floorplan_check.log; exit 1; }; \
	grep "^spares" build/upam_top/floorplan_check.log; \
	tail -n 1 build/upam_top/floorplan_check.log

# The spare clusters of both routed levels
.PHONY: spares-final
spares-final: finish-upam_part finish-upam_top build/upam_part/upam_part.lef
	mkdir -p $(LAY)/spares/upam_part $(LAY)/spares/upam_top
	cp build/upam_part/upam_part.lef $(LAY)/spares/upam_part/
	failed=0; \
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD=$(LAY)/spares/$$level DEF=build/$$level/final.def \
	        openroad -exit -no_init -no_splash scripts/spare_check.tcl > $(LAY)/spares/$$level.log 2>&1 || failed=1; \
	    grep "^FAIL\|^spares" $(LAY)/spares/$$level.log || true; \
	    tail -n 1 $(LAY)/spares/$$level.log; \
	done; \
	exit $$failed

# Pictures of both routed levels, and of their spare clusters
.PHONY: pictures
pictures: finish-upam_part finish-upam_top build/upam_part/upam_part.lef
	for level in $(LEVELS); do \
	    width=$$([ $$level = upam_part ] && echo 480 || echo 1600); \
	    LEVEL=$$level BUILD=build/$$level DEF=build/$$level/final.def IMAGE=doc/images/$${level}_routed.png WIDTH=$$width \
	        QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl \
	        > build/$$level/picture_routed.log 2>&1 || { tail -n 20 build/$$level/picture_routed.log; exit 1; }; \
	done
	$(PYTHON) scripts/spare_picture.py build/upam_part/final.def --width 800 -o doc/images/upam_part_spares.png \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
	$(PYTHON) scripts/spare_picture.py build/upam_top/final.def -o doc/images/upam_top_spares.png \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    build/upam_part/upam_part.lef

# Wire of the partitions' scan nets in the routed block, from each scan port
# through its buffers to the partition's pin, against the plan's 3 mm
SCAN_NETS_MAX := 3000

.PHONY: scan-nets
scan-nets: finish-upam_top
	mkdir -p $(LAY)
	$(PYTHON) scripts/scan_nets.py build/upam_top/final.def --max-total $(SCAN_NETS_MAX) --tsv $(LAY)/scan_nets.tsv
	$(PYTHON) scripts/scan_nets.py tests/cases/scan_nets/straight.def --max-total $(SCAN_NETS_MAX) > /dev/null
	! $(PYTHON) scripts/scan_nets.py tests/cases/scan_nets/straight.def --max-total 700 > /dev/null
	! $(PYTHON) scripts/scan_nets.py tests/cases/scan_nets/ends_on_flop.def --max-total $(SCAN_NETS_MAX) > /dev/null
	! $(PYTHON) scripts/scan_nets.py tests/cases/scan_nets/bad_routing.def --max-total $(SCAN_NETS_MAX) > /dev/null

# Sign-off of sources, bench and mutants, and of constraints on each placed
# level
SIGNOFF_CI := build/signoff-ci

signoff-front:
	signoff run signoff/upam_part.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/upam_part
	signoff run signoff/upam_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/upam_top

signoff-early: place
	signoff run signoff/upam_part.toml --early $(call PLACED_DEF,upam_part) --out $(SIGNOFF_CI)/upam_part.early
	signoff run signoff/upam_top.toml --early $(call PLACED_DEF,upam_top) --out $(SIGNOFF_CI)/upam_top.early

# Router violations and slack of each routed level, against signoff/pending
ROUTED_LEVELS := upam_part upam_top

flow-check: $(ROUTED_LEVELS:%=build/%/final.gds)
	status=0; \
	for level in $(ROUTED_LEVELS); do \
	    $(PYTHON) scripts/flow_check.py $$level build/$$level/11_finish.rpt build/$$level/10_eco_drc.rpt \
	        signoff/pending || status=1; \
	done; \
	! $(PYTHON) scripts/flow_check.py upam_part tests/cases/flow_check/negative_setup.rpt \
	    tests/cases/flow_check/one_violation_drc.rpt signoff/pending > /dev/null || status=1; \
	exit $$status

# Layout checks of the project's own: no TopMetal2 in either GDS, clock
# skew in the partition and across the block, flat timing of the block.
# The flow's extraction gives one set of wires for every corner. Flat
# timing reads sign-off's wires of each level and corner instead, so that
# it times the same wires as the level runs.
LAY := build/lay
LAYOUT_FILES ?= PART_NETLIST=build/upam_part/final.v PART_SPEF=build/upam_part/final.spef \
    TOP_NETLIST=build/upam_top/final.v TOP_SPEF=build/upam_top/final.spef
FLAT_FILES ?= PART_NETLIST=build/upam_part/final.v PART_SPEF=build/signoff-run/upam_part/parasitics/CORNER.spef \
    TOP_NETLIST=build/upam_top/final.v TOP_SPEF=build/signoff-run/upam_top/parasitics/CORNER.spef
STA := sta -no_init -no_splash -exit

.PHONY: gds-check clock-skew flat-timing layout-checks-fail drop-maps drop-maps-fail

gds-check: gds
	failed=0; \
	for level in $(LEVELS); do \
	    $(PYTHON_EXE) scripts/gds_no_topmetal2.py build/$$level/final.gds || failed=1; \
	done; \
	exit $$failed

clock-skew: finish-upam_part finish-upam_top
	mkdir -p $(LAY)
	failed=0; \
	for level in $(LEVELS); do \
	    for corner in slow fast; do \
	        log=$(LAY)/skew_$${level}_$$corner.log; \
	        LEVEL=$$level CORNER=$$corner OUT=$(LAY)/skew_$${level}_$$corner.txt $(LAYOUT_FILES) \
	            $(STA) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	        grep -E "^(clk|reg_clk) " $$log || true; \
	        tail -n 1 $$log; \
	        tail -n 1 $$log | grep -q "^PASS" || failed=1; \
	    done; \
	done; \
	exit $$failed

flat-timing: finish-upam_part finish-upam_top
	mkdir -p $(LAY)
	failed=0; \
	for mode in func shift bist; do \
	    for corner in slow fast; do \
	        log=$(LAY)/flat_$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner OUT=$(LAY)/flat_$${mode}_$$corner.rpt $(FLAT_FILES) \
	            $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        tail -n 1 $$log; \
	        tail -n 1 $$log | grep -q "^PASS" || failed=1; \
	    done; \
	done; \
	exit $$failed

# Utilization of each routed level and region, clock trees and repair
# buffers included, against the floorplan's limit of 70%
UTILIZATION_MAX := 70.0

.PHONY: utilization-final
utilization-final: finish-upam_part finish-upam_top build/upam_part/upam_part.lef
	mkdir -p $(LAY)/final/upam_part
	cp build/upam_part/upam_part.lef $(LAY)/final/upam_part/
	for level in $(LEVELS); do \
	    mkdir -p $(LAY)/final/$$level; \
	    LEVEL=$$level BUILD=$(LAY)/final/$$level DEF=build/$$level/final.def \
	        openroad -exit -no_init -no_splash scripts/utilization.tcl > $(LAY)/final/$$level/utilization.log 2>&1 \
	        || { tail -n 20 $(LAY)/final/$$level/utilization.log; exit 1; }; \
	    cat $(LAY)/final/$$level/utilization.tsv; \
	done
	cat $(LEVELS:%=$(LAY)/final/%/utilization.tsv) | awk '!/^#/ { regions++; if ($$5 > $(UTILIZATION_MAX)) { print "FAIL utilization " $$1 " " $$5 "%"; failed = 1 } } \
	    END { if (regions != 3) { print "FAIL utilization: " regions " regions read, 3 expected"; exit 1 } \
	    if (failed) exit 1; print "PASS utilization of every routed region at most $(UTILIZATION_MAX)%" }'

# Each check must fail on its bad input: a GDS with a TopMetal2 shape and a
# cut-off copy of it, a skew target that the partition cannot meet,
# constraints that leave the register port clock out, constraints whose
# port budgets count from a register inside a partition, constraints
# that make scan inputs late, and constraints that hold scan_en in shift
layout-checks-fail: finish-upam_part finish-upam_top
	mkdir -p $(LAY)/fail
	$(PYTHON_EXE) tests/cases/layout_checks/topmetal2_gds.py $(LAY)/fail/topmetal2.gds
	! $(PYTHON_EXE) scripts/gds_no_topmetal2.py $(LAY)/fail/topmetal2.gds
	head -c 300 $(LAY)/fail/topmetal2.gds > $(LAY)/fail/cut.gds
	! $(PYTHON_EXE) scripts/gds_no_topmetal2.py $(LAY)/fail/cut.gds
	! LEVEL=upam_part CORNER=slow PART_TARGET=0.05 OUT=$(LAY)/fail/skew.txt $(LAYOUT_FILES) \
	    $(STA) scripts/clock_skew.tcl > $(LAY)/fail/skew.log 2>&1
	tail -n 1 $(LAY)/fail/skew.log
	! MODE=func CORNER=slow SDC=tests/cases/layout_checks/flat_without_reg_clk.sdc OUT=$(LAY)/fail/flat.rpt \
	    $(FLAT_FILES) $(STA) scripts/flat_timing.tcl > $(LAY)/fail/flat.log 2>&1
	tail -n 1 $(LAY)/fail/flat.log
	grep -q "unclocked\|unconstrained" $(LAY)/fail/flat.log
	! MODE=func CORNER=slow SDC=tests/cases/layout_checks/flat_partition_reference.sdc OUT=$(LAY)/fail/flat_reference.rpt \
	    $(FLAT_FILES) $(STA) scripts/flat_timing.tcl > $(LAY)/fail/flat_reference.log 2>&1
	tail -n 1 $(LAY)/fail/flat_reference.log
	grep -q "inside a partition" $(LAY)/fail/flat_reference.log
	! MODE=func CORNER=slow SDC=tests/cases/layout_checks/flat_scan_ports_late.sdc OUT=$(LAY)/fail/flat_scan.rpt \
	    $(FLAT_FILES) $(STA) scripts/flat_timing.tcl > $(LAY)/fail/flat_scan.log 2>&1
	tail -n 1 $(LAY)/fail/flat_scan.log
	grep -q "scan ports among the ten worst" $(LAY)/fail/flat_scan.log
	! MODE=shift CORNER=fast SDC=tests/cases/layout_checks/flat_shift_scan_en_held.sdc OUT=$(LAY)/fail/flat_scan_en.rpt \
	    $(FLAT_FILES) $(STA) scripts/flat_timing.tcl > $(LAY)/fail/flat_scan_en.log 2>&1
	tail -n 1 $(LAY)/fail/flat_scan_en.log
	grep -q "no hold path from scan_en is timed" $(LAY)/fail/flat_scan_en.log

# Pictures of the static IR drop of each level from its last sign-off run
drop-maps:
	mkdir -p build/ir
	for level in $(LEVELS); do \
	    for net in vdd vss; do \
	        $(PYTHON) scripts/drop_map.py build/signoff-run/$$level/ir/$${net^^}.voltage.csv --net $$net --supply 1.2 \
	            --def build/signoff-run/$$level/layout/final.def -o doc/images/ir_$${level}_$$net.png \
	            | tee build/ir/$${level}_$$net.txt; \
	    done; \
	done

# The drop maps must refuse a voltage file that is cut short or has a broken line
drop-maps-fail:
	mkdir -p build/ir
	for case in tests/cases/drop_map/*.voltage.csv; do \
	    if $(PYTHON) scripts/drop_map.py $$case --net vdd -o build/ir/bad_case.png; then \
	        echo "FAIL: drop map accepted $$case"; \
	        exit 1; \
	    fi; \
	done
	echo "PASS: drop map refused every bad case"

# Bounded proof of the saturation flags against their specification from a
# reset (12 steps), on the register file; a copy in which the clear wins over
# a setting update in the same cycle must fail it. The bench cannot time a
# write into the cycle of an update from the ports.
FORMAL := build/formal
FORMAL_FILES := formal/saturation_flags/flag_rules.sv formal/saturation_flags/flag_rules.sby \
    tb/sim_models/sg13g2_slgcp_1.v rtl/common/upam_clock_gate.v rtl/top/upam_reg_file.v

.PHONY: formal
formal:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)/rules $(FORMAL)/clear_wins
	cp $(FORMAL_FILES) $(FORMAL)/rules/
	cp $(FORMAL_FILES) $(FORMAL)/clear_wins/
	sed -i 's/saturated <= (saturated & ~saturated_clear) | map_saturated;/saturated <= (saturated | map_saturated) \& ~saturated_clear;/' \
	    $(FORMAL)/clear_wins/upam_reg_file.v
	! cmp -s $(FORMAL)/rules/upam_reg_file.v $(FORMAL)/clear_wins/upam_reg_file.v
	cd $(FORMAL)/rules && sby -f flag_rules.sby > sby.log 2>&1 || { tail -n 5 sby.log; exit 1; }
	tail -n 1 $(FORMAL)/rules/sby.log
	grep -q "DONE (PASS, rc=0)" $(FORMAL)/rules/sby.log
	cd $(FORMAL)/clear_wins && ! sby -f flag_rules.sby > sby.log 2>&1
	tail -n 1 $(FORMAL)/clear_wins/sby.log
	grep -q "DONE (FAIL, rc=2)" $(FORMAL)/clear_wins/sby.log

# Continuous integration: both levels to GDS
ci: lint bench formal signoff-front flow-check place layout-checks layout-checks-top signoff-early \
    netlist-checks netlist-checks-cases equivalence equivalence-fault scan-nets eco-ci

# ECO 2 in continuous integration: the patched bench under sign-off, and the
# ECO stage through detailed routing and the splice, held to the router's
# violations on the changed nets, with both proofs of equivalence on its
# netlist and the map_done proof
.PHONY: eco-ci
eco-ci: $(ECO_TREE)/applied $(ECO_LEVEL)/4_finish.odb $(ECO_LEVEL)/synth.v
	signoff run signoff/upam_top_eco2.toml --only lock,design,bench --out $(SIGNOFF_CI)/upam_top_eco2
	$(PYTHON) scripts/flow_check.py upam_top $(ECO_LEVEL)/4_finish.rpt $(ECO_LEVEL)/3_spliced_drc.rpt signoff/pending
	$(MAKE) equivalence-eco equivalence-eco-masked equivalence-eco-fault eco-formal

# ECO 2: STATUS bit 15 (map_done) as a metal-only change on the routed block
# of release 2.0. The patch applies to a copy of the tree, which is
# synthesized for the proofs and sign-off. On the layout, spare cells of
# one cluster are connected and nothing else changes: the pin moves of
# eco/02_map_done/metal_patch.tcl, the changed nets routed alone with every
# other net held, the splice, extraction and GDS. The partitions are 2.0's.
.PHONY: eco eco-tree eco-synth eco-route eco-bench
eco: $(ECO_LEVEL)/final.gds
eco-tree: $(ECO_TREE)/applied
eco-synth: $(ECO_LEVEL)/synth.v
eco-route: $(ECO_LEVEL)/3_eco.odb

$(ECO_BUILD)/tree.inputs: FORCE
	@mkdir -p $(@D)
	@scripts/content_stamp $@ $(ECO_PATCH) scripts/eco_design.py $(ECO_COPIED)

$(ECO_TREE)/applied: $(ECO_BUILD)/tree.inputs
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_COPIED) $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) -o $(ECO_BUILD)/design.json
	touch $@

# The patched RTL, synthesized as release 2.0 was, for the proofs of
# equivalence and sign-off's
$(ECO_LEVEL)/synth.inputs: $(ECO_TREE)/applied FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(synth_run_copy) LANES=$(LANES)" scripts/content_stamp $@ tools/synth.tcl constraints/upam_top.sdc \
	    $(ECO_RTL)

$(ECO_LEVEL)/synth.v: $(ECO_LEVEL)/synth.inputs $(ECO_TREE)/applied
	mkdir -p $(@D)
	cd $(ECO_TREE) && LEVEL=upam_top BUILD=$(CURDIR)/$(ECO_LEVEL) LANES=$(LANES) THREADS=$(THREADS) \
	    SDC=$(CURDIR)/constraints/upam_top.sdc $(TIME) -o $(CURDIR)/$(ECO_LEVEL)/synth.time $(synth_run_copy) \
	    > $(CURDIR)/$(ECO_LEVEL)/synth.log 2>&1 || { tail -n 30 $(CURDIR)/$(ECO_LEVEL)/synth.log; exit 1; }
	cat $(ECO_LEVEL)/synth.time

ECO_LEFS := $(GDS_LEFS) $(GDS_LEFS_upam_top)
ECO_START := build/upam_top/11_finish.odb

# Pin moves on the routed 2.0 database
$(ECO_LEVEL)/1_edit.inputs: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(call pnr_run,flow/eco_metal.tcl,log) LEVEL=upam_top" scripts/content_stamp $@ \
	    flow/eco_metal.tcl $(FLOW_SHARED) flow/upam_top.tcl $(PNR_SETTINGS) constraints/upam_top.sdc \
	    eco/$(ECO)/metal_patch.tcl $(ECO_START) $(VIEWS_upam_top)

$(ECO_LEVEL)/1_edit.odb: $(ECO_LEVEL)/1_edit.inputs
	LEVEL=upam_top IN_DB=$(ECO_START) OUT_DB=$@ ECO_PATCH=eco/$(ECO)/metal_patch.tcl \
	    SDC=constraints/upam_top.sdc THREADS=$(THREADS) BUILD=$(ECO_LEVEL) \
	    $(TIME) -o $(ECO_LEVEL)/1_edit.time $(call pnr_run,flow/eco_metal.tcl,$(ECO_LEVEL)/1_edit.log) > /dev/null \
	    || { tail -n 30 $(ECO_LEVEL)/1_edit.log; exit 1; }
	test -s $@
	grep "^eco: " $(ECO_LEVEL)/1_edit.log

# Every other net held as special shapes, for the routing session
$(ECO_LEVEL)/2_held.inputs: $(ECO_LEVEL)/1_edit.odb FORCE
	@scripts/content_stamp $@ scripts/eco_hold_nets.py $(ECO_LEVEL)/1_edit.def $(ECO_LEVEL)/eco_nets.txt $(ECO_LEFS)

$(ECO_LEVEL)/2_held.def: $(ECO_LEVEL)/2_held.inputs
	openroad -python -exit -no_splash scripts/eco_hold_nets.py --lef $(ECO_LEFS) --def $(ECO_LEVEL)/1_edit.def \
	    --changed $(ECO_LEVEL)/eco_nets.txt --out $@ > $(ECO_LEVEL)/2_held.log 2>&1 \
	    || { tail -n 20 $(ECO_LEVEL)/2_held.log; exit 1; }
	grep "^eco_hold_nets: " $(ECO_LEVEL)/2_held.log

# The changed nets routed alone
$(ECO_LEVEL)/2_routed.inputs: $(ECO_LEVEL)/2_held.def FORCE
	@STAMP_TEXT="$(call pnr_run,flow/eco_metal_route.tcl,log) LEVEL=upam_top" scripts/content_stamp $@ \
	    flow/eco_metal_route.tcl $(FLOW_SHARED) flow/upam_top.tcl $(PNR_SETTINGS) $(ECO_LEVEL)/2_held.def \
	    $(ECO_LEVEL)/eco_nets.txt

$(ECO_LEVEL)/2_routed.def: $(ECO_LEVEL)/2_routed.inputs
	LEVEL=upam_top BUILD=$(ECO_LEVEL) THREADS=$(THREADS) IN_DEF=$(ECO_LEVEL)/2_held.def ECO_NETS=$(ECO_LEVEL)/eco_nets.txt \
	    OUT_DEF=$@ OUT_DRC=$(ECO_LEVEL)/2_routed_drc.rpt \
	    $(TIME) -o $(ECO_LEVEL)/2_routed.time $(call pnr_run,flow/eco_metal_route.tcl,$(ECO_LEVEL)/2_routed.log) > /dev/null \
	    || { tail -n 30 $(ECO_LEVEL)/2_routed.log; exit 1; }
	test -s $@
	grep "^eco route: " $(ECO_LEVEL)/2_routed.log

# Their wires into the edited DEF, then the ECO's database from it
$(ECO_LEVEL)/3_spliced.inputs: $(ECO_LEVEL)/2_routed.def FORCE
	@scripts/content_stamp $@ scripts/def_splice.py $(ECO_LEVEL)/1_edit.def $(ECO_LEVEL)/2_routed.def \
	    $(ECO_LEVEL)/2_routed_drc.rpt $(ECO_LEVEL)/eco_nets.txt

$(ECO_LEVEL)/3_spliced.def: $(ECO_LEVEL)/3_spliced.inputs
	$(PYTHON) scripts/def_splice.py $(ECO_LEVEL)/1_edit.def $(ECO_LEVEL)/2_routed.def --changed $(ECO_LEVEL)/eco_nets.txt \
	    --drc $(ECO_LEVEL)/2_routed_drc.rpt --changed-drc $(ECO_LEVEL)/3_spliced_drc.rpt -o $@

$(ECO_LEVEL)/3_eco.inputs: $(ECO_LEVEL)/3_spliced.def FORCE
	@STAMP_TEXT="$(call pnr_run,flow/eco_metal_load.tcl,log) LEVEL=upam_top" scripts/content_stamp $@ \
	    flow/eco_metal_load.tcl $(FLOW_SHARED) flow/upam_top.tcl $(ECO_LEVEL)/3_spliced.def

$(ECO_LEVEL)/3_eco.odb: $(ECO_LEVEL)/3_eco.inputs
	LEVEL=upam_top BUILD=$(ECO_LEVEL) THREADS=$(THREADS) IN_DEF=$(ECO_LEVEL)/3_spliced.def OUT_DB=$@ \
	    $(call pnr_run,flow/eco_metal_load.tcl,$(ECO_LEVEL)/3_eco.log) > /dev/null \
	    || { tail -n 30 $(ECO_LEVEL)/3_eco.log; exit 1; }
	test -s $@
	grep "^eco load: " $(ECO_LEVEL)/3_eco.log

# Extraction, timing and the final views, as release 2.0's finish step
$(ECO_LEVEL)/4_finish.inputs: $(ECO_LEVEL)/3_eco.odb FORCE
	@STAMP_TEXT="$(call pnr_run,flow/finish.tcl,log) LEVEL=upam_top" scripts/content_stamp $@ \
	    flow/finish.tcl $(FLOW_SHARED) flow/upam_top.tcl $(PNR_SETTINGS) constraints/upam_top.sdc $(ECO_LEVEL)/3_eco.odb \
	    $(VIEWS_upam_top)

$(ECO_LEVEL)/4_finish.odb: $(ECO_LEVEL)/4_finish.inputs
	LEVEL=upam_top IN_DB=$(ECO_LEVEL)/3_eco.odb OUT_DB=$@ SDC=constraints/upam_top.sdc THREADS=$(THREADS) BUILD=$(ECO_LEVEL) \
	    $(TIME) -o $(ECO_LEVEL)/4_finish.time $(call pnr_run,flow/finish.tcl,$(ECO_LEVEL)/4_finish.log) > /dev/null \
	    || { tail -n 30 $(ECO_LEVEL)/4_finish.log; exit 1; }
	test -s $@
	head -n 2 $(ECO_LEVEL)/4_finish.rpt

$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/4_finish.odb scripts/gds_merge.py $(GDS_CELLS) $(GDS_CELLS_upam_top)
	$(PYTHON_EXE) scripts/gds_merge.py upam_top $(ECO_LEVEL)/final.def $@ --technology $(PLATFORM)/sg13g2.lyt \
	    --lef $(GDS_LEFS) $(GDS_LEFS_upam_top) --gds $(GDS_CELLS) $(GDS_CELLS_upam_top) > $(ECO_LEVEL)/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LEVEL)/gds.log; exit 1; }
	tail -n 1 $(ECO_LEVEL)/gds.log

# The patched bench, every run of it, in the project's own build
eco-bench: $(ECO_TREE)/applied
	$(MAKE) bench BENCH=$(ECO_BUILD)/bench BENCH_CONFIG=$(ECO_TREE)/design.json \
	    RTL_SOURCES="$(ECO_RTL)" BENCH_SOURCES="$(ECO_RTL) $(wildcard $(ECO_TREE)/tb/*.sv) $(ECO_TREE)/tb/sim_models/*.v" \
	    BENCH_INCLUDES="$(ECO_TREE)/rtl/common $(ECO_TREE) $(ECO_TREE)/tb"

# Own checks of the ECO's layout, as those of release 2.0: router
# violations on the changed nets and slack, no TopMetal2, skew, flat timing
# with the 2.0 partition on sign-off's wires, utilization, drop maps, the
# spares with the used ones listed, scan shift and the reset check on the
# final netlist, and both proofs of equivalence
ECO_LAY := build/lay/eco2
ECO_LAYOUT_FILES := PART_NETLIST=build/upam_part/final.v PART_SPEF=build/upam_part/final.spef \
    TOP_NETLIST=$(ECO_LEVEL)/final.v TOP_SPEF=$(ECO_LEVEL)/final.spef
ECO_FLAT_FILES := PART_NETLIST=build/upam_part/final.v PART_SPEF=build/signoff-run/upam_part/parasitics/CORNER.spef \
    TOP_NETLIST=$(ECO_LEVEL)/final.v TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef

# End points of the ECO's new paths, whose slack flat timing reports
ECO_REPORT_PINS := spare_13_sdfrbpq_1_0/D spare_13_sdfrbpq_1_0/SCD u_reg_port.read_data[15]$$_DFFE_PP_/D \
    u_reducer.west_outer_edge[85]$$_DFF_P_/SCD

.PHONY: eco-checks eco-flow-check eco-layout-checks eco-drop-maps eco-spares eco-picture eco-formal
eco-checks: eco-flow-check eco-layout-checks eco-spares eco-drop-maps netlist-checks-eco \
    equivalence-eco equivalence-eco-masked equivalence-eco-fault eco-formal

eco-flow-check: $(ECO_LEVEL)/final.gds
	$(PYTHON) scripts/flow_check.py upam_top $(ECO_LEVEL)/4_finish.rpt $(ECO_LEVEL)/3_spliced_drc.rpt signoff/pending

eco-layout-checks: $(ECO_LEVEL)/final.gds finish-upam_part build/upam_part/upam_part.lef
	mkdir -p $(ECO_LAY)/final/upam_part $(ECO_LAY)/final/upam_top
	failed=0; \
	$(PYTHON_EXE) scripts/gds_no_topmetal2.py $(ECO_LEVEL)/final.gds || failed=1; \
	for corner in slow fast; do \
	    log=$(ECO_LAY)/skew_upam_top_$$corner.log; \
	    LEVEL=upam_top CORNER=$$corner OUT=$(ECO_LAY)/skew_upam_top_$$corner.txt $(ECO_LAYOUT_FILES) \
	        $(STA) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(clk|reg_clk) " $$log || true; \
	    tail -n 1 $$log; \
	    tail -n 1 $$log | grep -q "^PASS" || failed=1; \
	done; \
	for mode in func shift bist; do \
	    for corner in slow fast; do \
	        log=$(ECO_LAY)/flat_$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner OUT=$(ECO_LAY)/flat_$${mode}_$$corner.rpt $(ECO_FLAT_FILES) \
	            REPORT_PINS='$(ECO_REPORT_PINS)' \
	            $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        tail -n 1 $$log; \
	        tail -n 1 $$log | grep -q "^PASS" || failed=1; \
	    done; \
	done; \
	if MODE=func CORNER=slow OUT=$(ECO_LAY)/flat_unknown_pin.rpt $(ECO_FLAT_FILES) REPORT_PINS='spare_99_sdfrbpq_1_0/D' \
	        $(STA) scripts/flat_timing.tcl > $(ECO_LAY)/flat_unknown_pin.log 2>&1; then \
	    echo "FAIL flat timing passed an end point that the design lacks"; failed=1; \
	else \
	    tail -n 1 $(ECO_LAY)/flat_unknown_pin.log; \
	fi; \
	cp build/upam_part/upam_part.lef $(ECO_LAY)/final/upam_part/; \
	LEVEL=upam_top BUILD=$(ECO_LAY)/final/upam_top DEF=$(ECO_LEVEL)/final.def \
	    openroad -exit -no_init -no_splash scripts/utilization.tcl > $(ECO_LAY)/final/upam_top/utilization.log 2>&1 || failed=1; \
	cat $(ECO_LAY)/final/upam_top/utilization.tsv; \
	awk '!/^#/ { regions++; if ($$5 > $(UTILIZATION_MAX)) { print "FAIL utilization " $$1 " " $$5 "%"; failed = 1 } } \
	    END { if (regions != 2) { print "FAIL utilization: " regions " regions read, 2 expected"; exit 1 } \
	    if (failed) exit 1; print "PASS utilization of the ECO block and its top region at most $(UTILIZATION_MAX)%" }' \
	    $(ECO_LAY)/final/upam_top/utilization.tsv || failed=1; \
	exit $$failed

# The spares of the ECO block: the five used ones listed by cluster, the
# kinds left, coverage by complete clusters beside the placed grid's; the
# check must refuse the ECO block with one cluster removed, and the ECO
# block read without the list of used spares
eco-spares: $(ECO_LEVEL)/final.gds build/upam_part/upam_part.lef
	mkdir -p $(ECO_LAY)/spares/upam_top $(ECO_LAY)/spares/upam_part $(ECO_LAY)/spares/fail
	cp build/upam_part/upam_part.lef $(ECO_LAY)/spares/upam_part/
	SPARE_PATCH=eco/$(ECO)/metal_patch.tcl LEVEL=upam_top BUILD=$(ECO_LAY)/spares/upam_top DEF=$(ECO_LEVEL)/final.def \
	    openroad -exit -no_init -no_splash scripts/spare_check.tcl > $(ECO_LAY)/spares/upam_top.log 2>&1 \
	    || { grep "^FAIL" $(ECO_LAY)/spares/upam_top.log; tail -n 3 $(ECO_LAY)/spares/upam_top.log; exit 1; }
	grep "^spares" $(ECO_LAY)/spares/upam_top.log
	tail -n 1 $(ECO_LAY)/spares/upam_top.log
	$(PYTHON) tests/cases/spares/drop_cluster.py $(ECO_LEVEL)/final.def $(ECO_LAY)/spares/fail/one_cluster_less.def --cluster spare_20_
	! SPARE_PATCH=eco/$(ECO)/metal_patch.tcl LEVEL=upam_top BUILD=$(ECO_LAY)/spares/upam_top \
	    DEF=$(ECO_LAY)/spares/fail/one_cluster_less.def \
	    openroad -exit -no_init -no_splash scripts/spare_check.tcl > $(ECO_LAY)/spares/fail/one_cluster_less.log 2>&1
	grep "^FAIL  spare_clusters" $(ECO_LAY)/spares/fail/one_cluster_less.log
	! LEVEL=upam_top BUILD=$(ECO_LAY)/spares/upam_top DEF=$(ECO_LEVEL)/final.def \
	    openroad -exit -no_init -no_splash scripts/spare_check.tcl > $(ECO_LAY)/spares/fail/unlisted.log 2>&1
	grep "^FAIL  spare_clusters" $(ECO_LAY)/spares/fail/unlisted.log

eco-drop-maps:
	mkdir -p build/ir
	for net in vdd vss; do \
	    $(PYTHON) scripts/drop_map.py $(ECO_SIGNOFF)/ir/$${net^^}.voltage.csv --net $$net --supply 1.2 \
	        --def $(ECO_SIGNOFF)/layout/final.def -o doc/images/ir_upam_top_eco2_$$net.png \
	        | tee build/ir/upam_top_eco2_$$net.txt; \
	done

# Bounded proof of map_done against its specification from a reset, on the
# patched register file; a copy in which the clear wins over the setting in
# the same cycle must fail it. The bench cannot time a write into the cycle
# of the setting from the ports.
ECO_FORMAL := $(ECO_BUILD)/formal
ECO_FORMAL_FILES = eco/$(ECO)/formal/map_done_rules.sv eco/$(ECO)/formal/map_done_rules.sby \
    $(ECO_TREE)/tb/sim_models/sg13g2_slgcp_1.v $(ECO_TREE)/rtl/common/upam_clock_gate.v $(ECO_TREE)/rtl/top/upam_reg_file.v

eco-formal: $(ECO_TREE)/applied
	rm -rf $(ECO_FORMAL)
	mkdir -p $(ECO_FORMAL)/rules $(ECO_FORMAL)/clear_wins
	cp $(ECO_FORMAL_FILES) $(ECO_FORMAL)/rules/
	cp $(ECO_FORMAL_FILES) $(ECO_FORMAL)/clear_wins/
	sed -i '$(ECO_FORMAL_CLEAR_WINS)' $(ECO_FORMAL)/clear_wins/upam_reg_file.v
	! cmp -s $(ECO_FORMAL)/rules/upam_reg_file.v $(ECO_FORMAL)/clear_wins/upam_reg_file.v
	cd $(ECO_FORMAL)/rules && sby -f map_done_rules.sby > sby.log 2>&1 || { tail -n 5 sby.log; exit 1; }
	tail -n 1 $(ECO_FORMAL)/rules/sby.log
	grep -q "DONE (PASS, rc=0)" $(ECO_FORMAL)/rules/sby.log
	cd $(ECO_FORMAL)/clear_wins && ! sby -f map_done_rules.sby > sby.log 2>&1
	tail -n 1 $(ECO_FORMAL)/clear_wins/sby.log
	grep -q "DONE (FAIL, rc=2)" $(ECO_FORMAL)/clear_wins/sby.log
ECO_FORMAL_CLEAR_WINS := s/map_done <= (map_done \& ~map_done_clear) | map_written;/map_done <= (map_done | map_written) \& ~map_done_clear;/

# Picture of the block with the used spares and the rerouted nets marked
ECO_PICTURE = $(PYTHON) scripts/eco_picture.py build/upam_top/final.def $(ECO_LEVEL)/final.def \
    --nets $(ECO_LEVEL)/eco_nets.txt --used eco/$(ECO)/metal_patch.tcl \
    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    build/upam_part/upam_part.lef

eco-picture: $(ECO_LEVEL)/final.gds scripts/eco_picture.py
	$(ECO_PICTURE) -o doc/images/upam_top_eco2.png
	$(ECO_PICTURE) --window 1700 150 2300 750 --width 900 --marker 3 -o doc/images/upam_top_eco2_window.png

FORCE:
