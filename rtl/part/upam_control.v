// Partition control: decodes the command stream, sequences the bank reads of
// each pixel and runs the BIST engine of the four RF banks, for both strips.
//
// A pixel occupies 1,024/LANES cycles, that is 512/LANES slots of two cycles,
// where each bank reads its first element in the first cycle and its second
// in the other. Slot 0 is the priming read of the pixel and slots 1 to
// 512/LANES emit groups 0 onward, so the last slot of one pixel is the priming
// slot of the next. Every partition acts on an entry in the same cycle: the
// outer ones take it from their input register, the inner ones two cycles
// later.
module upam_control #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  part_id,

    input  wire        cmd_valid,
    input  wire [2:0]  cmd_op,
    input  wire [1:0]  cmd_part,
    input  wire [2:0]  cmd_chan,
    input  wire [20:0] cmd_data,
    input  wire        relay_valid,
    input  wire [2:0]  relay_op,
    input  wire [1:0]  relay_part,
    input  wire [2:0]  relay_chan,
    input  wire [20:0] relay_data,

    output reg  [1:0]  set_valid,
    output reg  [1:0]  set_chan,
    output reg  [20:0] set_data,
    output reg         arm,

    output reg         seq_load,
    output reg         seq_prime,
    output reg         seq_emit,
    output reg         seq_element,
    output wire        sum_load,
    output wire        sum_first,

    output wire        bist_busy,
    output wire        bist_enable,
    output reg  [3:0]  bist_inject,
    output wire        bist_clear,
    output wire        bist_en,
    output wire        bist_access,
    output wire        bist_write,
    output wire [7:0]  bist_addr,
    output wire        bist_data,
    output wire        bist_check,
    output wire        bist_expect,

    input  wire        capture_busy,
    input  wire        capture_last,
    input  wire        capture_enable,
    input  wire [3:0]  bist_fail,
    output reg  [7:0]  status_out
);

    localparam [2:0] OP_SET   = 3'd1;
    localparam [2:0] OP_PIXEL = 3'd2;
    localparam [2:0] OP_ARM   = 3'd3;
    localparam [2:0] OP_BIST  = 3'd4;

    localparam integer SLOTS       = 512 / LANES;
    localparam integer COUNT_WIDTH = $clog2(2 * SLOTS + 2);

    localparam integer COUNT_TAIL = 2 * SLOTS - 1;
    localparam integer COUNT_LAST = 2 * SLOTS + 1;

    // From the first element's read to the partial sums: 3 cycles to the read
    // data, then the gather, interpolator, apodization and two pair
    // accumulator registers
    localparam integer SUM_DELAY = 8;

    // Inner partitions wait for the two relay cycles
    wire inner = (part_id == 2'd1) || (part_id == 2'd2);

    reg        delayed_valid;
    reg [2:0]  delayed_op;
    reg [1:0]  delayed_part;
    reg [2:0]  delayed_chan;
    reg [20:0] delayed_data;

    // Command fields load only with their valid
    wire delayed_clk;

    upam_clock_gate u_delayed_gate (
        .clk        (clk),
        .enable     (relay_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (delayed_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            delayed_valid <= 1'b0;
        else
            delayed_valid <= relay_valid;
    end

    always @(posedge delayed_clk) begin
        if (!rst_n)
            delayed_op <= 3'd0;
        else
            delayed_op <= relay_op;
    end

    always @(posedge delayed_clk) begin
        delayed_part <= relay_part;
        delayed_chan <= relay_chan;
        delayed_data <= relay_data;
    end

    wire        act_valid = inner ? delayed_valid : cmd_valid;
    wire [2:0]  act_op    = inner ? delayed_op    : cmd_op;
    wire [1:0]  act_part  = inner ? delayed_part  : cmd_part;
    wire [2:0]  act_chan  = inner ? delayed_chan  : cmd_chan;
    wire [20:0] act_data  = inner ? delayed_data  : cmd_data;

    // Decode. Channels 0 to 3 belong to strip A, 4 to 7 to strip B.
    wire act_set      = act_valid && (act_op == OP_SET) && (act_part == part_id);
    wire bist_request = act_valid && (act_op == OP_BIST);

    reg pixel;
    reg bist_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            set_valid    <= 2'b00;
            pixel        <= 1'b0;
            arm          <= 1'b0;
            bist_start   <= 1'b0;
        end else begin
            set_valid[0] <= act_set && !act_chan[2];
            set_valid[1] <= act_set && act_chan[2];
            pixel        <= act_valid && (act_op == OP_PIXEL);
            arm          <= act_valid && (act_op == OP_ARM);
            bist_start   <= bist_request;
        end
    end

    // Settings are used only with set_valid, so they load on any command
    wire set_clk;

    upam_clock_gate u_set_gate (
        .clk        (clk),
        .enable     (act_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (set_clk)
    );

    always @(posedge set_clk) begin
        set_chan <= act_chan[1:0];
        set_data <= act_data;
    end

    // BIST clock, from the command to a cycle after busy falls. status_out[2]
    // is busy a cycle late. The banks' BIST pin registers and pattern units
    // take the same enable, without the command.
    wire bist_clk;

    assign bist_enable = bist_start || bist_busy || status_out[2] || !rst_n;

    upam_clock_gate u_bist_gate (
        .clk        (clk),
        .enable     (bist_request || bist_enable),
        .test_enable(scan_en),
        .gated_clk  (bist_clk)
    );

    // BIST target, held for the whole run
    always @(posedge bist_clk) begin
        if (!rst_n)
            bist_inject <= 4'd0;
        else if (bist_request) begin
            bist_inject[0] <= (act_data[4:0] == {1'b0, part_id, 2'd0});
            bist_inject[1] <= (act_data[4:0] == {1'b0, part_id, 2'd1});
            bist_inject[2] <= (act_data[4:0] == {1'b0, part_id, 2'd2});
            bist_inject[3] <= (act_data[4:0] == {1'b0, part_id, 2'd3});
        end
    end

    // Pixel sequence
    reg [COUNT_WIDTH-1:0] count;
    reg                   running;
    reg                   tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            count   <= {COUNT_WIDTH{1'b0}};
            running <= 1'b0;
            tail    <= 1'b0;
        end else if (pixel) begin
            count   <= {COUNT_WIDTH{1'b0}};
            running <= 1'b1;
            tail    <= running && (count == COUNT_TAIL[COUNT_WIDTH-1:0]);
        end else if (running) begin
            count <= count + 1'b1;
            if (count == COUNT_LAST[COUNT_WIDTH-1:0])
                running <= 1'b0;
        end
    end

    // The slot that primes a pixel also emits the last group of the one
    // before it.
    wire [COUNT_WIDTH-2:0] slot = count[COUNT_WIDTH-1:1];
    wire slot_zero  = (slot == {(COUNT_WIDTH-1){1'b0}});
    wire slot_prime = running && slot_zero;
    wire slot_emit  = running && (!slot_zero || tail);
    wire slot_first = running && (slot == {{(COUNT_WIDTH-2){1'b0}}, 1'b1});

    reg seq_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_load    <= 1'b0;
            seq_prime   <= 1'b0;
            seq_emit    <= 1'b0;
            seq_first   <= 1'b0;
            seq_element <= 1'b0;
        end else begin
            seq_load    <= pixel;
            seq_prime   <= slot_prime;
            seq_emit    <= slot_emit;
            seq_first   <= slot_first;
            seq_element <= count[0];
        end
    end

    // Groups down the data path, timed from the first element's read
    reg [SUM_DELAY-1:0] group_track;
    reg [SUM_DELAY-1:0] first_track;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_track <= {SUM_DELAY{1'b0}};
            first_track <= {SUM_DELAY{1'b0}};
        end else begin
            group_track <= {group_track[SUM_DELAY-2:0], seq_emit & ~seq_element};
            first_track <= {first_track[SUM_DELAY-2:0], seq_first & ~seq_element};
        end
    end

    assign sum_load  = group_track[SUM_DELAY-1];
    assign sum_first = first_track[SUM_DELAY-1];

    // BIST engine
    wire bist_done;

    upam_bist_ctrl #(
        .ADDR_WIDTH  (8),
        .READ_LATENCY(3)
    ) u_bist_ctrl (
        .clk        (bist_clk),
        .rst_n      (rst_n),
        .start      (bist_start),
        .busy       (bist_busy),
        .done       (bist_done),
        .bist_clear (bist_clear),
        .bist_en    (bist_en),
        .bist_access(bist_access),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect)
    );

    // Capture done. Both strips capture in lockstep, so strip B's packer
    // stands for the partition.
    reg capture_done;

    always @(posedge clk) begin
        if (!rst_n)
            capture_done <= 1'b0;
        else if (arm)
            capture_done <= 1'b0;
        else if (capture_last)
            capture_done <= 1'b1;
    end

    // Status. Every bit changes only during a capture or a BIST run or a
    // cycle after them, which status_out[0] and status_out[2] mark.
    wire status_clk;

    upam_clock_gate u_status_gate (
        .clk        (clk),
        .enable     (capture_enable || bist_enable || status_out[0]),
        .test_enable(scan_en),
        .gated_clk  (status_clk)
    );

    always @(posedge status_clk) begin
        if (!rst_n)
            status_out <= 8'd0;
        else
            status_out <= {bist_fail, bist_done, bist_busy, capture_done, capture_busy};
    end

endmodule
