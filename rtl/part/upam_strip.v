// Logic strip of two RF banks: the packer of their four channels, the banks
// with their read control, BIST pattern units, gathers, interpolators and
// apodization, and the pair accumulator that adds both banks per lane.
//
// The strip's own channels arrive as 14-bit samples, and the settings, the
// pixel sequence and the BIST requests as the control's broadcast, so only
// these and the strip's sums pass the banks on their way to the inner edge.
// Bank b of the strip holds its channel 2b in words 0 to 127 and channel 2b+1
// in words 128 to 255.
module upam_strip #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [55:0]         samples,
    input  wire                sample_valid,
    input  wire                sample_frame,
    input  wire                arm,
    output wire                capture_busy,
    output wire                capture_last,
    output wire                capture_enable,

    input  wire                set_valid,
    input  wire [1:0]          set_chan,
    input  wire [20:0]         set_data,
    input  wire                seq_load,
    input  wire                seq_prime,
    input  wire                seq_emit,
    input  wire                seq_element,

    input  wire                bist_busy,
    input  wire                bist_enable,
    input  wire [1:0]          bist_inject,
    input  wire                bist_clear,
    input  wire                bist_en,
    input  wire                bist_access,
    input  wire                bist_write,
    input  wire [7:0]          bist_addr,
    input  wire                bist_data,
    input  wire                bist_check,
    input  wire                bist_expect,
    output wire [1:0]          bist_fail,

    output wire [24*LANES-1:0] strip_sums
);

    // Packer
    wire            write_valid;
    wire [7:0]      write_addr;
    wire [2*56-1:0] write_data;

    upam_packer u_packer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .samples       (samples),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame),
        .arm           (arm),
        .capture_busy  (capture_busy),
        .capture_last  (capture_last),
        .capture_enable(capture_enable),
        .write_valid   (write_valid),
        .write_addr    (write_addr),
        .write_data    (write_data)
    );

    // Per-bank data path
    wire [2*22*LANES-1:0] products;
    wire [1:0]            tag_elements;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire [1:0] set_hit;

            assign set_hit[0] = set_valid && (set_chan == {bank[0], 1'b0});
            assign set_hit[1] = set_valid && (set_chan == {bank[0], 1'b1});

            // Read requests and tags
            wire        mem_men;
            wire        mem_wen;
            wire        mem_ren;
            wire [7:0]  mem_addr;
            wire [55:0] mem_din;
            wire        tag_emit;
            wire        tag_present;
            wire        tag_prime;
            wire        tag_element;
            wire [1:0]  prime_offset;
            wire [3:0]  prime_fraction;
            wire [7:0]  prime_weight;

            upam_bank_control #(
                .LANES(LANES)
            ) u_bank_control (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .set_hit       (set_hit),
                .set_data      (set_data),
                .seq_load      (seq_load),
                .seq_prime     (seq_prime),
                .seq_emit      (seq_emit),
                .seq_element   (seq_element),
                .bist_busy     (bist_busy),
                .write_valid   (write_valid),
                .write_addr    (write_addr),
                .write_data    (write_data[56*bank +: 56]),
                .mem_men       (mem_men),
                .mem_wen       (mem_wen),
                .mem_ren       (mem_ren),
                .mem_addr      (mem_addr),
                .mem_din       (mem_din),
                .tag_emit      (tag_emit),
                .tag_present   (tag_present),
                .tag_prime     (tag_prime),
                .tag_element   (tag_element),
                .prime_offset  (prime_offset),
                .prime_fraction(prime_fraction),
                .prime_weight  (prime_weight)
            );

            assign tag_elements[bank] = tag_element;

            // Data pin registers hold outside a capture, and the BIST pin
            // registers and pattern unit outside a BIST run. A_BIST_EN and the
            // memory enables stay on clk.
            wire data_clk;
            wire bist_clk;

            upam_clock_gate u_data_gate (
                .clk        (clk),
                .enable     (capture_enable),
                .test_enable(scan_en),
                .gated_clk  (data_clk)
            );

            upam_clock_gate u_bist_gate (
                .clk        (clk),
                .enable     (bist_enable),
                .test_enable(scan_en),
                .gated_clk  (bist_clk)
            );

            // RF bank
            wire [63:0] mem_dout;
            wire        mem_bist_en;
            wire        mem_bist_men;
            wire        mem_bist_wen;
            wire        mem_bist_ren;
            wire [7:0]  mem_bist_addr;
            wire        mem_bist_data;
            wire        mem_bist_flip;

            upam_sram #(
                .DATA_BITS(56)
            ) u_bank (
                .clk         (clk),
                .access_clk  (clk),
                .data_clk    (data_clk),
                .bist_clk    (bist_clk),
                .rst_n       (rst_n),
                .men         (mem_men),
                .wen         (mem_wen),
                .ren         (mem_ren),
                .addr        (mem_addr),
                .din         (mem_din),
                .write_halves(2'b11),
                .dout        (mem_dout),
                .bist_en     (mem_bist_en),
                .bist_men    (mem_bist_men),
                .bist_wen    (mem_bist_wen),
                .bist_ren    (mem_bist_ren),
                .bist_addr   (mem_bist_addr),
                .bist_data   (mem_bist_data),
                .bist_flip   (mem_bist_flip)
            );

            // BIST patterns and compare
            upam_bist_bank #(
                .ADDR_WIDTH(8),
                .DATA_WIDTH(64)
            ) u_bist (
                .clk          (bist_clk),
                .rst_n        (rst_n),
                .inject       (bist_inject[bank]),
                .fail         (bist_fail[bank]),
                .bist_clear   (bist_clear),
                .bist_en      (bist_en),
                .bist_access  (bist_access),
                .bist_write   (bist_write),
                .bist_addr    (bist_addr),
                .bist_data    (bist_data),
                .bist_check   (bist_check),
                .bist_expect  (bist_expect),
                .mem_bist_en  (mem_bist_en),
                .mem_bist_men (mem_bist_men),
                .mem_bist_wen (mem_bist_wen),
                .mem_bist_ren (mem_bist_ren),
                .mem_bist_addr(mem_bist_addr),
                .mem_bist_data(mem_bist_data),
                .mem_bist_flip(mem_bist_flip),
                .mem_dout     (mem_dout)
            );

            // Gather
            wire [14*(LANES+1)-1:0] gathered;
            wire [3:0]              fraction;
            wire [7:0]              weight;
            wire [7:0]              unused_dout = mem_dout[63:56];

            upam_gather #(
                .LANES(LANES)
            ) u_gather (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .read_data     (mem_dout[55:0]),
                .tag_emit      (tag_emit),
                .tag_present   (tag_present),
                .tag_prime     (tag_prime),
                .tag_element   (tag_element),
                .prime_offset  (prime_offset),
                .prime_fraction(prime_fraction),
                .prime_weight  (prime_weight),
                .samples       (gathered),
                .fraction      (fraction),
                .weight        (weight)
            );

            // Interpolator
            wire [14*LANES-1:0] interpolated;
            wire [7:0]          interpolated_weight;

            upam_interpolator #(
                .LANES(LANES)
            ) u_interpolator (
                .clk         (clk),
                .samples     (gathered),
                .fraction    (fraction),
                .weight      (weight),
                .interpolated(interpolated),
                .weight_out  (interpolated_weight)
            );

            // Apodization
            upam_apodization #(
                .LANES(LANES)
            ) u_apodization (
                .clk         (clk),
                .interpolated(interpolated),
                .weight      (interpolated_weight),
                .products    (products[22*LANES*bank +: 22*LANES])
            );
        end
    endgenerate

    // Both banks read the same element in every cycle. Its tag follows the
    // gather, interpolator and apodization registers to the accumulator.
    reg [2:0] element_delay;

    wire unused_tag_element = tag_elements[1];

    always @(posedge clk) begin
        element_delay <= {element_delay[1:0], tag_elements[0]};
    end

    // Pair accumulator
    upam_pair_accumulator #(
        .LANES(LANES)
    ) u_pair_accumulator (
        .clk          (clk),
        .element      (element_delay[2]),
        .even_products(products[0 +: 22*LANES]),
        .odd_products (products[22*LANES +: 22*LANES]),
        .sums         (strip_sums)
    );

endmodule
