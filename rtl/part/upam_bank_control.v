// Bank control: delay and weight shadows of a bank's two elements, the read
// address of each element, and the port shared by capture writes and reads.
//
// The shadows take SET entries at any time. A pixel start copies them into the
// active settings and loads each element's word pointer with its first word,
// which the priming slot reads. Every emitting slot after it reads the next
// word when the group's start offset wraps, until the pointer passes word 127.
// Each read carries a tag to the gather, which takes the new pixel's offset,
// fraction and weight only with its priming word.
module upam_bank_control #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  set_hit,
    input  wire [20:0] set_data,

    input  wire        seq_load,
    input  wire        seq_prime,
    input  wire        seq_emit,
    input  wire        seq_element,
    input  wire        bist_busy,

    input  wire        write_valid,
    input  wire [7:0]  write_addr,
    input  wire [55:0] write_data,

    output wire        mem_men,
    output wire        mem_wen,
    output wire        mem_ren,
    output wire [7:0]  mem_addr,
    output wire [55:0] mem_din,

    output reg         tag_emit,
    output reg         tag_present,
    output reg         tag_prime,
    output reg         tag_element,
    output wire [1:0]  prime_offset,
    output wire [3:0]  prime_fraction,
    output wire [7:0]  prime_weight
);

    // Shadows, written by SET
    wire [1:0]  shadow_clk;
    wire [20:0] shadow [0:1];

    genvar element;
    generate
        for (element = 0; element < 2; element = element + 1) begin : g_shadow
            reg [20:0] value;

            upam_clock_gate u_gate (
                .clk        (clk),
                .enable     (set_hit[element] || !rst_n),
                .test_enable(scan_en),
                .gated_clk  (shadow_clk[element])
            );

            always @(posedge shadow_clk[element]) begin
                if (!rst_n)
                    value <= 21'd0;
                else
                    value <= set_data;
            end

            assign shadow[element] = value;
        end
    endgenerate

    // Active settings of the current pixel
    wire active_clk;
    reg [13:0] active [0:1];

    upam_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (seq_load || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (active_clk)
    );

    // Offset d mod 4, fraction and weight
    always @(posedge active_clk) begin
        if (!rst_n) begin
            active[0] <= 14'd0;
            active[1] <= 14'd0;
        end else begin
            active[0] <= shadow[0][13:0];
            active[1] <= shadow[1][13:0];
        end
    end

    // Word pointers. Bit 7 set means the element has passed word 127 and
    // reads nothing more in this pixel.
    reg [7:0] pointer [0:1];

    wire [7:0] pointer_now = pointer[seq_element];
    wire       advance_now;

    wire emit_read = seq_emit && !seq_prime && advance_now && !pointer_now[7];
    wire read      = seq_prime || emit_read;

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < 2; index = index + 1)
                pointer[index] <= 8'd0;
        end else if (seq_load) begin
            for (index = 0; index < 2; index = index + 1)
                pointer[index] <= {1'b0, shadow[index][20:14]};
        end else if (seq_prime || emit_read) begin
            pointer[seq_element] <= pointer_now + 1'b1;
        end
    end

    // Word advance. At 4 lanes every emitting slot reads a word. At 2 lanes
    // an element reads when its group offset wraps, every second slot.
    generate
        if (LANES < 4) begin : g_advance
            reg [1:0] offset [0:1];
            reg [1:0] advance_next;

            wire [2:0] offset_sum = {1'b0, offset[seq_element]} + LANES[2:0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    for (index = 0; index < 2; index = index + 1)
                        offset[index] <= 2'd0;
                    advance_next <= 2'b00;
                end else if (seq_load) begin
                    for (index = 0; index < 2; index = index + 1)
                        offset[index] <= shadow[index][13:12];
                    advance_next <= 2'b11;
                end else if (seq_emit && !seq_prime) begin
                    offset[seq_element]       <= offset_sum[1:0];
                    advance_next[seq_element] <= offset_sum[2];
                end
            end

            assign advance_now = advance_next[seq_element];
        end else begin : g_every_slot
            assign advance_now = 1'b1;
        end
    endgenerate

    // Bank port. Capture and map never overlap, and BIST keeps the
    // functional side idle.
    wire functional = !bist_busy;

    assign mem_men  = functional && (write_valid || read);
    assign mem_wen  = functional && write_valid;
    assign mem_ren  = functional && !write_valid && read;
    assign mem_addr = write_valid ? write_addr : {seq_element, pointer_now[6:0]};
    assign mem_din  = write_data;

    // Read tags, aligned with the read data
    reg [3:0] tag_delay [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_delay[0] <= 4'd0;
            tag_delay[1] <= 4'd0;
            tag_emit     <= 1'b0;
            tag_present  <= 1'b0;
            tag_prime    <= 1'b0;
            tag_element  <= 1'b0;
        end else begin
            tag_delay[0] <= {seq_emit, emit_read, seq_prime, seq_element};
            tag_delay[1] <= tag_delay[0];
            {tag_emit, tag_present, tag_prime, tag_element} <= tag_delay[1];
        end
    end

    assign prime_offset   = active[tag_element][13:12];
    assign prime_fraction = active[tag_element][11:8];
    assign prime_weight   = active[tag_element][7:0];

endmodule
