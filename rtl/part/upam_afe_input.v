// AFE input register of the eight channels, placed under the afe_ pins
module upam_afe_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   capture_enable,

    input  wire [111:0] afe_data,
    input  wire         afe_valid,
    input  wire         afe_frame,

    output wire [111:0] samples,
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

    // Samples, one gate per strip
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire       samples_clk;
            reg [55:0] value;

            upam_clock_gate u_gate (
                .clk        (clk),
                .enable     (capture_enable[half]),
                .test_enable(scan_en),
                .gated_clk  (samples_clk)
            );

            always @(posedge samples_clk) begin
                value <= afe_data[56*half +: 56];
            end

            assign samples[56*half +: 56] = value;
        end
    endgenerate

endmodule
