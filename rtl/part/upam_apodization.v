// Apodization of one bank: signed 8-bit weight times each interpolated lane
module upam_apodization #(
    parameter LANES = 4
) (
    input  wire                clk,

    input  wire [14*LANES-1:0] interpolated,
    input  wire [7:0]          weight,
    input  wire                element,

    output wire [22*LANES-1:0] products,
    output reg                 element_out
);

    wire signed [7:0]  factor = weight;
    wire [22*LANES-1:0] results;
    reg  [22*LANES-1:0] product_reg;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [13:0] sample  = interpolated[14*lane +: 14];
            wire signed [21:0] product = sample * factor;

            assign results[22*lane +: 22] = product;
        end
    endgenerate

    always @(posedge clk) begin
        product_reg <= results;
        element_out <= element;
    end

    assign products = product_reg;

endmodule
