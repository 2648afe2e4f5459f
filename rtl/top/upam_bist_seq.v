// BIST sequencer of the block.
// A start sends the BIST entry to the partitions, which test their own RF
// banks, and starts the engine of the three map banks. The run ends once the
// partitions' status has had time to show the start and every engine is idle
// again, and the fail flags of all 19 banks are then latched.
module upam_bist_seq (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bist_start,
    input  wire [4:0]  bist_inject,
    output reg         bist_busy,
    output reg         bist_done,
    output reg  [18:0] bist_fail,

    input  wire [15:0] part_bist_fail,
    input  wire [3:0]  part_bist_busy,

    output wire        bist_clear,
    output wire        bist_en,
    output wire        bist_access,
    output wire        bist_write,
    output wire [7:0]  bist_addr,
    output wire        bist_data,
    output wire        bist_check,
    output wire        bist_expect,
    output reg  [2:0]  map_inject,
    input  wire [2:0]  map_fail
);

    // Until the partitions' status shows the start, they count as busy
    localparam [4:0] BIST_SETTLE = 5'd16;

    wire engine_busy;
    wire unused_engine_done;

    upam_bist_ctrl #(
        .ADDR_WIDTH  (8),
        .READ_LATENCY(3)
    ) u_engine (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_start),
        .busy       (engine_busy),
        .done       (unused_engine_done),
        .bist_clear (bist_clear),
        .bist_en    (bist_en),
        .bist_access(bist_access),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect)
    );

    // Map bank to corrupt, held for the run
    always @(posedge clk) begin
        if (!rst_n)
            map_inject <= 3'd0;
        else if (bist_start)
            map_inject <= {bist_inject == 5'd18, bist_inject == 5'd17, bist_inject == 5'd16};
    end

    // Run
    reg [4:0] settle_count;

    wire settled  = (settle_count == 5'd0);
    wire finished = bist_busy & settled & ~engine_busy & ~bist_start & (part_bist_busy == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_busy    <= 1'b0;
            bist_done    <= 1'b0;
            bist_fail    <= 19'd0;
            settle_count <= 5'd0;
        end else begin
            if (bist_start) begin
                bist_busy    <= 1'b1;
                settle_count <= BIST_SETTLE;
            end else if (!settled) begin
                settle_count <= settle_count - 5'd1;
            end

            if (finished) begin
                bist_busy <= 1'b0;
                bist_done <= 1'b1;
                bist_fail <= {map_fail, part_bist_fail};
            end
        end
    end

endmodule
