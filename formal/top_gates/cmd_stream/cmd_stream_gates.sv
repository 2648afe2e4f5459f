// Command stream behind its gates against release 3.0's stream, by
// induction after the first reset: the map and arm state, the pixel schedule
// and arm timer on the probe port, the starts and both valids in every cycle,
// and each stream's fields whenever its valid is set
module cmd_stream_gates (
    input wire        rst_n_next,
    input wire        arm_start_next,
    input wire        map_start_next,
    input wire        bist_start_next,
    input wire [4:0]  bist_inject_next,
    input wire [9:0]  map_pixels_next,
    input wire        map_written_next,
    input wire        set_valid_next,
    input wire [4:0]  set_element_next,
    input wire [12:0] set_delay_next,
    input wire [7:0]  set_weight_next
);

    // One global step a clock phase; the inputs change at the falling edge
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    reg        rst_n = 1'b0;
    reg        arm_start;
    reg        map_start;
    reg        bist_start;
    reg [4:0]  bist_inject;
    reg [9:0]  map_pixels;
    reg        map_written;
    reg        set_valid;
    reg [4:0]  set_element;
    reg [12:0] set_delay;
    reg [7:0]  set_weight;

    always @(negedge clk) begin
        rst_n       <= rst_n_next;
        arm_start   <= arm_start_next;
        map_start   <= map_start_next;
        bist_start  <= bist_start_next;
        bist_inject <= bist_inject_next;
        map_pixels  <= map_pixels_next;
        map_written <= map_written_next;
        set_valid   <= set_valid_next;
        set_element <= set_element_next;
        set_delay   <= set_delay_next;
        set_weight  <= set_weight_next;
    end

    // Starts, busy flags and valids, then the west and east fields
    wire [5:0]  gated_state;
    wire [28:0] gated_west;
    wire [28:0] gated_east;
    wire [5:0]  released_state;
    wire [28:0] released_west;
    wire [28:0] released_east;
    wire [27:0] gated_probe;
    wire [27:0] released_probe;

    upam_cmd_stream dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .arm_start     (arm_start),
        .map_start     (map_start),
        .bist_start    (bist_start),
        .bist_inject   (bist_inject),
        .map_pixels    (map_pixels),
        .map_written   (map_written),
        .generate_start(gated_state[0]),
        .generate_first(gated_state[1]),
        .set_valid     (set_valid),
        .set_element   (set_element),
        .set_delay     (set_delay),
        .set_weight    (set_weight),
        .map_busy      (gated_state[2]),
        .arm_pending   (gated_state[3]),
        .west_valid    (gated_state[4]),
        .west_op       (gated_west[28:26]),
        .west_part     (gated_west[25:24]),
        .west_chan     (gated_west[23:21]),
        .west_data     (gated_west[20:0]),
        .east_valid    (gated_state[5]),
        .east_op       (gated_east[28:26]),
        .east_part     (gated_east[25:24]),
        .east_chan     (gated_east[23:21]),
        .east_data     (gated_east[20:0]),
        .probe         (gated_probe)
    );

    upam_cmd_stream_r30 released (
        .clk           (clk),
        .rst_n         (rst_n),
        .arm_start     (arm_start),
        .map_start     (map_start),
        .bist_start    (bist_start),
        .bist_inject   (bist_inject),
        .map_pixels    (map_pixels),
        .map_written   (map_written),
        .generate_start(released_state[0]),
        .generate_first(released_state[1]),
        .set_valid     (set_valid),
        .set_element   (set_element),
        .set_delay     (set_delay),
        .set_weight    (set_weight),
        .map_busy      (released_state[2]),
        .arm_pending   (released_state[3]),
        .west_valid    (released_state[4]),
        .west_op       (released_west[28:26]),
        .west_part     (released_west[25:24]),
        .west_chan     (released_west[23:21]),
        .west_data     (released_west[20:0]),
        .east_valid    (released_state[5]),
        .east_op       (released_east[28:26]),
        .east_part     (released_east[25:24]),
        .east_chan     (released_east[23:21]),
        .east_data     (released_east[20:0]),
        .probe         (released_probe)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (gated_state == released_state);
            assert (gated_probe == released_probe);
            if (released_state[4])
                assert (gated_west == released_west);
            if (released_state[5])
                assert (gated_east == released_east);
        end
    end

endmodule
