// The register port reset's synchronizers against the plan, in functional
// mode: in reg_clk the reset clears the handshake at once and is released
// at the second reg_clk edge that samples it high; in clk it is the value
// that reg_rst_n had two clk edges earlier
module reset_release_rules (
    input wire clk,
    input wire reg_clk,
    input wire rst_n,
    input wire reg_rst_n
);

    wire reg_rst_clk_n;
    wire reg_rst_reg_n;

    upam_reset_ctrl dut (
        .clk          (clk),
        .reg_clk      (reg_clk),
        .rst_n        (rst_n),
        .reg_rst_n    (reg_rst_n),
        .test_mode    (1'b0),
        .core_rst_n   (),
        .part_rst_n   (),
        .reg_rst_clk_n(reg_rst_clk_n),
        .reg_rst_reg_n(reg_rst_reg_n)
    );

    // Clock edges, seen against the last step
    reg last_clk = 1'b0;
    reg last_reg_clk = 1'b0;
    reg last_reset = 1'b0;
    wire clk_edge = clk && !last_clk;
    wire reg_clk_edge = reg_clk && !last_reg_clk;

    reg first = 1'b1;

    always @($global_clock) begin
        first <= 1'b0;
        last_clk <= clk;
        last_reg_clk <= reg_clk;
        last_reset <= reg_rst_n;
    end

    // Both clocks start low, so that no edge is seen at the first step
    always @(*) begin
        if (first) begin
            assume (!clk && !reg_clk);
        end
    end

    // The reset pin changes away from either clock's rising edge. Its
    // release is timed by the recovery check, its assertion into clk
    // by the synchronizer.
    always @(*) begin
        if (clk_edge || reg_clk_edge) begin
            assume (reg_rst_n == last_reset);
        end
    end

    // reg_clk edges with the pin high since it was last low, up to two
    reg       reg_started = 1'b0;
    reg [1:0] reg_edges = 2'd0;

    always @($global_clock) begin
        if (!reg_rst_n) begin
            reg_started <= 1'b1;
            reg_edges <= 2'd0;
        end else if (reg_clk_edge && reg_edges != 2'd2) begin
            reg_edges <= reg_edges + 2'd1;
        end
    end

    // The pin at the last two clk edges
    reg [1:0] clk_edges = 2'd0;
    reg [1:0] clk_history = 2'b00;

    always @($global_clock) begin
        if (clk_edge) begin
            clk_history <= {clk_history[0], reg_rst_n};
            if (clk_edges != 2'd2) begin
                clk_edges <= clk_edges + 2'd1;
            end
        end
    end

    // Checked where no edge falls, so that both sides have seen the same ones
    always @(*) begin
        if (!reg_rst_n) begin
            assert (!reg_rst_reg_n);
        end
        if (reg_started && reg_rst_n && !reg_clk_edge) begin
            assert (reg_rst_reg_n == (reg_edges == 2'd2));
        end
        if (clk_edges == 2'd2 && !clk_edge) begin
            assert (reg_rst_clk_n == clk_history[1]);
        end
    end

endmodule
