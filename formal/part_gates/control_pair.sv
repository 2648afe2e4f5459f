// The control and both strips of this tree and of release 3.0, wired as in
// the partition and driven by the same inputs, for the proofs to look into
module control_pair (
    input wire         clk,
    input wire         rst_n,
    input wire         checking,
    input wire [1:0]   part_id,
    input wire         cmd_valid,
    input wire [2:0]   cmd_op,
    input wire [1:0]   cmd_part,
    input wire [2:0]   cmd_chan,
    input wire [20:0]  cmd_data,
    input wire         relay_valid,
    input wire [2:0]   relay_op,
    input wire [1:0]   relay_part,
    input wire [2:0]   relay_chan,
    input wire [20:0]  relay_data,
    input wire [111:0] samples,
    input wire         sample_valid,
    input wire         sample_frame
);

    // This tree
    wire [1:0]  set_valid;
    wire [1:0]  set_chan;
    wire [20:0] set_data;
    wire        arm;
    wire [3:0]  seq;
    wire        bist_busy;
    wire        bist_enable;
    wire [3:0]  bist_inject;
    wire [6:0]  bist_control;
    wire [7:0]  bist_addr;
    wire        capture_busy;
    wire        capture_last;
    wire [1:0]  capture_enable;
    wire [3:0]  bist_fail;

    upam_control #(
        .LANES(4)
    ) u_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .part_id       (part_id),
        .cmd_valid     (cmd_valid),
        .cmd_op        (cmd_op),
        .cmd_part      (cmd_part),
        .cmd_chan      (cmd_chan),
        .cmd_data      (cmd_data),
        .relay_valid   (relay_valid),
        .relay_op      (relay_op),
        .relay_part    (relay_part),
        .relay_chan    (relay_chan),
        .relay_data    (relay_data),
        .set_valid     (set_valid),
        .set_chan      (set_chan),
        .set_data      (set_data),
        .arm           (arm),
        .seq_load      (seq[0]),
        .seq_prime     (seq[1]),
        .seq_emit      (seq[2]),
        .seq_element   (seq[3]),
        .sum_load      (),
        .sum_first     (),
        .bist_busy     (bist_busy),
        .bist_enable   (bist_enable),
        .bist_inject   (bist_inject),
        .bist_clear    (bist_control[0]),
        .bist_en       (bist_control[1]),
        .bist_access   (bist_control[2]),
        .bist_write    (bist_control[3]),
        .bist_addr     (bist_addr),
        .bist_data     (bist_control[4]),
        .bist_check    (bist_control[5]),
        .bist_expect   (bist_control[6]),
        .capture_busy  (capture_busy),
        .capture_last  (capture_last),
        .capture_enable(capture_enable[1]),
        .bist_fail     (bist_fail),
        .status_out    ()
    );

    // Release 3.0
    wire [1:0]  r30_set_valid;
    wire [1:0]  r30_set_chan;
    wire [20:0] r30_set_data;
    wire        r30_arm;
    wire [3:0]  r30_seq;
    wire        r30_bist_busy;
    wire [3:0]  r30_bist_inject;
    wire [6:0]  r30_bist_control;
    wire [7:0]  r30_bist_addr;
    wire        r30_capture_busy;
    wire        r30_capture_last;
    wire [3:0]  r30_bist_fail;

    r30_upam_control #(
        .LANES(4)
    ) r30_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .part_id     (part_id),
        .cmd_valid   (cmd_valid),
        .cmd_op      (cmd_op),
        .cmd_part    (cmd_part),
        .cmd_chan    (cmd_chan),
        .cmd_data    (cmd_data),
        .relay_valid (relay_valid),
        .relay_op    (relay_op),
        .relay_part  (relay_part),
        .relay_chan  (relay_chan),
        .relay_data  (relay_data),
        .set_valid   (r30_set_valid),
        .set_chan    (r30_set_chan),
        .set_data    (r30_set_data),
        .arm         (r30_arm),
        .seq_load    (r30_seq[0]),
        .seq_prime   (r30_seq[1]),
        .seq_emit    (r30_seq[2]),
        .seq_element (r30_seq[3]),
        .sum_load    (),
        .sum_first   (),
        .bist_busy   (r30_bist_busy),
        .bist_inject (r30_bist_inject),
        .bist_clear  (r30_bist_control[0]),
        .bist_en     (r30_bist_control[1]),
        .bist_access (r30_bist_control[2]),
        .bist_write  (r30_bist_control[3]),
        .bist_addr   (r30_bist_addr),
        .bist_data   (r30_bist_control[4]),
        .bist_check  (r30_bist_control[5]),
        .bist_expect (r30_bist_control[6]),
        .capture_busy(r30_capture_busy),
        .capture_last(r30_capture_last),
        .bist_fail   (r30_bist_fail),
        .status_out  ()
    );

    // Strips A and B of each
    genvar strip;
    generate
        for (strip = 0; strip < 2; strip = strip + 1) begin : g_strip
            wire capture_busy_here;
            wire capture_last_here;
            wire r30_capture_busy_here;
            wire r30_capture_last_here;

            upam_strip #(
                .LANES(4)
            ) u_strip (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (1'b0),
                .samples       (samples[56*strip +: 56]),
                .sample_valid  (sample_valid),
                .sample_frame  (sample_frame),
                .arm           (arm),
                .capture_busy  (capture_busy_here),
                .capture_last  (capture_last_here),
                .capture_enable(capture_enable[strip]),
                .set_valid     (set_valid[strip]),
                .set_chan      (set_chan),
                .set_data      (set_data),
                .seq_load      (seq[0]),
                .seq_prime     (seq[1]),
                .seq_emit      (seq[2]),
                .seq_element   (seq[3]),
                .bist_busy     (bist_busy),
                .bist_enable   (bist_enable),
                .bist_inject   (bist_inject[2*strip +: 2]),
                .bist_clear    (bist_control[0]),
                .bist_en       (bist_control[1]),
                .bist_access   (bist_control[2]),
                .bist_write    (bist_control[3]),
                .bist_addr     (bist_addr),
                .bist_data     (bist_control[4]),
                .bist_check    (bist_control[5]),
                .bist_expect   (bist_control[6]),
                .bist_fail     (bist_fail[2*strip +: 2]),
                .strip_sums    ()
            );

            r30_upam_strip #(
                .LANES(4)
            ) r30_strip (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (1'b0),
                .samples     (samples[56*strip +: 56]),
                .sample_valid(sample_valid),
                .sample_frame(sample_frame),
                .arm         (r30_arm),
                .capture_busy(r30_capture_busy_here),
                .capture_last(r30_capture_last_here),
                .set_valid   (r30_set_valid[strip]),
                .set_chan    (r30_set_chan),
                .set_data    (r30_set_data),
                .seq_load    (r30_seq[0]),
                .seq_prime   (r30_seq[1]),
                .seq_emit    (r30_seq[2]),
                .seq_element (r30_seq[3]),
                .bist_busy   (r30_bist_busy),
                .bist_inject (r30_bist_inject[2*strip +: 2]),
                .bist_clear  (r30_bist_control[0]),
                .bist_en     (r30_bist_control[1]),
                .bist_access (r30_bist_control[2]),
                .bist_write  (r30_bist_control[3]),
                .bist_addr   (r30_bist_addr),
                .bist_data   (r30_bist_control[4]),
                .bist_check  (r30_bist_control[5]),
                .bist_expect (r30_bist_control[6]),
                .bist_fail   (r30_bist_fail[2*strip +: 2]),
                .strip_sums  ()
            );
        end
    endgenerate

    // Strip B stands for the partition in the capture status
    assign capture_busy     = g_strip[1].capture_busy_here;
    assign capture_last     = g_strip[1].capture_last_here;
    assign r30_capture_busy = g_strip[1].r30_capture_busy_here;
    assign r30_capture_last = g_strip[1].r30_capture_last_here;

    // Both copies hold the same state, which the proofs need as a lemma. The
    // gated fields of a command stage are compared while their valid is 1.
    wire [136:0] state = {
        u_control.delayed_valid, u_control.set_valid, u_control.pixel, u_control.arm,
        u_control.bist_start, u_control.bist_inject, u_control.count, u_control.running,
        u_control.tail, u_control.seq_load, u_control.seq_prime, u_control.seq_emit,
        u_control.seq_first, u_control.seq_element, u_control.group_track,
        u_control.first_track, u_control.capture_done, u_control.status_out,
        u_control.u_bist_ctrl.state, u_control.u_bist_ctrl.wait_count,
        u_control.u_bist_ctrl.element, u_control.u_bist_ctrl.second_op,
        u_control.u_bist_ctrl.address, u_control.u_bist_ctrl.busy,
        u_control.u_bist_ctrl.done, u_control.u_bist_ctrl.bist_clear,
        u_control.u_bist_ctrl.bist_en, u_control.u_bist_ctrl.bist_access,
        u_control.u_bist_ctrl.bist_write, u_control.u_bist_ctrl.bist_addr,
        u_control.u_bist_ctrl.bist_data, u_control.u_bist_ctrl.check_delay,
        u_control.u_bist_ctrl.expect_delay,
        g_strip[0].u_strip.u_packer.armed, g_strip[0].u_strip.u_packer.capturing,
        g_strip[0].u_strip.u_packer.count, g_strip[0].u_strip.u_packer.pending,
        g_strip[0].u_strip.u_packer.pending_word,
        g_strip[1].u_strip.u_packer.armed, g_strip[1].u_strip.u_packer.capturing,
        g_strip[1].u_strip.u_packer.count, g_strip[1].u_strip.u_packer.pending,
        g_strip[1].u_strip.u_packer.pending_word,
        g_strip[0].u_strip.g_bank[0].u_bist.fail, g_strip[0].u_strip.g_bank[0].u_bist.inject_pending,
        g_strip[0].u_strip.g_bank[1].u_bist.fail, g_strip[0].u_strip.g_bank[1].u_bist.inject_pending,
        g_strip[1].u_strip.g_bank[0].u_bist.fail, g_strip[1].u_strip.g_bank[0].u_bist.inject_pending,
        g_strip[1].u_strip.g_bank[1].u_bist.fail, g_strip[1].u_strip.g_bank[1].u_bist.inject_pending
    };

    wire [136:0] r30_state = {
        r30_control.delayed_valid, r30_control.set_valid, r30_control.pixel, r30_control.arm,
        r30_control.bist_start, r30_control.bist_inject, r30_control.count, r30_control.running,
        r30_control.tail, r30_control.seq_load, r30_control.seq_prime, r30_control.seq_emit,
        r30_control.seq_first, r30_control.seq_element, r30_control.group_track,
        r30_control.first_track, r30_control.capture_done, r30_control.status_out,
        r30_control.u_bist_ctrl.state, r30_control.u_bist_ctrl.wait_count,
        r30_control.u_bist_ctrl.element, r30_control.u_bist_ctrl.second_op,
        r30_control.u_bist_ctrl.address, r30_control.u_bist_ctrl.busy,
        r30_control.u_bist_ctrl.done, r30_control.u_bist_ctrl.bist_clear,
        r30_control.u_bist_ctrl.bist_en, r30_control.u_bist_ctrl.bist_access,
        r30_control.u_bist_ctrl.bist_write, r30_control.u_bist_ctrl.bist_addr,
        r30_control.u_bist_ctrl.bist_data, r30_control.u_bist_ctrl.check_delay,
        r30_control.u_bist_ctrl.expect_delay,
        g_strip[0].r30_strip.u_packer.armed, g_strip[0].r30_strip.u_packer.capturing,
        g_strip[0].r30_strip.u_packer.count, g_strip[0].r30_strip.u_packer.pending,
        g_strip[0].r30_strip.u_packer.pending_word,
        g_strip[1].r30_strip.u_packer.armed, g_strip[1].r30_strip.u_packer.capturing,
        g_strip[1].r30_strip.u_packer.count, g_strip[1].r30_strip.u_packer.pending,
        g_strip[1].r30_strip.u_packer.pending_word,
        g_strip[0].r30_strip.g_bank[0].u_bist.fail, g_strip[0].r30_strip.g_bank[0].u_bist.inject_pending,
        g_strip[0].r30_strip.g_bank[1].u_bist.fail, g_strip[0].r30_strip.g_bank[1].u_bist.inject_pending,
        g_strip[1].r30_strip.g_bank[0].u_bist.fail, g_strip[1].r30_strip.g_bank[0].u_bist.inject_pending,
        g_strip[1].r30_strip.g_bank[1].u_bist.fail, g_strip[1].r30_strip.g_bank[1].u_bist.inject_pending
    };

    always @(posedge clk) begin
        if (checking) begin
            assert (state == r30_state);
            if (u_control.delayed_valid) begin
                assert (u_control.delayed_op == r30_control.delayed_op);
                assert (u_control.delayed_part == r30_control.delayed_part);
                assert (u_control.delayed_chan == r30_control.delayed_chan);
                assert (u_control.delayed_data == r30_control.delayed_data);
            end
            if (u_control.set_valid != 2'b00) begin
                assert (u_control.set_chan == r30_control.set_chan);
                assert (u_control.set_data == r30_control.set_data);
            end
        end
    end

    // Reachable states of the BIST engine, which both copies share. Busy
    // marks every state but idle, only the march (3) takes a second operation
    // and only in elements 1 to 4, the drain and leave states (4 and 5)
    // follow the last read of element 5, and an idle engine drives nothing.
    wire [2:0] bist_state = u_control.u_bist_ctrl.state;

    always @(posedge clk) begin
        if (checking) begin
            assert (bist_state <= 3'd5);
            assert (u_control.u_bist_ctrl.element <= 3'd5);
            if (u_control.u_bist_ctrl.second_op)
                assert (bist_state == 3'd3 && u_control.u_bist_ctrl.element != 3'd0 && u_control.u_bist_ctrl.element != 3'd5);
            if (bist_state == 3'd2)
                assert (u_control.u_bist_ctrl.element == 3'd0);
            assert (u_control.u_bist_ctrl.busy == (bist_state != 3'd0));
            if (u_control.u_bist_ctrl.bist_en)
                assert (bist_state != 3'd0);
            if (bist_state == 3'd0) begin
                assert (!u_control.u_bist_ctrl.bist_clear);
                assert (!u_control.u_bist_ctrl.bist_en);
                assert (!u_control.u_bist_ctrl.bist_access);
                assert (!u_control.u_bist_ctrl.bist_write);
                assert (u_control.u_bist_ctrl.bist_addr == u_control.u_bist_ctrl.address);
                assert (!u_control.u_bist_ctrl.bist_data);
                assert (u_control.u_bist_ctrl.check_delay == 3'd0);
                assert (u_control.u_bist_ctrl.expect_delay == 3'd0);
                assert (!u_control.u_bist_ctrl.second_op);
                assert (u_control.u_bist_ctrl.element == 3'd0 || u_control.u_bist_ctrl.element == 3'd5);
            end
            if (bist_state == 3'd4 || bist_state == 3'd5) begin
                assert (u_control.u_bist_ctrl.element == 3'd5);
                assert (!u_control.u_bist_ctrl.second_op);
                assert (u_control.u_bist_ctrl.bist_addr == u_control.u_bist_ctrl.address);
                assert (!u_control.u_bist_ctrl.bist_clear);
                assert (!u_control.u_bist_ctrl.bist_write);
                assert (!u_control.u_bist_ctrl.bist_data);
            end
            if (bist_state == 3'd5) begin
                assert (!u_control.u_bist_ctrl.bist_access);
                assert (u_control.u_bist_ctrl.check_delay == 3'd0);
                assert (u_control.u_bist_ctrl.expect_delay == 3'd0);
            end
        end
    end

endmodule
