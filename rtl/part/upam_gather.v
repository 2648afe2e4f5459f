// Gather: keeps a window per element and picks the LANES+1 samples that a
// group needs, starting at offset (d + LANES*g) mod 4.
//
// The window shifts by one word whenever the offset wraps, which is every
// slot at 4 lanes and every second slot at 2. A word that was not read (past
// word 127) shifts in as zero. The priming word of a pixel refills the window
// together with the new offset, fraction and weight, after the last group of
// the previous pixel has been taken from the old window in the same cycle.
module upam_gather #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire [55:0]             read_data,
    input  wire                    tag_emit,
    input  wire                    tag_present,
    input  wire                    tag_prime,
    input  wire                    tag_element,
    input  wire [1:0]              prime_offset,
    input  wire [3:0]              prime_fraction,
    input  wire [7:0]              prime_weight,

    output reg  [14*(LANES+1)-1:0] samples,
    output reg  [3:0]              fraction,
    output reg  [7:0]              weight
);

    // A group that does not shift starts at LANES or above, so it reaches
    // only the top 4-LANES samples of the older word. At 4 lanes every group
    // shifts and the older word is never kept.
    localparam integer LOW_BITS  = 14 * LANES;
    localparam integer HIGH_BITS = 56 - LOW_BITS;

    wire [55:0] incoming = tag_present ? read_data : 56'd0;

    wire [55:0]      current  [0:1];
    wire [55:0]      low_word [0:1];
    wire [1:0]       offset   [0:1];
    wire [1:0]       advance;
    wire [3:0]       element_fraction [0:1];
    wire [7:0]       element_weight   [0:1];

    genvar element;
    generate
        for (element = 0; element < 2; element = element + 1) begin : g_element
            wire selected = (tag_element == element);

            // Start offset of the next group
            reg  [1:0] offset_reg;
            wire [2:0] offset_sum = {1'b0, offset_reg} + LANES[2:0];
            wire       shift;

            always @(posedge clk) begin
                if (!rst_n)
                    offset_reg <= 2'd0;
                else if (selected && tag_prime)
                    offset_reg <= prime_offset;
                else if (selected && tag_emit)
                    offset_reg <= offset_sum[1:0];
            end

            // Window
            reg [55:0] current_reg;
            wire       window_clk;

            upam_clock_gate u_window_gate (
                .clk        (clk),
                .enable     (selected && (tag_prime || (tag_emit && shift))),
                .test_enable(scan_en),
                .gated_clk  (window_clk)
            );

            always @(posedge window_clk) begin
                current_reg <= tag_prime ? read_data : incoming;
            end

            if (LANES < 4) begin : g_previous
                reg advance_reg;
                reg [HIGH_BITS-1:0] previous_reg;

                always @(posedge clk) begin
                    if (!rst_n)
                        advance_reg <= 1'b0;
                    else if (selected && tag_prime)
                        advance_reg <= 1'b1;
                    else if (selected && tag_emit)
                        advance_reg <= offset_sum[2];
                end

                always @(posedge window_clk) begin
                    previous_reg <= current_reg[55 -: HIGH_BITS];
                end

                assign shift = advance_reg;
                assign low_word[element] = {shift ? current_reg[55 -: HIGH_BITS] : previous_reg,
                                            current_reg[LOW_BITS-1:0]};
            end else begin : g_shift
                wire unused_carry = offset_sum[2];

                assign shift = 1'b1;
                assign low_word[element] = current_reg;
            end

            // Pixel settings
            reg [3:0] fraction_reg;
            reg [7:0] weight_reg;
            wire      setting_clk;

            upam_clock_gate u_setting_gate (
                .clk        (clk),
                .enable     (selected && tag_prime),
                .test_enable(scan_en),
                .gated_clk  (setting_clk)
            );

            always @(posedge setting_clk) begin
                fraction_reg <= prime_fraction;
                weight_reg   <= prime_weight;
            end

            assign current[element]          = current_reg;
            assign offset[element]           = offset_reg;
            assign advance[element]          = shift;
            assign element_fraction[element] = fraction_reg;
            assign element_weight[element]   = weight_reg;
        end
    endgenerate

    // The older word and as many samples of the newer one as a group can
    // reach, LANES+4 in all
    wire                  shift_now = advance[tag_element];
    wire [LOW_BITS-1:0]   high_part = shift_now ? incoming[LOW_BITS-1:0] : current[tag_element][LOW_BITS-1:0];
    wire [LOW_BITS+55:0]  window    = {high_part, low_word[tag_element]};
    wire [1:0]            start     = offset[tag_element];

    // Select
    wire [14*(LANES+1)-1:0] selected_samples;

    genvar lane;
    generate
        for (lane = 0; lane <= LANES; lane = lane + 1) begin : g_select
            reg [13:0] sample;

            always @(*) begin
                case (start)
                    2'd0:    sample = window[14*(lane+0) +: 14];
                    2'd1:    sample = window[14*(lane+1) +: 14];
                    2'd2:    sample = window[14*(lane+2) +: 14];
                    default: sample = window[14*(lane+3) +: 14];
                endcase
            end

            assign selected_samples[14*lane +: 14] = sample;
        end
    endgenerate

    always @(posedge clk) begin
        samples  <= selected_samples;
        fraction <= element_fraction[tag_element];
        weight   <= element_weight[tag_element];
    end

endmodule
