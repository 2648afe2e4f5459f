// STATUS bit 15 (map_done) against its specification, as the STATUS read
// data of the register file shows it
module map_done_rules (
    input wire        clk,
    input wire        rst_n,
    input wire        access_valid,
    input wire        access_write,
    input wire [7:0]  access_addr,
    input wire [31:0] access_wdata,
    input wire        map_written,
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
        .map_written    (map_written),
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

    // The bit as the specification gives it, from a reset in the first cycle
    reg started = 1'b0;
    reg expected;

    wire status_write = access_valid & access_write & (access_addr == ADDR_STATUS);
    wire cleared = status_write & access_wdata[15];

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n)
            expected <= 1'b0;
        else
            expected <= (expected & ~cleared) | map_written;
    end

    // What the last cycle did, for the three cases named on their own
    reg last_rst_n;
    reg last_cleared;
    reg last_written;

    always @(posedge clk) begin
        last_rst_n <= rst_n;
        last_cleared <= cleared;
        last_written <= map_written;
    end

    wire reading = started && access_addr == ADDR_STATUS;

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (reading)
            assert (access_rdata[15] == expected);

        // rst_n clears it
        if (reading && !last_rst_n)
            assert (!access_rdata[15]);

        // a write of 1 meeting the setting leaves it set
        if (reading && last_rst_n && last_cleared && last_written)
            assert (access_rdata[15]);

        // a write of 1 with no setting clears it
        if (reading && last_rst_n && last_cleared && !last_written)
            assert (!access_rdata[15]);
    end

endmodule
