// One restoring square-root step, registered
module upam_root_step (
    input  wire        clk,
    input  wire [19:0] remainder_in,
    input  wire [16:0] root_in,
    input  wire [33:0] radicand_in,
    output reg  [19:0] remainder_out,
    output reg  [16:0] root_out,
    output reg  [33:0] radicand_out
);

    wire [21:0] shifted    = {remainder_in, radicand_in[33:32]};
    wire [21:0] trial      = {3'd0, root_in, 2'b01};
    wire [22:0] difference = {1'b0, shifted} - {1'b0, trial};
    wire        take       = ~difference[22];

    // The remainder stays below 2^19, so the difference's bits 21 and 20 are 0
    wire [1:0] unused_difference = difference[21:20];

    always @(posedge clk) begin
        remainder_out <= take ? difference[19:0] : shifted[19:0];
        root_out      <= {root_in[15:0], take};
        radicand_out  <= {radicand_in[31:0], 2'b00};
    end

endmodule
