// Cross-partition reducer.
// The four partial-sum streams are registered at the region's west and east
// edges. The inner partitions' own sums arrive two cycles before the relayed
// outer ones, so the two are added into one sum per lane that passes two more
// registers, and the outer sums are then added to it. Every data register is
// clocked only on the valid that its stage carries, so outside a valid it
// holds the last value that went with one.
module upam_reducer #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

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

    // The edge registers take their stream's data in reset too, so that none
    // is left unknown until the first valid
    wire west_outer_clk;
    wire west_inner_clk;
    wire east_inner_clk;
    wire east_outer_clk;

    upam_clock_gate u_west_outer_gate (
        .clk        (clk),
        .enable     (west_outer_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (west_outer_clk)
    );

    upam_clock_gate u_west_inner_gate (
        .clk        (clk),
        .enable     (west_inner_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (west_inner_clk)
    );

    upam_clock_gate u_east_inner_gate (
        .clk        (clk),
        .enable     (east_inner_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (east_inner_clk)
    );

    upam_clock_gate u_east_outer_gate (
        .clk        (clk),
        .enable     (east_outer_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (east_outer_clk)
    );

    always @(posedge west_outer_clk) begin
        west_outer_edge <= west_outer_data;
    end

    always @(posedge west_inner_clk) begin
        west_inner_edge <= west_inner_data;
    end

    always @(posedge east_inner_clk) begin
        east_inner_edge <= east_inner_data;
    end

    always @(posedge east_outer_clk) begin
        east_outer_edge <= east_outer_data;
    end

    // Inner sums, added and then delayed for the rest of the relay's two cycles
    reg [1:0]          inner_valid_delay;
    reg [1:0]          inner_first_delay;
    reg [26*LANES-1:0] inner_sum;
    reg [26*LANES-1:0] inner_delay;

    wire inner_valid = west_inner_valid_edge & east_inner_valid_edge;

    always @(posedge clk) begin
        if (!rst_n) begin
            inner_valid_delay <= 2'd0;
            inner_first_delay <= 2'd0;
        end else begin
            inner_valid_delay <= {inner_valid_delay[0], inner_valid};
            inner_first_delay <= {inner_first_delay[0], west_inner_first_edge & east_inner_first_edge};
        end
    end

    wire inner_sum_clk;
    wire inner_delay_clk;

    upam_clock_gate u_inner_sum_gate (
        .clk        (clk),
        .enable     (inner_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (inner_sum_clk)
    );

    upam_clock_gate u_inner_delay_gate (
        .clk        (clk),
        .enable     (inner_valid_delay[0] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (inner_delay_clk)
    );

    integer l;

    always @(posedge inner_sum_clk) begin
        for (l = 0; l < LANES; l = l + 1)
            inner_sum[26*l +: 26] <= {west_inner_edge[25*l+24], west_inner_edge[25*l +: 25]} +
                                     {east_inner_edge[25*l+24], east_inner_edge[25*l +: 25]};
    end

    always @(posedge inner_delay_clk) begin
        inner_delay <= inner_sum;
    end

    // Beam sample, once all four streams carry the same group
    wire beam_next = west_outer_valid_edge & east_outer_valid_edge & inner_valid_delay[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_first <= 1'b0;
        end else begin
            beam_valid <= beam_next;
            beam_first <= west_outer_first_edge & east_outer_first_edge & inner_first_delay[1];
        end
    end

    wire beam_clk;

    upam_clock_gate u_beam_gate (
        .clk        (clk),
        .enable     (beam_next | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (beam_clk)
    );

    always @(posedge beam_clk) begin
        for (l = 0; l < LANES; l = l + 1)
            beam_data[27*l +: 27] <= {{2{west_outer_edge[25*l+24]}}, west_outer_edge[25*l +: 25]} +
                                     {{2{east_outer_edge[25*l+24]}}, east_outer_edge[25*l +: 25]} +
                                     {inner_delay[26*l+25], inner_delay[26*l +: 26]};
    end

endmodule
