// Apodization of one bank: signed 8-bit weight times each interpolated lane
module upam_apodization #(
    parameter LANES = 4
) (
    input  wire                clk,

    input  wire [14*LANES-1:0] interpolated,
    input  wire [7:0]          weight,

    output reg  [22*LANES-1:0] products
);

    wire signed [7:0]   factor = weight;
    wire [22*LANES-1:0] results;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [13:0] sample  = interpolated[14*lane +: 14];
            wire signed [21:0] product = sample * factor;

            assign results[22*lane +: 22] = product;
        end
    endgenerate

    always @(posedge clk) begin
        products <= results;
    end

endmodule
