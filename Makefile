# Unity-PAM build

include tools/tools.mk
include tools/checks.mk
include tools/reset_timing.mk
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
STAGES := floorplan scan_swap pdn place_global scan_stitch spares place_detail cts route eco eco_slew finish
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
# input database, pin file (the floorplan) or the partition's views (at the
# top) changes, as its .inputs stamp records.
# Placement times the functional mode with scan_en and test_mode held by case
# analysis, so that the static test inputs are not buffered for the core
# period across the partition. The clock-tree stage and those after it leave
# them free, so that shift paths get their hold repair there.
free_test_inputs = $(if $(filter cts route eco eco_slew finish,$(1)),1,0)

define stage_rules
$(2)-$(1): build/$(1)/$(3)_$(2).odb

build/$(1)/$(3)_$(2).inputs: $(4) $(VIEWS_$(1)) FORCE
	@STAMP_TEXT="$$(call pnr_run,flow/$(2).tcl,log) LEVEL=$(1) FREE_TEST_INPUTS=$(call free_test_inputs,$(2))" \
	    scripts/content_stamp $$@ flow/$(2).tcl $(FLOW_SHARED) flow/$(1).tcl $(PNR_SETTINGS) constraints/$(1).sdc $(VIEWS_$(1)) $(4) \
	    $(if $(filter cts,$(2)),$(wildcard flow/clock_targets/$(1)_*.tsv))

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
    $(eval $(call stage_rules,$(level),floorplan,1,build/$(level)/synth.v flow/pins/$(level).pins,)) \
    $(call chain,$(level),scan_swap,2,1_floorplan) \
    $(call chain,$(level),pdn,3,2_scan_swap) \
    $(call chain,$(level),place_global,4,3_pdn) \
    $(call chain,$(level),scan_stitch,5,4_place_global) \
    $(call chain,$(level),spares,6,5_scan_stitch) \
    $(call chain,$(level),place_detail,7,6_spares) \
    $(call chain,$(level),cts,8,7_place_detail) \
    $(call chain,$(level),route,9,8_cts) \
    $(call chain,$(level),eco,10,9_route) \
    $(call chain,$(level),eco_slew,10_1,10_eco) \
    $(call chain,$(level),finish,11,10_1_eco_slew))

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
	    rtl/lint_waivers.vlt tools/lint_cells.v $(RTL_SOURCES)
	$(call synth_lint,upam_part,$(filter %.v %.sv,$(RTL_upam_part)))
	$(call synth_lint,upam_top,$(RTL_SOURCES))

# Testbench: one build, then every run that the design's bench lists, at the
# period of the design's first clock. The bench's own default is the older
# 6.666 ns, so each run gets +period_ns last, as sign-off adds it. The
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

# $(1) build folder, $(2) more sources
bench_verilate = verilator --binary --timing -Wno-fatal -j $(THREADS) $(BENCH_INCLUDES:%=-I%) -DFUNCTIONAL -DUPAM_LANES=$(LANES) \
    --output-split 20000 --output-split-cfuncs 2000 --top-module upam_tb -Mdir $(1)/obj \
    $(BENCH_MODELS) $(BENCH_SOURCES) $(2) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

$(BENCH)/obj/Vupam_tb: $(BENCH)/build.inputs
	$(call bench_verilate,$(BENCH))

bench: $(BENCH)/obj/Vupam_tb
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' $(BENCH_CONFIG) > $(BENCH)/runs.txt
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

# Edges of the core's busy flags in the virus and workload runs, which set
# the power windows, at the period of the design's first clock
MAP_WINDOW := build/map_window
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_CONFIG)"))["clocks"][0]["period_ns"])')

$(MAP_WINDOW)/obj/Vupam_tb: $(BENCH)/build.inputs scripts/map_window.sv
	mkdir -p $(MAP_WINDOW)
	$(call bench_verilate,$(MAP_WINDOW),scripts/map_window.sv)

.PHONY: map-window
map-window: $(MAP_WINDOW)/obj/Vupam_tb
	for run in virus workload; do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(MAP_WINDOW)/$$run.log 2>&1; \
	    grep -q "^BENCH PASS" $(MAP_WINDOW)/$$run.log || { echo "FAIL map window: $$run did not pass"; exit 1; }; \
	    grep "_WINDOW" $(MAP_WINDOW)/$$run.log | sed "s/^/$$run /"; \
	done

