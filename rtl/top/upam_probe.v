// Beam sample probe: captures x(t) of the selected pixel and sample
module upam_probe #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                map_start,
    input  wire [8:0]          probe_sample,
    input  wire [8:0]          probe_pixel,

    input  wire                beam_valid,
    input  wire                beam_first,
    input  wire [27*LANES-1:0] beam_data,

    output reg  [26:0]         probe_data
);

    localparam LOG_LANES  = (LANES == 4) ? 2 : 1;
    localparam GROUP_BITS = 9 - LOG_LANES;

    // Pixel and group of the beam series
    reg                  started;
    reg [8:0]            pixel_count;
    reg [GROUP_BITS-1:0] group_count;

    wire [8:0]            pixel_index = !beam_first ? pixel_count :
                                        started     ? pixel_count + 9'd1 : 9'd0;
    wire [GROUP_BITS-1:0] group_index = beam_first ? {GROUP_BITS{1'b0}} : group_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            started     <= 1'b0;
            pixel_count <= 9'd0;
            group_count <= {GROUP_BITS{1'b0}};
        end else if (map_start) begin
            started     <= 1'b0;
            pixel_count <= 9'd0;
        end else if (beam_valid) begin
            started     <= started | beam_first;
            pixel_count <= pixel_index;
            group_count <= group_index + 1'b1;
        end
    end

    // Capture
    wire [GROUP_BITS-1:0] probe_group = probe_sample[8:LOG_LANES];
    wire [LOG_LANES-1:0]  probe_lane  = probe_sample[LOG_LANES-1:0];

    wire started_or_first = started | beam_first;
    wire hit = beam_valid & started_or_first & (pixel_index == probe_pixel) & (group_index == probe_group);

    always @(posedge clk) begin
        if (!rst_n)
            probe_data <= 27'd0;
        else if (hit)
            probe_data <= beam_data[27*probe_lane +: 27];
    end

endmodule
