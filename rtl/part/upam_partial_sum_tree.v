// Partial-sum tree: the four banks' pair sums per lane, registered at the
// inner-edge output
module upam_partial_sum_tree #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                load,
    input  wire                first,
    input  wire [23*LANES-1:0] bank0_sums,
    input  wire [23*LANES-1:0] bank1_sums,
    input  wire [23*LANES-1:0] bank2_sums,
    input  wire [23*LANES-1:0] bank3_sums,

    output reg                 sum_out_valid,
    output reg                 sum_out_first,
    output reg  [25*LANES-1:0] sum_out_data
);

    wire [25*LANES-1:0] totals;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [22:0] pair0 = bank0_sums[23*lane +: 23];
            wire [22:0] pair1 = bank1_sums[23*lane +: 23];
            wire [22:0] pair2 = bank2_sums[23*lane +: 23];
            wire [22:0] pair3 = bank3_sums[23*lane +: 23];

            wire signed [24:0] sum0  = {{2{pair0[22]}}, pair0};
            wire signed [24:0] sum1  = {{2{pair1[22]}}, pair1};
            wire signed [24:0] sum2  = {{2{pair2[22]}}, pair2};
            wire signed [24:0] sum3  = {{2{pair3[22]}}, pair3};
            wire signed [24:0] total = sum0 + sum1 + sum2 + sum3;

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

    always @(posedge clk) begin
        if (load)
            sum_out_data <= totals;
    end

endmodule
