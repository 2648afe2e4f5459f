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

    reg [31:0] part_status;

    always @(posedge clk) begin
        if (!rst_n)
            part_status <= 32'd0;
        else
            part_status <= {status_part3, status_part2, status_part1, status_part0};
    end

    wire [3:0] part_capture_busy = {part_status[24], part_status[16], part_status[8], part_status[0]};
    wire [3:0] part_capture_done = {part_status[25], part_status[17], part_status[9], part_status[1]};

    wire [3:0] unused_bist_done = {part_status[27], part_status[19], part_status[11], part_status[3]};

    assign part_bist_busy = {part_status[26], part_status[18], part_status[10], part_status[2]};
    assign part_bist_fail = {part_status[31:28], part_status[23:20], part_status[15:12], part_status[7:4]};

    assign capture_busy = arm_pending | (|part_capture_busy);
    assign capture_done = ~arm_pending & (&part_capture_done);

endmodule