# Test inputs from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Sign-off, partition first
# Sign-off of both routed levels, partition first, then the project's own
# checks on the final layouts. Each step runs even when one before it fails,
# and the target fails if any did.
SIGNOFF_JOBS ?= 8

signoff: gds views build/designs/upam_part_outer.json
	mkdir -p build/signoff-run
	status=0; \
	signoff run signoff/upam_part.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-run/upam_part || status=1; \
	signoff run signoff/upam_part_outer_tap.toml -j $(SIGNOFF_JOBS) --only power,ir -D copy_design=build/designs/upam_part_outer.json \
	    --out build/signoff-run/upam_part_outer_tap \
	    2>&1 | tee build/signoff-run/upam_part_outer_tap.log || status=1; \
	grep -q "^PASS  ir" build/signoff-run/upam_part_outer_tap.log || status=1; \
	signoff run signoff/upam_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-run/upam_top || status=1; \
	for check in flow-check pin-check gds-check clock-skew clock-check flat-timing utilization-final layout-checks-fail drop-maps \
	        drop-maps-fail spares-final scan-nets pictures part-gates top-gates; do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) netlist-checks netlist-checks-cases SIM_STAGE=final || status=1; \
	$(MAKE) reset-timing reset-timing-case || status=1; \
	$(MAKE) equivalence equivalence-fault formal || status=1; \
	exit $$status

# Release runs of both levels, in which nothing may be open and every figure
# is compared with the record that make signoff wrote to runs/signoff.csv
.PHONY: release
release: gds views
	status=0; \
	signoff run signoff/upam_part.toml -j $(SIGNOFF_JOBS) --release --out build/release-run/upam_part || status=1; \
	signoff run signoff/upam_top.toml -j $(SIGNOFF_JOBS) --release --out build/release-run/upam_top || status=1; \
	exit $$status

# Power and drop of both routed levels on four measures: the inner copy
# u_part1 (the sign-off of record) and the outer copy u_part0, each over the
# virus run's map window (the locked window) and over the whole run
# (signoff/*_run.toml). The block counts every partition with the power of
# the partition run of the same measure. Run with make -j 4.
POWER := build/power-measures
POWER_MEASURES := u0_run u0_map u1_run u1_map
power_suffix = $(if $(filter %_run,$(1)),_run)
power_design = $(if $(filter u0_%,$(1)),build/designs/upam_part_outer.json,designs/upam_part.json)

build/designs/upam_part_outer.json: designs/upam_part.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["instance"] = "dut.u_part0"; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(POWER)/%/upam_part/report.json: build/upam_part/final.gds build/designs/upam_part_outer.json
	mkdir -p $(POWER)/$*
	signoff run signoff/upam_part$(call power_suffix,$*).toml -j 2 --only power,ir -D copy_design=$(call power_design,$*) \
	    --out $(@D) > $(POWER)/$*/upam_part.log 2>&1 || { tail -n 8 $(POWER)/$*/upam_part.log; exit 1; }
	test -s $@

$(POWER)/%/upam_top.toml: $(POWER)/%/upam_part/report.json
	$(PYTHON) -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	    print(f"include = [\"signoff/upam_top$(call power_suffix,$*).toml\"]\nname = \"upam_top\"\n\n[power]\nmacro_mw.upam_part = {power}")' \
	    $< > $@

$(POWER)/%/upam_top/report.json: $(POWER)/%/upam_top.toml build/upam_top/final.gds $(PART_VIEWS)
	signoff run $< -j 2 --only power,ir --out $(@D) > $(POWER)/$*/upam_top.log 2>&1 || { tail -n 8 $(POWER)/$*/upam_top.log; exit 1; }
	test -s $@

.SECONDARY: $(foreach measure,$(POWER_MEASURES),$(POWER)/$(measure)/upam_top.toml)

