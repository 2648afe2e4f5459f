// Reset synchronizers and the partition reset pipeline
module upam_reset_ctrl (
    input  wire clk,
    input  wire reg_clk,
    input  wire rst_n,
    input  wire reg_rst_n,
    input  wire test_mode,

    output wire core_rst_n,
    output wire part_rst_n,
    output wire reg_rst_clk_n,
    output wire reg_rst_reg_n
);

    wire core_sync;
    wire reg_sync_clk;
    wire reg_sync_reg;

    // Core reset, synchronous on both edges
    upam_sync2 u_core_sync (
        .clk    (clk),
        .clear_n(1'b1),
        .d      (rst_n),
        .q      (core_sync)
    );

    assign core_rst_n = test_mode ? rst_n : core_sync;

    // Partition reset pipeline
    reg [2:0] part_pipe;

    always @(posedge clk) begin
        part_pipe <= {part_pipe[1:0], core_sync};
    end

    assign part_rst_n = test_mode ? rst_n : part_pipe[2];

    // Register port reset, asynchronous assert in both domains
    upam_sync2 u_reg_clk_sync (
        .clk    (clk),
        .clear_n(reg_rst_n),
        .d      (1'b1),
        .q      (reg_sync_clk)
    );

    upam_sync2 u_reg_reg_sync (
        .clk    (reg_clk),
        .clear_n(reg_rst_n),
        .d      (1'b1),
        .q      (reg_sync_reg)
    );

    assign reg_rst_clk_n = test_mode ? reg_rst_n : reg_sync_clk;
    assign reg_rst_reg_n = test_mode ? reg_rst_n : reg_sync_reg;

endmodule
