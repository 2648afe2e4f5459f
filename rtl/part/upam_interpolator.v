// Fine-delay interpolator of one bank, one per lane, shared by its two elements
module upam_interpolator #(
    parameter LANES = 4
) (
    input  wire                    clk,

    input  wire [14*(LANES+1)-1:0] samples,
    input  wire [3:0]              fraction,
    input  wire [7:0]              weight,

    output reg  [14*LANES-1:0]     interpolated,
    output reg  [7:0]              weight_out
);

    // x0 + (((x1 - x0) * f) >> 4) is computed as (x0 * (16 - f) + x1 * f) >> 4,
    // which is the same integer and needs no subtractor in front of the
    // multiplier. The result always lies between x0 and x1.
    wire signed [5:0] near_factor = {1'b0, 5'd16 - {1'b0, fraction}};
    wire signed [5:0] far_factor  = {2'b00, fraction};

    wire [14*LANES-1:0] result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [13:0] near_sample = samples[14*lane +: 14];
            wire signed [13:0] far_sample  = samples[14*(lane+1) +: 14];
            wire signed [17:0] blend       = near_sample * near_factor + far_sample * far_factor;
            wire [3:0]         unused_bits = blend[3:0];

            assign result[14*lane +: 14] = blend[17:4];
        end
    endgenerate

    always @(posedge clk) begin
        interpolated <= result;
        weight_out   <= weight;
    end

endmodule
