// Per-element delay generator, one element a cycle.
// A start launches the 32 elements of one pixel in order, with a gap where a
// register read takes the shared element word. Each passes the
// coordinate distances, the sum of their squares and a 17-step restoring
// square root of two steps a stage, then the reference offset and the range
// check. The pixel position advances by column and row at every start, and a
// start with first begins again at the grid origin. Each stage's registers
// are clocked only with the valid of the element that enters them.
module upam_delay_gen (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          start,
    input  wire          first,

    input  wire [31:0]   grid_origin,
    input  wire [31:0]   grid_step,
    input  wire [9:0]    grid_columns,
    input  wire [16:0]   reference_offset,
    output wire [4:0]    element_index,
    input  wire [31:0]   element_word,
    input  wire          element_busy,
    input  wire [255:0]  apodization,

    output reg           set_valid,
    output reg  [4:0]    set_element,
    output reg  [12:0]   set_delay,
    output reg  [7:0]    set_weight,
    output reg           range_increment
);

    // The root has 17 bits, found two a stage
    localparam ROOT_BITS   = 17;
    localparam PER_STAGE   = 2;
    localparam ROOT_STAGES = (ROOT_BITS + PER_STAGE - 1) / PER_STAGE;
    localparam DEPTH       = ROOT_STAGES + 3;

    // Pixel position, advanced by column and row at every start
    reg [9:0]  pixel_column;
    reg [15:0] pixel_x;
    reg [15:0] pixel_z;

    wire [15:0] origin_x = grid_origin[15:0];
    wire [15:0] origin_z = grid_origin[31:16];
    wire [15:0] step_x   = grid_step[15:0];
    wire [15:0] step_z   = grid_step[31:16];

    wire row_end   = (pixel_column == grid_columns - 10'd1);
    wire row_start = start & (first | row_end);

    wire column_clk;
    wire row_clk;

    upam_clock_gate u_column_gate (
        .clk        (clk),
        .enable     (start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (column_clk)
    );

    upam_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
    );

    always @(posedge column_clk) begin
        if (!rst_n) begin
            pixel_column <= 10'd0;
            pixel_x      <= 16'd0;
        end else if (first || row_end) begin
            pixel_column <= 10'd0;
            pixel_x      <= origin_x;
        end else begin
            pixel_column <= pixel_column + 10'd1;
            pixel_x      <= pixel_x + step_x;
        end
    end

    always @(posedge row_clk) begin
        if (!rst_n)
            pixel_z <= 16'd0;
        else if (first)
            pixel_z <= origin_z;
        else
            pixel_z <= pixel_z + step_z;
    end

    // Element sequence, paused in a cycle in which a register read takes
    // the element word
    reg       running;
    reg [4:0] element;

    wire fetch = running & ~element_busy;

    assign element_index = element;

    wire sequence_clk;

    upam_clock_gate u_sequence_gate (
        .clk        (clk),
        .enable     (start | fetch | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 5'd0;
        end else if (start) begin
            running <= 1'b1;
            element <= 5'd0;
        end else begin
            element <= element + 5'd1;
            if (element == 5'd31)
                running <= 1'b0;
        end
    end

    // Valid along the pipeline
    reg [DEPTH-1:0] stage_valid;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= {DEPTH{1'b0}};
        else
            stage_valid <= {stage_valid[DEPTH-2:0], fetch};
    end

    // Stage clocks. The registers also load in reset, so that the
    // pipeline holds no unknown value once a reset of minimum length ends.
    wire position_clk;
    wire magnitude_clk;
    wire radicand_clk;
    wire entry_clk;

    upam_clock_gate u_position_gate (
        .clk        (clk),
        .enable     (fetch | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (position_clk)
    );

    upam_clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     (stage_valid[0] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (magnitude_clk)
    );

    upam_clock_gate u_radicand_gate (
        .clk        (clk),
        .enable     (stage_valid[1] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (radicand_clk)
    );

    upam_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (stage_valid[DEPTH-1] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    // Stage 1: element position
    reg signed [15:0] element_x;
    reg signed [15:0] element_z;

    always @(posedge position_clk) begin
        element_x <= element_word[15:0];
        element_z <= element_word[31:16];
    end

    // Stage 2: magnitudes of the 17-bit differences, both signs in parallel
    reg [15:0] magnitude_x;
    reg [15:0] magnitude_z;

    wire [16:0] forward_x  = {pixel_x[15], pixel_x} - {element_x[15], element_x};
    wire [16:0] forward_z  = {pixel_z[15], pixel_z} - {element_z[15], element_z};
    wire [15:0] backward_x = element_x[15:0] - pixel_x;
    wire [15:0] backward_z = element_z[15:0] - pixel_z;

    always @(posedge magnitude_clk) begin
        magnitude_x <= forward_x[16] ? backward_x : forward_x[15:0];
        magnitude_z <= forward_z[16] ? backward_z : forward_z[15:0];
    end

    // Stage 3: sum of the squares, below 2^33
    reg [32:0] radicand;

    always @(posedge radicand_clk) begin
        radicand <= magnitude_x * magnitude_x + magnitude_z * magnitude_z;
    end

    // Square root
    wire [17:0] stage_remainder [0:ROOT_STAGES];
    wire [16:0] stage_root      [0:ROOT_STAGES];
    wire [33:0] stage_radicand  [0:ROOT_STAGES];

    assign stage_remainder[0] = 18'd0;
    assign stage_root[0]      = 17'd0;
    assign stage_radicand[0]  = {1'b0, radicand};

    genvar i;
    generate
        for (i = 0; i < ROOT_STAGES; i = i + 1) begin : g_root
            localparam FIRST = PER_STAGE * i;
            localparam LAST  = (FIRST + PER_STAGE < ROOT_BITS) ? FIRST + PER_STAGE : ROOT_BITS;

            wire step_clk;

            upam_clock_gate u_gate (
                .clk        (clk),
                .enable     (stage_valid[i+2] | ~rst_n),
                .test_enable(scan_en),
                .gated_clk  (step_clk)
            );

            upam_root_step #(
                .FIRST(FIRST),
                .LAST (LAST)
            ) u_step (
                .clk          (step_clk),
                .remainder_in (stage_remainder[i]),
                .root_in      (stage_root[i]),
                .radicand_in  (stage_radicand[i]),
                .remainder_out(stage_remainder[i+1]),
                .root_out     (stage_root[i+1]),
                .radicand_out (stage_radicand[i+1])
            );
        end
    endgenerate

    // The final remainder and radicand are unused
    wire [51:0] unused_root = {stage_remainder[ROOT_STAGES], stage_radicand[ROOT_STAGES]};

    // Elements leave the pipeline in order, 32 after each start, so a
    // counter names the one at the last root stage
    reg [4:0] last_element;

    always @(posedge entry_clk) begin
        if (!rst_n)
            last_element <= 5'd0;
        else
            last_element <= last_element + 5'd1;
    end

    // Reference offset, range and command entry
    wire [17:0] offset_distance = {1'b0, stage_root[ROOT_STAGES]} - {1'b0, reference_offset};
    wire        in_range        = ~offset_distance[17] & (offset_distance[16:13] == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            set_valid       <= 1'b0;
            range_increment <= 1'b0;
        end else begin
            set_valid       <= stage_valid[DEPTH-1];
            range_increment <= stage_valid[DEPTH-1] & ~in_range;
        end
    end

    // The element number runs on clk, since the command stream takes it into
    // every entry, not only the delays
    always @(posedge clk) begin
        set_element <= last_element;
    end

    always @(posedge entry_clk) begin
        set_delay  <= in_range ? offset_distance[12:0] : 13'd0;
        set_weight <= in_range ? apodization[8*last_element +: 8] : 8'd0;
    end

endmodule
