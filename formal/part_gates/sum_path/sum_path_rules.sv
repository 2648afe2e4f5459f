// Partial sums behind their gates against release 3.0's
module sum_path_rules (
    input wire        rst_n,
    input wire        load,
    input wire        first,
    input wire [95:0] strip_a_sums,
    input wire [95:0] strip_b_sums,
    input wire        cmd_in_valid,
    input wire [2:0]  cmd_in_op,
    input wire [1:0]  cmd_in_part,
    input wire [2:0]  cmd_in_chan,
    input wire [20:0] cmd_in_data,
    input wire [7:0]  status_in
);

    // The first two cycles are in reset, and the rules are checked from the
    // third on
    wire      clk;
    reg [1:0] cycles = 2'd0;
    reg [1:0] reset_length = 2'd0;
    reg       loaded = 1'b0;

    wire checking = (cycles == 2'd2);

    formal_clock u_clock (
        .clk(clk)
    );

    always @(posedge clk) begin
        if (!checking)
            cycles <= cycles + 1'b1;
        if (rst_n)
            reset_length <= 2'd0;
        else if (reset_length != 2'd3)
            reset_length <= reset_length + 1'b1;
        if (load)
            loaded <= 1'b1;
    end

    // Every reset lasts three cycles or more (the core reset's minimum is 32),
    // and the control clears load in the cycle after a reset cycle. A change
    // that the tree takes in the first cycle of a reset reaches the relay's
    // second stage in the third.
    always @(*) begin
        if (!checking)
            assume (!rst_n);
        if (reset_length == 2'd1 || reset_length == 2'd2)
            assume (!rst_n);
        if (cycles != 2'd0 && reset_length != 2'd0)
            assume (!load);
    end

    // Both trees
    wire        sum_valid;
    wire        sum_first;
    wire [99:0] sum_data;
    wire        r30_sum_valid;
    wire        r30_sum_first;
    wire [99:0] r30_sum_data;

    upam_partial_sum_tree #(
        .LANES(4)
    ) u_tree (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load         (load),
        .first        (first),
        .strip_a_sums (strip_a_sums),
        .strip_b_sums (strip_b_sums),
        .sum_out_valid(sum_valid),
        .sum_out_first(sum_first),
        .sum_out_data (sum_data)
    );

    r30_upam_partial_sum_tree #(
        .LANES(4)
    ) r30_tree (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (load),
        .first        (first),
        .strip_a_sums (strip_a_sums),
        .strip_b_sums (strip_b_sums),
        .sum_out_valid(r30_sum_valid),
        .sum_out_first(r30_sum_first),
        .sum_out_data (r30_sum_data)
    );

    // Both relays, fed by this tree's output as the inner partition is fed by
    // its outer neighbor
    wire        relay_out_valid;
    wire        relay_out_first;
    wire [99:0] relay_out_data;
    wire        r30_relay_out_valid;
    wire        r30_relay_out_first;
    wire [99:0] r30_relay_out_data;

    upam_relay #(
        .LANES(4)
    ) u_relay (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cmd_in_valid    (cmd_in_valid),
        .cmd_in_op       (cmd_in_op),
        .cmd_in_part     (cmd_in_part),
        .cmd_in_chan     (cmd_in_chan),
        .cmd_in_data     (cmd_in_data),
        .cmd_valid       (),
        .cmd_op          (),
        .cmd_part        (),
        .cmd_chan        (),
        .cmd_data        (),
        .cmd_out_valid   (),
        .cmd_out_op      (),
        .cmd_out_part    (),
        .cmd_out_chan    (),
        .cmd_out_data    (),
        .relay_in_valid  (sum_valid),
        .relay_in_first  (sum_first),
        .relay_in_data   (sum_data),
        .relay_out_valid (relay_out_valid),
        .relay_out_first (relay_out_first),
        .relay_out_data  (relay_out_data),
        .status_in       (status_in),
        .relay_out_status()
    );

    r30_upam_relay #(
        .LANES(4)
    ) r30_relay (
        .clk             (clk),
        .rst_n           (rst_n),
        .cmd_in_valid    (cmd_in_valid),
        .cmd_in_op       (cmd_in_op),
        .cmd_in_part     (cmd_in_part),
        .cmd_in_chan     (cmd_in_chan),
        .cmd_in_data     (cmd_in_data),
        .cmd_valid       (),
        .cmd_op          (),
        .cmd_part        (),
        .cmd_chan        (),
        .cmd_data        (),
        .cmd_out_valid   (),
        .cmd_out_op      (),
        .cmd_out_part    (),
        .cmd_out_chan    (),
        .cmd_out_data    (),
        .relay_in_valid  (sum_valid),
        .relay_in_first  (sum_first),
        .relay_in_data   (sum_data),
        .relay_out_valid (r30_relay_out_valid),
        .relay_out_first (r30_relay_out_first),
        .relay_out_data  (r30_relay_out_data),
        .status_in       (status_in),
        .relay_out_status()
    );

    // The tree's output as last cycle left it
    reg [99:0] sum_data_before;

    always @(posedge clk) begin
        sum_data_before <= sum_data;
    end

    always @(posedge clk) begin
        if (checking) begin
            // Tree, its data from the first load on
            assert (sum_valid == r30_sum_valid);
            assert (sum_first == r30_sum_first);
            if (loaded)
                assert (sum_data == r30_sum_data);

            // Source holds between valids
            assert (sum_data == sum_data_before || sum_valid || !rst_n);

            // Relay in every cycle
            assert (u_relay.relay_valid == r30_relay.relay_valid);
            assert (u_relay.relay_first == r30_relay.relay_first);
            assert (u_relay.relay_data == r30_relay.relay_data);
            assert (relay_out_valid == r30_relay_out_valid);
            assert (relay_out_first == r30_relay_out_first);
            assert (relay_out_data == r30_relay_out_data);
        end
    end

endmodule
