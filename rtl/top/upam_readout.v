// Map readout of 768 beats with valid/ready flow control.
// Words are read in order, one a cycle, and arrive three cycles after their
// read. A word that arrives while the output register still holds an untaken
// beat is dropped with every read behind it, and the reads start again from
// that word, so no buffer is needed and map_ready does not reach the bank
// requests. Reads have no side effects, so a word may be read more than once.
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

    localparam [9:0] BEATS = 10'd768;

    // Read issue
    reg [9:0] issue_count;
    reg [9:0] accept_count;
    reg [2:0] flight_valid;

    assign read_valid   = readout_busy & (issue_count != BEATS);
    assign read_bank    = issue_count[9:8];
    assign read_address = issue_count[7:0];

    // Arrival of word accept_count, taken or dropped
    wire arrived = flight_valid[2];
    wire free    = ~map_valid | map_ready;
    wire take    = arrived & free;
    wire drop    = arrived & ~free;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_count  <= 10'd0;
            accept_count <= 10'd0;
            flight_valid <= 3'd0;
        end else if (readout_start) begin
            issue_count  <= 10'd0;
            accept_count <= 10'd0;
            flight_valid <= 3'd0;
        end else begin
            if (drop) begin
                issue_count  <= accept_count;
                flight_valid <= 3'd0;
            end else begin
                flight_valid <= {flight_valid[1:0], read_valid};
                if (read_valid)
                    issue_count <= issue_count + 10'd1;
            end
            if (take)
                accept_count <= accept_count + 10'd1;
        end
    end

    // Output register
    wire [1:0]  arrived_bank = accept_count[9:8];
    wire [63:0] arrived_word = (arrived_bank == 2'd0) ? bank_dout[63:0] :
                               (arrived_bank == 2'd1) ? bank_dout[127:64] :
                                                        bank_dout[191:128];

    always @(posedge clk) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_last  <= 1'b0;
            map_data  <= 64'd0;
        end else if (take) begin
            map_valid <= 1'b1;
            map_last  <= (accept_count == BEATS - 10'd1);
            map_data  <= arrived_word;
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
