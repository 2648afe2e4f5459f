// Partition status registered at the region's edges, and the capture state
module upam_part_status (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  status_part0,
    input  wire [7:0]  status_part1,
    input  wire [7:0]  status_part2,
    input  wire [7:0]  status_part3,
    input  wire        arm_pending,

    output wire        capture_busy,
    output wire        capture_done,
    output wire [3:0]  part_bist_busy,
    output wire [15:0] part_bist_fail
);

    // The partitions' own BIST done bits are not needed, since the
    // sequencer waits for every engine to be idle
    wire [3:0] unused_bist_done = {status_part3[3], status_part2[3], status_part1[3], status_part0[3]};

    reg [3:0]  part_capture_busy;
    reg [3:0]  part_capture_done;
    reg [3:0]  part_busy;
    reg [15:0] part_fail;

    always @(posedge clk) begin
        if (!rst_n) begin
            part_capture_busy <= 4'd0;
            part_capture_done <= 4'd0;
            part_busy         <= 4'd0;
            part_fail         <= 16'd0;
        end else begin
            part_capture_busy <= {status_part3[0], status_part2[0], status_part1[0], status_part0[0]};
            part_capture_done <= {status_part3[1], status_part2[1], status_part1[1], status_part0[1]};
            part_busy         <= {status_part3[2], status_part2[2], status_part1[2], status_part0[2]};
            part_fail         <= {status_part3[7:4], status_part2[7:4], status_part1[7:4], status_part0[7:4]};
        end
    end

    assign part_bist_busy = part_busy;
    assign part_bist_fail = part_fail;

    assign capture_busy = arm_pending | (|part_capture_busy);
    assign capture_done = ~arm_pending & (&part_capture_done);

endmodule
