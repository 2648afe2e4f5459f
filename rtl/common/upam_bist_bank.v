// BIST pattern generator and comparator for one bank, placed beside it
module upam_bist_bank #(
    parameter ADDR_WIDTH = 8,
    parameter DATA_WIDTH = 64
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  inject,
    output reg                   fail,

    input  wire                  bist_clear,
    input  wire                  bist_en,
    input  wire                  bist_access,
    input  wire                  bist_write,
    input  wire [ADDR_WIDTH-1:0] bist_addr,
    input  wire                  bist_data,
    input  wire                  bist_check,
    input  wire                  bist_expect,

    output wire                  mem_bist_en,
    output wire                  mem_bist_men,
    output wire                  mem_bist_wen,
    output wire                  mem_bist_ren,
    output wire [ADDR_WIDTH-1:0] mem_bist_addr,
    output wire                  mem_bist_data,
    output wire                  mem_bist_flip,
    input  wire [DATA_WIDTH-1:0] mem_dout
);

    reg inject_pending;

    wire write_now = bist_access & bist_write;
    wire flip      = inject_pending & write_now;

    // Request
    assign mem_bist_en   = bist_en;
    assign mem_bist_men  = bist_access;
    assign mem_bist_wen  = write_now;
    assign mem_bist_ren  = bist_access & ~bist_write;
    assign mem_bist_addr = bist_addr;
    assign mem_bist_data = bist_data;
    assign mem_bist_flip = flip;

    // Fault injection on the first write of a run
    always @(posedge clk) begin
        if (!rst_n)
            inject_pending <= 1'b0;
        else if (bist_clear)
            inject_pending <= inject;
        else if (write_now)
            inject_pending <= 1'b0;
    end

    // Compare
    wire mismatch = |(mem_dout ^ {DATA_WIDTH{bist_expect}});

    always @(posedge clk) begin
        if (!rst_n)
            fail <= 1'b0;
        else if (bist_clear)
            fail <= 1'b0;
        else if (bist_check && mismatch)
            fail <= 1'b1;
    end

endmodule
