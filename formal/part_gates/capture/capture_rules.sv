// Capture-only groups behind their gates against release 3.0's
module capture_rules (
    input wire         rst_n,
    input wire [111:0] afe_data,
    input wire         afe_valid,
    input wire         afe_frame,
    input wire         arm,
    input wire [1:0]   set_valid,
    input wire [1:0]   set_chan,
    input wire [20:0]  set_data,
    input wire [3:0]   seq,
    input wire         bist_busy,
    input wire         bist_enable,
    input wire [3:0]   bist_inject,
    input wire [6:0]   bist_control,
    input wire [7:0]   bist_addr
);

    // The first two cycles are in reset, and the rules are checked from the
    // third on
    wire      clk;
    reg [1:0] cycles = 2'd0;

    wire checking = (cycles == 2'd2);

    formal_clock u_clock (
        .clk(clk)
    );

    always @(posedge clk) begin
        if (!checking)
            cycles <= cycles + 1'b1;
    end

    always @(*) begin
        if (!checking)
            assume (!rst_n);
    end

    // This tree
    wire [111:0] samples;
    wire         sample_valid;
    wire         sample_frame;
    wire [1:0]   capture_enable;

    upam_afe_input u_afe_input (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .capture_enable(capture_enable),
        .afe_data      (afe_data),
        .afe_valid     (afe_valid),
        .afe_frame     (afe_frame),
        .samples       (samples),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame)
    );

    // Release 3.0
    wire [111:0] r30_samples;
    wire         r30_sample_valid;
    wire         r30_sample_frame;

    r30_upam_afe_input r30_afe_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .afe_data    (afe_data),
        .afe_valid   (afe_valid),
        .afe_frame   (afe_frame),
        .samples     (r30_samples),
        .sample_valid(r30_sample_valid),
        .sample_frame(r30_sample_frame)
    );

    // Both strips of each, on the same inputs
    genvar strip;
    generate
        for (strip = 0; strip < 2; strip = strip + 1) begin : g_strip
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
                .capture_busy  (),
                .capture_last  (),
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
                .bist_fail     (),
                .strip_sums    ()
            );

            r30_upam_strip #(
                .LANES(4)
            ) r30_strip (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (1'b0),
                .samples     (r30_samples[56*strip +: 56]),
                .sample_valid(r30_sample_valid),
                .sample_frame(r30_sample_frame),
                .arm         (arm),
                .capture_busy(),
                .capture_last(),
                .set_valid   (set_valid[strip]),
                .set_chan    (set_chan),
                .set_data    (set_data),
                .seq_load    (seq[0]),
                .seq_prime   (seq[1]),
                .seq_emit    (seq[2]),
                .seq_element (seq[3]),
                .bist_busy   (bist_busy),
                .bist_inject (bist_inject[2*strip +: 2]),
                .bist_clear  (bist_control[0]),
                .bist_en     (bist_control[1]),
                .bist_access (bist_control[2]),
                .bist_write  (bist_control[3]),
                .bist_addr   (bist_addr),
                .bist_data   (bist_control[4]),
                .bist_check  (bist_control[5]),
                .bist_expect (bist_control[6]),
                .bist_fail   (),
                .strip_sums  ()
            );
        end
    endgenerate

    // Rules, checked on the values of each cycle at its closing edge
    always @(posedge clk) begin
        if (checking) begin
            // Count and word in every cycle
            assert (g_strip[0].u_strip.u_packer.count == g_strip[0].r30_strip.u_packer.count);
            assert (g_strip[1].u_strip.u_packer.count == g_strip[1].r30_strip.u_packer.count);
            assert (g_strip[0].u_strip.u_packer.pending_word == g_strip[0].r30_strip.u_packer.pending_word);
            assert (g_strip[1].u_strip.u_packer.pending_word == g_strip[1].r30_strip.u_packer.pending_word);

            // Samples at every take
            if (g_strip[0].u_strip.u_packer.take)
                assert (samples[55:0] == r30_samples[55:0]);
            if (g_strip[1].u_strip.u_packer.take)
                assert (samples[111:56] == r30_samples[111:56]);

            // Data pins at every write
            assert (g_strip[0].u_strip.g_bank[0].u_bank.pin_wen == g_strip[0].r30_strip.g_bank[0].u_bank.pin_wen);
            assert (g_strip[0].u_strip.g_bank[1].u_bank.pin_wen == g_strip[0].r30_strip.g_bank[1].u_bank.pin_wen);
            assert (g_strip[1].u_strip.g_bank[0].u_bank.pin_wen == g_strip[1].r30_strip.g_bank[0].u_bank.pin_wen);
            assert (g_strip[1].u_strip.g_bank[1].u_bank.pin_wen == g_strip[1].r30_strip.g_bank[1].u_bank.pin_wen);

            if (g_strip[0].u_strip.g_bank[0].u_bank.pin_men && g_strip[0].u_strip.g_bank[0].u_bank.pin_wen) begin
                assert (g_strip[0].u_strip.g_bank[0].u_bank.pin_din == g_strip[0].r30_strip.g_bank[0].u_bank.pin_din);
                assert (g_strip[0].u_strip.g_bank[0].u_bank.pin_write_halves == g_strip[0].r30_strip.g_bank[0].u_bank.pin_write_halves);
            end
            if (g_strip[0].u_strip.g_bank[1].u_bank.pin_men && g_strip[0].u_strip.g_bank[1].u_bank.pin_wen) begin
                assert (g_strip[0].u_strip.g_bank[1].u_bank.pin_din == g_strip[0].r30_strip.g_bank[1].u_bank.pin_din);
                assert (g_strip[0].u_strip.g_bank[1].u_bank.pin_write_halves == g_strip[0].r30_strip.g_bank[1].u_bank.pin_write_halves);
            end
            if (g_strip[1].u_strip.g_bank[0].u_bank.pin_men && g_strip[1].u_strip.g_bank[0].u_bank.pin_wen) begin
                assert (g_strip[1].u_strip.g_bank[0].u_bank.pin_din == g_strip[1].r30_strip.g_bank[0].u_bank.pin_din);
                assert (g_strip[1].u_strip.g_bank[0].u_bank.pin_write_halves == g_strip[1].r30_strip.g_bank[0].u_bank.pin_write_halves);
            end
            if (g_strip[1].u_strip.g_bank[1].u_bank.pin_men && g_strip[1].u_strip.g_bank[1].u_bank.pin_wen) begin
                assert (g_strip[1].u_strip.g_bank[1].u_bank.pin_din == g_strip[1].r30_strip.g_bank[1].u_bank.pin_din);
                assert (g_strip[1].u_strip.g_bank[1].u_bank.pin_write_halves == g_strip[1].r30_strip.g_bank[1].u_bank.pin_write_halves);
            end
        end
    end

endmodule