.PHONY: power-measures
power-measures: $(foreach measure,$(POWER_MEASURES),$(POWER)/$(measure)/upam_part/report.json $(POWER)/$(measure)/upam_top/report.json)
	$(PYTHON) scripts/power_measures.py $(foreach measure,$(POWER_MEASURES),part_$(measure)=$(POWER)/$(measure)/upam_part/report.json) \
	    $(foreach measure,$(POWER_MEASURES),top_$(measure)=$(POWER)/$(measure)/upam_top/report.json) --tsv $(POWER)/measures.tsv
	! $(PYTHON) scripts/power_measures.py cut=tests/cases/power_measures/ir_not_run.json --tsv $(POWER)/fail.tsv
	for level in $(LEVELS); do \
	    for net in vdd vss; do \
	        $(PYTHON) scripts/drop_map.py $(POWER)/u1_map/$$level/ir/$${net^^}.voltage.csv --net $$net --supply 1.2 \
	            --def $(POWER)/u1_map/$$level/layout/final.def -o doc/images/ir_map_$${level}_$$net.png; \
	    done; \
	done

# Power of both levels in the other phases of the virus run, at the windows
# that make map-window prints, for the register groups' load rates. The
# set-up phase, where the host writes the registers, is the run's nearest
# to idle.
POWER_PHASES := capture readout setup
POWER_WINDOW_capture := 11065.625 14621.875
POWER_WINDOW_readout := 118484.375 123309.375
POWER_WINDOW_setup := 500 8903.125

define power_phase
$(POWER)/$(1)/$(2).toml:
	mkdir -p $$(@D)
	printf 'include = ["signoff/$(2)_run.toml"]\nname = "$(2)"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' $(POWER_WINDOW_$(1)) > $$@

$(POWER)/$(1)/$(2)/report.json: $(POWER)/$(1)/$(2).toml build/$(2)/final.gds $(PART_VIEWS)
	signoff run $$< -j 2 --only power \
	    --out $$(@D) > $$(@D).log 2>&1 \
	    || { tail -n 8 $$(@D).log; exit 1; }
	test -s $$@
endef

$(foreach phase,$(POWER_PHASES),$(foreach level,$(LEVELS),$(eval $(call power_phase,$(phase),$(level)))))

# Register groups of both levels on the inner copy: map window power, and
# load rates in every phase. The tables must refuse a power table that
# misses cells of the netlist.
POWER_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: power-groups
power-groups: power-measures $(foreach phase,$(POWER_PHASES),$(LEVELS:%=$(POWER)/$(phase)/%/report.json))
	for level in $(LEVELS); do \
	    file=$$([ $$level = upam_part ] && echo part || echo top); \
	    $(PYTHON) scripts/power_groups.py --instances $(POWER)/u1_map/$$level/power/instances.tsv \
	        --netlist build/$$level/final.v --liberty $(POWER_LIBERTY) --clock-ns $(BENCH_PERIOD) \
	        --activity $(foreach phase,capture u1_map readout setup,$(subst u1_,,$(phase))=$(POWER)/$(phase)/$$level/activity/activity.tcl) \
	        --source "sign-off's power of $$level (u_part1, virus run) over its map window, load rates in each phase" \
	        --groups runs/15_power_groups_$$file.tsv --units runs/15_power_units_$$file.tsv \
	        --classes $(POWER)/classes_$$file.tsv; \
	done
	head -n 200 $(POWER)/u1_map/upam_part/power/instances.tsv > $(POWER)/cut_instances.tsv
	! $(PYTHON) scripts/power_groups.py --instances $(POWER)/cut_instances.tsv --netlist build/upam_part/final.v \
	    --liberty $(POWER_LIBERTY) --clock-ns $(BENCH_PERIOD) --source cut --groups $(POWER)/fail_groups.tsv \
	    --units $(POWER)/fail_units.tsv --classes $(POWER)/fail_classes.tsv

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
# taken out, with a cluster's flops clocked ahead of its gate, and with both
# flops of a cluster used while its gate stays closed
.PHONY: spares-fail
spares-fail: place_detail-upam_part
	mkdir -p $(LAY)/fail
	$(PYTHON) tests/cases/spares/drop_cluster.py build/upam_part/7_place_detail.def $(LAY)/fail/one_cluster_less.def
	! LEVEL=upam_part BUILD=$(LAY)/fail DEF=$(LAY)/fail/one_cluster_less.def \
	    openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > $(LAY)/fail/spares.log 2>&1
	grep "^FAIL  spare_clusters" $(LAY)/fail/spares.log
	$(PYTHON) tests/cases/spares/ungate_cluster.py build/upam_part/7_place_detail.def $(LAY)/fail/ungated_cluster.def
	! LEVEL=upam_part BUILD=$(LAY)/fail DEF=$(LAY)/fail/ungated_cluster.def \
	    openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > $(LAY)/fail/spares_ungated.log 2>&1
	grep "^FAIL  spare_clusters.*is not behind the" $(LAY)/fail/spares_ungated.log
	$(PYTHON) tests/cases/spares/closed_gate.py build/upam_part/7_place_detail.def $(LAY)/fail/closed_gate.def $(LAY)/fail/closed_gate_patch.tcl
	! SPARE_PATCH=$(LAY)/fail/closed_gate_patch.tcl LEVEL=upam_part BUILD=$(LAY)/fail DEF=$(LAY)/fail/closed_gate.def \
	    openroad -exit -no_init -no_splash scripts/floorplan_check.tcl > $(LAY)/fail/spares_closed_gate.log 2>&1
	grep "^FAIL  spare_clusters.*closed" $(LAY)/fail/spares_closed_gate.log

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
	for level in $(LEVELS); do \
	    $(PYTHON) scripts/congestion_map.py build/$$level/9_route_congestion.rpt --def build/$$level/final.def \
	        --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/upam_part/upam_part.lef \
	        --width $$([ $$level = upam_part ] && echo 480 || echo 1600) -o doc/images/congestion_$$level.png; \
	done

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

