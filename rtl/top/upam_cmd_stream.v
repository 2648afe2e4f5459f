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
            pixels_left <= 10'd0;
            pixel_timer <= 10'd0;
        end else begin
            pixel_now <= 1'b0;

            if (map_start) begin
                map_busy    <= 1'b1;
                priming     <= 1'b1;
                pixels_left <= map_pixels;
            end

            if (priming && set_valid && (set_element == 5'd31)) begin
                priming   <= 1'b0;
                pixel_now <= 1'b1;
            end

            if (pixel_now) begin
                pixel_timer <= PIXEL_CYCLES[9:0] - 10'd1;
                pixels_left <= pixels_left - 10'd1;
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

    assign generate_start = map_start | (pixel_now & ~last_pixel);
    assign generate_first = map_start;

    // Arm in flight
    reg [4:0] arm_timer;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm_pending <= 1'b0;
            arm_timer   <= 5'd0;
        end else if (arm_start) begin
            arm_pending <= 1'b1;
            arm_timer   <= ARM_SETTLE;
        end else if (arm_pending) begin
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
            west_op    <= OP_NONE;
            west_part  <= 2'd0;
            west_chan  <= 3'd0;
            west_data  <= 21'd0;
            east_valid <= 1'b0;
            east_op    <= OP_NONE;
            east_part  <= 2'd0;
            east_chan  <= 3'd0;
            east_data  <= 21'd0;
        end else begin
            west_valid <= next_west_valid;
            west_op    <= next_west_valid ? next_op : OP_NONE;
            west_part  <= set_element[4:3];
            west_chan  <= set_chan;
            west_data  <= next_west_valid ? next_data : 21'd0;
            east_valid <= next_east_valid;
            east_op    <= next_east_valid ? next_op : OP_NONE;
            east_part  <= set_element[4:3];
            east_chan  <= set_chan;
            east_data  <= next_east_valid ? next_data : 21'd0;
        end
    end

endmodule
