// Command stages behind their gates against release 3.0's
module command_rules (
    input wire        rst_n,
    input wire [1:0]  part_id,
    input wire        cmd_in_valid,
    input wire [2:0]  cmd_in_op,
    input wire [1:0]  cmd_in_part,
    input wire [2:0]  cmd_in_chan,
    input wire [20:0] cmd_in_data,
    input wire        capture_busy,
    input wire        capture_last,
    input wire        capture_enable,
    input wire [3:0]  bist_fail
);

    // The first two cycles are in reset, and the rules are checked from the
    // third on. The partition's number is a constant.
    wire      clk;
    reg [1:0] cycles = 2'd0;
    reg [1:0] first_part_id;
    reg       reset_before;

    wire checking = (cycles == 2'd2);

    formal_clock u_clock (
        .clk(clk)
    );

    always @(posedge clk) begin
        if (!checking)
            cycles <= cycles + 1'b1;
        first_part_id <= part_id;
        reset_before  <= !rst_n;
    end

    always @(*) begin
        if (!checking)
            assume (!rst_n);
        if (cycles != 2'd0)
            assume (part_id == first_part_id);
    end

    // Relay and control of each, wired as in the partition
    wire        cmd_valid;
    wire [2:0]  cmd_op;
    wire [1:0]  cmd_part;
    wire [2:0]  cmd_chan;
    wire [20:0] cmd_data;
    wire        cmd_out_valid;
    wire [2:0]  cmd_out_op;
    wire [1:0]  cmd_out_part;
    wire [2:0]  cmd_out_chan;
    wire [20:0] cmd_out_data;

    upam_relay #(
        .LANES(4)
    ) u_relay (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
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
        .relay_in_valid  (1'b0),
        .relay_in_first  (1'b0),
        .relay_in_data   (100'd0),
        .relay_out_valid (),
        .relay_out_first (),
        .relay_out_data  (),
        .status_in       (8'd0),
        .relay_out_status()
    );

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
        .relay_valid   (cmd_out_valid),
        .relay_op      (cmd_out_op),
        .relay_part    (cmd_out_part),
        .relay_chan    (cmd_out_chan),
        .relay_data    (cmd_out_data),
        .set_valid     (),
        .set_chan      (),
        .set_data      (),
        .arm           (),
        .seq_load      (),
        .seq_prime     (),
        .seq_emit      (),
        .seq_element   (),
        .sum_load      (),
        .sum_first     (),
        .bist_busy     (),
        .bist_enable   (),
        .bist_inject   (),
        .bist_clear    (),
        .bist_en       (),
        .bist_access   (),
        .bist_write    (),
        .bist_addr     (),
        .bist_data     (),
        .bist_check    (),
        .bist_expect   (),
        .capture_busy  (capture_busy),
        .capture_last  (capture_last),
        .capture_enable(capture_enable),
        .bist_fail     (bist_fail),
        .status_out    ()
    );

    wire        r30_cmd_valid;
    wire [2:0]  r30_cmd_op;
    wire [1:0]  r30_cmd_part;
    wire [2:0]  r30_cmd_chan;
    wire [20:0] r30_cmd_data;
    wire        r30_cmd_out_valid;
    wire [2:0]  r30_cmd_out_op;
    wire [1:0]  r30_cmd_out_part;
    wire [2:0]  r30_cmd_out_chan;
    wire [20:0] r30_cmd_out_data;

    r30_upam_relay #(
        .LANES(4)
    ) r30_relay (
        .clk             (clk),
        .rst_n           (rst_n),
        .cmd_in_valid    (cmd_in_valid),
        .cmd_in_op       (cmd_in_op),
        .cmd_in_part     (cmd_in_part),
        .cmd_in_chan     (cmd_in_chan),
        .cmd_in_data     (cmd_in_data),
        .cmd_valid       (r30_cmd_valid),
        .cmd_op          (r30_cmd_op),
        .cmd_part        (r30_cmd_part),
        .cmd_chan        (r30_cmd_chan),
        .cmd_data        (r30_cmd_data),
        .cmd_out_valid   (r30_cmd_out_valid),
        .cmd_out_op      (r30_cmd_out_op),
        .cmd_out_part    (r30_cmd_out_part),
        .cmd_out_chan    (r30_cmd_out_chan),
        .cmd_out_data    (r30_cmd_out_data),
        .relay_in_valid  (1'b0),
        .relay_in_first  (1'b0),
        .relay_in_data   (100'd0),
        .relay_out_valid (),
        .relay_out_first (),
        .relay_out_data  (),
        .status_in       (8'd0),
        .relay_out_status()
    );

    r30_upam_control #(
        .LANES(4)
    ) r30_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .part_id     (part_id),
        .cmd_valid   (r30_cmd_valid),
        .cmd_op      (r30_cmd_op),
        .cmd_part    (r30_cmd_part),
        .cmd_chan    (r30_cmd_chan),
        .cmd_data    (r30_cmd_data),
        .relay_valid (r30_cmd_out_valid),
        .relay_op    (r30_cmd_out_op),
        .relay_part  (r30_cmd_out_part),
        .relay_chan  (r30_cmd_out_chan),
        .relay_data  (r30_cmd_out_data),
        .set_valid   (),
        .set_chan    (),
        .set_data    (),
        .arm         (),
        .seq_load    (),
        .seq_prime   (),
        .seq_emit    (),
        .seq_element (),
        .sum_load    (),
        .sum_first   (),
        .bist_busy   (),
        .bist_inject (),
        .bist_clear  (),
        .bist_en     (),
        .bist_access (),
        .bist_write  (),
        .bist_addr   (),
        .bist_data   (),
        .bist_check  (),
        .bist_expect (),
        .capture_busy(capture_busy),
        .capture_last(capture_last),
        .bist_fail   (bist_fail),
        .status_out  ()
    );

    // Stages with their valids, and the control's outputs
    always @(posedge clk) begin
        if (checking) begin
            assert (cmd_valid == r30_cmd_valid);
            if (cmd_valid) begin
                assert (cmd_op == r30_cmd_op);
                assert (cmd_part == r30_cmd_part);
                assert (cmd_chan == r30_cmd_chan);
                assert (cmd_data == r30_cmd_data);
            end

            assert (cmd_out_valid == r30_cmd_out_valid);
            if (cmd_out_valid) begin
                assert (cmd_out_op == r30_cmd_out_op);
                assert (cmd_out_part == r30_cmd_out_part);
                assert (cmd_out_chan == r30_cmd_out_chan);
                assert (cmd_out_data == r30_cmd_out_data);
            end

            assert (u_control.delayed_valid == r30_control.delayed_valid);
            if (u_control.delayed_valid) begin
                assert (u_control.delayed_op == r30_control.delayed_op);
                assert (u_control.delayed_part == r30_control.delayed_part);
                assert (u_control.delayed_chan == r30_control.delayed_chan);
                assert (u_control.delayed_data == r30_control.delayed_data);
            end

            assert (u_control.set_valid == r30_control.set_valid);
            if (u_control.set_valid != 2'b00) begin
                assert (u_control.set_chan == r30_control.set_chan);
                assert (u_control.set_data == r30_control.set_data);
            end

            assert (u_control.arm == r30_control.arm);
            assert (u_control.pixel == r30_control.pixel);
            assert (u_control.bist_start == r30_control.bist_start);
            assert (u_control.bist_inject == r30_control.bist_inject);
            assert (u_control.seq_load == r30_control.seq_load);
            assert (u_control.seq_prime == r30_control.seq_prime);
            assert (u_control.seq_emit == r30_control.seq_emit);
            assert (u_control.seq_first == r30_control.seq_first);
            assert (u_control.seq_element == r30_control.seq_element);
            assert (u_control.group_track == r30_control.group_track);
            assert (u_control.first_track == r30_control.first_track);

            if (reset_before)
                assert (!u_control.sum_load);
        end
    end

endmodule
