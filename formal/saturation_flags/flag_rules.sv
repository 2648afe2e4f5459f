// The saturation flags against their specification, write-1-to-clear meeting
// a setting update included, as the STATUS read data of the register file
// shows them
module flag_rules (
    input wire        clk,
    input wire        rst_n,
    input wire        access_valid,
    input wire        access_write,
    input wire [7:0]  access_addr,
    input wire [31:0] access_wdata,
    input wire [2:0]  map_saturated,
    input wire [18:0] bist_fail,
    input wire [26:0] probe_data,
    input wire [4:0]  element_index,
    input wire [7:0]  busy
);

    localparam [7:0] ADDR_STATUS = 8'h02;

    wire [31:0] access_rdata;

    upam_reg_file dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .capture_busy   (busy[0]),
        .capture_done   (busy[1]),
        .map_busy       (busy[2]),
        .clear_busy     (busy[3]),
        .readout_busy   (busy[4]),
        .bist_busy      (busy[5]),
        .bist_done      (busy[6]),
        .bist_fail      (bist_fail),
        .range_increment(busy[7]),
        .map_saturated  (map_saturated),
        .probe_data     (probe_data),
        .arm_start      (),
        .map_start      (),
        .clear_start    (),
        .readout_start  (),
        .bist_start     (),
        .comb_period    (),
        .output_shift   (),
        .reference_offset(),
        .grid_origin    (),
        .grid_step      (),
        .grid_columns   (),
        .map_pixels     (),
        .bist_inject    (),
        .probe_sample   (),
        .probe_pixel    (),
        .element_index  (element_index),
        .element_word   (),
        .element_busy   (),
        .apodization    ()
    );

    // The flags as the specification gives them, from a reset in the first cycle
    reg       started = 1'b0;
    reg [2:0] expected;

    wire       status_write = access_valid & access_write & (access_addr == ADDR_STATUS);
    wire [2:0] cleared = status_write ? access_wdata[19:17] : 3'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n)
            expected <= 3'd0;
        else
            expected <= (expected & ~cleared) | map_saturated;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && access_addr == ADDR_STATUS)
            assert (access_rdata[19:17] == expected);
    end

endmodule
