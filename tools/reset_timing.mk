# Register port reset against an access in flight, on the final netlists with their SDF

RESET_TIMING_LAYOUTS ?= build
RESET_TIMING_BUILD ?= build/sim/reset_timing
RESET_TIMING_STAGE ?= 11_finish
RESET_TIMING_CORNERS ?= slow fast
RESET_TIMING_FIRST_PS ?= -12500
RESET_TIMING_LAST_PS ?= 6250
RESET_TIMING_STEP_PS ?= 20
RESET_TIMING_JOBS ?= 4
# One CPU a run, comma-separated, to pin the runs to; empty leaves them free
RESET_TIMING_CPUS ?=
RESET_TIMING_TIMEOUT ?= 3600
RESET_TIMING_CASE_CORNERS ?= slow

RT_LAYOUTS = $(RESET_TIMING_LAYOUTS)
RT = $(RESET_TIMING_BUILD)
RT_PARTS := u_part0 u_part1 u_part2 u_part3
RT_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
RT_SCRIPTS := scripts/reset_timing
RT_BENCH := $(RT_SCRIPTS)/reg_reset_timing_tb.sv
RT_CASE_GENERATOR := tests/cases/reset_timing/old_reset_wiring.py

# Netlists from each level's final DEF; the top reads the partition's abstract
RT_LEF_upam_part :=
RT_LEF_upam_top = $(RT_LAYOUTS)/upam_part/upam_part.lef
RT_VIEWS_upam_part :=
RT_VIEWS_upam_top = $(RT_LEF_upam_top) $(foreach corner,slow fast,$(RT_LAYOUTS)/upam_part/upam_part_$(corner).lib)

define reset_timing_level
$(RT)/$(1)/netlist.v: $(RT_LAYOUTS)/$(1)/$(RESET_TIMING_STAGE).def $(RT_LEF_$(1)) scripts/scan_shift/write_netlist.tcl
	mkdir -p $$(@D)
	DEF=$$< NETLIST=$$@ EXTRA_LEF="$(RT_LEF_$(1))" openroad -exit -no_init -no_splash -threads $(SIM_THREADS) \
	    scripts/scan_shift/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -n 20 $$(@D)/netlist.log; exit 1; }

$(RT)/$(1)/%.sdf: $(RT_LAYOUTS)/$(1)/$(RESET_TIMING_STAGE).def $(RT_LAYOUTS)/$(1)/$(RESET_TIMING_STAGE)_%.spef \
        $(RT_VIEWS_$(1)) $(RT_SCRIPTS)/write_sdf.tcl flow/setup.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(RT_LAYOUTS)/$(1) CORNER=$$* DEF=$$< SPEF=$(RT_LAYOUTS)/$(1)/$(RESET_TIMING_STAGE)_$$*.spef SDF=$$@ \
	    openroad -exit -no_init -no_splash -threads $(SIM_THREADS) $(RT_SCRIPTS)/write_sdf.tcl > $$(@D)/sdf_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/sdf_$$*.log; exit 1; }
endef

$(foreach level,upam_part upam_top,$(eval $(call reset_timing_level,$(level))))

# SDF for the simulation, by corner: the top's without the partitions' own
# entries, and one copy of the partition's for each instance with the top's
# wires into it. $(1) folder, $(2) corner, $(3) top netlist, $(4) top SDF.
define reset_timing_sdf
$(1)/$(2)/upam_top.sdf: $(4) $(3) $(RT_SCRIPTS)/filter_sdf.py
	mkdir -p $$(@D)
	$(PYTHON) $(RT_SCRIPTS)/filter_sdf.py $(4) $$@ --netlist $(3) --hardened upam_part --macro $(RT_MACRO) \
	    --first-stages 5 > $$@.log || { cat $$@.log; exit 1; }

$(1)/$(2)/u_part%.sdf: $(RT)/upam_part/$(2).sdf $(4) $(RT)/upam_part/netlist.v $(RT_SCRIPTS)/filter_sdf.py
	mkdir -p $$(@D)
	$(PYTHON) $(RT_SCRIPTS)/filter_sdf.py $$< $$@ --netlist $(RT)/upam_part/netlist.v --macro $(RT_MACRO) \
	    --first-stages 0 --block-sdf $(4) --instance u_part$$* > $$@.log || { cat $$@.log; exit 1; }
endef

$(foreach corner,slow fast, \
    $(eval $(call reset_timing_sdf,$(RT),$(corner),$(RT)/upam_top/netlist.v,$(RT)/upam_top/$(corner).sdf)) \
    $(eval $(call reset_timing_sdf,$(RT)/case,$(corner),$(RT)/case/upam_top/netlist.v,$(RT)/case/upam_top/$(corner).sdf)))

rt_inputs = $(2)/upam_top/netlist.v $(RT)/upam_part/netlist.v $(RT_BENCH) \
    $(foreach corner,$(1),$(2)/$(corner)/upam_top.sdf $(RT_PARTS:%=$(2)/$(corner)/%.sdf))

