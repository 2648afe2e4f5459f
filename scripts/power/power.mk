# Power of both routed levels from a gate-level bench run, by window

# Checkout whose build/ holds the final netlists, the partition's Liberty
# view and the sign-off runs with their typical wires
POWER_RUN_ROOT ?= .
POWER_RUN_BUILD ?= build/power
POWER_RUN_TEST ?= workload
POWER_RUN_WINDOWS ?= run map capture idle readout
POWER_RUN_REPORT ?=
POWER_RUN_FOLDER = $(POWER_RUN_BUILD)/$(POWER_RUN_TEST)
POWER_RUN_INSTANCES := top u_part0 u_part1 u_part2 u_part3
POWER_RUN_NETLIST = $(POWER_RUN_ROOT)/build/$(1)/final.v
POWER_RUN_SPEF = $(POWER_RUN_ROOT)/build/signoff-run/$(1)/parasitics/typ_1p20V_25C.spef
POWER_RUN_PART_LIB = $(POWER_RUN_ROOT)/build/upam_part/upam_part_typ.lib

# A good run leaves only the open outputs of the spare cells without
# activity, 0.4% of the pins at either level. A wrong scope or names lost
# between the simulator and the timer leave whole groups of cells out, which
# 1% of the pins catches long before it moves the total by a percent.
POWER_RUN_MINIMUM := 99

# Bench with the RTL and a probe of the AFE strobes, reset and end of run
$(POWER_RUN_BUILD)/probe/obj/Vupam_tb: $(BENCH)/build.inputs scripts/map_window.sv scripts/power/probe.sv
	mkdir -p $(POWER_RUN_BUILD)/probe
	$(call bench_verilate,$(POWER_RUN_BUILD)/probe,scripts/map_window.sv scripts/power/probe.sv)

