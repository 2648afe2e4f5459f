// Four-state reset check of one level's netlist: no control output unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS = 6.25;
    localparam real REG_CLK_PERIOD_NS = 20.0;
    localparam int RESET_CYCLES = 32;
    localparam int REG_RESET_CYCLES = 4;
    localparam int CHECK_CYCLES = 256;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    int failures = 0;
    int cycle = 0;
    bit at_start = 1'b1;
    int start_unknowns = 0;
    string failed_names [$];

    always #(CLK_PERIOD_NS / 2) clk = !clk;
    always #(REG_CLK_PERIOD_NS / 2) reg_clk = !reg_clk;

    // Each output reported once, at its first unknown cycle
    task automatic check(string name, logic [127:0] value, logic qualifier = 1'b1);
        if (at_start) begin
            start_unknowns += $isunknown(value);
            return;
        end
        if (qualifier === 1'b1 && $isunknown(value)) begin
            foreach (failed_names[i]) begin
                if (failed_names[i] == name) begin
                    return;
                end
            end
            failed_names.push_back(name);
            failures++;
            $display("reset x: FAIL %s is %0h at cycle %0d after reset", name, value, cycle);
        end
    endtask

`define CHECK_PARTITION(path, label) \
        check({label, ".cmd_out_valid"}, path.cmd_out_valid); \
        check({label, ".cmd_out_op"}, path.cmd_out_op); \
        check({label, ".cmd_out_part"}, path.cmd_out_part, path.cmd_out_valid); \
        check({label, ".cmd_out_chan"}, path.cmd_out_chan, path.cmd_out_valid); \
        check({label, ".cmd_out_data"}, path.cmd_out_data, path.cmd_out_valid); \
        check({label, ".sum_out_valid"}, path.sum_out_valid); \
        check({label, ".sum_out_first"}, path.sum_out_first); \
        check({label, ".sum_out_data"}, path.sum_out_data, path.sum_out_valid); \
        check({label, ".relay_out_valid"}, path.relay_out_valid); \
        check({label, ".relay_out_first"}, path.relay_out_first); \
        check({label, ".relay_out_data"}, path.relay_out_data, path.relay_out_valid); \
        check({label, ".status_out"}, path.status_out); \
        check({label, ".relay_out_status"}, path.relay_out_status);

`ifdef LEVEL_TOP
    upam_top dut (
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(),
        .afe_data('0),
        .afe_valid('0),
        .afe_frame('0),
        .map_ready(1'b0),
        .map_data(),
        .map_valid(),
        .map_last(),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(),
        .reg_rdata()
    );

    task automatic check_outputs();
        check("reg_ack", dut.reg_ack);
        check("reg_rdata", dut.reg_rdata, dut.reg_ack);
        check("map_valid", dut.map_valid);
        check("map_last", dut.map_last);
        check("map_data", dut.map_data, dut.map_valid);
        `CHECK_PARTITION(dut.u_part0, "u_part0")
        `CHECK_PARTITION(dut.u_part1, "u_part1")
        `CHECK_PARTITION(dut.u_part2, "u_part2")
        `CHECK_PARTITION(dut.u_part3, "u_part3")
    endtask
`else
    // One copy for each partition position, since the inner ones decode differently
    for (genvar s = 0; s < 4; s++) begin : g_part
        upam_part dut (
            .clk(clk),
            .rst_n(rst_n),
            .part_id(2'(s)),
            .test_mode(1'b0),
            .scan_en(1'b0),
            .scan_in('0),
            .scan_out(),
            .afe_data('0),
            .afe_valid(1'b0),
            .afe_frame(1'b0),
            .cmd_in_valid(1'b0),
            .cmd_in_op('0),
            .cmd_in_part('0),
            .cmd_in_chan('0),
            .cmd_in_data('0),
            .cmd_out_valid(),
            .cmd_out_op(),
            .cmd_out_part(),
            .cmd_out_chan(),
            .cmd_out_data(),
            .sum_out_valid(),
            .sum_out_first(),
            .sum_out_data(),
            .relay_in_valid(1'b0),
            .relay_in_first(1'b0),
            .relay_in_data('0),
            .relay_out_valid(),
            .relay_out_first(),
            .relay_out_data(),
            .status_in('0),
            .status_out(),
            .relay_out_status()
        );
    end

    task automatic check_outputs();
        `CHECK_PARTITION(g_part[0].dut, "part_id 0")
        `CHECK_PARTITION(g_part[1].dut, "part_id 1")
        `CHECK_PARTITION(g_part[2].dut, "part_id 2")
        `CHECK_PARTITION(g_part[3].dut, "part_id 3")
    endtask
`endif

    // Resets from time 0, each for its minimum length with both clocks running.
    // The outputs must be unknown before the first clock edge, or the
    // simulation did not start from X and the check proves nothing.
    initial begin
        #(CLK_PERIOD_NS / 4);
        check_outputs();
        at_start = 1'b0;
        if (start_unknowns == 0) begin
            $display("reset x: FAIL every output is known before the first clock edge");
            failures++;
        end

        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                #1 rst_n = 1'b1;
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                #1 reg_rst_n = 1'b1;
            end
        join

        // Outputs sampled in the middle of every clk cycle
        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            check_outputs();
            cycle++;
        end

        if (failures > 0) begin
            $display("RESET X FAIL: %0d failures", failures);
            $error("reset check failed");
        end else begin
            $display("RESET X PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
        end
        $finish;
    end

endmodule
