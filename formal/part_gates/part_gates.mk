# Clock gates of the partition, with its ports compared to release 3.0's in
# every bench run and a proof of each gated group

PART_GATES := build/part_gates
PART_GATES_RELEASE := 02e62fc
PART_GATES_PORTS := $(PART_GATES)/ports_lanes$(LANES)
PART_GATES_TRACE := formal/part_gates/port_trace.sv
PART_GATES_TB := $(wildcard tb/*.sv tb/sim_models/*.v)

# Release 3.0's RTL, from the history
PART_GATES_R30 := $(PART_GATES)/r30/rtl.stamp
PART_GATES_R30_SOURCES := $(RTL_SOURCES:%=$(PART_GATES)/r30/%)

$(PART_GATES_R30):
	rm -rf $(PART_GATES)/r30
	mkdir -p $(PART_GATES)/r30
	git archive $(PART_GATES_RELEASE) rtl | tar -x -C $(PART_GATES)/r30
	ls $(PART_GATES_R30_SOURCES) > /dev/null
	touch $@

# The bench with the trace bound into every partition, once on release 3.0's
# RTL and once on this tree's
$(PART_GATES_PORTS)/r30/obj/Vupam_tb: BENCH_SOURCES := $(PART_GATES_R30_SOURCES) $(PART_GATES_TB)
$(PART_GATES_PORTS)/r30/obj/Vupam_tb: BENCH_INCLUDES := $(PART_GATES)/r30/rtl/common tb
$(PART_GATES_PORTS)/r30/obj/Vupam_tb: $(PART_GATES_R30) $(PART_GATES_TB) $(PART_GATES_TRACE)
	mkdir -p $(PART_GATES_PORTS)/r30
	$(call bench_verilate,$(PART_GATES_PORTS)/r30,$(PART_GATES_TRACE))

$(PART_GATES_PORTS)/new/obj/Vupam_tb: $(BENCH_SOURCES) $(PART_GATES_TRACE)
	mkdir -p $(PART_GATES_PORTS)/new
	$(call bench_verilate,$(PART_GATES_PORTS)/new,$(PART_GATES_TRACE))

# Every run of the design's bench on both builds, then the comparison. The
# command fields are used only with cmd_out_valid, and the gated command
# stages hold their last command where release 3.0 follows its input.
PART_GATES_USED := --used cmd_out_valid=cmd_out_op,cmd_out_part,cmd_out_chan,cmd_out_data

.PHONY: part-gates-ports
part-gates-ports: $(PART_GATES_PORTS)/r30/obj/Vupam_tb $(PART_GATES_PORTS)/new/obj/Vupam_tb
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' $(BENCH_CONFIG) > $(PART_GATES_PORTS)/runs.txt
	test -s $(PART_GATES_PORTS)/runs.txt
	for side in r30 new; do \
	    while read -r run; do \
	        folder=$(PART_GATES_PORTS)/$$side/runs/$$(tr -c 'A-Za-z0-9=\n' '_' <<< "$${run#+}"); \
	        rm -rf $$folder; \
	        mkdir -p $$folder; \
	        echo "$$folder $$run"; \
	    done < $(PART_GATES_PORTS)/runs.txt; \
	done > $(PART_GATES_PORTS)/jobs.txt
	failed=0; \
	xargs -P $(THREADS) -L 1 sh -c 'obj=$${0%/runs/*}/obj/Vupam_tb; $$obj "$$@" +port_trace=$$0 > $$0/bench.log 2>&1; \
	    grep -q "^BENCH PASS" $$0/bench.log || { echo "FAIL bench $$0"; exit 1; }' < $(PART_GATES_PORTS)/jobs.txt || failed=1; \
	test $$failed -eq 0
	$(PYTHON) formal/part_gates/compare_ports.py $(PART_GATES_USED) --runs $$(wc -l < $(PART_GATES_PORTS)/runs.txt) --partitions 4 \
	    $(PART_GATES_PORTS)/r30/runs $(PART_GATES_PORTS)/new/runs | tee $(PART_GATES_PORTS)/compare.log
	grep -q "^PORTS EQUAL$$" $(PART_GATES_PORTS)/compare.log

# Proofs. Each runs on its unit against release 3.0's copy of it, renamed,
# and has two refused copies whose enable ends a cycle early or starts a
# cycle late. Where the refused case lies at the end of a capture or a BIST
# run, both units are shortened the same way (8 samples, 4 BIST addresses)
# and the shortened real copy must pass as well as the full one.
PART_GATES_FORMAL := $(PART_GATES)/formal
PART_GATES_PROOFS := capture bist status sum_path command
PART_GATES_SOURCES := $(filter-out %.vh,$(wildcard rtl/common/* rtl/part/*)) tb/sim_models/sg13g2_slgcp_1.v \
    formal/part_gates/macro_stub.v formal/part_gates/control_pair.sv \
    formal/part_gates/formal_clock.v
PART_GATES_R30_UNITS := $(filter rtl/common/% rtl/part/%,$(RTL_SOURCES))
part_gates_rename = sed -E 's/\bupam_/r30_upam_/g; s/r30_upam_defines/upam_defines/g'

part_gates_capture_enable := assign capture_enable = arm || armed || capturing || pending || !rst_n;
part_gates_bist_enable := assign bist_enable = bist_start || bist_busy || status_out\[2\] || !rst_n;
part_gates_status_enable := \.enable     (capture_enable || bist_enable || status_out\[0\]),

part_gates_short_capture := upam_packer.v:s/9'd511/9'd7/;s/7'd127/7'd1/
part_gates_early_capture := upam_packer.v:s/$(part_gates_capture_enable)/assign capture_enable = arm || armed || capturing || !rst_n;/
part_gates_late_capture := upam_packer.v:s/$(part_gates_capture_enable)/assign capture_enable = arm || capturing || pending || !rst_n;/

part_gates_short_bist := upam_control.v:s/\.ADDR_WIDTH  (8)/.ADDR_WIDTH  (2)/
part_gates_early_bist := upam_control.v:s/$(part_gates_bist_enable)/assign bist_enable = bist_start || bist_busy || !rst_n;/
part_gates_late_bist := upam_control.v:s/$(part_gates_bist_enable)/assign bist_enable = bist_busy || status_out[2] || !rst_n;/

part_gates_short_status := upam_packer.v:s/9'd511/9'd7/;s/7'd127/7'd1/
part_gates_early_status := upam_control.v:s/$(part_gates_status_enable)/.enable     (capture_enable || bist_enable),/
part_gates_late_status := upam_control.v:s/$(part_gates_status_enable)/.enable     (bist_enable || status_out[0]),/

# A mutant that the locked bench leaves alive: bist_inject loading in every
# cycle of the BIST clock but the request's. The proof lets any command
# arrive during a BIST run, and must refuse it.
part_gates_mutant_bist := upam_control.v:s/else if (bist_request) begin/else if (!bist_request) begin/

# The same for the packer's state registers never reset (the condition of
# their reset stuck at false)
part_gates_mutant_capture := upam_packer.v:0,/if (!rst_n) begin/s//if (1'b0) begin/

part_gates_early_sum_path := upam_relay.v:s/(relay_valid || !rst_n)/(relay_in_valid || !rst_n)/
part_gates_late_sum_path := upam_relay.v:s/(relay_in_valid || !rst_n)/(relay_valid || !rst_n)/

part_gates_early_command := upam_control.v:s/(relay_valid || !rst_n)/(cmd_valid || !rst_n)/
part_gates_late_command := upam_relay.v:s/(cmd_valid || !rst_n)/(cmd_out_valid || !rst_n)/

# A change is a file and a sed program, which must change the file
part_gates_file = $(firstword $(subst :, ,$(1)))
part_gates_sed = $(subst $(call part_gates_file,$(1)):,,$(1))
part_gates_change = cp $(1) $(1).before && sed -i "$(2)" $(1) && ! cmp -s $(1) $(1).before

# $(1) proof, $(2) copy (full, short, early, late), $(3) shortening, $(4) change,
# $(5) PASS or FAIL, which sby must end with (a failed assertion for FAIL)
define part_gates_copy
$(PART_GATES_FORMAL)/$(1)/$(2)/sby.log: $(PART_GATES_R30) $(PART_GATES_SOURCES) $(wildcard formal/part_gates/$(1)/*)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(PART_GATES_SOURCES) formal/part_gates/$(1)/* $$(@D)/
	for file in $(PART_GATES_R30_UNITS); do \
	    $(part_gates_rename) $(PART_GATES)/r30/$$$$file > $$(@D)/r30_$$$$(basename $$$$file); \
	done
	$(if $(3),$(call part_gates_change,$$(@D)/$(call part_gates_file,$(3)),$(call part_gates_sed,$(3))))
	$(if $(3),$(call part_gates_change,$$(@D)/r30_$(call part_gates_file,$(3)),$(call part_gates_sed,$(3))))
	$(if $(4),$(call part_gates_change,$$(@D)/$(call part_gates_file,$(4)),$(call part_gates_sed,$(4))))
	cd $$(@D) && { sby -f $(1).sby > sby.out 2>&1 || true; }
	tail -n 1 $$(@D)/sby.out
	grep -q "DONE ($(5), rc=$(if $(filter PASS,$(5)),0,2))" $$(@D)/sby.out
	$(if $(filter FAIL,$(5)),grep -q "failed assertion" $$(@D)/sby.out)
	grep "Elapsed clock time" $$(@D)/sby.out | sed "s|^|$(1) $(2) |" > $$@
endef

$(foreach proof,$(PART_GATES_PROOFS), \
    $(eval $(call part_gates_copy,$(proof),full,,,PASS)) \
    $(if $(part_gates_short_$(proof)),$(eval $(call part_gates_copy,$(proof),short,$(part_gates_short_$(proof)),,PASS))) \
    $(eval $(call part_gates_copy,$(proof),early,$(part_gates_short_$(proof)),$(part_gates_early_$(proof)),FAIL)) \
    $(eval $(call part_gates_copy,$(proof),late,$(part_gates_short_$(proof)),$(part_gates_late_$(proof)),FAIL)) \
    $(if $(part_gates_mutant_$(proof)),$(eval $(call part_gates_copy,$(proof),mutant,$(part_gates_short_$(proof)),$(part_gates_mutant_$(proof)),FAIL))))

part_gates_copies = full $(if $(part_gates_short_$(1)),short) early late $(if $(part_gates_mutant_$(1)),mutant)

.PHONY: part-gates-formal $(PART_GATES_PROOFS:%=part-gates-formal-%)
$(foreach proof,$(PART_GATES_PROOFS),$(eval part-gates-formal-$(proof): \
    $(foreach copy,$(call part_gates_copies,$(proof)),$(PART_GATES_FORMAL)/$(proof)/$(copy)/sby.log)))

part-gates-formal: $(PART_GATES_PROOFS:%=part-gates-formal-%)
	cat $(foreach proof,$(PART_GATES_PROOFS),$(foreach copy,$(call part_gates_copies,$(proof)),$(PART_GATES_FORMAL)/$(proof)/$(copy)/sby.log))

# The comparison on small traces: a command field that differs only while
# cmd_out_valid is 0 passes, and one that differs while it is 1, a trace cut
# short and an unreadable line must fail
PART_GATES_PORT_CASES := tests/cases/part_ports
part_gates_compare_case = $(PYTHON) formal/part_gates/compare_ports.py $(PART_GATES_USED) --runs 1 --partitions 1 \
    $(PART_GATES_PORT_CASES)/reference $(PART_GATES_PORT_CASES)/$(1) > $(PART_GATES)/ports_case_$(1).log

.PHONY: part-gates-ports-cases
part-gates-ports-cases:
	mkdir -p $(PART_GATES)
	$(call part_gates_compare_case,unused_field)
	for case in used_field cut garbled; do \
	    ! $(call part_gates_compare_case,$$case) || { echo "compare accepted $$case"; exit 1; }; \
	    grep -q "^PORTS DIFFER$$" $(PART_GATES)/ports_case_$$case.log; \
	done
	echo "port comparison: unused_field passed, used_field, cut and garbled refused"

.PHONY: part-gates
part-gates: part-gates-ports part-gates-ports-cases part-gates-formal
