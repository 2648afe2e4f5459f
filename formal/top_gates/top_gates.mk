# Clock gates of the top's own logic (release 3.1) against release 3.0

TOP_GATES := formal/top_gates
RELEASE_30 := 02e62fc

# Port comparison: the locked bench built once on release 3.0's RTL and once
# on this tree's, each with every block output traced at every clk and
# reg_clk edge, and the traces of all runs compared. A copy whose beam
# registers load a cycle late must fail the comparison.
PORTS = build/port_compare/lanes$(LANES)
PORT_TB := $(wildcard tb/*.sv tb/sim_models/*.v) $(TOP_GATES)/port_trace.sv

# $(1) folder, $(2) RTL root
port_verilate = verilator --binary --timing -Wno-fatal -j $(THREADS) -I$(2)/rtl/common -Itb -DFUNCTIONAL -DUPAM_LANES=$(LANES) \
    --output-split 20000 --output-split-cfuncs 2000 --top-module upam_tb -Mdir $(1)/obj \
    $(BENCH_MODELS) $$(ls $(2)/rtl/common/*.v $(2)/rtl/common/*.sv $(2)/rtl/part/*.v $(2)/rtl/top/*.v) $(PORT_TB) \
    > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

# $(1) folder, $(2) list of runs; each run must pass
port_runs = ( \
    status=0; \
    while read -r run; do \
        name=$$(tr -c 'A-Za-z0-9=\n' '_' <<< "$${run\#+}"); \
        $(1)/obj/Vupam_tb $$run +port_trace=$(1)/$$name.trace > $(1)/$$name.log 2>&1 || status=1; \
        grep -q "^BENCH PASS" $(1)/$$name.log || { echo "FAIL $$run on $(1)"; status=1; }; \
    done < $(2); \
    exit $$status )

port_traces = $$(sed 's/^+//' $(1) | tr -c 'A-Za-z0-9=\n' '_' | sed 's/$$/.trace/')

.PHONY: port-compare
port-compare:
	rm -rf $(PORTS)
	mkdir -p $(PORTS)/r30 $(PORTS)/gated $(PORTS)/late_beam
	git archive $(RELEASE_30) rtl | tar -x -C $(PORTS)/r30
	cp -r rtl $(PORTS)/gated/
	cp -r rtl $(PORTS)/late_beam/
	sed -i 's/(beam_next | ~rst_n)/(beam_valid | ~rst_n)/' $(PORTS)/late_beam/rtl/top/upam_reducer.v
	! cmp -s rtl/top/upam_reducer.v $(PORTS)/late_beam/rtl/top/upam_reducer.v
	$(call port_verilate,$(PORTS)/r30,$(PORTS)/r30)
	$(call port_verilate,$(PORTS)/gated,$(PORTS)/gated)
	$(call port_verilate,$(PORTS)/late_beam,$(PORTS)/late_beam)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' $(BENCH_CONFIG) > $(PORTS)/runs.txt
	test -s $(PORTS)/runs.txt
	grep "test=virus " $(PORTS)/runs.txt > $(PORTS)/virus.txt
	$(call port_runs,$(PORTS)/r30,$(PORTS)/runs.txt)
	$(call port_runs,$(PORTS)/gated,$(PORTS)/runs.txt)
	$(PYTHON) $(TOP_GATES)/port_compare.py $(PORTS)/r30 $(PORTS)/gated $(call port_traces,$(PORTS)/runs.txt)
	$(call port_runs,$(PORTS)/late_beam,$(PORTS)/virus.txt) > $(PORTS)/late_beam/runs.log || true
	! $(PYTHON) $(TOP_GATES)/port_compare.py $(PORTS)/r30 $(PORTS)/late_beam $(call port_traces,$(PORTS)/virus.txt) \
	    > $(PORTS)/late_beam/compare.log
	grep "^FAIL .* differ" $(PORTS)/late_beam/compare.log

# Proofs of the gated groups, one folder each under formal/top_gates, on the
# unit against a renamed copy of release 3.0's unit. Each proof has two
# refused copies, one whose enable ends a cycle early and one whose enable
# starts a cycle late, and both must fail. Where a one-cycle enable has no
# earlier signal to end on, the early copy never opens the gate. Every proof
# is a k-induction on smtbmc with z3, over the outputs and the state that
# both copies bring out on a probe port. A bound would not do, because the
# range count saturates after 65,535 increments and a map runs 131,072
# cycles. The refused copies run as bounded checks, on ABC's bmc3 where the
# unit is large. No proof covers a 64-bit sum.
TG_FORMAL := build/formal/top_gates
TG_PROOFS := reg_file delay_gen cmd_stream reducer
TG_MODELS := tb/sim_models/sg13g2_slgcp_1.v rtl/common/upam_clock_gate.v

TG_UNITS_reg_file := rtl/top/upam_reg_file.v
TG_RELEASED_reg_file := rtl/top/upam_reg_file.v
TG_RENAME_reg_file := s/\<upam_reg_file\>/upam_reg_file_r30/
TG_PREPARE_reg_file := s/^    output wire \[255:0\]  apodization/    output wire [255:0]  apodization,\n    output wire [1050:0] probe/; \
    s/^endmodule/`include "reg_file_probe.vh"\n\nendmodule/
TG_MUTATED_reg_file := upam_reg_file.v
TG_EARLY_reg_file := s/(write_grid_origin | ~rst_n)/(~rst_n)/
TG_LATE_reg_file := s/^    upam_clock_gate u_range_gate (/    reg range_late;\n\n    always @(posedge clk) begin\n        range_late <= range_clear | range_counting;\n    end\n\n&/; \
    s/(range_clear | range_counting | ~rst_n)/(range_late | ~rst_n)/


# The delay generator's proof is an induction over its stage registers, which
# both copies bring out on a probe port. Both copies take the sum of squares
# as the concatenation of the two magnitudes: no control depends on the data,
# so the stages hold equal values for any function there, and the solvers
# could not match two multipliers behind differently clocked registers.
TG_UNITS_delay_gen := rtl/top/upam_root_step.v rtl/top/upam_delay_gen.v
TG_RELEASED_delay_gen := rtl/top/upam_delay_gen.v
TG_RENAME_delay_gen := s/\<upam_delay_gen\>/upam_delay_gen_r30/
TG_PREPARE_delay_gen := s/radicand <= magnitude_x \* magnitude_x + magnitude_z \* magnitude_z;/radicand <= {magnitude_x[15], magnitude_x, magnitude_z};/; \
    s/^    output reg           range_increment/    output reg           range_increment,\n    output wire [730:0]  probe/; \
    s/^endmodule/`include "delay_gen_probe.vh"\n\nendmodule/
TG_MUTATED_delay_gen := upam_delay_gen.v
TG_EARLY_delay_gen := s/(stage_valid\[0\] | ~rst_n)/(stage_valid[0] \& fetch | ~rst_n)/
TG_LATE_delay_gen := s/(stage_valid\[0\] | ~rst_n)/(stage_valid[0] \& stage_valid[1] | ~rst_n)/

TG_UNITS_cmd_stream := rtl/top/upam_cmd_stream.v
TG_RELEASED_cmd_stream := rtl/top/upam_cmd_stream.v
TG_RENAME_cmd_stream := s/\<upam_cmd_stream\>/upam_cmd_stream_r30/
TG_PREPARE_cmd_stream := s/^    output reg  \[20:0\] east_data/    output reg  [20:0] east_data,\n    output wire [27:0] probe/; \
    s/^endmodule/`include "cmd_stream_probe.vh"\n\nendmodule/
TG_MUTATED_cmd_stream := upam_cmd_stream.v
TG_EARLY_cmd_stream := s/(arm_start | arm_pending | ~rst_n)/(arm_start | arm_pending \& (|arm_timer[4:1]) | ~rst_n)/
TG_LATE_cmd_stream := s/(next_west_valid | ~rst_n)/(next_west_valid \& west_valid | ~rst_n)/

TG_UNITS_reducer := rtl/top/upam_reducer.v
TG_RELEASED_reducer := rtl/top/upam_reducer.v
TG_RENAME_reducer := s/\<upam_reducer\>/upam_reducer_r30/
TG_PREPARE_reducer := s/^    output reg  \[27\*LANES-1:0\] beam_data/    output reg  [27*LANES-1:0] beam_data,\n    output wire [619:0]        probe/; \
    s/^endmodule/`include "reducer_probe.vh"\n\nendmodule/
TG_MUTATED_reducer := upam_reducer.v
TG_EARLY_reducer := s/(beam_next | ~rst_n)/(west_outer_valid \& east_outer_valid \& inner_valid_delay[0] | ~rst_n)/
TG_LATE_reducer := s/(beam_next | ~rst_n)/(beam_valid | ~rst_n)/

define top_gate_proof
.PHONY: formal-top-gates-$(1)
formal-top-gates-$(1):
	MODELS="$(TG_MODELS)" UNITS="$(TG_UNITS_$(1))" RELEASED="$(TG_RELEASED_$(1))" RELEASE=$(RELEASE_30) \
	    RENAME='$(TG_RENAME_$(1))' PREPARE='$(TG_PREPARE_$(1))' MUTATED=$(TG_MUTATED_$(1)) \
	    EARLY='$(TG_EARLY_$(1))' LATE='$(TG_LATE_$(1))' \
	    $(TOP_GATES)/prove.sh $(1) $(TG_FORMAL)/$(1)
endef

$(foreach proof,$(TG_PROOFS),$(eval $(call top_gate_proof,$(proof))))

.PHONY: formal-top-gates
formal-top-gates: $(TG_PROOFS:%=formal-top-gates-%)

# Everything above, for make signoff
.PHONY: top-gates
top-gates: port-compare formal-top-gates