# Every pin of both routed levels where its level's pin file puts it. The
# check must refuse the routed partition with pins moved, resized, put on
# another layer and renamed, the same layout cut short, and a pin file with
# a line that it can't read. The floorplan must refuse a pin file without
# the clk port.
PIN_CASES = $(LAY)/pins

.PHONY: pin-check
pin-check: finish-upam_part finish-upam_top
	mkdir -p $(PIN_CASES)
	$(PYTHON) tests/cases/pin_check/change_pins.py build/upam_part/final.def $(PIN_CASES)
	sed '0,/^[^#]/s/$$/ extra/' flow/pins/upam_part.pins > $(PIN_CASES)/bad_line.pins
	status=0; \
	for level in $(LEVELS); do \
	    $(PYTHON) scripts/pin_check.py build/$$level/final.def flow/pins/$$level.pins || status=1; \
	done; \
	! $(PYTHON) scripts/pin_check.py $(PIN_CASES)/changed.def flow/pins/upam_part.pins > $(PIN_CASES)/changed.log || status=1; \
	for kind in moved resized layer missing extra; do \
	    grep -q "^$$kind " $(PIN_CASES)/changed.log || { echo "FAIL pin_check: no $$kind pin in $(PIN_CASES)/changed.log"; status=1; }; \
	done; \
	tail -n 1 $(PIN_CASES)/changed.log; \
	! $(PYTHON) scripts/pin_check.py $(PIN_CASES)/cut.def flow/pins/upam_part.pins > $(PIN_CASES)/cut.log || status=1; \
	grep "cannot compare" $(PIN_CASES)/cut.log || status=1; \
	! $(PYTHON) scripts/pin_check.py build/upam_part/final.def $(PIN_CASES)/bad_line.pins > $(PIN_CASES)/bad_line.log || status=1; \
	grep "is not read" $(PIN_CASES)/bad_line.log || status=1; \
	exit $$status
	rm -rf $(PIN_CASES)/flow
	cp -r flow $(PIN_CASES)/flow
	grep -v "^clk " flow/pins/upam_part.pins > $(PIN_CASES)/flow/pins/upam_part.pins
	! LEVEL=upam_part OUT_DB=$(PIN_CASES)/floorplan.odb NETLIST=build/upam_part/synth.v SDC=constraints/upam_part.sdc \
	    THREADS=$(THREADS) BUILD=$(PIN_CASES) $(call pnr_run,$(PIN_CASES)/flow/floorplan.tcl,$(PIN_CASES)/floorplan.log) > /dev/null
	grep "has no place for clk" $(PIN_CASES)/floorplan.log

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
	    $(PYTHON) scripts/flow_check.py $$level build/$$level/11_finish.rpt build/$$level/10_1_eco_slew_drc.rpt \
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
	            ENDPOINTS_JSON=$(LAY)/ends_$${mode}_$$corner.json ENDPOINTS_BELOW=$(ENDPOINTS_BELOW) \
	            $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -h "^Clock gates opened" $$log || true; \
	        tail -n 1 $$log; \
	        tail -n 1 $$log | grep -q "^PASS" || failed=1; \
	    done; \
	done; \
	sed -n '/^bank /,/^ *$$/p' $(LAY)/flat_func_slow.log $(LAY)/flat_func_fast.log; \
	$(PYTHON) scripts/endpoint_classes.py $(LAY)/ends_func_slow.json --below $(ENDPOINTS_BELOW) \
	    | tee $(LAY)/classes_func_slow.txt | tail -n 1 || failed=1; \
	exit $$failed

