// 256x64 single-port SRAM with its pin registers and BIST port.
// Every macro input comes from a register here and A_DOUT is captured
// unconditionally, because the macro holds its output between reads. A request
// presented before clock edge k reaches the macro at edge k+1, and its read
// data is on dout after edge k+2. Write masks come in 32-bit halves, and the
// BIST port writes one polarity in every bit with bit 0 optionally inverted,
// so only those few bits need pin registers. The address, data and BIST
// pin registers run on their own clocks, which are clk itself or a copy of
// it gated off in cycles whose value the macro can't use.
module upam_sram #(
    parameter DATA_BITS = 64
) (
    input  wire        clk,
    input  wire        access_clk,
    input  wire        data_clk,
    input  wire        bist_clk,
    input  wire        rst_n,

    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [DATA_BITS-1:0] din,
    input  wire [1:0]  write_halves,
    output wire [63:0] dout,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_flip
);

    reg        pin_men;
    reg        pin_wen;
    reg        pin_ren;
    reg [7:0]  pin_addr;
    reg [DATA_BITS-1:0] pin_din;
    reg [1:0]  pin_write_halves;
    reg        pin_bist_en;
    reg        pin_bist_men;
    reg        pin_bist_wen;
    reg        pin_bist_ren;
    reg [7:0]  pin_bist_addr;
    reg        pin_bist_data;
    reg        pin_bist_data0;
    reg [63:0] dout_reg;
    reg        reset_seen;

    wire [63:0] macro_dout;

    // Enables
    always @(posedge clk) begin
        if (!rst_n) begin
            pin_men      <= 1'b0;
            pin_wen      <= 1'b0;
            pin_ren      <= 1'b0;
            pin_bist_men <= 1'b0;
            pin_bist_wen <= 1'b0;
            pin_bist_ren <= 1'b0;
        end else begin
            pin_men      <= men;
            pin_wen      <= wen;
            pin_ren      <= ren;
            pin_bist_men <= bist_men;
            pin_bist_wen <= bist_wen;
            pin_bist_ren <= bist_ren;
        end
    end

    // A reset drops the enables first and A_BIST_EN one cycle later, so that
    // A_BIST_EN never changes next to an active enable.
    always @(posedge clk) begin
        reset_seen <= !rst_n;
    end

    always @(posedge clk) begin
        if (reset_seen && !rst_n)
            pin_bist_en <= 1'b0;
        else if (rst_n)
            pin_bist_en <= bist_en;
    end

    // Address and data
    always @(posedge access_clk) begin
        pin_addr <= addr;
    end

    always @(posedge data_clk) begin
        pin_din          <= din;
        pin_write_halves <= write_halves;
    end

    always @(posedge bist_clk) begin
        pin_bist_addr  <= bist_addr;
        pin_bist_data  <= bist_data;
        pin_bist_data0 <= bist_data ^ bist_flip;
    end

    // Pin values
    wire [63:0] macro_din;
    wire [63:0] macro_bm       = {{32{pin_write_halves[1]}}, {32{pin_write_halves[0]}}};
    wire [63:0] macro_bist_din = {{63{pin_bist_data}}, pin_bist_data0};

    generate
        if (DATA_BITS < 64) begin : g_pad
            assign macro_din = {{(64 - DATA_BITS){1'b0}}, pin_din};
        end else begin : g_full
            assign macro_din = pin_din;
        end
    endgenerate

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (pin_men),
        .A_WEN      (pin_wen),
        .A_REN      (pin_ren),
        .A_ADDR     (pin_addr),
        .A_DIN      (macro_din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       (macro_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (pin_bist_en),
        .A_BIST_MEN (pin_bist_men),
        .A_BIST_WEN (pin_bist_wen),
        .A_BIST_REN (pin_bist_ren),
        .A_BIST_ADDR(pin_bist_addr),
        .A_BIST_DIN (macro_bist_din),
        .A_BIST_BM  ({64{1'b1}})
    );

    // Read data
    always @(posedge clk) begin
        dout_reg <= macro_dout;
    end

    assign dout = dout_reg;

    // A_BIST_EN rule of the datasheet. The check is armed by the second
    // cycle of the first reset, once its history is known; the reset itself
    // is sequenced above. The arming flag alone starts cleared, so that a
    // random start state cannot arm the check before any reset.
    reg bist_en_before;
    reg enable_before;
    reg changed_before;
    reg check_armed;

    initial check_armed = 1'b0;

    always @(posedge clk) begin
        if (reset_seen && !rst_n)
            check_armed <= 1'b1;
    end

    always @(posedge clk) begin
        bist_en_before <= pin_bist_en;
        enable_before  <= pin_men | pin_bist_men;
        changed_before <= (pin_bist_en != bist_en_before);
    end

    always @(posedge clk) begin
        if (check_armed && rst_n && !reset_seen) begin
            if (pin_bist_en != bist_en_before)
                assert (!enable_before && !pin_men && !pin_bist_men)
                    else $error("A_BIST_EN changed next to an active memory enable");
            if (changed_before)
                assert (!pin_men && !pin_bist_men)
                    else $error("memory enabled in the cycle after A_BIST_EN changed");
        end
    end

endmodule
