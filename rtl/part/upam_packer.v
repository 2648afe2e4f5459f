// Packer: collects four samples of each element and writes them as one word.
//
// After an arm, the first strobe with the frame flag is sample 0, and samples
// 0 to 511 fill words 0 to 127 of each element. On every fourth strobe the
// first elements of all four banks are written at once, straight from the
// incoming sample, and the second elements one cycle later. Only the fourth
// sample of the second elements needs a spare register, because a strobe in
// that cycle replaces the first sample just after it is read.
module upam_packer (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire [111:0]   afe_data,
    input  wire           afe_valid,
    input  wire           afe_frame,

    input  wire           arm,
    output wire           capture_busy,
    output reg            capture_done,

    output wire           write_valid,
    output wire [7:0]     write_addr,
    output wire [4*56-1:0] write_data
);

    // AFE input register
    reg [111:0] in_data;
    reg         in_valid;
    reg         in_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_frame <= 1'b0;
        end else begin
            in_valid <= afe_valid;
            in_frame <= afe_frame;
        end
    end

    always @(posedge clk) begin
        in_data <= afe_data;
    end

    // Capture state
    reg       armed;
    reg       capturing;
    reg [8:0] count;
    reg       pending;
    reg       pending_last;
    reg [6:0] pending_word;

    wire start = !arm && armed && in_valid && in_frame;
    wire take  = start || (!arm && capturing && in_valid);
    wire word_complete = take && (count[1:0] == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            armed        <= 1'b0;
            capturing    <= 1'b0;
            count        <= 9'd0;
            pending      <= 1'b0;
            pending_last <= 1'b0;
            pending_word <= 7'd0;
            capture_done <= 1'b0;
        end else begin
            if (arm) begin
                armed     <= 1'b1;
                capturing <= 1'b0;
                count     <= 9'd0;
            end else if (take) begin
                armed     <= 1'b0;
                capturing <= (count != 9'd511);
                count     <= count + 1'b1;
            end

            pending <= word_complete;
            if (word_complete) begin
                pending_last <= (count[8:2] == 7'd127);
                pending_word <= count[8:2];
            end

            if (arm)
                capture_done <= 1'b0;
            else if (pending && pending_last)
                capture_done <= 1'b1;
        end
    end

    assign capture_busy = armed || capturing || pending;

    // Sample slots, one clock gate each
    wire [3:0] slot_enable;
    wire [3:0] slot_clk;

    assign slot_enable[0] = take && (count[1:0] == 2'd0);
    assign slot_enable[1] = take && (count[1:0] == 2'd1);
    assign slot_enable[2] = take && (count[1:0] == 2'd2);
    assign slot_enable[3] = word_complete;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot_gate
            upam_clock_gate u_gate (
                .clk        (clk),
                .enable     (slot_enable[slot]),
                .test_enable(scan_en),
                .gated_clk  (slot_clk[slot])
            );
        end
    endgenerate

    reg [111:0] sample0;
    reg [111:0] sample1;
    reg [111:0] sample2;
    reg [55:0]  sample3;

    always @(posedge slot_clk[0]) begin
        sample0 <= in_data;
    end

    always @(posedge slot_clk[1]) begin
        sample1 <= in_data;
    end

    always @(posedge slot_clk[2]) begin
        sample2 <= in_data;
    end

    wire [55:0] second_in;

    always @(posedge slot_clk[3]) begin
        sample3 <= second_in;
    end

    // Elements are in bank order: element e of bank b at index 2b+e
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam integer FIRST  = 14 * (2 * bank);
            localparam integer SECOND = 14 * (2 * bank + 1);

            assign second_in[14*bank +: 14] = in_data[SECOND +: 14];

            wire [55:0] first_word = {in_data[FIRST +: 14], sample2[FIRST +: 14],
                                      sample1[FIRST +: 14], sample0[FIRST +: 14]};
            wire [55:0] second_word = {sample3[14*bank +: 14], sample2[SECOND +: 14],
                                       sample1[SECOND +: 14], sample0[SECOND +: 14]};

            assign write_data[56*bank +: 56] = pending ? second_word : first_word;
        end
    endgenerate

    // First elements at words 0 to 127, second elements at 128 to 255
    assign write_valid = word_complete || pending;
    assign write_addr  = pending ? {1'b1, pending_word} : {1'b0, count[8:2]};

endmodule
