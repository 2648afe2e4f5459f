// BIST groups behind their gates against release 3.0's
module bist_rules (
    input wire         rst_n,
    input wire [1:0]   part_id,
    input wire         cmd_valid,
    input wire [2:0]   cmd_op,
    input wire [1:0]   cmd_part,
    input wire [2:0]   cmd_chan,
    input wire [20:0]  cmd_data,
    input wire         relay_valid,
    input wire [2:0]   relay_op,
    input wire [1:0]   relay_part,
    input wire [2:0]   relay_chan,
    input wire [20:0]  relay_data,
    input wire [111:0] samples,
    input wire         sample_valid,
    input wire         sample_frame
);

    // The first two cycles are in reset, and the rules are checked from the
    // third on. The partition's number is a constant.
    wire      clk;
    reg [1:0] cycles = 2'd0;
    reg [1:0] first_part_id;

    wire checking = (cycles == 2'd2);

    formal_clock u_clock (
        .clk(clk)
    );

    always @(posedge clk) begin
        if (!checking)
            cycles <= cycles + 1'b1;
        first_part_id <= part_id;
    end

    always @(*) begin
        if (!checking)
            assume (!rst_n);
        if (cycles != 2'd0)
            assume (part_id == first_part_id);
    end

    control_pair u_pair (.*);

    // The banks of both copies read the same data
    always @(*) begin
        assume (u_pair.g_strip[0].u_strip.g_bank[0].u_bank.u_macro.read_data == u_pair.g_strip[0].r30_strip.g_bank[0].u_bank.u_macro.read_data);
        assume (u_pair.g_strip[0].u_strip.g_bank[1].u_bank.u_macro.read_data == u_pair.g_strip[0].r30_strip.g_bank[1].u_bank.u_macro.read_data);
        assume (u_pair.g_strip[1].u_strip.g_bank[0].u_bank.u_macro.read_data == u_pair.g_strip[1].r30_strip.g_bank[0].u_bank.u_macro.read_data);
        assume (u_pair.g_strip[1].u_strip.g_bank[1].u_bank.u_macro.read_data == u_pair.g_strip[1].r30_strip.g_bank[1].u_bank.u_macro.read_data);
    end

    // Engine, target and status in every cycle
    always @(posedge clk) begin
        if (checking) begin
            assert (u_pair.u_control.u_bist_ctrl.state == u_pair.r30_control.u_bist_ctrl.state);
            assert (u_pair.u_control.u_bist_ctrl.wait_count == u_pair.r30_control.u_bist_ctrl.wait_count);
            assert (u_pair.u_control.u_bist_ctrl.element == u_pair.r30_control.u_bist_ctrl.element);
            assert (u_pair.u_control.u_bist_ctrl.second_op == u_pair.r30_control.u_bist_ctrl.second_op);
            assert (u_pair.u_control.u_bist_ctrl.address == u_pair.r30_control.u_bist_ctrl.address);
            assert (u_pair.u_control.u_bist_ctrl.busy == u_pair.r30_control.u_bist_ctrl.busy);
            assert (u_pair.u_control.u_bist_ctrl.done == u_pair.r30_control.u_bist_ctrl.done);
            assert (u_pair.u_control.u_bist_ctrl.bist_clear == u_pair.r30_control.u_bist_ctrl.bist_clear);
            assert (u_pair.u_control.u_bist_ctrl.bist_en == u_pair.r30_control.u_bist_ctrl.bist_en);
            assert (u_pair.u_control.u_bist_ctrl.bist_access == u_pair.r30_control.u_bist_ctrl.bist_access);
            assert (u_pair.u_control.u_bist_ctrl.bist_write == u_pair.r30_control.u_bist_ctrl.bist_write);
            assert (u_pair.u_control.u_bist_ctrl.bist_addr == u_pair.r30_control.u_bist_ctrl.bist_addr);
            assert (u_pair.u_control.u_bist_ctrl.bist_data == u_pair.r30_control.u_bist_ctrl.bist_data);
            assert (u_pair.u_control.u_bist_ctrl.check_delay == u_pair.r30_control.u_bist_ctrl.check_delay);
            assert (u_pair.u_control.u_bist_ctrl.expect_delay == u_pair.r30_control.u_bist_ctrl.expect_delay);
            assert (u_pair.u_control.bist_inject == u_pair.r30_control.bist_inject);
            assert (u_pair.u_control.status_out == u_pair.r30_control.status_out);
        end
    end

    // Pattern units in every cycle, BIST pins while A_BIST_EN is high
    genvar strip;
    genvar bank;
    generate
        for (strip = 0; strip < 2; strip = strip + 1) begin : g_strip
            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                always @(posedge clk) begin
                    if (checking) begin
                        assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bist.fail == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bist.fail);
                        assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bist.inject_pending == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bist.inject_pending);
                        assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_en == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_en);
                        if (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_en) begin
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_men == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_men);
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_wen == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_wen);
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_ren == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_ren);
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_addr == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_addr);
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_data == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_data);
                            assert (u_pair.g_strip[strip].u_strip.g_bank[bank].u_bank.pin_bist_data0 == u_pair.g_strip[strip].r30_strip.g_bank[bank].u_bank.pin_bist_data0);
                        end
                    end
                end
            end
        end
    endgenerate

endmodule
