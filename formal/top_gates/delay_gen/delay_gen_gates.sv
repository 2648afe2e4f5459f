// Delay generator behind its gates against release 3.0's generator, by
// induction over the stage registers that both copies bring out on a probe
// port: the sequence, the pixel position and the valids in every cycle after
// the first reset, and each stage's registers whenever that stage holds a
// valid element
module delay_gen_gates (
    input wire         rst_n_next,
    input wire         start_next,
    input wire         first_next,
    input wire [31:0]  grid_origin_next,
    input wire [31:0]  grid_step_next,
    input wire [9:0]   grid_columns_next,
    input wire [16:0]  reference_offset_next,
    input wire [31:0]  element_word_next,
    input wire         element_busy_next,
    input wire [255:0] apodization_next
);

    // One global step a clock phase; the inputs change at the falling edge
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    reg         rst_n = 1'b0;
    reg         start;
    reg         first;
    reg [31:0]  grid_origin;
    reg [31:0]  grid_step;
    reg [9:0]   grid_columns;
    reg [16:0]  reference_offset;
    reg [31:0]  element_word;
    reg         element_busy;
    reg [255:0] apodization;

    always @(negedge clk) begin
        rst_n            <= rst_n_next;
        start            <= start_next;
        first            <= first_next;
        grid_origin      <= grid_origin_next;
        grid_step        <= grid_step_next;
        grid_columns     <= grid_columns_next;
        reference_offset <= reference_offset_next;
        element_word     <= element_word_next;
        element_busy     <= element_busy_next;
        apodization      <= apodization_next;
    end

    wire [4:0]  gated_index;
    wire        gated_valid;
    wire [4:0]  gated_element;
    wire [12:0] gated_delay;
    wire [7:0]  gated_weight;
    wire        gated_range;
    wire [4:0]  released_index;
    wire        released_valid;
    wire [4:0]  released_element;
    wire [12:0] released_delay;
    wire [7:0]  released_weight;
    wire        released_range;
    wire [730:0] gated_probe;
    wire [730:0] released_probe;

    upam_delay_gen dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .first           (first),
        .grid_origin     (grid_origin),
        .grid_step       (grid_step),
        .grid_columns    (grid_columns),
        .reference_offset(reference_offset),
        .element_index   (gated_index),
        .element_word    (element_word),
        .element_busy    (element_busy),
        .apodization     (apodization),
        .set_valid       (gated_valid),
        .set_element     (gated_element),
        .set_delay       (gated_delay),
        .set_weight      (gated_weight),
        .range_increment (gated_range),
        .probe           (gated_probe)
    );

    upam_delay_gen_r30 released (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .first           (first),
        .grid_origin     (grid_origin),
        .grid_step       (grid_step),
        .grid_columns    (grid_columns),
        .reference_offset(reference_offset),
        .element_index   (released_index),
        .element_word    (element_word),
        .element_busy    (element_busy),
        .apodization     (apodization),
        .set_valid       (released_valid),
        .set_element     (released_element),
        .set_delay       (released_delay),
        .set_weight      (released_weight),
        .range_increment (released_range),
        .probe           (released_probe)
    );

    // Probe fields: valids, sequence and pixel position, then the stages
    localparam SEQUENCE   = 666;
    localparam POSITION   = 634;
    localparam MAGNITUDE  = 602;
    localparam RADICAND   = 569;
    localparam ROOT       = 568;
    localparam REMAINDER  = 415;
    localparam REMAINING  = 271;

    wire [11:0] stage_valid = released_probe[730:719];

    reg reset_seen = 1'b0;
    reg settled = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        settled <= reset_seen;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (gated_probe[730:SEQUENCE] == released_probe[730:SEQUENCE]);
            assert (gated_index == released_index);
            assert (gated_valid == released_valid);
            assert (gated_range == released_range);
            if (stage_valid[0])
                assert (gated_probe[POSITION+31:POSITION] == released_probe[POSITION+31:POSITION]);
            if (stage_valid[1])
                assert (gated_probe[MAGNITUDE+31:MAGNITUDE] == released_probe[MAGNITUDE+31:MAGNITUDE]);
            if (stage_valid[2])
                assert (gated_probe[RADICAND+32:RADICAND] == released_probe[RADICAND+32:RADICAND]);
            if (released_valid) begin
                assert (gated_delay == released_delay);
                assert (gated_weight == released_weight);
            end
        end
        if (settled)
            assert (gated_element == released_element);
    end

    // Root stage k, loaded with stage_valid[k+1], holds its element while
    // stage_valid[k+2] is set
    genvar k;
    generate
        for (k = 1; k <= 9; k = k + 1) begin : g_stage
            always @(*) begin
                if (reset_seen && stage_valid[k+2]) begin
                    assert (gated_probe[ROOT-17*(9-k) -: 17] == released_probe[ROOT-17*(9-k) -: 17]);
                    if (k < 9) begin
                        assert (gated_probe[REMAINDER-18*(8-k) -: 18] == released_probe[REMAINDER-18*(8-k) -: 18]);
                        assert (gated_probe[REMAINING-34*(8-k) -: 34] == released_probe[REMAINING-34*(8-k) -: 34]);
                    end
                end
            end
        end
    endgenerate

endmodule
