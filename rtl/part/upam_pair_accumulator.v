// Pair accumulator of one strip: the products of both banks' first elements,
// then those of their second elements added in the following cycle, a
// one-cycle loop per lane. The strip's sum is valid in the cycle after the
// second elements' products.
module upam_pair_accumulator #(
    parameter LANES = 4
) (
    input  wire                clk,

    input  wire                element,
    input  wire [22*LANES-1:0] even_products,
    input  wire [22*LANES-1:0] odd_products,

    output reg  [24*LANES-1:0] sums
);

    wire [24*LANES-1:0] next_sums;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [21:0] even_product = even_products[22*lane +: 22];
            wire signed [21:0] odd_product  = odd_products[22*lane +: 22];
            wire signed [23:0] sum          = sums[24*lane +: 24];
            wire signed [23:0] both         = {{2{even_product[21]}}, even_product}
                                            + {{2{odd_product[21]}}, odd_product};

            assign next_sums[24*lane +: 24] = element ? sum + both : both;
        end
    endgenerate

    always @(posedge clk) begin
        sums <= next_sums;
    end

endmodule
