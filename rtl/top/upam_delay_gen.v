// Per-element delay generator, one element a cycle.
// A start launches the 32 elements of one pixel in order. Each passes the
// coordinate distances, a split 16-bit squarer, the sum and a 17-step
// restoring square root, then the reference offset and the range check. The
// pixel position advances by column and row at every start, and a start with
// first begins again at the grid origin.
module upam_delay_gen (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          start,
    input  wire          first,

    input  wire [31:0]   grid_origin,
    input  wire [31:0]   grid_step,
    input  wire [9:0]    grid_columns,
    input  wire [16:0]   reference_offset,
    input  wire [1023:0] element_position,
    input  wire [255:0]  apodization,

    output reg           set_valid,
    output reg  [4:0]    set_element,
    output reg  [12:0]   set_delay,
    output reg  [7:0]    set_weight,
    output reg           range_increment
);

    localparam ROOT_STEPS = 17;
    localparam DEPTH      = ROOT_STEPS + 5;

    // Pixel position
    reg [9:0]  next_column;
    reg [15:0] next_x;
    reg [15:0] next_z;
    reg [15:0] pixel_x;
    reg [15:0] pixel_z;

    wire [15:0] origin_x = grid_origin[15:0];
    wire [15:0] origin_z = grid_origin[31:16];
    wire [15:0] step_x   = grid_step[15:0];
    wire [15:0] step_z   = grid_step[31:16];

    reg [9:0] pixel_column;
    reg       advance;

    wire row_end = (pixel_column == grid_columns - 10'd1);

    // The next position is prepared in the cycle after a start
    always @(posedge clk) begin
        if (!rst_n) begin
            advance      <= 1'b0;
            pixel_column <= 10'd0;
            pixel_x      <= 16'd0;
            pixel_z      <= 16'd0;
            next_column  <= 10'd0;
            next_x       <= 16'd0;
            next_z       <= 16'd0;
        end else begin
            advance <= start;
            if (start) begin
                pixel_column <= first ? 10'd0 : next_column;
                pixel_x      <= first ? origin_x : next_x;
                pixel_z      <= first ? origin_z : next_z;
            end
            if (advance) begin
                if (row_end) begin
                    next_column <= 10'd0;
                    next_x      <= origin_x;
                    next_z      <= pixel_z + step_z;
                end else begin
                    next_column <= pixel_column + 10'd1;
                    next_x      <= pixel_x + step_x;
                    next_z      <= pixel_z;
                end
            end
        end
    end

    // Element sequence
    reg       running;
    reg [4:0] element;

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 5'd0;
        end else if (start) begin
            running <= 1'b1;
            element <= 5'd0;
        end else if (running) begin
            element <= element + 5'd1;
            if (element == 5'd31)
                running <= 1'b0;
        end
    end

    // Valid and element index along the pipeline
    reg [DEPTH-1:0] stage_valid;
    reg [4:0]       stage_element [0:DEPTH-1];

    integer k;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= {DEPTH{1'b0}};
        else
            stage_valid <= {stage_valid[DEPTH-2:0], running};
    end

    always @(posedge clk) begin
        stage_element[0] <= element;
        for (k = 1; k < DEPTH; k = k + 1)
            stage_element[k] <= stage_element[k-1];
    end

    // Stage 1: element position
    reg signed [15:0] element_x;
    reg signed [15:0] element_z;

    always @(posedge clk) begin
        element_x <= element_position[32*element +: 16];
        element_z <= element_position[32*element + 16 +: 16];
    end

    // Stage 2: magnitudes of the 17-bit differences, both signs in parallel
    reg [15:0] magnitude_x;
    reg [15:0] magnitude_z;

    wire [16:0] forward_x  = {pixel_x[15], pixel_x} - {element_x[15], element_x};
    wire [16:0] forward_z  = {pixel_z[15], pixel_z} - {element_z[15], element_z};
    wire [15:0] backward_x = element_x[15:0] - pixel_x;
    wire [15:0] backward_z = element_z[15:0] - pixel_z;

    always @(posedge clk) begin
        magnitude_x <= forward_x[16] ? backward_x : forward_x[15:0];
        magnitude_z <= forward_z[16] ? backward_z : forward_z[15:0];
    end

    // Stage 3: partial products of the squares
    reg [15:0] product_x_high;
    reg [15:0] product_x_cross;
    reg [15:0] product_x_low;
    reg [15:0] product_z_high;
    reg [15:0] product_z_cross;
    reg [15:0] product_z_low;

    always @(posedge clk) begin
        product_x_high  <= magnitude_x[15:8] * magnitude_x[15:8];
        product_x_cross <= magnitude_x[15:8] * magnitude_x[7:0];
        product_x_low   <= magnitude_x[7:0] * magnitude_x[7:0];
        product_z_high  <= magnitude_z[15:8] * magnitude_z[15:8];
        product_z_cross <= magnitude_z[15:8] * magnitude_z[7:0];
        product_z_low   <= magnitude_z[7:0] * magnitude_z[7:0];
    end

    // Stage 4: squares
    reg [31:0] square_x;
    reg [31:0] square_z;

    always @(posedge clk) begin
        square_x <= {product_x_high, 16'd0} + {7'd0, product_x_cross, 9'd0} + {16'd0, product_x_low};
        square_z <= {product_z_high, 16'd0} + {7'd0, product_z_cross, 9'd0} + {16'd0, product_z_low};
    end

    // Stage 5: sum of squares
    reg [33:0] radicand;

    always @(posedge clk) begin
        radicand <= {2'd0, square_x} + {2'd0, square_z};
    end

    // Stages 6 to 22: square root
    wire [19:0] step_remainder [0:ROOT_STEPS];
    wire [16:0] step_root      [0:ROOT_STEPS];
    wire [33:0] step_radicand  [0:ROOT_STEPS];

    assign step_remainder[0] = 20'd0;
    assign step_root[0]      = 17'd0;
    assign step_radicand[0]  = radicand;

    genvar i;
    generate
        for (i = 0; i < ROOT_STEPS; i = i + 1) begin : g_root
            upam_root_step u_step (
                .clk          (clk),
                .remainder_in (step_remainder[i]),
                .root_in      (step_root[i]),
                .radicand_in  (step_radicand[i]),
                .remainder_out(step_remainder[i+1]),
                .root_out     (step_root[i+1]),
                .radicand_out (step_radicand[i+1])
            );
        end
    endgenerate

    // Stage 23: reference offset, range and command entry
    wire [17:0] offset_distance = {1'b0, step_root[ROOT_STEPS]} - {1'b0, reference_offset};
    wire        in_range        = ~offset_distance[17] & (offset_distance[16:13] == 4'd0);
    wire [4:0]  last_element    = stage_element[DEPTH-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            set_valid       <= 1'b0;
            range_increment <= 1'b0;
        end else begin
            set_valid       <= stage_valid[DEPTH-1];
            range_increment <= stage_valid[DEPTH-1] & ~in_range;
        end
    end

    always @(posedge clk) begin
        set_element <= last_element;
        set_delay   <= in_range ? offset_distance[12:0] : 13'd0;
        set_weight  <= in_range ? apodization[8*last_element +: 8] : 8'd0;
    end

endmodule