# Bench with both final netlists. The simulator stops with an internal error
# on this bench when tracing is on and its gate optimization too, so that
# optimization is off; the cell models are not traced, and the activity of
# every cell pin is taken from its net.
$(POWER_RUN_BUILD)/gate/obj/saif_bench: $(SIM_TWO_STATE_MODELS) $(call POWER_RUN_NETLIST,upam_part) \
        $(call POWER_RUN_NETLIST,upam_top) $(wildcard tb/*.sv tb/*.svh) scripts/power/saif_bench.cpp scripts/power/models.vlt
	mkdir -p $(POWER_RUN_BUILD)/gate
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
	    -j $(THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL -I. -Itb \
	    --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000 --top-module upam_tb \
	    -Mdir $(@D) -o saif_bench scripts/power/models.vlt $(SIM_TWO_STATE_MODELS) \
	    $(call POWER_RUN_NETLIST,upam_part) $(call POWER_RUN_NETLIST,upam_top) tb/upam_tb.sv scripts/power/saif_bench.cpp \
	    > $(POWER_RUN_BUILD)/gate/build.log 2>&1 || { tail -n 30 $(POWER_RUN_BUILD)/gate/build.log; exit 1; }

# One run: windows from the RTL bench, activity files from the gate-level
# bench at every window edge, then the power of each window and instance,
# the five instances of a window side by side. Registers without a reset
# start at 0. With random starting values the virus run's set-up phase gave
# 1.06 mW less at the top, from 1,136 clocked flops that held 1 there.
.PHONY: power-run workload-power virus-power power-cases
power-run: $(POWER_RUN_BUILD)/probe/obj/Vupam_tb $(POWER_RUN_BUILD)/gate/obj/saif_bench
	mkdir -p $(POWER_RUN_FOLDER)/activity
	$(TIME) -o $(POWER_RUN_FOLDER)/probe.time $(POWER_RUN_BUILD)/probe/obj/Vupam_tb +test=$(POWER_RUN_TEST) \
	    +period_ns=$(BENCH_PERIOD) > $(POWER_RUN_FOLDER)/probe.log 2>&1
	grep -q "^BENCH PASS" $(POWER_RUN_FOLDER)/probe.log || { echo "FAIL power: the RTL bench did not pass"; exit 1; }
	$(PYTHON) scripts/power/windows.py $(POWER_RUN_FOLDER)/probe.log $(POWER_RUN_WINDOWS) \
	    --output $(POWER_RUN_FOLDER)/windows.txt --times $(POWER_RUN_FOLDER)/times.txt
	$(TIME) -o $(POWER_RUN_FOLDER)/gate.time $(POWER_RUN_BUILD)/gate/obj/saif_bench +test=$(POWER_RUN_TEST) \
	    +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+0 \
	    +saif_times=$(POWER_RUN_FOLDER)/times.txt +saif_folder=$(POWER_RUN_FOLDER)/activity > $(POWER_RUN_FOLDER)/gate.log 2>&1 \
	    || { tail -n 5 $(POWER_RUN_FOLDER)/gate.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_RUN_FOLDER)/gate.log || { echo "FAIL power: the netlist bench did not pass"; exit 1; }
	rtl_end=$$(sed -n 's/^RUN_WINDOW end_ns //p' $(POWER_RUN_FOLDER)/probe.log); \
	gate_end=$$(sed -n 's/^SAIF end_ns //p' $(POWER_RUN_FOLDER)/gate.log); \
	[ "$$rtl_end" = "$$gate_end" ] || { echo "FAIL power: the netlists end at $$gate_end ns, the RTL at $$rtl_end ns"; exit 1; }
	cat $(POWER_RUN_FOLDER)/probe.time $(POWER_RUN_FOLDER)/gate.time
	while read -r window start stop from to; do \
	    mkdir -p $(POWER_RUN_FOLDER)/$$window; \
	    jobs=""; \
	    for instance in $(POWER_RUN_INSTANCES); do \
	        if [ $$instance = top ]; then level=upam_top; scope=upam_tb/dut; else level=upam_part; scope=upam_tb/dut/$$instance; fi; \
	        out=$(POWER_RUN_FOLDER)/$$window/$$instance; \
	        $(PYTHON) scripts/power/window_saif.py --start $(POWER_RUN_FOLDER)/activity/at_$$from.saif \
	            --end $(POWER_RUN_FOLDER)/activity/at_$$to.saif --scope $$scope --netlist $(call POWER_RUN_NETLIST,$$level) \
	            --module $$level --output $$out.saif; \
	        LEVEL=$$level NETLIST=$(call POWER_RUN_NETLIST,$$level) SPEF=$(call POWER_RUN_SPEF,$$level) \
	            PART_LIB=$(POWER_RUN_PART_LIB) SAIF=$$out.saif SCOPE=$$scope PERIOD_NS=$(BENCH_PERIOD) \
	            MIN_ANNOTATED=$(POWER_RUN_MINIMUM) OUT=$$out.json $(TIME) -o $$out.time $(STA) scripts/power/power.tcl \
	            > $$out.log 2>&1 & \
	        jobs="$$jobs $$!:$$out.log"; \
	    done; \
	    for job in $$jobs; do \
	        wait $${job%%:*} || { tail -n 5 $${job#*:}; exit 1; }; \
	    done; \
	done < $(POWER_RUN_FOLDER)/windows.txt
	$(PYTHON) scripts/power/report.py $(POWER_RUN_FOLDER) --instances $(POWER_RUN_INSTANCES) \
	    --tsv $(POWER_RUN_FOLDER)/power.tsv $(POWER_RUN_REPORT)

# The workload's phases and their mean over a burst period at 800 Hz; runs
# for about half an hour
workload-power:
	$(MAKE) power-run POWER_RUN_TEST=workload POWER_RUN_WINDOWS="run map capture idle readout" POWER_RUN_REPORT=--burst

# The virus run against sign-off's figures of the same layouts
virus-power:
	$(MAKE) power-run POWER_RUN_TEST=virus POWER_RUN_WINDOWS="run map" \
	    POWER_RUN_REPORT="--signoff $(POWER_RUN_ROOT)/build/signoff-run/upam_part/report.json \
	    $(POWER_RUN_ROOT)/build/signoff-run/upam_top/report.json"

# Bad inputs on the virus run's activity: a missing file, a window after the
# run's end, and activity without one strip's cells
POWER_RUN_CASES = $(POWER_RUN_BUILD)/cases
POWER_RUN_VIRUS = $(POWER_RUN_BUILD)/virus

power-cases:
	test -s $(POWER_RUN_VIRUS)/run/u_part0.saif || $(MAKE) virus-power
	mkdir -p $(POWER_RUN_CASES)
	! LEVEL=upam_part NETLIST=$(call POWER_RUN_NETLIST,upam_part) SPEF=$(POWER_RUN_CASES)/absent.spef \
	    SAIF=$(POWER_RUN_VIRUS)/run/u_part0.saif SCOPE=upam_tb/dut/u_part0 PERIOD_NS=$(BENCH_PERIOD) \
	    MIN_ANNOTATED=$(POWER_RUN_MINIMUM) OUT=$(POWER_RUN_CASES)/missing.json $(STA) scripts/power/power.tcl \
	    > $(POWER_RUN_CASES)/missing.log 2>&1
	grep "^FAIL power upam_part: cannot read .*absent.spef" $(POWER_RUN_CASES)/missing.log
	! $(PYTHON) scripts/power/windows.py $(POWER_RUN_VIRUS)/probe.log run late=120000:130000 \
	    --output $(POWER_RUN_CASES)/windows.txt --times $(POWER_RUN_CASES)/times.txt > $(POWER_RUN_CASES)/late.log
	grep "^FAIL window: late .* lies outside the run" $(POWER_RUN_CASES)/late.log
	$(PYTHON) tests/cases/power/drop_strip.py $(POWER_RUN_VIRUS)/run/u_part0.saif u_strip_b $(POWER_RUN_CASES)/no_strip.saif
	! LEVEL=upam_part NETLIST=$(call POWER_RUN_NETLIST,upam_part) SPEF=$(call POWER_RUN_SPEF,upam_part) \
	    SAIF=$(POWER_RUN_CASES)/no_strip.saif SCOPE=upam_tb/dut/u_part0 PERIOD_NS=$(BENCH_PERIOD) \
	    MIN_ANNOTATED=$(POWER_RUN_MINIMUM) OUT=$(POWER_RUN_CASES)/no_strip.json $(STA) scripts/power/power.tcl \
	    > $(POWER_RUN_CASES)/no_strip.log 2>&1
	grep "^FAIL power upam_part: activity on" $(POWER_RUN_CASES)/no_strip.log
