// Pair accumulator of one bank: the second element's product is added to the
// first one's in the following cycle, a one-cycle loop per lane. The element
// bit travels with the products.
module upam_pair_accumulator #(
    parameter LANES = 4
) (
    input  wire                clk,

    input  wire                element,
    input  wire [22*LANES-1:0] products,

    output wire [23*LANES-1:0] pair_sums
);

    wire [23*LANES-1:0] next_sums;
    reg  [23*LANES-1:0] sum_reg;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [21:0] product = products[22*lane +: 22];
            wire signed [22:0] sum     = sum_reg[23*lane +: 23];
            wire signed [22:0] start   = {product[21], product};

            assign next_sums[23*lane +: 23] = element ? sum + start : start;
        end
    endgenerate

    always @(posedge clk) begin
        sum_reg <= next_sums;
    end

    assign pair_sums = sum_reg;

endmodule
