// Register file of the block in the core clock domain.
// One access a cycle comes from the register port. Command bits are taken in
// bit order, each seeing the busy state that the ones before it left, and a
// refused command or write only sets its sticky STATUS bit. Every
// configuration register, element position and apodization word sits behind a
// clock gate of its own, opened by its write and by the reset.
module upam_reg_file #(
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          access_valid,
    input  wire          access_write,
    input  wire [7:0]    access_addr,
    input  wire [31:0]   access_wdata,
    output reg  [31:0]   access_rdata,

    input  wire          capture_busy,
    input  wire          capture_done,
    input  wire          map_busy,
    input  wire          clear_busy,
    input  wire          readout_busy,
    input  wire          bist_busy,
    input  wire          bist_done,
    input  wire [18:0]   bist_fail,
    input  wire          range_increment,
    input  wire [2:0]    map_saturated,
    input  wire          map_written,
    input  wire [26:0]   probe_data,

    output reg           arm_start,
    output reg           map_start,
    output reg           clear_start,
    output reg           readout_start,
    output reg           bist_start,

    output reg  [6:0]    comb_period,
    output reg  [5:0]    output_shift,
    output reg  [16:0]   reference_offset,
    output reg  [31:0]   grid_origin,
    output reg  [31:0]   grid_step,
    output reg  [9:0]    grid_columns,
    output reg  [9:0]    map_pixels,
    output reg  [4:0]    bist_inject,
    output reg  [8:0]    probe_sample,
    output reg  [8:0]    probe_pixel,
    input  wire [4:0]    element_index,
    output wire [31:0]   element_word,
    output wire          element_busy,
    output wire [255:0]  apodization
);

    localparam [7:0] ADDR_ID               = 8'h00;
    localparam [7:0] ADDR_COMMAND          = 8'h01;
    localparam [7:0] ADDR_STATUS           = 8'h02;
    localparam [7:0] ADDR_COMB_PERIOD      = 8'h04;
    localparam [7:0] ADDR_OUTPUT_SHIFT     = 8'h05;
    localparam [7:0] ADDR_REFERENCE_OFFSET = 8'h06;
    localparam [7:0] ADDR_GRID_ORIGIN      = 8'h07;
    localparam [7:0] ADDR_GRID_STEP        = 8'h08;
    localparam [7:0] ADDR_GRID_COLUMNS     = 8'h09;
    localparam [7:0] ADDR_MAP_PIXELS       = 8'h0A;
    localparam [7:0] ADDR_RANGE_COUNT      = 8'h0B;
    localparam [7:0] ADDR_BIST_RESULT      = 8'h0C;
    localparam [7:0] ADDR_BIST_INJECT      = 8'h0D;
    localparam [7:0] ADDR_PROBE_SELECT     = 8'h0E;
    localparam [7:0] ADDR_PROBE_DATA       = 8'h0F;

    localparam [31:0] ID_VALUE = 32'h5041_4D00 | LANES;

    wire write = access_valid & access_write;

    // Configuration writes are refused during a map
    wire config_address = ((access_addr >= ADDR_COMB_PERIOD) && (access_addr <= ADDR_MAP_PIXELS)) ||
                          (access_addr[7:5] == 3'b001) ||
                          (access_addr[7:3] == 5'b01000);

    wire config_refused_now = write & config_address & map_busy;
    wire config_write       = write & ~map_busy;

    // Range checks
    wire comb_period_ok  = (access_wdata[6:0] >= 7'd8) && (access_wdata[6:0] <= 7'd64);
    wire grid_columns_ok = (access_wdata[9:0] != 10'd0) && (access_wdata[9:0] <= 10'd512);
    wire map_pixels_ok   = (access_wdata[9:0] != 10'd0) && (access_wdata[9:0] <= 10'd512);

    wire write_comb_period  = config_write & (access_addr == ADDR_COMB_PERIOD);
    wire write_grid_columns = config_write & (access_addr == ADDR_GRID_COLUMNS);
    wire write_map_pixels   = config_write & (access_addr == ADDR_MAP_PIXELS);

    wire value_refused_now = (write_comb_period & ~comb_period_ok) |
                             (write_grid_columns & ~grid_columns_ok) |
                             (write_map_pixels & ~map_pixels_ok);

    // Commands in bit order
    wire command_write = write & (access_addr == ADDR_COMMAND);

    wire arm_request     = command_write & access_wdata[0];
    wire map_request     = command_write & access_wdata[1];
    wire clear_request   = command_write & access_wdata[2];
    wire readout_request = command_write & access_wdata[3];
    wire bist_request    = command_write & access_wdata[4];

    wire arm_ok = arm_request & ~map_busy & ~bist_busy;
    wire capture_after_arm = capture_busy | arm_ok;

    wire map_ok = map_request & ~capture_after_arm & ~map_busy & ~clear_busy & ~readout_busy & ~bist_busy;
    wire map_after = map_busy | map_ok;

    wire clear_ok = clear_request & ~map_after & ~clear_busy & ~readout_busy & ~bist_busy;
    wire clear_after = clear_busy | clear_ok;

    wire readout_ok = readout_request & ~map_after & ~clear_after & ~readout_busy & ~bist_busy;
    wire readout_after = readout_busy | readout_ok;

    wire bist_ok = bist_request & ~capture_after_arm & ~map_after & ~clear_after & ~readout_after & ~bist_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm_start     <= 1'b0;
            map_start     <= 1'b0;
            clear_start   <= 1'b0;
            readout_start <= 1'b0;
            bist_start    <= 1'b0;
        end else begin
            arm_start     <= arm_ok;
            map_start     <= map_ok;
            clear_start   <= clear_ok;
            readout_start <= readout_ok;
            bist_start    <= bist_ok;
        end
    end

    // Sticky status
    reg [14:8] sticky;

    wire status_write = write & (access_addr == ADDR_STATUS);

    wire [14:8] sticky_set = {config_refused_now,
                              value_refused_now,
                              bist_request & ~bist_ok,
                              readout_request & ~readout_ok,
                              clear_request & ~clear_ok,
                              map_request & ~map_ok,
                              arm_request & ~arm_ok};

    wire [14:8] sticky_clear = status_write ? access_wdata[14:8] : 7'd0;

    always @(posedge clk) begin
        if (!rst_n)
            sticky <= 7'd0;
        else
            sticky <= (sticky & ~sticky_clear) | sticky_set;
    end

    // Sticky map saturation, one bit a band
    reg [19:17] saturated;

    wire [19:17] saturated_clear = status_write ? access_wdata[19:17] : 3'd0;

    always @(posedge clk) begin
        if (!rst_n)
            saturated <= 3'd0;
        else
            saturated <= (saturated & ~saturated_clear) | map_saturated;
    end

    // Sticky map end (release 2.1): set in the cycle map_busy falls, when the
    // last pixel's update has been written; the setting wins over a clear
    reg map_done;

    wire map_done_clear = status_write & access_wdata[15];

    always @(posedge clk) begin
        if (!rst_n)
            map_done <= 1'b0;
        else
            map_done <= (map_done & ~map_done_clear) | map_written;
    end

    // Range count, saturating
    reg [15:0] range_count;

    wire range_clear    = status_write & access_wdata[16];
    wire range_counting = range_increment & (range_count != 16'hFFFF);
    wire range_clk;

    upam_clock_gate u_range_gate (
        .clk        (clk),
        .enable     (range_clear | range_counting | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (range_clk)
    );

    always @(posedge range_clk) begin
        if (!rst_n)
            range_count <= 16'd0;
        else if (range_clear)
            range_count <= {15'd0, range_increment};
        else
            range_count <= range_count + 16'd1;
    end

    // Configuration
    wire write_output_shift     = config_write & (access_addr == ADDR_OUTPUT_SHIFT);
    wire write_reference_offset = config_write & (access_addr == ADDR_REFERENCE_OFFSET);
    wire write_grid_origin      = config_write & (access_addr == ADDR_GRID_ORIGIN);
    wire write_grid_step        = config_write & (access_addr == ADDR_GRID_STEP);

    wire comb_period_clk;
    wire output_shift_clk;
    wire reference_offset_clk;
    wire grid_origin_clk;
    wire grid_step_clk;
    wire grid_columns_clk;
    wire map_pixels_clk;

    upam_clock_gate u_comb_period_gate (
        .clk        (clk),
        .enable     ((write_comb_period & comb_period_ok) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (comb_period_clk)
    );

    always @(posedge comb_period_clk) begin
        if (!rst_n)
            comb_period <= 7'd16;
        else
            comb_period <= access_wdata[6:0];
    end

    upam_clock_gate u_output_shift_gate (
        .clk        (clk),
        .enable     (write_output_shift | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (output_shift_clk)
    );

    always @(posedge output_shift_clk) begin
        if (!rst_n)
            output_shift <= 6'd0;
        else
            output_shift <= access_wdata[5:0];
    end

    upam_clock_gate u_reference_offset_gate (
        .clk        (clk),
        .enable     (write_reference_offset | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (reference_offset_clk)
    );

    always @(posedge reference_offset_clk) begin
        if (!rst_n)
            reference_offset <= 17'd0;
        else
            reference_offset <= access_wdata[16:0];
    end

    upam_clock_gate u_grid_origin_gate (
        .clk        (clk),
        .enable     (write_grid_origin | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (grid_origin_clk)
    );

    always @(posedge grid_origin_clk) begin
        if (!rst_n)
            grid_origin <= 32'd0;
        else
            grid_origin <= access_wdata;
    end

    upam_clock_gate u_grid_step_gate (
        .clk        (clk),
        .enable     (write_grid_step | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (grid_step_clk)
    );

    always @(posedge grid_step_clk) begin
        if (!rst_n)
            grid_step <= 32'd0;
        else
            grid_step <= access_wdata;
    end

    upam_clock_gate u_grid_columns_gate (
        .clk        (clk),
        .enable     ((write_grid_columns & grid_columns_ok) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (grid_columns_clk)
    );

    always @(posedge grid_columns_clk) begin
        if (!rst_n)
            grid_columns <= 10'd32;
        else
            grid_columns <= access_wdata[9:0];
    end

    upam_clock_gate u_map_pixels_gate (
        .clk        (clk),
        .enable     ((write_map_pixels & map_pixels_ok) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (map_pixels_clk)
    );

    always @(posedge map_pixels_clk) begin
        if (!rst_n)
            map_pixels <= 10'd512;
        else
            map_pixels <= access_wdata[9:0];
    end

    // BIST inject and probe select, writable during a map
    wire write_bist_inject  = write & (access_addr == ADDR_BIST_INJECT);
    wire write_probe_select = write & (access_addr == ADDR_PROBE_SELECT);

    wire bist_inject_clk;
    wire probe_select_clk;

    upam_clock_gate u_bist_inject_gate (
        .clk        (clk),
        .enable     (write_bist_inject | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (bist_inject_clk)
    );

    always @(posedge bist_inject_clk) begin
        if (!rst_n)
            bist_inject <= 5'd31;
        else
            bist_inject <= access_wdata[4:0];
    end

    upam_clock_gate u_probe_select_gate (
        .clk        (clk),
        .enable     (write_probe_select | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (probe_select_clk)
    );

    always @(posedge probe_select_clk) begin
        if (!rst_n) begin
            probe_sample <= 9'd0;
            probe_pixel  <= 9'd0;
        end else begin
            probe_sample <= access_wdata[8:0];
            probe_pixel  <= access_wdata[24:16];
        end
    end

    // Element positions and apodization, one gated word each
    wire [1023:0] element_position;

    genvar i;
    generate
        for (i = 0; i < 40; i = i + 1) begin : g_word
            wire [7:0] word_address = (i < 32) ? (8'h20 + i) : (8'h40 + i - 32);
            wire       word_enable  = (config_write && (access_addr == word_address)) || !rst_n;
            wire       word_clk;
            reg [31:0] word;

            upam_clock_gate u_gate (
                .clk        (clk),
                .enable     (word_enable),
                .test_enable(scan_en),
                .gated_clk  (word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n)
                    word <= 32'd0;
                else
                    word <= access_wdata;
            end

            if (i < 32) begin : g_position
                assign element_position[32*i +: 32] = word;
            end else begin : g_apodization
                assign apodization[32*(i-32) +: 32] = word;
            end
        end
    endgenerate

    // One word multiplexer of the element positions serves both register
    // reads and the delay generator, which waits while a read takes it
    wire element_read = access_valid & ~access_write & (access_addr[7:5] == 3'b001);

    wire [4:0] element_select = element_read ? access_addr[4:0] : element_index;

    assign element_word = element_position[32*element_select +: 32];
    assign element_busy = element_read;

    // Read
    always @(*) begin
        access_rdata = 32'd0;
        case (access_addr)
            ADDR_ID:               access_rdata = ID_VALUE;
            ADDR_STATUS:           access_rdata = {12'd0, saturated, 1'b0, map_done, sticky, 1'b0, bist_done, bist_busy,
                                                   readout_busy, clear_busy, map_busy, capture_done,
                                                   capture_busy};
            ADDR_COMB_PERIOD:      access_rdata = {25'd0, comb_period};
            ADDR_OUTPUT_SHIFT:     access_rdata = {26'd0, output_shift};
            ADDR_REFERENCE_OFFSET: access_rdata = {15'd0, reference_offset};
            ADDR_GRID_ORIGIN:      access_rdata = grid_origin;
            ADDR_GRID_STEP:        access_rdata = grid_step;
            ADDR_GRID_COLUMNS:     access_rdata = {22'd0, grid_columns};
            ADDR_MAP_PIXELS:       access_rdata = {22'd0, map_pixels};
            ADDR_RANGE_COUNT:      access_rdata = {16'd0, range_count};
            ADDR_BIST_RESULT:      access_rdata = {bist_done, 12'd0, bist_fail};
            ADDR_BIST_INJECT:      access_rdata = {27'd0, bist_inject};
            ADDR_PROBE_SELECT:     access_rdata = {7'd0, probe_pixel, 7'd0, probe_sample};
            ADDR_PROBE_DATA:       access_rdata = {{5{probe_data[26]}}, probe_data};
            default: begin
                if (access_addr[7:5] == 3'b001)
                    access_rdata = element_word;
                else if (access_addr[7:3] == 5'b01000)
                    access_rdata = apodization[32*access_addr[2:0] +: 32];
            end
        endcase
    end

endmodule
