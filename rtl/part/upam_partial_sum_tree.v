// Partial-sum tree root: the two strips' sums per lane, registered at the
// inner-edge output. Each strip adds its own two banks.
module upam_partial_sum_tree #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                load,
    input  wire                first,
    input  wire [24*LANES-1:0] strip_a_sums,
    input  wire [24*LANES-1:0] strip_b_sums,

    output reg                 sum_out_valid,
    output reg                 sum_out_first,
    output reg  [25*LANES-1:0] sum_out_data
);

    wire [25*LANES-1:0] totals;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [23:0] sum_a = strip_a_sums[24*lane +: 24];
            wire signed [23:0] sum_b = strip_b_sums[24*lane +: 24];
            wire signed [24:0] total = {sum_a[23], sum_a} + {sum_b[23], sum_b};

            assign totals[25*lane +: 25] = total;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_out_valid <= 1'b0;
            sum_out_first <= 1'b0;
        end else begin
            sum_out_valid <= load;
            sum_out_first <= first;
        end
    end

    // Output data, clocked only on load, so it holds between valids as the
    // relay of the next partition expects
    wire data_clk;

    upam_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always @(posedge data_clk) begin
        sum_out_data <= totals;
    end

endmodule
