// Four-phase register port between reg_clk and the core clock.
// The request crosses into clk through a synchronizer and the access fields,
// held stable by the protocol, are captured once it is seen. The access is
// performed only while the core is out of reset, and the acknowledge returns
// through a second synchronizer with the read data as qualified data.
module upam_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_reg_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        reg_rst_clk_n,
    input  wire        core_rst_n,
    output wire        access_valid,
    output reg         access_write,
    output reg  [7:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    wire request;
    wire acknowledge_sync;

    reg        pending;
    reg        acknowledge;
    reg [31:0] read_data;

    // Request into clk
    upam_sync2 u_request_sync (
        .clk    (clk),
        .clear_n(1'b1),
        .d      (reg_req),
        .q      (request)
    );

    wire capture = request & ~acknowledge & ~pending;

    // Access, held until the core is out of reset
    // The register port reset clears it synchronously, because it enables
    // registers that this reset keeps and every path from it must be timed.
    always @(posedge clk) begin
        if (!reg_rst_clk_n)
            pending <= 1'b0;
        else if (access_valid)
            pending <= 1'b0;
        else if (capture)
            pending <= 1'b1;
    end

    assign access_valid = pending & core_rst_n;

    always @(posedge clk) begin
        if (capture) begin
            access_write <= reg_we;
            access_addr  <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    // The acknowledge is kept through both resets while the request stays
    // high, so a completed access is never repeated. It falls only with the
    // request, which also clears it after power-up.
    always @(posedge clk) begin
        acknowledge <= access_valid | (acknowledge & request);
    end

    always @(posedge clk) begin
        if (access_valid)
            read_data <= access_write ? 32'd0 : access_rdata;
    end

    // Acknowledge into reg_clk
    upam_sync2 u_acknowledge_sync (
        .clk    (reg_clk),
        .clear_n(reg_rst_reg_n),
        .d      (acknowledge),
        .q      (acknowledge_sync)
    );

    always @(posedge reg_clk or negedge reg_rst_reg_n) begin
        if (!reg_rst_reg_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= acknowledge_sync;
            if (!acknowledge_sync)
                reg_rdata <= 32'd0;
            else if (!reg_ack)
                reg_rdata <= read_data;
        end
    end

endmodule