# Setup end points under the 0.416 ns that release 3.0's period took from
# release 2.1's, grouped by class of path
ENDPOINTS_BELOW := 0.416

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
# that make scan inputs late, constraints that hold scan_en in shift, and
# constraints that keep one spare gate closed in shift
layout-checks-fail: finish-upam_part finish-upam_top
	mkdir -p $(LAY)/fail
	! $(PYTHON) scripts/congestion_map.py tests/cases/layout_checks/congestion_cut.rpt --def build/upam_part/final.def \
	    -o $(LAY)/fail/congestion.png
	! $(PYTHON) scripts/endpoint_classes.py tests/cases/layout_checks/endpoints_none.json --below $(ENDPOINTS_BELOW)
	! $(PYTHON) scripts/scale_spef.py tests/cases/layout_checks/spef_bad_cap.spef --factor 1.12 -o $(LAY)/fail/scaled.spef
	$(PYTHON_EXE) tests/cases/layout_checks/topmetal2_gds.py $(LAY)/fail/topmetal2.gds
	! $(PYTHON_EXE) scripts/gds_no_topmetal2.py $(LAY)/fail/topmetal2.gds
	head -c 300 $(LAY)/fail/topmetal2.gds > $(LAY)/fail/cut.gds
	! $(PYTHON_EXE) scripts/gds_no_topmetal2.py $(LAY)/fail/cut.gds
	! LEVEL=upam_part CORNER=slow PART_TARGET=0.05 OUT=$(LAY)/fail/skew.txt $(LAYOUT_FILES) \
	    $(STA) scripts/clock_skew.tcl > $(LAY)/fail/skew.log 2>&1
	tail -n 1 $(LAY)/fail/skew.log
	$(PYTHON) tests/cases/layout_checks/unclock_flop.py build/upam_part/final.v $(LAY)/fail/unclocked.v 'u_control.count[0]$$'
	! LEVEL=upam_part CORNER=slow OUT=$(LAY)/fail/skew_unclocked.txt PART_NETLIST=$(LAY)/fail/unclocked.v \
	    PART_SPEF=build/upam_part/final.spef $(STA) scripts/clock_skew.tcl > $(LAY)/fail/skew_unclocked.log 2>&1
	grep -q "without a clock" $(LAY)/fail/skew_unclocked.log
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
	! MODE=shift CORNER=slow SDC=tests/cases/flat_timing/shift_spare_gate_closed.sdc OUT=$(LAY)/fail/flat_unreached.rpt \
	    $(FLAT_FILES) $(STA) scripts/flat_timing.tcl > $(LAY)/fail/flat_unreached.log 2>&1
	tail -n 1 $(LAY)/fail/flat_unreached.log
	grep -q "registers that no clock reaches and no entry names" $(LAY)/fail/flat_unreached.log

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

# Bounded proofs of the STATUS flags against their specification from a
# reset (12 steps), on the register file: the saturation flags and map_done.
# Each proof must fail on a copy in which the clear wins over a setting in the
# same cycle. The bench cannot time a write into that cycle from the ports.
FORMAL := build/formal
FORMAL_PROOFS := saturation_flags map_done
FORMAL_SOURCES := tb/sim_models/sg13g2_slgcp_1.v rtl/common/upam_clock_gate.v rtl/top/upam_reg_file.v
formal_clear_wins_saturation_flags := s/saturated <= (saturated & ~saturated_clear) | map_saturated;/saturated <= (saturated | map_saturated) \& ~saturated_clear;/
formal_clear_wins_map_done := s/map_done <= (map_done & ~map_done_clear) | map_written;/map_done <= (map_done | map_written) \& ~map_done_clear;/

