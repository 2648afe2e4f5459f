// Partition status behind its gate against release 3.0's, in every cycle
module status_rules (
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

    // Status in every cycle
    always @(posedge clk) begin
        if (checking)
            assert (u_pair.u_control.status_out == u_pair.r30_control.status_out);
    end

endmodule
