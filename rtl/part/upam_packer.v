// Packer of one strip: collects four samples of each of its four channels and
// writes them as one word to the channel's bank.
//
// After an arm, the first strobe with the frame flag is sample 0, and samples
// 0 to 511 fill words 0 to 127 of each channel. On every fourth strobe the
// first channels of both banks are written at once, straight from the
// incoming sample, and the second channels one cycle later. Only the fourth
// sample of the second channels needs a spare register, because a strobe in
// that cycle replaces the first sample just after it is read.
module upam_packer (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    input  wire [55:0]     samples,
    input  wire            sample_valid,
    input  wire            sample_frame,

    input  wire            arm,
    output wire            capture_busy,
    output wire            capture_last,
    output wire            capture_enable,

    output wire            write_valid,
    output wire [7:0]      write_addr,
    output wire [2*56-1:0] write_data
);

    // Capture state
    reg       armed;
    reg       capturing;
    reg [8:0] count;
    reg       pending;
    reg [6:0] pending_word;

    wire start = !arm && armed && sample_valid && sample_frame;
    wire take  = start || (!arm && capturing && sample_valid);
    wire word_complete = take && (count[1:0] == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            armed     <= 1'b0;
            capturing <= 1'b0;
            pending   <= 1'b0;
        end else begin
            if (arm) begin
                armed     <= 1'b1;
                capturing <= 1'b0;
            end else if (take) begin
                armed     <= 1'b0;
                capturing <= (count != 9'd511);
            end

            pending <= word_complete;
        end
    end

    // The count and word change only from an arm to the last write. The same
    // enable gates the strip's samples and the banks' data pin registers.
    assign capture_enable = arm || armed || capturing || pending || !rst_n;

    wire count_clk;

    upam_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (capture_enable),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            count        <= 9'd0;
            pending_word <= 7'd0;
        end else begin
            if (arm)
                count <= 9'd0;
            else if (take)
                count <= count + 1'b1;

            if (word_complete)
                pending_word <= count[8:2];
        end
    end

    assign capture_busy = armed || capturing || pending;
    assign capture_last = pending && (pending_word == 7'd127);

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

    reg [55:0] sample0;
    reg [55:0] sample1;
    reg [55:0] sample2;
    reg [27:0] sample3;

    always @(posedge slot_clk[0]) begin
        sample0 <= samples;
    end

    always @(posedge slot_clk[1]) begin
        sample1 <= samples;
    end

    always @(posedge slot_clk[2]) begin
        sample2 <= samples;
    end

    wire [27:0] second_in;

    always @(posedge slot_clk[3]) begin
        sample3 <= second_in;
    end

    // Channel 2b+e of the strip is element e of bank b
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            localparam integer FIRST  = 14 * (2 * bank);
            localparam integer SECOND = 14 * (2 * bank + 1);

            assign second_in[14*bank +: 14] = samples[SECOND +: 14];

            wire [55:0] first_word = {samples[FIRST +: 14], sample2[FIRST +: 14],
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
