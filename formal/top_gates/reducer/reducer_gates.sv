// Reducer behind its gates against release 3.0's reducer, after the first
// reset: the beam valid and first flag in every cycle and the beam sample
// whenever it is valid, for any partial-sum streams, including streams whose
// data change between valids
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
        .beam_data       (gated_data)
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
        .beam_data       (released_data)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (gated_valid == released_valid);
            assert (gated_first == released_first);
            if (released_valid)
                assert (gated_data == released_data);
        end
    end

endmodule
