// Neighbor relay: command stream outward, partial sums and status inward
module upam_relay #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  cmd_in_valid,
    input  wire [2:0]            cmd_in_op,
    input  wire [1:0]            cmd_in_part,
    input  wire [2:0]            cmd_in_chan,
    input  wire [20:0]           cmd_in_data,

    output reg                   cmd_valid,
    output reg  [2:0]            cmd_op,
    output reg  [1:0]            cmd_part,
    output reg  [2:0]            cmd_chan,
    output reg  [20:0]           cmd_data,

    output reg                   cmd_out_valid,
    output reg  [2:0]            cmd_out_op,
    output reg  [1:0]            cmd_out_part,
    output reg  [2:0]            cmd_out_chan,
    output reg  [20:0]           cmd_out_data,

    input  wire                  relay_in_valid,
    input  wire                  relay_in_first,
    input  wire [25*LANES-1:0]   relay_in_data,
    output reg                   relay_out_valid,
    output reg                   relay_out_first,
    output reg  [25*LANES-1:0]   relay_out_data,

    input  wire [7:0]            status_in,
    output reg  [7:0]            relay_out_status
);

    reg                 relay_valid;
    reg                 relay_first;
    reg [25*LANES-1:0]  relay_data;
    reg [7:0]           relay_status;

    // Command stages. Each stage's fields load only with the valid that
    // they travel with, so between commands they hold the last one.
    wire cmd_clk;
    wire cmd_out_clk;

    upam_clock_gate u_cmd_gate (
        .clk        (clk),
        .enable     (cmd_in_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (cmd_clk)
    );

    upam_clock_gate u_cmd_out_gate (
        .clk        (clk),
        .enable     (cmd_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (cmd_out_clk)
    );

    // Command input register, also the decode point of the outer partitions
    always @(posedge clk) begin
        if (!rst_n)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= cmd_in_valid;
    end

    always @(posedge cmd_clk) begin
        if (!rst_n)
            cmd_op <= 3'd0;
        else
            cmd_op <= cmd_in_op;
    end

    always @(posedge cmd_clk) begin
        cmd_part <= cmd_in_part;
        cmd_chan <= cmd_in_chan;
        cmd_data <= cmd_in_data;
    end

    // Command output register
    always @(posedge clk) begin
        if (!rst_n)
            cmd_out_valid <= 1'b0;
        else
            cmd_out_valid <= cmd_valid;
    end

    always @(posedge cmd_out_clk) begin
        if (!rst_n)
            cmd_out_op <= 3'd0;
        else
            cmd_out_op <= cmd_op;
    end

    always @(posedge cmd_out_clk) begin
        cmd_out_part <= cmd_part;
        cmd_out_chan <= cmd_chan;
        cmd_out_data <= cmd_data;
    end

    // Outer partial sums and status, two stages
    always @(posedge clk) begin
        if (!rst_n) begin
            relay_valid      <= 1'b0;
            relay_first      <= 1'b0;
            relay_status     <= 8'd0;
            relay_out_valid  <= 1'b0;
            relay_out_first  <= 1'b0;
            relay_out_status <= 8'd0;
        end else begin
            relay_valid      <= relay_in_valid;
            relay_first      <= relay_in_first;
            relay_status     <= status_in;
            relay_out_valid  <= relay_valid;
            relay_out_first  <= relay_first;
            relay_out_status <= relay_status;
        end
    end

    // Partial-sum data. The neighbor's sum_out_data changes only with its
    // valid or in reset, and a core reset outlasts these two stages, so
    // loading on the valid and in reset keeps the value of every cycle.
    wire relay_clk;
    wire relay_out_clk;

    upam_clock_gate u_relay_gate (
        .clk        (clk),
        .enable     (relay_in_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (relay_clk)
    );

    upam_clock_gate u_relay_out_gate (
        .clk        (clk),
        .enable     (relay_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (relay_out_clk)
    );

    always @(posedge relay_clk) begin
        relay_data <= relay_in_data;
    end

    always @(posedge relay_out_clk) begin
        relay_out_data <= relay_data;
    end

endmodule
