`include "upam_defines.vh"

// Partition of eight channels: capture into four RF banks, then per pixel the
// delayed, interpolated and weighted sum of the eight channels, LANES samples
// per group and one group every other cycle, toward the top.
module upam_part #(
    parameter LANES = `UPAM_LANES
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [1:0]          part_id,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire [3:0]          scan_in,
    output wire [3:0]          scan_out,

    input  wire [111:0]        afe_data,
    input  wire                afe_valid,
    input  wire                afe_frame,

    input  wire                cmd_in_valid,
    input  wire [2:0]          cmd_in_op,
    input  wire [1:0]          cmd_in_part,
    input  wire [2:0]          cmd_in_chan,
    input  wire [20:0]         cmd_in_data,
    output wire                cmd_out_valid,
    output wire [2:0]          cmd_out_op,
    output wire [1:0]          cmd_out_part,
    output wire [2:0]          cmd_out_chan,
    output wire [20:0]         cmd_out_data,

    output wire                sum_out_valid,
    output wire                sum_out_first,
    output wire [25*LANES-1:0] sum_out_data,
    input  wire                relay_in_valid,
    input  wire                relay_in_first,
    input  wire [25*LANES-1:0] relay_in_data,
    output wire                relay_out_valid,
    output wire                relay_out_first,
    output wire [25*LANES-1:0] relay_out_data,

    output wire [7:0]          status_out,
    input  wire [7:0]          status_in,
    output wire [7:0]          relay_out_status
);

    // Bank b holds channel 2b in words 0 to 127 and channel 2b+1 in words
    // 128 to 255. Every unit below works in bank order.
    function integer channel_of;
        input integer bank;
        input integer element;
        begin
            channel_of = 2 * bank + element;
        end
    endfunction

    // Scan chains are stitched after the floorplan
    assign scan_out = 4'd0;

    wire [3:0] unused_scan_in = scan_in;

    // Internal reset stage, bypassed in test mode
    reg reset_stage;

    always @(posedge clk) begin
        reset_stage <= rst_n;
    end

    wire reset_n = test_mode ? rst_n : reset_stage;

    // Relay
    wire        cmd_valid;
    wire [2:0]  cmd_op;
    wire [1:0]  cmd_part;
    wire [2:0]  cmd_chan;
    wire [20:0] cmd_data;

    upam_relay #(
        .LANES(LANES)
    ) u_relay (
        .clk             (clk),
        .rst_n           (reset_n),
        .cmd_in_valid    (cmd_in_valid),
        .cmd_in_op       (cmd_in_op),
        .cmd_in_part     (cmd_in_part),
        .cmd_in_chan     (cmd_in_chan),
        .cmd_in_data     (cmd_in_data),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_part        (cmd_part),
        .cmd_chan        (cmd_chan),
        .cmd_data        (cmd_data),
        .cmd_out_valid   (cmd_out_valid),
        .cmd_out_op      (cmd_out_op),
        .cmd_out_part    (cmd_out_part),
        .cmd_out_chan    (cmd_out_chan),
        .cmd_out_data    (cmd_out_data),
        .relay_in_valid  (relay_in_valid),
        .relay_in_first  (relay_in_first),
        .relay_in_data   (relay_in_data),
        .relay_out_valid (relay_out_valid),
        .relay_out_first (relay_out_first),
        .relay_out_data  (relay_out_data),
        .status_in       (status_in),
        .relay_out_status(relay_out_status)
    );

    // Control
    wire        set_valid;
    wire [2:0]  set_chan;
    wire [20:0] set_data;
    wire        arm;
    wire        seq_load;
    wire        seq_prime;
    wire        seq_emit;
    wire        seq_element;
    wire        sum_load;
    wire        sum_first;
    wire        bist_busy;
    wire [3:0]  bist_inject;
    wire        bist_clear;
    wire        bist_en;
    wire        bist_access;
    wire        bist_write;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_check;
    wire        bist_expect;
    wire        capture_busy;
    wire        capture_done;
    wire [3:0]  bist_fail;

    upam_control #(
        .LANES(LANES)
    ) u_control (
        .clk         (clk),
        .rst_n       (reset_n),
        .part_id     (part_id),
        .cmd_valid   (cmd_valid),
        .cmd_op      (cmd_op),
        .cmd_part    (cmd_part),
        .cmd_chan    (cmd_chan),
        .cmd_data    (cmd_data),
        .relay_valid (cmd_out_valid),
        .relay_op    (cmd_out_op),
        .relay_part  (cmd_out_part),
        .relay_chan  (cmd_out_chan),
        .relay_data  (cmd_out_data),
        .set_valid   (set_valid),
        .set_chan    (set_chan),
        .set_data    (set_data),
        .arm         (arm),
        .seq_load    (seq_load),
        .seq_prime   (seq_prime),
        .seq_emit    (seq_emit),
        .seq_element (seq_element),
        .sum_load    (sum_load),
        .sum_first   (sum_first),
        .bist_busy   (bist_busy),
        .bist_inject (bist_inject),
        .bist_clear  (bist_clear),
        .bist_en     (bist_en),
        .bist_access (bist_access),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .capture_busy(capture_busy),
        .capture_done(capture_done),
        .bist_fail   (bist_fail),
        .status_out  (status_out)
    );

    // Packer
    wire [111:0]   element_samples;
    wire           write_valid;
    wire [7:0]     write_addr;
    wire [4*56-1:0] write_data;

    upam_packer u_packer (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .afe_data    (element_samples),
        .afe_valid   (afe_valid),
        .afe_frame   (afe_frame),
        .arm         (arm),
        .capture_busy(capture_busy),
        .capture_done(capture_done),
        .write_valid (write_valid),
        .write_addr  (write_addr),
        .write_data  (write_data)
    );

    // Per-bank data path
    wire [3:0]          mem_men;
    wire [3:0]          mem_wen;
    wire [3:0]          mem_ren;
    wire [4*8-1:0]      mem_addr;
    wire [4*56-1:0]     mem_din;
    wire [4*64-1:0]     mem_dout;
    wire [3:0]          mem_bist_en;
    wire [3:0]          mem_bist_men;
    wire [3:0]          mem_bist_wen;
    wire [3:0]          mem_bist_ren;
    wire [4*8-1:0]      mem_bist_addr;
    wire [3:0]          mem_bist_data;
    wire [3:0]          mem_bist_flip;
    wire [4*23*LANES-1:0] pair_sums;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam integer FIRST  = channel_of(bank, 0);
            localparam integer SECOND = channel_of(bank, 1);

            assign element_samples[14*(2*bank)   +: 14] = afe_data[14*FIRST  +: 14];
            assign element_samples[14*(2*bank+1) +: 14] = afe_data[14*SECOND +: 14];

            wire [1:0] set_hit;

            assign set_hit[0] = set_valid && (set_chan == FIRST[2:0]);
            assign set_hit[1] = set_valid && (set_chan == SECOND[2:0]);

            // Read requests and tags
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
                .rst_n         (reset_n),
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
                .mem_men       (mem_men[bank]),
                .mem_wen       (mem_wen[bank]),
                .mem_ren       (mem_ren[bank]),
                .mem_addr      (mem_addr[8*bank +: 8]),
                .mem_din       (mem_din[56*bank +: 56]),
                .tag_emit      (tag_emit),
                .tag_present   (tag_present),
                .tag_prime     (tag_prime),
                .tag_element   (tag_element),
                .prime_offset  (prime_offset),
                .prime_fraction(prime_fraction),
                .prime_weight  (prime_weight)
            );

            // BIST patterns and compare
            upam_bist_bank #(
                .ADDR_WIDTH(8),
                .DATA_WIDTH(64)
            ) u_bist (
                .clk          (clk),
                .rst_n        (reset_n),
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
                .mem_bist_en  (mem_bist_en[bank]),
                .mem_bist_men (mem_bist_men[bank]),
                .mem_bist_wen (mem_bist_wen[bank]),
                .mem_bist_ren (mem_bist_ren[bank]),
                .mem_bist_addr(mem_bist_addr[8*bank +: 8]),
                .mem_bist_data(mem_bist_data[bank]),
                .mem_bist_flip(mem_bist_flip[bank]),
                .mem_dout     (mem_dout[64*bank +: 64])
            );

            // Gather
            wire [14*(LANES+1)-1:0] samples;
            wire [3:0]              fraction;
            wire [7:0]              weight;
            wire                    element;
            wire [7:0]              unused_dout = mem_dout[64*bank+56 +: 8];

            upam_gather #(
                .LANES(LANES)
            ) u_gather (
                .clk           (clk),
                .rst_n         (reset_n),
                .scan_en       (scan_en),
                .read_data     (mem_dout[64*bank +: 56]),
                .tag_emit      (tag_emit),
                .tag_present   (tag_present),
                .tag_prime     (tag_prime),
                .tag_element   (tag_element),
                .prime_offset  (prime_offset),
                .prime_fraction(prime_fraction),
                .prime_weight  (prime_weight),
                .samples       (samples),
                .fraction      (fraction),
                .weight        (weight),
                .element_out   (element)
            );

            // Interpolator
            wire [14*LANES-1:0] interpolated;
            wire [7:0]          interpolated_weight;
            wire                interpolated_element;

            upam_interpolator #(
                .LANES(LANES)
            ) u_interpolator (
                .clk         (clk),
                .samples     (samples),
                .fraction    (fraction),
                .weight      (weight),
                .element     (element),
                .interpolated(interpolated),
                .weight_out  (interpolated_weight),
                .element_out (interpolated_element)
            );

            // Apodization
            wire [22*LANES-1:0] products;
            wire                product_element;

            upam_apodization #(
                .LANES(LANES)
            ) u_apodization (
                .clk         (clk),
                .interpolated(interpolated),
                .weight      (interpolated_weight),
                .element     (interpolated_element),
                .products    (products),
                .element_out (product_element)
            );

            // Pair accumulator
            upam_pair_accumulator #(
                .LANES(LANES)
            ) u_pair_accumulator (
                .clk      (clk),
                .element  (product_element),
                .products (products),
                .pair_sums(pair_sums[23*LANES*bank +: 23*LANES])
            );
        end
    endgenerate

    // RF banks
    upam_sram #(
        .DATA_BITS(56)
    ) u_bank0 (
        .clk      (clk),
        .rst_n    (reset_n),
        .men      (mem_men[0]),
        .wen      (mem_wen[0]),
        .ren      (mem_ren[0]),
        .addr     (mem_addr[0 +: 8]),
        .din         (mem_din[0 +: 56]),
        .write_halves(2'b11),
        .dout     (mem_dout[0 +: 64]),
        .bist_en  (mem_bist_en[0]),
        .bist_men (mem_bist_men[0]),
        .bist_wen (mem_bist_wen[0]),
        .bist_ren (mem_bist_ren[0]),
        .bist_addr(mem_bist_addr[0 +: 8]),
        .bist_data(mem_bist_data[0]),
        .bist_flip(mem_bist_flip[0])
    );

    upam_sram #(
        .DATA_BITS(56)
    ) u_bank1 (
        .clk      (clk),
        .rst_n    (reset_n),
        .men      (mem_men[1]),
        .wen      (mem_wen[1]),
        .ren      (mem_ren[1]),
        .addr     (mem_addr[8 +: 8]),
        .din         (mem_din[56 +: 56]),
        .write_halves(2'b11),
        .dout     (mem_dout[64 +: 64]),
        .bist_en  (mem_bist_en[1]),
        .bist_men (mem_bist_men[1]),
        .bist_wen (mem_bist_wen[1]),
        .bist_ren (mem_bist_ren[1]),
        .bist_addr(mem_bist_addr[8 +: 8]),
        .bist_data(mem_bist_data[1]),
        .bist_flip(mem_bist_flip[1])
    );

    upam_sram #(
        .DATA_BITS(56)
    ) u_bank2 (
        .clk      (clk),
        .rst_n    (reset_n),
        .men      (mem_men[2]),
        .wen      (mem_wen[2]),
        .ren      (mem_ren[2]),
        .addr     (mem_addr[16 +: 8]),
        .din         (mem_din[112 +: 56]),
        .write_halves(2'b11),
        .dout     (mem_dout[128 +: 64]),
        .bist_en  (mem_bist_en[2]),
        .bist_men (mem_bist_men[2]),
        .bist_wen (mem_bist_wen[2]),
        .bist_ren (mem_bist_ren[2]),
        .bist_addr(mem_bist_addr[16 +: 8]),
        .bist_data(mem_bist_data[2]),
        .bist_flip(mem_bist_flip[2])
    );

    upam_sram #(
        .DATA_BITS(56)
    ) u_bank3 (
        .clk      (clk),
        .rst_n    (reset_n),
        .men      (mem_men[3]),
        .wen      (mem_wen[3]),
        .ren      (mem_ren[3]),
        .addr     (mem_addr[24 +: 8]),
        .din         (mem_din[168 +: 56]),
        .write_halves(2'b11),
        .dout     (mem_dout[192 +: 64]),
        .bist_en  (mem_bist_en[3]),
        .bist_men (mem_bist_men[3]),
        .bist_wen (mem_bist_wen[3]),
        .bist_ren (mem_bist_ren[3]),
        .bist_addr(mem_bist_addr[24 +: 8]),
        .bist_data(mem_bist_data[3]),
        .bist_flip(mem_bist_flip[3])
    );

    // Partial-sum tree
    upam_partial_sum_tree #(
        .LANES(LANES)
    ) u_partial_sum_tree (
        .clk          (clk),
        .rst_n        (reset_n),
        .load         (sum_load),
        .first        (sum_first),
        .bank0_sums   (pair_sums[0 +: 23*LANES]),
        .bank1_sums   (pair_sums[23*LANES +: 23*LANES]),
        .bank2_sums   (pair_sums[2*23*LANES +: 23*LANES]),
        .bank3_sums   (pair_sums[3*23*LANES +: 23*LANES]),
        .sum_out_valid(sum_out_valid),
        .sum_out_first(sum_out_first),
        .sum_out_data (sum_out_data)
    );

endmodule
