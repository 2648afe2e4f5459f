# Clock arrivals held at release 3.0's: the tables in flow/clock_targets and
# the check of each routed level against them

CLOCK_TARGETS := flow/clock_targets
CLOCK_CHECK := build/clock-check
CLOCK_CORNERS := slow fast
CLOCK_TOLERANCE := 0.05
REFERENCE_LABEL := release 3.0 (commit 02e62fc)

# A release that renames a port register lists, for its level, release
# 3.0's name and the new one, a pair a line, in LEVEL_renames.tsv beside
# the tables. The tree stage reads the same file.
CLOCK_RENAMES_upam_part := $(wildcard $(CLOCK_TARGETS)/upam_part_renames.tsv)
CLOCK_RENAMES_upam_top := $(wildcard $(CLOCK_TARGETS)/upam_top_renames.tsv)

# Arrivals are read on the wires that sign-off times: its own extraction of
# release 3.0's levels, and the finish stage's copy of the same extraction,
# scaled to the corner, of this build's.
# $(1) level, $(2) corner, $(3) build folder, $(4) table, $(5) wires
clock_table = LEVEL=$(1) CORNER=$(2) NETLIST=$(3)/$(1)/final.v SPEF=$(5) \
    PART_LIB=$(3)/upam_part/upam_part_CORNER.lib OUT=$(4) \
    $(STA) scripts/clock_targets.tcl
signoff_wires = $(REFERENCE_BUILD)/signoff-run/$(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

.PHONY: clock-targets clock-check clock-check-cases

# The tables of release 3.0, from the build folder of a clone of its commit
# after make signoff: each routed level at both corners, then the same rows
# on the placement estimate of its tree stage, which the tree is built to
REFERENCE_BUILD ?=

clock-targets:
	test -n "$(REFERENCE_BUILD)" || { echo "FAIL clock-targets: REFERENCE_BUILD must name release 3.0's build folder"; exit 1; }
	mkdir -p $(CLOCK_CHECK)/reference
	for level in $(LEVELS); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CLOCK_CHECK)/reference/$${level}_$$corner.log; \
	        SOURCE="$(REFERENCE_LABEL), routed $$level" \
	            $(call clock_table,$$level,$$corner,$(REFERENCE_BUILD),$(CLOCK_TARGETS)/$${level}_$$corner.tsv,$$(if [ $$corner = slow ]; then echo $(call signoff_wires,$$level,slow); else echo $(call signoff_wires,$$level,fast); fi)) > $$log 2>&1 \
	            || { tail -n 5 $$log; exit 1; }; \
	        tail -n 1 $$log; \
	    done; \
	    log=$(CLOCK_CHECK)/reference/$${level}_tree.log; \
	    LEVEL=$$level CORNER=slow IN_DB=$(REFERENCE_BUILD)/$$level/8_cts.odb SDC=constraints/$$level.sdc \
	        BUILD=$(REFERENCE_BUILD)/$$level THREADS=$(THREADS) ROUTED=$(CLOCK_TARGETS)/$${level}_slow.tsv \
	        OUT=$(CLOCK_TARGETS)/$${level}_tree.tsv SOURCE="$(REFERENCE_LABEL), $$level at its tree stage" \
	        $(call pnr_run,scripts/clock_targets.tcl,$$log) > /dev/null || { tail -n 5 $$log; exit 1; }; \
	    grep "clock targets" $$log | tail -n 1; \
	done

# Each routed level at both corners against release 3.0's tables, once the
# check has refused its bad cases
clock-check: clock-check-cases finish-upam_part finish-upam_top build/upam_part/upam_part_slow.lib build/upam_part/upam_part_fast.lib
	mkdir -p $(CLOCK_CHECK)
	status=0; \
	for level in $(LEVELS); do \
	    for corner in $(CLOCK_CORNERS); do \
	        table=$(CLOCK_CHECK)/$${level}_$$corner.tsv; \
	        SOURCE="build/$$level" $(call clock_table,$$level,$$corner,build,$$table,build/$$level/11_finish_$$corner.spef) > $(CLOCK_CHECK)/$${level}_$$corner.log 2>&1 \
	            || { tail -n 1 $(CLOCK_CHECK)/$${level}_$$corner.log; status=1; continue; }; \
	        renames=$$([ $$level = upam_part ] && echo "$(CLOCK_RENAMES_upam_part)" || echo "$(CLOCK_RENAMES_upam_top)"); \
	        $(PYTHON) scripts/clock_check.py $(CLOCK_TARGETS)/$${level}_$$corner.tsv $$table --tolerance $(CLOCK_TOLERANCE) \
	            $${renames:+--renames $$renames} > $(CLOCK_CHECK)/check_$${level}_$$corner.txt || status=1; \
	        tail -n 6 $(CLOCK_CHECK)/check_$${level}_$$corner.txt; \
	    done; \
	done; \
	exit $$status

# The check must refuse a moved arrival, a missing row, an extra row, a
# line that it can't read, a table cut short, a table of the other corner
# and a missing table
CLOCK_CASES := $(CLOCK_CHECK)/cases

clock-check-cases:
	mkdir -p $(CLOCK_CASES)
	$(PYTHON) tests/cases/clock_targets/bad_tables.py $(CLOCK_TARGETS)/upam_part_slow.tsv $(CLOCK_CASES)
	$(PYTHON) scripts/clock_check.py $(CLOCK_TARGETS)/upam_part_slow.tsv $(CLOCK_TARGETS)/upam_part_slow.tsv > /dev/null
	status=0; \
	for case in moved:"^moved register" missing:"^missing register" extra:"^extra register" \
	        unread:"is not read" cut:"^missing "; do \
	        name=$${case%%:*}; \
	        ! $(PYTHON) scripts/clock_check.py $(CLOCK_TARGETS)/upam_part_slow.tsv $(CLOCK_CASES)/$$name.tsv \
	            > $(CLOCK_CASES)/$$name.log || status=1; \
	        grep -q "$${case#*:}" $(CLOCK_CASES)/$$name.log || { echo "FAIL clock check: $$name.tsv not refused as expected"; status=1; }; \
	    done; \
	! $(PYTHON) scripts/clock_check.py $(CLOCK_TARGETS)/upam_part_slow.tsv $(CLOCK_TARGETS)/upam_part_fast.tsv \
	    > $(CLOCK_CASES)/other_corner.log || status=1; \
	grep -q "the reference upam_part, slow" $(CLOCK_CASES)/other_corner.log || status=1; \
	! $(PYTHON) scripts/clock_check.py $(CLOCK_TARGETS)/upam_part_slow.tsv $(CLOCK_CASES)/none.tsv \
	    > $(CLOCK_CASES)/none.log || status=1; \
	grep -q "cannot read" $(CLOCK_CASES)/none.log || status=1; \
	exit $$status
	echo "PASS clock check cases: 7 bad tables refused"
