// Registered square of a 28-bit signed comb sample. Samples stay within
// 2^26 in magnitude, so the square fits 53 bits.
module upam_squarer (
    input  wire        clk,
    input  wire [27:0] value,
    output reg  [52:0] square
);

    wire signed [27:0] sample = value;

    always @(posedge clk) begin
        square <= sample * sample;
    end

endmodule
