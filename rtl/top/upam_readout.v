// Map readout of 768 beats with valid/ready flow control.
// Reads are issued only while the five-entry buffer has room for every read
// in flight, so a stalled receiver never loses a beat, and map_ready does not
// reach the bank requests. Five entries cover the three cycles of the read
// for one beat a cycle. The output register holds its beat until map_ready
// takes it.
module upam_readout (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         readout_start,
    output reg          readout_busy,

    output wire         read_valid,
    output wire [1:0]   read_bank,
    output wire [7:0]   read_address,
    input  wire [191:0] bank_dout,

    output reg  [63:0]  map_data,
    output reg          map_valid,
    output reg          map_last,
    input  wire         map_ready
);

    localparam [2:0] DEPTH = 3'd5;
    localparam [2:0] LAST  = 3'd4;

    // Read issue
    reg [9:0] issue_count;
    reg       issuing;

    reg [2:0] flight_valid;
    reg [1:0] flight_bank [0:2];
    reg [2:0] flight_last;

    reg [64:0] buffer [0:4];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  buffer_count;

    wire [1:0] in_flight = flight_valid[0] + flight_valid[1] + flight_valid[2];
    wire       buffer_pop = (buffer_count != 3'd0) & (~map_valid | map_ready);
    wire [3:0] committed  = {1'b0, buffer_count} + {2'd0, in_flight};

    assign read_valid   = issuing & (committed < {1'b0, DEPTH});
    assign read_bank    = issue_count[9:8];
    assign read_address = issue_count[7:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_count <= 10'd0;
        end else if (readout_start) begin
            issuing     <= 1'b1;
            issue_count <= 10'd0;
        end else if (read_valid) begin
            issue_count <= issue_count + 10'd1;
            if (issue_count == 10'd767)
                issuing <= 1'b0;
        end
    end

    // Reads in flight, data on bank_dout three cycles after issue
    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= 3'd0;
            flight_last  <= 3'd0;
        end else begin
            flight_valid <= {flight_valid[1:0], read_valid};
            flight_last  <= {flight_last[1:0], read_valid & (issue_count == 10'd767)};
        end
    end

    always @(posedge clk) begin
        flight_bank[0] <= read_bank;
        flight_bank[1] <= flight_bank[0];
        flight_bank[2] <= flight_bank[1];
    end

    // Buffer
    wire [63:0] arrived = (flight_bank[2] == 2'd0) ? bank_dout[63:0] :
                          (flight_bank[2] == 2'd1) ? bank_dout[127:64] :
                                                     bank_dout[191:128];
    wire        buffer_push = flight_valid[2];

    always @(posedge clk) begin
        if (buffer_push)
            buffer[write_pointer] <= {flight_last[2], arrived};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            buffer_count  <= 3'd0;
        end else begin
            if (buffer_push)
                write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
            if (buffer_pop)
                read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
            buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
        end
    end

    // Head of the buffer, the read pointer never passing entry 4
    reg [64:0] head;

    always @(*) begin
        case (read_pointer)
            3'd0:    head = buffer[0];
            3'd1:    head = buffer[1];
            3'd2:    head = buffer[2];
            3'd3:    head = buffer[3];
            default: head = buffer[4];
        endcase
    end

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_last  <= 1'b0;
            map_data  <= 64'd0;
        end else if (buffer_pop) begin
            map_valid <= 1'b1;
            map_last  <= head[64];
            map_data  <= head[63:0];
        end else if (map_ready) begin
            map_valid <= 1'b0;
        end
    end

    // Busy until the last beat is taken
    always @(posedge clk) begin
        if (!rst_n)
            readout_busy <= 1'b0;
        else if (readout_start)
            readout_busy <= 1'b1;
        else if (map_valid && map_ready && map_last)
            readout_busy <= 1'b0;
    end

endmodule
