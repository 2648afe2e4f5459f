// Pipelined squarer of a 28-bit signed comb sample of magnitude up to 2^26.
// The square is the sum of one row per magnitude bit i, holding bit 2i and
// the cross products with the bits above i, so each cross product appears
// once. The rows are added in two halves and the halves in the last stage.
module upam_squarer (
    input  wire        clk,
    input  wire [27:0] value,
    output reg  [52:0] square
);

    reg [26:0] magnitude;
    reg [52:0] low_rows;
    reg [52:0] high_rows;

    wire [26:0] negated = 27'd0 - value[26:0];

    // Magnitude
    always @(posedge clk) begin
        magnitude <= value[27] ? negated : value[26:0];
    end

    // Rows
    wire [52:0] row [0:26];

    genvar i;
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_row
            wire [53:0] extended = {27'd0, magnitude};
            wire [53:0] products = (extended >> (i + 1)) << (2 * i + 2);
            wire [53:0] pattern  = products | ({53'd0, 1'b1} << (2 * i));
            wire        unused_pattern_top = pattern[53];

            assign row[i] = magnitude[i] ? pattern[52:0] : 53'd0;
        end
    endgenerate

    // Half sums
    integer k;
    reg [52:0] low_sum;
    reg [52:0] high_sum;

    always @(*) begin
        low_sum  = 53'd0;
        high_sum = 53'd0;
        for (k = 0; k < 13; k = k + 1)
            low_sum = low_sum + row[k];
        for (k = 13; k < 27; k = k + 1)
            high_sum = high_sum + row[k];
    end

    always @(posedge clk) begin
        low_rows  <= low_sum;
        high_rows <= high_sum;
    end

    // Square
    always @(posedge clk) begin
        square <= low_rows + high_rows;
    end

endmodule