# One proof and its clear-wins copy; $(1) folder under formal/, which holds
# the proof's rules and its one .sby file
define formal_proof
.PHONY: formal-$(1)
formal-$(1):
	rm -rf $(FORMAL)/$(1)
	mkdir -p $(FORMAL)/$(1)/rules $(FORMAL)/$(1)/clear_wins
	cp formal/$(1)/* $(FORMAL_SOURCES) $(FORMAL)/$(1)/rules/
	cp formal/$(1)/* $(FORMAL_SOURCES) $(FORMAL)/$(1)/clear_wins/
	sed -i '$(formal_clear_wins_$(1))' $(FORMAL)/$(1)/clear_wins/upam_reg_file.v
	! cmp -s $(FORMAL)/$(1)/rules/upam_reg_file.v $(FORMAL)/$(1)/clear_wins/upam_reg_file.v
	cd $(FORMAL)/$(1)/rules && sby -f $(notdir $(wildcard formal/$(1)/*.sby)) > sby.log 2>&1 || { tail -n 5 sby.log; exit 1; }
	tail -n 1 $(FORMAL)/$(1)/rules/sby.log
	grep -q "DONE (PASS, rc=0)" $(FORMAL)/$(1)/rules/sby.log
	cd $(FORMAL)/$(1)/clear_wins && ! sby -f $(notdir $(wildcard formal/$(1)/*.sby)) > sby.log 2>&1
	tail -n 1 $(FORMAL)/$(1)/clear_wins/sby.log
	grep -q "DONE (FAIL, rc=2)" $(FORMAL)/$(1)/clear_wins/sby.log
endef

$(foreach proof,$(FORMAL_PROOFS),$(eval $(call formal_proof,$(proof))))

# The register port reset's two synchronizers, proved on reset_ctrl alone,
# and two copies that must fail: the reg_clk synchronizer's first stage
# held at 1 through the clear, which the bench cannot tell from the ports,
# and the clk synchronizer cleared by the pin, as release 3.2 wired it
RESET_RELEASE := $(FORMAL)/reset_release
RESET_RELEASE_SOURCES := formal/reset_release/* tb/sim_models/sg13g2_mux2_1.v rtl/common/upam_sync2.v \
    rtl/common/upam_reset_mux.v rtl/top/upam_reset_ctrl.v
reset_release_stage1 := s/stage1 <= 1'b0;/stage1 <= 1'b1;/
reset_release_clear := /u_reg_clk_sync/,/);/ s/\.clear_n(1'b1)/.clear_n(reg_rst_n)/

.PHONY: formal-reset_release
formal-reset_release:
	rm -rf $(RESET_RELEASE)
	for copy in rules stage1 clear; do mkdir -p $(RESET_RELEASE)/$$copy; cp $(RESET_RELEASE_SOURCES) $(RESET_RELEASE)/$$copy/; done
	sed -i "$(reset_release_stage1)" $(RESET_RELEASE)/stage1/upam_sync2.v
	sed -i "$(reset_release_clear)" $(RESET_RELEASE)/clear/upam_reset_ctrl.v
	! cmp -s $(RESET_RELEASE)/rules/upam_sync2.v $(RESET_RELEASE)/stage1/upam_sync2.v
	! cmp -s $(RESET_RELEASE)/rules/upam_reset_ctrl.v $(RESET_RELEASE)/clear/upam_reset_ctrl.v
	cd $(RESET_RELEASE)/rules && sby -f reset_release_rules.sby > sby.log 2>&1 || { tail -n 5 sby.log; exit 1; }
	tail -n 1 $(RESET_RELEASE)/rules/sby.log
	grep -q "DONE (PASS, rc=0)" $(RESET_RELEASE)/rules/sby.log
	for copy in stage1 clear; do \
	    (cd $(RESET_RELEASE)/$$copy && ! sby -f reset_release_rules.sby > sby.log 2>&1); \
	    tail -n 1 $(RESET_RELEASE)/$$copy/sby.log; \
	    grep -q "DONE (FAIL, rc=2)" $(RESET_RELEASE)/$$copy/sby.log; \
	done

.PHONY: formal
formal: $(FORMAL_PROOFS:%=formal-%) formal-reset_release

# Continuous integration: both levels to GDS
ci: lint bench formal part-gates-ports-cases clock-check-cases signoff-front flow-check pin-check place layout-checks \
    layout-checks-top signoff-early netlist-checks netlist-checks-cases equivalence equivalence-fault scan-nets

FORCE:

# Power of both levels from the activity of a gate-level bench run
include scripts/power/power.mk
include formal/part_gates/part_gates.mk
include scripts/clock_targets.mk
include formal/top_gates/top_gates.mk
