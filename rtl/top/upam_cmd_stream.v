// Map sequencing and the two command streams to the partitions.
// A map start computes pixel 0's delays and sends its 32 SET entries, then a
// PIXEL entry on both streams in the same cycle. Every 1,024/LANES cycles
// after that the next PIXEL follows, and the delays of the pixel after it are
// sent in between. Elements 0 to 15 go west and 16 to 31 east, where the
// channel order is mirrored.
module upam_cmd_stream #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        arm_start,
    input  wire        map_start,
    input  wire        bist_start,
    input  wire [4:0]  bist_inject,
    input  wire [9:0]  map_pixels,
    input  wire        map_written,

    output wire        generate_start,
    output wire        generate_first,
    input  wire        set_valid,
    input  wire [4:0]  set_element,
    input  wire [12:0] set_delay,
    input  wire [7:0]  set_weight,

    output reg         map_busy,
    output reg         arm_pending,

    output reg         west_valid,
    output reg  [2:0]  west_op,
    output reg  [1:0]  west_part,
    output reg  [2:0]  west_chan,
    output reg  [20:0] west_data,
    output reg         east_valid,
    output reg  [2:0]  east_op,
    output reg  [1:0]  east_part,
    output reg  [2:0]  east_chan,
    output reg  [20:0] east_data
);

    localparam [2:0] OP_NONE  = 3'd0;
    localparam [2:0] OP_SET   = 3'd1;
    localparam [2:0] OP_PIXEL = 3'd2;
    localparam [2:0] OP_ARM   = 3'd3;
    localparam [2:0] OP_BIST  = 3'd4;

    localparam integer PIXEL_CYCLES = 1024 / LANES;

    // Until the partitions' status shows an arm, capture counts as busy
    localparam [4:0] ARM_SETTLE = 5'd16;

    // Pixel schedule
    reg       priming;
    reg       running;
    reg       pixel_now;
    reg [9:0] pixels_left;
    reg [9:0] pixel_timer;

    wire last_pixel = (pixels_left == 10'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            map_busy    <= 1'b0;
            priming     <= 1'b0;
            running     <= 1'b0;
            pixel_now   <= 1'b0;
            pixel_timer <= 10'd0;
        end else begin
            pixel_now <= 1'b0;

            if (map_start) begin
                map_busy <= 1'b1;
                priming  <= 1'b1;
            end

            if (priming && set_valid && (set_element == 5'd31)) begin
                priming   <= 1'b0;
                pixel_now <= 1'b1;
            end

            if (pixel_now) begin
                pixel_timer <= PIXEL_CYCLES[9:0] - 10'd1;
                running     <= ~last_pixel;
            end else if (running) begin
                pixel_timer <= pixel_timer - 10'd1;
                if (pixel_timer == 10'd1)
                    pixel_now <= 1'b1;
            end

            if (map_written)
                map_busy <= 1'b0;
        end
    end

    // Pixels left, counted at the map start and at every pixel
    wire pixels_clk;

    upam_clock_gate u_pixels_gate (
        .clk        (clk),
        .enable     (map_start | pixel_now | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (pixels_clk)
    );

    always @(posedge pixels_clk) begin
        if (!rst_n)
            pixels_left <= 10'd0;
        else if (pixel_now)
            pixels_left <= pixels_left - 10'd1;
        else
            pixels_left <= map_pixels;
    end

    assign generate_start = map_start | (pixel_now & ~last_pixel);
    assign generate_first = map_start;

    // Arm in flight
    reg [4:0] arm_timer;

    wire arm_clk;

    upam_clock_gate u_arm_gate (
        .clk        (clk),
        .enable     (arm_start | arm_pending | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (arm_clk)
    );

    always @(posedge arm_clk) begin
        if (!rst_n) begin
            arm_pending <= 1'b0;
            arm_timer   <= 5'd0;
        end else if (arm_start) begin
            arm_pending <= 1'b1;
            arm_timer   <= ARM_SETTLE;
        end else begin
            arm_timer <= arm_timer - 5'd1;
            if (arm_timer == 5'd1)
                arm_pending <= 1'b0;
        end
    end

    // Entries
    wire [4:0] bist_index = bist_inject[4] ? 5'd31 : bist_inject;
    wire       set_east   = set_element[4];
    wire [2:0] set_chan   = set_east ? ~set_element[2:0] : set_element[2:0];

    reg        next_west_valid;
    reg        next_east_valid;
    reg [2:0]  next_op;
    reg [20:0] next_data;

    always @(*) begin
        next_west_valid = 1'b0;
        next_east_valid = 1'b0;
        next_op         = OP_NONE;
        next_data       = 21'd0;
        if (pixel_now) begin
            next_west_valid = 1'b1;
            next_east_valid = 1'b1;
            next_op         = OP_PIXEL;
        end else if (arm_start) begin
            next_west_valid = 1'b1;
            next_east_valid = 1'b1;
            next_op         = OP_ARM;
        end else if (bist_start) begin
            next_west_valid = 1'b1;
            next_east_valid = 1'b1;
            next_op         = OP_BIST;
            next_data       = {16'd0, bist_index};
        end else if (set_valid) begin
            next_west_valid = ~set_east;
            next_east_valid = set_east;
            next_op         = OP_SET;
            next_data       = {set_delay, set_weight};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            west_valid <= 1'b0;
            east_valid <= 1'b0;
        end else begin
            west_valid <= next_west_valid;
            east_valid <= next_east_valid;
        end
    end

    // An entry's fields are clocked only with its valid and hold between
    // entries, where the partitions don't read them
    wire west_clk;
    wire east_clk;

    upam_clock_gate u_west_gate (
        .clk        (clk),
        .enable     (next_west_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (west_clk)
    );

    upam_clock_gate u_east_gate (
        .clk        (clk),
        .enable     (next_east_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (east_clk)
    );

    always @(posedge west_clk) begin
        if (!rst_n) begin
            west_op   <= OP_NONE;
            west_part <= 2'd0;
            west_chan <= 3'd0;
            west_data <= 21'd0;
        end else begin
            west_op   <= next_op;
            west_part <= set_element[4:3];
            west_chan <= set_chan;
            west_data <= next_data;
        end
    end

    always @(posedge east_clk) begin
        if (!rst_n) begin
            east_op   <= OP_NONE;
            east_part <= 2'd0;
            east_chan <= 3'd0;
            east_data <= 21'd0;
        end else begin
            east_op   <= next_op;
            east_part <= set_element[4:3];
            east_chan <= set_chan;
            east_data <= next_data;
        end
    end

endmodule
