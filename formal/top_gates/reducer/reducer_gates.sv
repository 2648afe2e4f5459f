// Reducer behind its gates against release 3.0's reducer, by induction after
// the first reset: the valid and first flags of every stage in every cycle,
// and each data register whenever the valid that goes with it is set, for any
// partial-sum streams, including streams whose data change between valids
module reducer_gates (
    input wire         rst_n_next,
    input wire [3:0]   valid_next,
    input wire [3:0]   first_next,
    input wire [399:0] data_next
);

    // One global step a clock phase; the inputs change at the falling edge
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    reg         rst_n = 1'b0;
    reg [3:0]   valid;
    reg [3:0]   first;
    reg [399:0] data;

    always @(negedge clk) begin
        rst_n <= rst_n_next;
        valid <= valid_next;
        first <= first_next;
        data  <= data_next;
    end

    wire         gated_valid;
    wire         gated_first;
    wire [107:0] gated_data;
    wire         released_valid;
    wire         released_first;
    wire [107:0] released_data;
    wire [619:0] gated_probe;
    wire [619:0] released_probe;

    upam_reducer dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .west_outer_valid(valid[0]),
        .west_outer_first(first[0]),
        .west_outer_data (data[99:0]),
        .west_inner_valid(valid[1]),
        .west_inner_first(first[1]),
        .west_inner_data (data[199:100]),
        .east_inner_valid(valid[2]),
        .east_inner_first(first[2]),
        .east_inner_data (data[299:200]),
        .east_outer_valid(valid[3]),
        .east_outer_first(first[3]),
        .east_outer_data (data[399:300]),
        .beam_valid      (gated_valid),
        .beam_first      (gated_first),
        .beam_data       (gated_data),
        .probe           (gated_probe)
    );

    upam_reducer_r30 released (
        .clk             (clk),
        .rst_n           (rst_n),
        .west_outer_valid(valid[0]),
        .west_outer_first(first[0]),
        .west_outer_data (data[99:0]),
        .west_inner_valid(valid[1]),
        .west_inner_first(first[1]),
        .west_inner_data (data[199:100]),
        .east_inner_valid(valid[2]),
        .east_inner_first(first[2]),
        .east_inner_data (data[299:200]),
        .east_outer_valid(valid[3]),
        .east_outer_first(first[3]),
        .east_outer_data (data[399:300]),
        .beam_valid      (released_valid),
        .beam_first      (released_first),
        .beam_data       (released_data),
        .probe           (released_probe)
    );

    // Probe fields
    wire [11:0]   gated_flags       = gated_probe[619:608];
    wire [11:0]   released_flags    = released_probe[619:608];
    wire [3:0]    edge_valid        = released_probe[619:616];
    wire [1:0]    inner_valid_delay = released_probe[611:610];
    wire [103:0]  gated_sum         = gated_probe[207:104];
    wire [103:0]  released_sum      = released_probe[207:104];
    wire [103:0]  gated_delay       = gated_probe[103:0];
    wire [103:0]  released_delay    = released_probe[103:0];

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (gated_valid == released_valid);
            assert (gated_first == released_first);
            assert (gated_flags == released_flags);
            if (inner_valid_delay[0])
                assert (gated_sum == released_sum);
            if (inner_valid_delay[1])
                assert (gated_delay == released_delay);
            if (released_valid)
                assert (gated_data == released_data);
        end
    end

    // Edge register k holds its stream's sample while its valid edge is set
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_edge
            always @(*) begin
                if (reset_seen && edge_valid[3-k])
                    assert (gated_probe[607-100*k -: 100] == released_probe[607-100*k -: 100]);
            end
        end
    endgenerate

endmodule
