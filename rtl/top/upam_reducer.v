// Cross-partition reducer.
// The four partial-sum streams are registered at the region's west and east
// edges. The inner partitions' own sums arrive two cycles before the relayed
// outer ones, so the two are added into one sum per lane that passes two more
// registers, and the outer sums are then added to it.
module upam_reducer #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                west_outer_valid,
    input  wire                west_outer_first,
    input  wire [25*LANES-1:0] west_outer_data,
    input  wire                west_inner_valid,
    input  wire                west_inner_first,
    input  wire [25*LANES-1:0] west_inner_data,
    input  wire                east_inner_valid,
    input  wire                east_inner_first,
    input  wire [25*LANES-1:0] east_inner_data,
    input  wire                east_outer_valid,
    input  wire                east_outer_first,
    input  wire [25*LANES-1:0] east_outer_data,

    output reg                 beam_valid,
    output reg                 beam_first,
    output reg  [27*LANES-1:0] beam_data
);

    // Edge registers
    reg                west_outer_valid_edge;
    reg                west_inner_valid_edge;
    reg                east_inner_valid_edge;
    reg                east_outer_valid_edge;
    reg                west_outer_first_edge;
    reg                west_inner_first_edge;
    reg                east_inner_first_edge;
    reg                east_outer_first_edge;
    reg [25*LANES-1:0] west_outer_edge;
    reg [25*LANES-1:0] west_inner_edge;
    reg [25*LANES-1:0] east_inner_edge;
    reg [25*LANES-1:0] east_outer_edge;

    always @(posedge clk) begin
        if (!rst_n) begin
            west_outer_valid_edge <= 1'b0;
            west_inner_valid_edge <= 1'b0;
            east_inner_valid_edge <= 1'b0;
            east_outer_valid_edge <= 1'b0;
            west_outer_first_edge <= 1'b0;
            west_inner_first_edge <= 1'b0;
            east_inner_first_edge <= 1'b0;
            east_outer_first_edge <= 1'b0;
        end else begin
            west_outer_valid_edge <= west_outer_valid;
            west_inner_valid_edge <= west_inner_valid;
            east_inner_valid_edge <= east_inner_valid;
            east_outer_valid_edge <= east_outer_valid;
            west_outer_first_edge <= west_outer_first;
            west_inner_first_edge <= west_inner_first;
            east_inner_first_edge <= east_inner_first;
            east_outer_first_edge <= east_outer_first;
        end
    end

    always @(posedge clk) begin
        west_outer_edge <= west_outer_data;
        west_inner_edge <= west_inner_data;
        east_inner_edge <= east_inner_data;
        east_outer_edge <= east_outer_data;
    end

    // Inner sums, added and then delayed for the rest of the relay's two cycles
    reg [1:0]          inner_valid_delay;
    reg [1:0]          inner_first_delay;
    reg [26*LANES-1:0] inner_sum;
    reg [26*LANES-1:0] inner_delay;

    integer l;

    always @(posedge clk) begin
        if (!rst_n) begin
            inner_valid_delay <= 2'd0;
            inner_first_delay <= 2'd0;
        end else begin
            inner_valid_delay <= {inner_valid_delay[0], west_inner_valid_edge & east_inner_valid_edge};
            inner_first_delay <= {inner_first_delay[0], west_inner_first_edge & east_inner_first_edge};
        end
    end

    always @(posedge clk) begin
        for (l = 0; l < LANES; l = l + 1)
            inner_sum[26*l +: 26] <= {west_inner_edge[25*l+24], west_inner_edge[25*l +: 25]} +
                                     {east_inner_edge[25*l+24], east_inner_edge[25*l +: 25]};
        inner_delay <= inner_sum;
    end

    // Beam sample, once all four streams carry the same group
    always @(posedge clk) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_first <= 1'b0;
        end else begin
            beam_valid <= west_outer_valid_edge & east_outer_valid_edge & inner_valid_delay[1];
            beam_first <= west_outer_first_edge & east_outer_first_edge & inner_first_delay[1];
        end
    end

    always @(posedge clk) begin
        for (l = 0; l < LANES; l = l + 1)
            beam_data[27*l +: 27] <= {{2{west_outer_edge[25*l+24]}}, west_outer_edge[25*l +: 25]} +
                                     {{2{east_outer_edge[25*l+24]}}, east_outer_edge[25*l +: 25]} +
                                     {inner_delay[26*l+25], inner_delay[26*l +: 26]};
    end

endmodule