# One corner's sweep, split over RESET_TIMING_JOBS runs of one thread each,
# every run taking every RESET_TIMING_JOBS-th offset. $(1) folder of the
# corner, $(2) top netlist.
rt_cpu = $(if $(RESET_TIMING_CPUS),taskset -c $$(echo $(RESET_TIMING_CPUS) | cut -d, -f$$(( $$job + 1 ))))
rt_job_indices = $(shell seq 0 $$(( $(RESET_TIMING_JOBS) - 1 )))
reset_timing_sweep = \
    total=$$(( ($(RESET_TIMING_LAST_PS) - ($(RESET_TIMING_FIRST_PS))) / $(RESET_TIMING_STEP_PS) + 1 )); \
    for job in $(rt_job_indices); do \
        mkdir -p $(1)/job$$job; \
        rm -f $(1)/job$$job/tchk.txt; \
        $(rt_cpu) timeout $(RESET_TIMING_TIMEOUT) poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps +neg_tchk \
            -sdf_port_wires -sdf max:reg_reset_timing_tb.dut=$(1)/upam_top.sdf \
            $(foreach part,$(RT_PARTS),-sdf max:reg_reset_timing_tb.dut.$(part)=$(1)/$(part).sdf) \
            -tchk_report $(1)/job$$job/tchk.txt --top reg_reset_timing_tb \
            $(SIM_KIT_MODELS) $(SIM_SRAM_MODELS) $(2) $(RT)/upam_part/netlist.v $(RT_BENCH) \
            +first_ps=$$(( $(RESET_TIMING_FIRST_PS) + $$job * $(RESET_TIMING_STEP_PS) )) \
            +step_ps=$$(( $(RESET_TIMING_JOBS) * $(RESET_TIMING_STEP_PS) )) \
            +count=$$(( ($$total - $$job + $(RESET_TIMING_JOBS) - 1) / $(RESET_TIMING_JOBS) )) \
            > $(1)/job$$job/sim.log 2>&1 & \
    done; \
    wait

# Each run must annotate all five SDFs whole: every cell found, every entry
# applied, no wire unresolved and no parse error
rt_annotation_failures = \
    for log in $(1)/job*/sim.log; do \
        good=$$(grep -cE '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;' $$log || true); \
        echo $$(( 5 - good + $$(grep -c 'not applied' $$log || true) )); \
    done | awk '{ sum += $$1 } END { print sum + 0 }'

# Timing violations as time (ps), instance and check
rt_violations = \
    for job in $(1)/job*; do \
        if [ -f $$job/tchk.txt ]; then \
            awk -F'\t' 'NR > 1 { sub(/^reg_reset_timing_tb\.dut\./, "", $$2); print $$1 "\t" $$2 "\t" $$4 }' $$job/tchk.txt \
                > $$job/violations.tsv; \
        else \
            rm -f $$job/violations.tsv; \
        fi; \
    done

# $(1) folder, $(2) corners, $(3) top netlist; the summary's last line is the verdict
reset_timing_run = ( \
    $(foreach corner,$(2),start=$$(date +%s); \
        $(call reset_timing_sweep,$(1)/$(corner),$(3)); \
        echo "reset timing $(corner): $$(( $$(date +%s) - start )) s"; \
        $(call rt_violations,$(1)/$(corner));) \
    failures=$$( ($(foreach corner,$(2),$(call rt_annotation_failures,$(1)/$(corner));)) | awk '{ sum += $$1 } END { print sum + 0 }'); \
    status=0; \
    $(PYTHON) $(RT_SCRIPTS)/summary.py --first-ps $(RESET_TIMING_FIRST_PS) --last-ps $(RESET_TIMING_LAST_PS) \
        --step-ps $(RESET_TIMING_STEP_PS) --annotation-failures $$failures --netlist $(3) \
        $(foreach corner,$(2),$(foreach job,$(rt_job_indices),$(corner)=$(1)/$(corner)/job$(job))) \
        > $(1)/summary.txt || status=$$?; \
    cat $(1)/summary.txt; \
    exit $$status )

.PHONY: reset-timing reset-timing-case
reset-timing: $(call rt_inputs,$(RESET_TIMING_CORNERS),$(RT))
	@$(call reset_timing_run,$(RT),$(RESET_TIMING_CORNERS),$(RT)/upam_top/netlist.v)

# The faulty copy: the mended top with the old wiring of the clk synchronizer
# of reg_rst_n restored. The case passes when the sweep fails at some offset.
$(RT)/case/upam_top/netlist.v: $(RT)/upam_top/netlist.v $(RT_CASE_GENERATOR)
	mkdir -p $(@D)
	$(PYTHON) $(RT_CASE_GENERATOR) netlist $< $@

$(RT)/case/upam_top/%.sdf: $(RT)/upam_top/%.sdf $(RT)/upam_top/netlist.v $(RT_CASE_GENERATOR)
	mkdir -p $(@D)
	$(PYTHON) $(RT_CASE_GENERATOR) sdf --netlist $(RT)/upam_top/netlist.v $< $@

reset-timing-case: $(call rt_inputs,$(RESET_TIMING_CASE_CORNERS),$(RT)/case)
	@if $(call reset_timing_run,$(RT)/case,$(RESET_TIMING_CASE_CORNERS),$(RT)/case/upam_top/netlist.v) \
	        > $(RT)/case/case.log 2>&1; then \
	    cat $(RT)/case/case.log; \
	    echo "reset timing case: the sweep passed the old wiring"; \
	    exit 1; \
	elif grep -q "^reg reset timing: FAIL [a-z]* offset" $(RT)/case/case.log \
	        && ! grep -q "^reg reset timing: FAIL [0-9]* SDF annotation" $(RT)/case/case.log; then \
	    grep "FAIL\|^reset timing" $(RT)/case/case.log; \
	    echo "reset timing case: failed as it should"; \
	else \
	    cat $(RT)/case/case.log; \
	    echo "reset timing case: failed without a failing offset"; \
	    exit 1; \
	fi
