// Register file behind its configuration and range count gates against
// release 3.0's register file, by induction: every output and the state that
// both copies bring out on a probe port, in every cycle after the first reset
module reg_file_gates (
    input wire        rst_n_next,
    input wire        access_valid_next,
    input wire        access_write_next,
    input wire [7:0]  access_addr_next,
    input wire [31:0] access_wdata_next,
    input wire [7:0]  busy_next,
    input wire [18:0] bist_fail_next,
    input wire [2:0]  map_saturated_next,
    input wire        map_written_next,
    input wire [26:0] probe_data_next,
    input wire [4:0]  element_index_next
);

    // One global step a clock phase; the inputs change at the falling edge
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    reg        rst_n = 1'b0;
    reg        access_valid;
    reg        access_write;
    reg [7:0]  access_addr;
    reg [31:0] access_wdata;
    reg [7:0]  busy;
    reg [18:0] bist_fail;
    reg [2:0]  map_saturated;
    reg        map_written;
    reg [26:0] probe_data;
    reg [4:0]  element_index;

    always @(negedge clk) begin
        rst_n         <= rst_n_next;
        access_valid  <= access_valid_next;
        access_write  <= access_write_next;
        access_addr   <= access_addr_next;
        access_wdata  <= access_wdata_next;
        busy          <= busy_next;
        bist_fail     <= bist_fail_next;
        map_saturated <= map_saturated_next;
        map_written   <= map_written_next;
        probe_data    <= probe_data_next;
        element_index <= element_index_next;
    end

    // Commands, configuration, element word and read data of each copy
    wire [462:0] gated;
    wire [462:0] released;
    wire [1050:0] gated_probe;
    wire [1050:0] released_probe;

    upam_reg_file dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (gated[31:0]),
        .capture_busy    (busy[0]),
        .capture_done    (busy[1]),
        .map_busy        (busy[2]),
        .clear_busy      (busy[3]),
        .readout_busy    (busy[4]),
        .bist_busy       (busy[5]),
        .bist_done       (busy[6]),
        .bist_fail       (bist_fail),
        .range_increment (busy[7]),
        .map_saturated   (map_saturated),
        .map_written     (map_written),
        .probe_data      (probe_data),
        .arm_start       (gated[32]),
        .map_start       (gated[33]),
        .clear_start     (gated[34]),
        .readout_start   (gated[35]),
        .bist_start      (gated[36]),
        .comb_period     (gated[43:37]),
        .output_shift    (gated[49:44]),
        .reference_offset(gated[66:50]),
        .grid_origin     (gated[98:67]),
        .grid_step       (gated[130:99]),
        .grid_columns    (gated[140:131]),
        .map_pixels      (gated[150:141]),
        .bist_inject     (gated[155:151]),
        .probe_sample    (gated[164:156]),
        .probe_pixel     (gated[173:165]),
        .element_index   (element_index),
        .element_word    (gated[205:174]),
        .element_busy    (gated[206]),
        .apodization     (gated[462:207]),
        .probe           (gated_probe)
    );

    upam_reg_file_r30 released_file (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (released[31:0]),
        .capture_busy    (busy[0]),
        .capture_done    (busy[1]),
        .map_busy        (busy[2]),
        .clear_busy      (busy[3]),
        .readout_busy    (busy[4]),
        .bist_busy       (busy[5]),
        .bist_done       (busy[6]),
        .bist_fail       (bist_fail),
        .range_increment (busy[7]),
        .map_saturated   (map_saturated),
        .map_written     (map_written),
        .probe_data      (probe_data),
        .arm_start       (released[32]),
        .map_start       (released[33]),
        .clear_start     (released[34]),
        .readout_start   (released[35]),
        .bist_start      (released[36]),
        .comb_period     (released[43:37]),
        .output_shift    (released[49:44]),
        .reference_offset(released[66:50]),
        .grid_origin     (released[98:67]),
        .grid_step       (released[130:99]),
        .grid_columns    (released[140:131]),
        .map_pixels      (released[150:141]),
        .bist_inject     (released[155:151]),
        .probe_sample    (released[164:156]),
        .probe_pixel     (released[173:165]),
        .element_index   (element_index),
        .element_word    (released[205:174]),
        .element_busy    (released[206]),
        .apodization     (released[462:207]),
        .probe           (released_probe)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (gated == released);
            assert (gated_probe == released_probe);
        end
    end

endmodule
