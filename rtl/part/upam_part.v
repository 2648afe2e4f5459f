`include "upam_defines.vh"

// Partition of eight channels: capture into four RF banks, then per pixel the
// delayed, interpolated and weighted sum of the eight channels, LANES samples
// per group and one group every other cycle, toward the top.
//
// The banks lie in two strips, A for banks 0 and 1 (channels 0 to 3) and B for
// banks 2 and 3 (channels 4 to 7). Each strip captures, reads and weights its
// own channels and adds its two banks, and the control in the south band
// drives both. Only the AFE samples of strip B, the control's broadcast and
// strip A's sums pass between the two halves of the partition.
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

    // Scan chains are stitched after the floorplan
    assign scan_out = 4'd0;

    wire [3:0] unused_scan_in = scan_in;

    // Internal reset stage, bypassed in test mode
    reg reset_stage;

    always @(posedge clk) begin
        reset_stage <= rst_n;
    end

    wire reset_n;

    upam_reset_mux u_reset_mux (
        .test_mode   (test_mode),
        .port_reset_n(rst_n),
        .sync_reset_n(reset_stage),
        .reset_n     (reset_n)
    );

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
        .scan_en         (scan_en),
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
    wire [1:0]  set_valid;
    wire [1:0]  set_chan;
    wire [20:0] set_data;
    wire        arm;
    wire        seq_load;
    wire        seq_prime;
    wire        seq_emit;
    wire        seq_element;
    wire        sum_load;
    wire        sum_first;
    wire        bist_busy;
    wire        bist_enable;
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
    wire        capture_last;
    wire [1:0]  capture_enable;
    wire [3:0]  bist_fail;

    upam_control #(
        .LANES(LANES)
    ) u_control (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .part_id       (part_id),
        .cmd_valid     (cmd_valid),
        .cmd_op        (cmd_op),
        .cmd_part      (cmd_part),
        .cmd_chan      (cmd_chan),
        .cmd_data      (cmd_data),
        .relay_valid   (cmd_out_valid),
        .relay_op      (cmd_out_op),
        .relay_part    (cmd_out_part),
        .relay_chan    (cmd_out_chan),
        .relay_data    (cmd_out_data),
        .set_valid     (set_valid),
        .set_chan      (set_chan),
        .set_data      (set_data),
        .arm           (arm),
        .seq_load      (seq_load),
        .seq_prime     (seq_prime),
        .seq_emit      (seq_emit),
        .seq_element   (seq_element),
        .sum_load      (sum_load),
        .sum_first     (sum_first),
        .bist_busy     (bist_busy),
        .bist_enable   (bist_enable),
        .bist_inject   (bist_inject),
        .bist_clear    (bist_clear),
        .bist_en       (bist_en),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .capture_busy  (capture_busy),
        .capture_last  (capture_last),
        .capture_enable(capture_enable[1]),
        .bist_fail     (bist_fail),
        .status_out    (status_out)
    );

    // AFE input register
    wire [111:0] samples;
    wire         sample_valid;
    wire         sample_frame;

    upam_afe_input u_afe_input (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .capture_enable(capture_enable),
        .afe_data      (afe_data),
        .afe_valid     (afe_valid),
        .afe_frame     (afe_frame),
        .samples       (samples),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame)
    );

    // Strip A, banks 0 and 1
    wire [24*LANES-1:0] strip_a_sums;
    wire                unused_capture_busy;
    wire                unused_capture_last;

    upam_strip #(
        .LANES(LANES)
    ) u_strip_a (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .samples       (samples[55:0]),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame),
        .arm           (arm),
        .capture_busy  (unused_capture_busy),
        .capture_last  (unused_capture_last),
        .capture_enable(capture_enable[0]),
        .set_valid     (set_valid[0]),
        .set_chan      (set_chan),
        .set_data      (set_data),
        .seq_load      (seq_load),
        .seq_prime     (seq_prime),
        .seq_emit      (seq_emit),
        .seq_element   (seq_element),
        .bist_busy     (bist_busy),
        .bist_enable   (bist_enable),
        .bist_inject   (bist_inject[1:0]),
        .bist_clear    (bist_clear),
        .bist_en       (bist_en),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_fail     (bist_fail[1:0]),
        .strip_sums    (strip_a_sums)
    );

    // Strip B, banks 2 and 3
    wire [24*LANES-1:0] strip_b_sums;

    upam_strip #(
        .LANES(LANES)
    ) u_strip_b (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .samples       (samples[111:56]),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame),
        .arm           (arm),
        .capture_busy  (capture_busy),
        .capture_last  (capture_last),
        .capture_enable(capture_enable[1]),
        .set_valid     (set_valid[1]),
        .set_chan      (set_chan),
        .set_data      (set_data),
        .seq_load      (seq_load),
        .seq_prime     (seq_prime),
        .seq_emit      (seq_emit),
        .seq_element   (seq_element),
        .bist_busy     (bist_busy),
        .bist_enable   (bist_enable),
        .bist_inject   (bist_inject[3:2]),
        .bist_clear    (bist_clear),
        .bist_en       (bist_en),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_fail     (bist_fail[3:2]),
        .strip_sums    (strip_b_sums)
    );

    // Partial-sum tree root
    upam_partial_sum_tree #(
        .LANES(LANES)
    ) u_partial_sum_tree (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .load         (sum_load),
        .first        (sum_first),
        .strip_a_sums (strip_a_sums),
        .strip_b_sums (strip_b_sums),
        .sum_out_valid(sum_out_valid),
        .sum_out_first(sum_out_first),
        .sum_out_data (sum_out_data)
    );

endmodule
