// March C- sequencer shared by the banks of one engine.
//
// start pulses for one cycle and is taken only while busy is 0. busy stays 1
// from the cycle after start until the banks are free for functional use
// again, including idle cycles either side of the A_BIST_EN change, and done
// is set at the end of the first run and held until reset. The broadcast
// outputs go to one upam_bist_bank per bank: bist_en, bist_access and
// bist_write are the request of the current cycle (a read is an access
// without write) at bist_addr, with write data of polarity bist_data.
// bist_check and bist_expect come READ_LATENCY cycles after their read, when
// its data is on the wrapper's dout (3 for upam_sram, at least 2), and
// bist_clear pulses once before bist_en rises. Each bank unit clears its fail
// flag and samples its inject input on bist_clear, two cycles after start, so
// inject must be held from start until then.
module upam_bist_ctrl #(
    parameter ADDR_WIDTH   = 8,
    parameter READ_LATENCY = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  start,
    output reg                   busy,
    output reg                   done,

    output reg                   bist_clear,
    output reg                   bist_en,
    output reg                   bist_access,
    output reg                   bist_write,
    output reg  [ADDR_WIDTH-1:0] bist_addr,
    output reg                   bist_data,
    output wire                  bist_check,
    output wire                  bist_expect
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] CLEAR = 3'd1;
    localparam [2:0] ENTER = 3'd2;
    localparam [2:0] MARCH = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] LEAVE = 3'd5;

    // Guard cycles around A_BIST_EN: the enables must be low in the cycle
    // before its change and in the two after it at the macro pins.
    localparam [3:0] ENTER_CYCLES = 4'd3;
    localparam [3:0] DRAIN_CYCLES = READ_LATENCY + 2;
    localparam [3:0] LEAVE_CYCLES = 4'd3;

    localparam [ADDR_WIDTH-1:0] ADDR_LAST = {ADDR_WIDTH{1'b1}};

    reg [2:0]            state;
    reg [3:0]            wait_count;
    reg [2:0]            element;
    reg                  second_op;
    reg [ADDR_WIDTH-1:0] address;

    // March C- elements
    // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1),
    // 4 down (r1,w0), 5 up (r0)
    wire read_value   = ~element[0];
    wire down         = (element == 3'd3) || (element == 3'd4);
    wire single_op    = (element == 3'd0) || (element == 3'd5);
    wire op_is_write  = (element == 3'd0) || second_op;
    wire op_data      = (element == 3'd0) ? 1'b0 : (second_op ? ~read_value : read_value);
    wire last_op      = single_op || second_op;
    wire last_address = down ? (address == {ADDR_WIDTH{1'b0}}) : (address == ADDR_LAST);
    wire last_element = (element == 3'd5);

    wire [ADDR_WIDTH-1:0] next_address = down ? address - 1'b1 : address + 1'b1;

    // Sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= 4'd0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            address    <= {ADDR_WIDTH{1'b0}};
            busy       <= 1'b0;
            done       <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                        busy  <= 1'b1;
                    end
                end

                CLEAR: begin
                    state      <= ENTER;
                    wait_count <= ENTER_CYCLES;
                    element    <= 3'd0;
                    second_op  <= 1'b0;
                    address    <= {ADDR_WIDTH{1'b0}};
                end

                ENTER: begin
                    wait_count <= wait_count - 1'b1;
                    if (wait_count == 4'd1)
                        state <= MARCH;
                end

                MARCH: begin
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= next_address;
                        end else if (!last_element) begin
                            element <= element + 1'b1;
                            address <= (element == 3'd2 || element == 3'd3) ? ADDR_LAST : {ADDR_WIDTH{1'b0}};
                        end else begin
                            state      <= DRAIN;
                            wait_count <= DRAIN_CYCLES;
                        end
                    end
                end

                DRAIN: begin
                    wait_count <= wait_count - 1'b1;
                    if (wait_count == 4'd1) begin
                        state      <= LEAVE;
                        wait_count <= LEAVE_CYCLES;
                    end
                end

                LEAVE: begin
                    wait_count <= wait_count - 1'b1;
                    if (wait_count == 4'd1) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                    busy  <= 1'b0;
                end
            endcase
        end
    end

    // Broadcast request
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_clear  <= 1'b0;
            bist_en     <= 1'b0;
            bist_access <= 1'b0;
            bist_write  <= 1'b0;
            bist_addr   <= {ADDR_WIDTH{1'b0}};
            bist_data   <= 1'b0;
        end else begin
            bist_clear  <= (state == CLEAR);
            bist_en     <= (state == ENTER) || (state == MARCH) || (state == DRAIN);
            bist_access <= (state == MARCH);
            bist_write  <= (state == MARCH) && op_is_write;
            bist_addr   <= address;
            bist_data   <= op_data;
        end
    end

    // Read check, aligned with the read data
    reg [READ_LATENCY-1:0] check_delay;
    reg [READ_LATENCY-1:0] expect_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_delay  <= {READ_LATENCY{1'b0}};
            expect_delay <= {READ_LATENCY{1'b0}};
        end else begin
            check_delay  <= {check_delay[READ_LATENCY-2:0], bist_access & ~bist_write};
            expect_delay <= {expect_delay[READ_LATENCY-2:0], bist_data};
        end
    end

    assign bist_check  = check_delay[READ_LATENCY-1];
    assign bist_expect = expect_delay[READ_LATENCY-1];

endmodule
