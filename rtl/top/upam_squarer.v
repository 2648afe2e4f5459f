// Pipelined squarer of a 28-bit signed comb sample of magnitude up to 2^26.
// A negative sample is squared as its complement c, with 2c+1 added as one
// more row, so no negation is needed. The square of c is the sum of one row
// per bit i, holding bit 2i and the cross products with the bits above i, so
// each cross product appears once. The low and high rows are added apart, in
// their own narrow bit ranges, and joined in the last stage.
module upam_squarer (
    input  wire        clk,
    input  wire [27:0] value,
    output reg  [52:0] square
);

    reg [26:0] magnitude;
    reg        negative;
    reg [40:0] low_rows;
    reg [28:0] high_rows;

    // Magnitude, one less for a negative sample
    always @(posedge clk) begin
        magnitude <= value[26:0] ^ {27{value[27]}};
        negative  <= value[27];
    end

    // Rows, bit 2i to bit i+27 for row i
    wire [53:0] row [0:26];

    genvar i;
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_row
            wire [53:0] extended = {27'd0, magnitude};
            wire [53:0] products = (extended >> (i + 1)) << (2 * i + 2);
            wire [53:0] pattern  = products | ({53'd0, 1'b1} << (2 * i));

            assign row[i] = magnitude[i] ? pattern : 54'd0;
        end
    endgenerate

    wire [27:0] correction = negative ? {magnitude, 1'b1} : 28'd0;

    // Rows 0 to 11 stay below 2^40 and the correction below 2^28. Rows 12 to
    // 26 start at bit 24 and their sum stays below 2^53.
    integer k;
    reg [40:0] low_sum;
    reg [28:0] high_sum;

    always @(*) begin
        low_sum  = {13'd0, correction};
        high_sum = 29'd0;
        for (k = 0; k < 12; k = k + 1)
            low_sum = low_sum + row[k][40:0];
        for (k = 12; k < 27; k = k + 1)
            high_sum = high_sum + row[k][52:24];
    end

    always @(posedge clk) begin
        low_rows  <= low_sum;
        high_rows <= high_sum;
    end

    // Square
    wire [28:0] upper = high_rows + {12'd0, low_rows[40:24]};

    always @(posedge clk) begin
        square <= {upper, low_rows[23:0]};
    end

endmodule
