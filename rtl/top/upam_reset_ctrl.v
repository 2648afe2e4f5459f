// Reset synchronizers and the core reset pipeline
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

    // Core reset pipeline
    // The partitions take stage 2 and register it once more inside, so the
    // top's own logic is released by stage 3. Both levels then leave reset on
    // the same clk edge, the sixth after the one that first samples rst_n
    // high, and an entry that the top sends in its first cycle out of reset
    // reaches partitions that are already running. The top still enters
    // reset straight from the synchronizer, two edges after rst_n falls.
    reg [3:0] reset_pipe;

    always @(posedge clk) begin
        reset_pipe <= {reset_pipe[2:0], core_sync};
    end

    wire core_release = core_sync & reset_pipe[3];

    upam_reset_mux u_part_mux (
        .test_mode   (test_mode),
        .port_reset_n(rst_n),
        .sync_reset_n(reset_pipe[2]),
        .reset_n     (part_rst_n)
    );

    upam_reset_mux u_core_mux (
        .test_mode   (test_mode),
        .port_reset_n(rst_n),
        .sync_reset_n(core_release),
        .reset_n     (core_rst_n)
    );

    // Register port reset, synchronized on both edges in clk as rst_n is
    // The pending access that it clears feeds the enables and clock gates of
    // registers that it keeps, so an asynchronous clear could cut an access
    // inside their setup window. In reg_clk it clears the handshake at once.
    upam_sync2 u_reg_clk_sync (
        .clk    (clk),
        .clear_n(1'b1),
        .d      (reg_rst_n),
        .q      (reg_sync_clk)
    );

    upam_sync2 u_reg_reg_sync (
        .clk    (reg_clk),
        .clear_n(reg_rst_n),
        .d      (1'b1),
        .q      (reg_sync_reg)
    );

    upam_reset_mux u_reg_clk_mux (
        .test_mode   (test_mode),
        .port_reset_n(reg_rst_n),
        .sync_reset_n(reg_sync_clk),
        .reset_n     (reg_rst_clk_n)
    );

    upam_reset_mux u_reg_reg_mux (
        .test_mode   (test_mode),
        .port_reset_n(reg_rst_n),
        .sync_reset_n(reg_sync_reg),
        .reset_n     (reg_rst_reg_n)
    );

endmodule
