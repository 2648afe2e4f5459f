// AFE input register of the eight channels, placed under the afe_ pins
module upam_afe_input (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [111:0] afe_data,
    input  wire         afe_valid,
    input  wire         afe_frame,

    output reg  [111:0] samples,
    output reg          sample_valid,
    output reg          sample_frame
);

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_frame <= 1'b0;
        end else begin
            sample_valid <= afe_valid;
            sample_frame <= afe_frame;
        end
    end

    always @(posedge clk) begin
        samples <= afe_data;
    end

endmodule
