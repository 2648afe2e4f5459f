// Unity-PAM block: four partitions and the top region's logic.
// The partitions in a row, u_part0 and u_part1 west and u_part2 and u_part3
// east (mirrored), receive the command streams at their inner edges and
// return partial sums and status through the inner pair's relays. The top
// region reduces the sums to the beam series, runs the combs, squarers and
// integrators, and accumulates the energies in the three map banks.
`include "upam_defines.vh"

module upam_top #(
    parameter LANES = `UPAM_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out,

    input  wire [447:0] afe_data,
    input  wire [3:0]   afe_valid,
    input  wire [3:0]   afe_frame,

    output wire [63:0]  map_data,
    output wire         map_valid,
    output wire         map_last,
    input  wire         map_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata
);

    localparam SUM_WIDTH = 25 * LANES;

    // Resets
    wire core_rst_n;
    wire part_rst_n;
    wire reg_rst_clk_n;
    wire reg_rst_reg_n;

    upam_reset_ctrl u_reset_ctrl (
        .clk          (clk),
        .reg_clk      (reg_clk),
        .rst_n        (rst_n),
        .reg_rst_n    (reg_rst_n),
        .test_mode    (test_mode),
        .core_rst_n   (core_rst_n),
        .part_rst_n   (part_rst_n),
        .reg_rst_clk_n(reg_rst_clk_n),
        .reg_rst_reg_n(reg_rst_reg_n)
    );

    // Register port and register file
    wire        access_valid;
    wire        access_write;
    wire [7:0]  access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    upam_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_reg_n(reg_rst_reg_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .reg_rst_clk_n(reg_rst_clk_n),
        .core_rst_n   (core_rst_n),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    wire          capture_busy;
    wire          capture_done;
    wire          map_busy;
    wire          map_written;
    wire          clear_busy;
    wire          readout_busy;
    wire          bist_busy;
    wire          bist_done;
    wire [18:0]   bist_fail;
    wire          range_increment;
    wire [26:0]   probe_data;
    wire          arm_start;
    wire          map_start;
    wire          clear_start;
    wire          readout_start;
    wire          bist_start;
    wire [6:0]    comb_period;
    wire [5:0]    output_shift;
    wire [16:0]   reference_offset;
    wire [31:0]   grid_origin;
    wire [31:0]   grid_step;
    wire [9:0]    grid_columns;
    wire [9:0]    map_pixels;
    wire [4:0]    bist_inject;
    wire [8:0]    probe_sample;
    wire [8:0]    probe_pixel;
    wire [4:0]    element_index;
    wire [31:0]   element_word;
    wire          element_busy;
    wire [255:0]  apodization;
    wire [2:0]    map_saturated;

    upam_reg_file #(
        .LANES(LANES)
    ) u_reg_file (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .capture_busy    (capture_busy),
        .capture_done    (capture_done),
        .map_busy        (map_busy),
        .clear_busy      (clear_busy),
        .readout_busy    (readout_busy),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .range_increment (range_increment),
        .map_saturated   (map_saturated),
        .map_written     (map_written),
        .probe_data      (probe_data),
        .arm_start       (arm_start),
        .map_start       (map_start),
        .clear_start     (clear_start),
        .readout_start   (readout_start),
        .bist_start      (bist_start),
        .comb_period     (comb_period),
        .output_shift    (output_shift),
        .reference_offset(reference_offset),
        .grid_origin     (grid_origin),
        .grid_step       (grid_step),
        .grid_columns    (grid_columns),
        .map_pixels      (map_pixels),
        .bist_inject     (bist_inject),
        .probe_sample    (probe_sample),
        .probe_pixel     (probe_pixel),
        .element_index   (element_index),
        .element_word    (element_word),
        .element_busy    (element_busy),
        .apodization     (apodization)
    );

    // Delay generator and command streams
    wire        generate_start;
    wire        generate_first;
    wire        set_valid;
    wire [4:0]  set_element;
    wire [12:0] set_delay;
    wire [7:0]  set_weight;
    wire        arm_pending;

    upam_delay_gen u_delay_gen (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (generate_start),
        .first           (generate_first),
        .grid_origin     (grid_origin),
        .grid_step       (grid_step),
        .grid_columns    (grid_columns),
        .reference_offset(reference_offset),
        .element_index   (element_index),
        .element_word    (element_word),
        .element_busy    (element_busy),
        .apodization     (apodization),
        .set_valid       (set_valid),
        .set_element     (set_element),
        .set_delay       (set_delay),
        .set_weight      (set_weight),
        .range_increment (range_increment)
    );

    wire        west_valid;
    wire [2:0]  west_op;
    wire [1:0]  west_part;
    wire [2:0]  west_chan;
    wire [20:0] west_data;
    wire        east_valid;
    wire [2:0]  east_op;
    wire [1:0]  east_part;
    wire [2:0]  east_chan;
    wire [20:0] east_data;

    upam_cmd_stream #(
        .LANES(LANES)
    ) u_cmd_stream (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .arm_start     (arm_start),
        .map_start     (map_start),
        .bist_start    (bist_start),
        .bist_inject   (bist_inject),
        .map_pixels    (map_pixels),
        .map_written   (map_written),
        .generate_start(generate_start),
        .generate_first(generate_first),
        .set_valid     (set_valid),
        .set_element   (set_element),
        .set_delay     (set_delay),
        .set_weight    (set_weight),
        .map_busy      (map_busy),
        .arm_pending   (arm_pending),
        .west_valid    (west_valid),
        .west_op       (west_op),
        .west_part     (west_part),
        .west_chan     (west_chan),
        .west_data     (west_data),
        .east_valid    (east_valid),
        .east_op       (east_op),
        .east_part     (east_part),
        .east_chan     (east_chan),
        .east_data     (east_data)
    );

    // Partitions
    wire [447:0] part_afe_data;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_afe
            assign part_afe_data[14*k +: 14]       = afe_data[14*k +: 14];
            assign part_afe_data[112 + 14*k +: 14] = afe_data[112 + 14*k +: 14];
            assign part_afe_data[224 + 14*k +: 14] = afe_data[224 + 14*(7-k) +: 14];
            assign part_afe_data[336 + 14*k +: 14] = afe_data[336 + 14*(7-k) +: 14];
        end
    endgenerate

    wire        cmd0_valid;
    wire [2:0]  cmd0_op;
    wire [1:0]  cmd0_part;
    wire [2:0]  cmd0_chan;
    wire [20:0] cmd0_data;
    wire        cmd3_valid;
    wire [2:0]  cmd3_op;
    wire [1:0]  cmd3_part;
    wire [2:0]  cmd3_chan;
    wire [20:0] cmd3_data;

    wire                 sum0_valid;
    wire                 sum0_first;
    wire [SUM_WIDTH-1:0] sum0_data;
    wire                 sum1_valid;
    wire                 sum1_first;
    wire [SUM_WIDTH-1:0] sum1_data;
    wire                 sum2_valid;
    wire                 sum2_first;
    wire [SUM_WIDTH-1:0] sum2_data;
    wire                 sum3_valid;
    wire                 sum3_first;
    wire [SUM_WIDTH-1:0] sum3_data;
    wire                 relay1_valid;
    wire                 relay1_first;
    wire [SUM_WIDTH-1:0] relay1_data;
    wire                 relay2_valid;
    wire                 relay2_first;
    wire [SUM_WIDTH-1:0] relay2_data;

    wire [7:0] status0;
    wire [7:0] status1;
    wire [7:0] status2;
    wire [7:0] status3;
    wire [7:0] relay1_status;
    wire [7:0] relay2_status;

    // Outputs of the outer partitions' outer edge, unused
    wire                 cmd_out0_valid;
    wire [2:0]           cmd_out0_op;
    wire [1:0]           cmd_out0_part;
    wire [2:0]           cmd_out0_chan;
    wire [20:0]          cmd_out0_data;
    wire                 relay0_valid;
    wire                 relay0_first;
    wire [SUM_WIDTH-1:0] relay0_data;
    wire [7:0]           relay0_status;
    wire                 cmd_out3_valid;
    wire [2:0]           cmd_out3_op;
    wire [1:0]           cmd_out3_part;
    wire [2:0]           cmd_out3_chan;
    wire [20:0]          cmd_out3_data;
    wire                 relay3_valid;
    wire                 relay3_first;
    wire [SUM_WIDTH-1:0] relay3_data;
    wire [7:0]           relay3_status;

    upam_part u_part0 (
        .clk             (clk),
        .rst_n           (part_rst_n),
        .part_id         (2'd0),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .afe_data        (part_afe_data[111:0]),
        .afe_valid       (afe_valid[0]),
        .afe_frame       (afe_frame[0]),
        .cmd_in_valid    (cmd0_valid),
        .cmd_in_op       (cmd0_op),
        .cmd_in_part     (cmd0_part),
        .cmd_in_chan     (cmd0_chan),
        .cmd_in_data     (cmd0_data),
        .cmd_out_valid   (cmd_out0_valid),
        .cmd_out_op      (cmd_out0_op),
        .cmd_out_part    (cmd_out0_part),
        .cmd_out_chan    (cmd_out0_chan),
        .cmd_out_data    (cmd_out0_data),
        .sum_out_valid   (sum0_valid),
        .sum_out_first   (sum0_first),
        .sum_out_data    (sum0_data),
        .relay_in_valid  (1'b0),
        .relay_in_first  (1'b0),
        .relay_in_data   ({SUM_WIDTH{1'b0}}),
        .relay_out_valid (relay0_valid),
        .relay_out_first (relay0_first),
        .relay_out_data  (relay0_data),
        .status_out      (status0),
        .status_in       (8'd0),
        .relay_out_status(relay0_status)
    );

    upam_part u_part1 (
        .clk             (clk),
        .rst_n           (part_rst_n),
        .part_id         (2'd1),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .afe_data        (part_afe_data[223:112]),
        .afe_valid       (afe_valid[1]),
        .afe_frame       (afe_frame[1]),
        .cmd_in_valid    (west_valid),
        .cmd_in_op       (west_op),
        .cmd_in_part     (west_part),
        .cmd_in_chan     (west_chan),
        .cmd_in_data     (west_data),
        .cmd_out_valid   (cmd0_valid),
        .cmd_out_op      (cmd0_op),
        .cmd_out_part    (cmd0_part),
        .cmd_out_chan    (cmd0_chan),
        .cmd_out_data    (cmd0_data),
        .sum_out_valid   (sum1_valid),
        .sum_out_first   (sum1_first),
        .sum_out_data    (sum1_data),
        .relay_in_valid  (sum0_valid),
        .relay_in_first  (sum0_first),
        .relay_in_data   (sum0_data),
        .relay_out_valid (relay1_valid),
        .relay_out_first (relay1_first),
        .relay_out_data  (relay1_data),
        .status_out      (status1),
        .status_in       (status0),
        .relay_out_status(relay1_status)
    );

    upam_part u_part2 (
        .clk             (clk),
        .rst_n           (part_rst_n),
        .part_id         (2'd2),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .afe_data        (part_afe_data[335:224]),
        .afe_valid       (afe_valid[2]),
        .afe_frame       (afe_frame[2]),
        .cmd_in_valid    (east_valid),
        .cmd_in_op       (east_op),
        .cmd_in_part     (east_part),
        .cmd_in_chan     (east_chan),
        .cmd_in_data     (east_data),
        .cmd_out_valid   (cmd3_valid),
        .cmd_out_op      (cmd3_op),
        .cmd_out_part    (cmd3_part),
        .cmd_out_chan    (cmd3_chan),
        .cmd_out_data    (cmd3_data),
        .sum_out_valid   (sum2_valid),
        .sum_out_first   (sum2_first),
        .sum_out_data    (sum2_data),
        .relay_in_valid  (sum3_valid),
        .relay_in_first  (sum3_first),
        .relay_in_data   (sum3_data),
        .relay_out_valid (relay2_valid),
        .relay_out_first (relay2_first),
        .relay_out_data  (relay2_data),
        .status_out      (status2),
        .status_in       (status3),
        .relay_out_status(relay2_status)
    );

    upam_part u_part3 (
        .clk             (clk),
        .rst_n           (part_rst_n),
        .part_id         (2'd3),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .afe_data        (part_afe_data[447:336]),
        .afe_valid       (afe_valid[3]),
        .afe_frame       (afe_frame[3]),
        .cmd_in_valid    (cmd3_valid),
        .cmd_in_op       (cmd3_op),
        .cmd_in_part     (cmd3_part),
        .cmd_in_chan     (cmd3_chan),
        .cmd_in_data     (cmd3_data),
        .cmd_out_valid   (cmd_out3_valid),
        .cmd_out_op      (cmd_out3_op),
        .cmd_out_part    (cmd_out3_part),
        .cmd_out_chan    (cmd_out3_chan),
        .cmd_out_data    (cmd_out3_data),
        .sum_out_valid   (sum3_valid),
        .sum_out_first   (sum3_first),
        .sum_out_data    (sum3_data),
        .relay_in_valid  (1'b0),
        .relay_in_first  (1'b0),
        .relay_in_data   ({SUM_WIDTH{1'b0}}),
        .relay_out_valid (relay3_valid),
        .relay_out_first (relay3_first),
        .relay_out_data  (relay3_data),
        .status_out      (status3),
        .status_in       (8'd0),
        .relay_out_status(relay3_status)
    );

    // The top's own scan chains are inserted after synthesis
    assign scan_out[23:16] = 8'd0;

    wire [7:0] unused_scan_in = scan_in[23:16];

    wire [2*(SUM_WIDTH+1+1+8+1+3+2+3+21)-1:0] unused_outer_edge = {
        cmd_out0_valid, cmd_out0_op, cmd_out0_part, cmd_out0_chan, cmd_out0_data,
        relay0_valid, relay0_first, relay0_data, relay0_status,
        cmd_out3_valid, cmd_out3_op, cmd_out3_part, cmd_out3_chan, cmd_out3_data,
        relay3_valid, relay3_first, relay3_data, relay3_status
    };

    // Partition status
    wire [3:0]  part_bist_busy;
    wire [15:0] part_bist_fail;

    upam_part_status u_part_status (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .status_part0  (relay1_status),
        .status_part1  (status1),
        .status_part2  (status2),
        .status_part3  (relay2_status),
        .arm_pending   (arm_pending),
        .capture_busy  (capture_busy),
        .capture_done  (capture_done),
        .part_bist_busy(part_bist_busy),
        .part_bist_fail(part_bist_fail)
    );

    // Reducer
    wire                  beam_valid;
    wire                  beam_first;
    wire [27*LANES-1:0]   beam_data;

    upam_reducer #(
        .LANES(LANES)
    ) u_reducer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .west_outer_valid(relay1_valid),
        .west_outer_first(relay1_first),
        .west_outer_data (relay1_data),
        .west_inner_valid(sum1_valid),
        .west_inner_first(sum1_first),
        .west_inner_data (sum1_data),
        .east_inner_valid(sum2_valid),
        .east_inner_first(sum2_first),
        .east_inner_data (sum2_data),
        .east_outer_valid(relay2_valid),
        .east_outer_first(relay2_first),
        .east_outer_data (relay2_data),
        .beam_valid      (beam_valid),
        .beam_first      (beam_first),
        .beam_data       (beam_data)
    );

    // Combs, squarers and integrators
    wire                comb_valid;
    wire                comb_first;
    wire                comb_last;
    wire [14*LANES-1:0] harmonic;
    wire [14*LANES-1:0] ultraharmonic;
    wire [14*LANES-1:0] broadband;

    upam_comb #(
        .LANES(LANES)
    ) u_comb (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .comb_period  (comb_period),
        .beam_valid   (beam_valid),
        .beam_first   (beam_first),
        .beam_data    (beam_data),
        .comb_valid   (comb_valid),
        .comb_first   (comb_first),
        .comb_last    (comb_last),
        .harmonic     (harmonic),
        .ultraharmonic(ultraharmonic),
        .broadband    (broadband)
    );

    wire        energy_valid;
    wire [63:0] energy_harmonic;
    wire [63:0] energy_ultraharmonic;
    wire [63:0] energy_broadband;

    upam_energy #(
        .LANES(LANES)
    ) u_energy (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .comb_valid          (comb_valid),
        .comb_first          (comb_first),
        .comb_last           (comb_last),
        .harmonic            (harmonic),
        .ultraharmonic       (ultraharmonic),
        .broadband           (broadband),
        .energy_valid        (energy_valid),
        .energy_harmonic     (energy_harmonic),
        .energy_ultraharmonic(energy_ultraharmonic),
        .energy_broadband    (energy_broadband)
    );

    // Map banks, readout and BIST
    wire         read_valid;
    wire [1:0]   read_bank;
    wire [7:0]   read_address;
    wire [191:0] bank_dout;

    wire        bist_clear;
    wire        bist_en;
    wire        bist_access;
    wire        bist_write;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_check;
    wire        bist_expect;
    wire [2:0]  map_inject;
    wire [2:0]  map_fail;

    upam_map_banks u_map_banks (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .map_start           (map_start),
        .map_pixels          (map_pixels),
        .output_shift        (output_shift),
        .energy_valid        (energy_valid),
        .energy_harmonic     (energy_harmonic),
        .energy_ultraharmonic(energy_ultraharmonic),
        .energy_broadband    (energy_broadband),
        .map_written         (map_written),
        .map_saturated       (map_saturated),
        .clear_start         (clear_start),
        .clear_busy          (clear_busy),
        .read_valid          (read_valid),
        .read_bank           (read_bank),
        .read_address        (read_address),
        .bank_dout           (bank_dout),
        .bist_clear          (bist_clear),
        .bist_en             (bist_en),
        .bist_access         (bist_access),
        .bist_write          (bist_write),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_check          (bist_check),
        .bist_expect         (bist_expect),
        .bist_inject         (map_inject),
        .bist_fail           (map_fail)
    );

    upam_readout u_readout (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .readout_start(readout_start),
        .readout_busy (readout_busy),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .bank_dout    (bank_dout),
        .map_data     (map_data),
        .map_valid    (map_valid),
        .map_last     (map_last),
        .map_ready    (map_ready)
    );

    upam_bist_seq u_bist_seq (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .bist_start    (bist_start),
        .bist_inject   (bist_inject),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .part_bist_fail(part_bist_fail),
        .part_bist_busy(part_bist_busy),
        .bist_clear    (bist_clear),
        .bist_en       (bist_en),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .map_inject    (map_inject),
        .map_fail      (map_fail)
    );

    // Probe
    upam_probe #(
        .LANES(LANES)
    ) u_probe (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .map_start   (map_start),
        .probe_sample(probe_sample),
        .probe_pixel (probe_pixel),
        .beam_valid  (beam_valid),
        .beam_first  (beam_first),
        .beam_data   (beam_data),
        .probe_data  (probe_data)
    );

endmodule
