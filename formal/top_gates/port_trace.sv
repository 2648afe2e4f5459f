// Every output port of the block, written at each clk and reg_clk edge where
// one of them has changed, for a comparison between two versions of the RTL
`timescale 1ns/1ps

module upam_port_trace (
    input wire         clk,
    input wire         reg_clk,
    input wire [23:0]  scan_out,
    input wire [63:0]  map_data,
    input wire         map_valid,
    input wire         map_last,
    input wire         reg_ack,
    input wire [31:0]  reg_rdata
);

    wire [122:0] ports = {scan_out, map_data, map_valid, map_last, reg_ack, reg_rdata};

    integer      trace;
    logic [122:0] written;
    logic        first = 1'b1;
    longint      clk_edges = 0;
    string       file_name;

    initial begin
        if (!$value$plusargs("port_trace=%s", file_name))
            $fatal(1, "no +port_trace file given");
        trace = $fopen(file_name, "w");
        if (trace == 0)
            $fatal(1, "cannot write %s", file_name);
    end

    task automatic sample(input string edge_name);
        if (first || ports !== written) begin
            $fwrite(trace, "%0d %s %0.3f %h\n", clk_edges, edge_name, $realtime, ports);
            written = ports;
            first = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        clk_edges++;
        sample("clk");
    end

    always @(posedge reg_clk) begin
        sample("reg_clk");
    end

    final begin
        $fwrite(trace, "end %0d clk edges\n", clk_edges);
        $fclose(trace);
    end

endmodule

bind upam_top upam_port_trace port_trace (
    .clk      (clk),
    .reg_clk  (reg_clk),
    .scan_out (scan_out),
    .map_data (map_data),
    .map_valid(map_valid),
    .map_last (map_last),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
);
