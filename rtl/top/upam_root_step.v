// Restoring square-root steps FIRST to LAST-1 of a 17-bit root, registered.
// After k steps the root has k bits, the remainder at most k+1 and the
// radicand 34-2k bits left, and only those are registered. A stage of two
// steps computes both outcomes of its second step beside the first, so it
// costs one subtraction and two selections.
module upam_root_step #(
    parameter FIRST = 0,
    parameter LAST  = 2
) (
    input  wire        clk,
    input  wire [17:0] remainder_in,
    input  wire [16:0] root_in,
    input  wire [33:0] radicand_in,
    output wire [17:0] remainder_out,
    output wire [16:0] root_out,
    output wire [33:0] radicand_out
);

    // First step
    wire [1:0]  pair_one       = radicand_in[33:32];
    wire [22:0] shifted_one    = {3'd0, remainder_in, pair_one};
    wire [22:0] difference_one = shifted_one - {4'd0, root_in, 2'b01};
    wire        take_one       = ~difference_one[22];

    reg [LAST-1:0] root_reg;

    assign root_out = {{(17 - LAST){1'b0}}, root_reg};

    generate
        if (LAST - FIRST == 2) begin : g_two
            // Second step after either outcome of the first. With remainder m,
            // root r and radicand pairs a and b, it compares 16m+4a+b with
            // 8r+1 after a first 0 and with 24r+9 after a 1.
            wire [1:0]  pair_two    = radicand_in[31:30];
            wire [22:0] shifted_two = {1'b0, remainder_in, pair_one, pair_two};
            wire [22:0] after_skip  = shifted_two - {3'd0, root_in, 3'b001};
            wire [22:0] after_take  = shifted_two - {2'd0, root_in, 4'd0} - {3'd0, root_in, 3'd0} - 23'd9;
            wire        take_two    = take_one ? ~after_take[22] : ~after_skip[22];

            wire [17:0] remainder = take_one ? (take_two ? after_take[17:0] : {difference_one[15:0], pair_two}) :
                                               (take_two ? after_skip[17:0] : shifted_two[17:0]);

            // The remainders stay below 2^18, so the higher bits of the
            // differences are 0 wherever they are taken
            wire [17:0] unused_difference = {difference_one[21:16], after_skip[21:18], after_take[21:18],
                                             shifted_two[21:18]};

            reg [LAST:0]      remainder_reg;
            reg [33-2*LAST:0] radicand_reg;

            always @(posedge clk) begin
                remainder_reg <= remainder[LAST:0];
                radicand_reg  <= radicand_in[29:2*LAST-4];
            end

            assign remainder_out = {{(17 - LAST){1'b0}}, remainder_reg};
            assign radicand_out  = {radicand_reg, {(2*LAST){1'b0}}};

            if (LAST > 2) begin : g_upper
                wire [2*LAST-5:0] unused_radicand = radicand_in[2*LAST-5:0];
                wire [16-LAST:0]  unused_remainder = remainder[17:LAST+1];

                always @(posedge clk) begin
                    root_reg <= {root_in[LAST-3:0], take_one, take_two};
                end
            end else begin : g_lowest
                wire [16-LAST:0] unused_remainder = remainder[17:LAST+1];

                always @(posedge clk) begin
                    root_reg <= {take_one, take_two};
                end
            end
        end else begin : g_one
            // Last bit, whose remainder is not needed
            wire [53:0] unused_last = {difference_one[21:0], radicand_in[31:0]};

            always @(posedge clk) begin
                root_reg <= {root_in[LAST-2:0], take_one};
            end

            assign remainder_out = 18'd0;
            assign radicand_out  = 34'd0;
        end
    endgenerate

endmodule
