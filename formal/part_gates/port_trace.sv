// Port values of a partition, a line in every cycle where one of them changes
module upam_part_port_trace #(
    parameter LANES = 4
) (
    input wire                clk,
    input wire [3:0]          scan_out,
    input wire                cmd_out_valid,
    input wire [2:0]          cmd_out_op,
    input wire [1:0]          cmd_out_part,
    input wire [2:0]          cmd_out_chan,
    input wire [20:0]         cmd_out_data,
    input wire                sum_out_valid,
    input wire                sum_out_first,
    input wire [25*LANES-1:0] sum_out_data,
    input wire                relay_out_valid,
    input wire                relay_out_first,
    input wire [25*LANES-1:0] relay_out_data,
    input wire [7:0]          status_out,
    input wire [7:0]          relay_out_status
);

    string  folder;
    string  line;
    string  last;
    integer file;
    integer cycle;

    initial begin
        if (!$value$plusargs("port_trace=%s", folder))
            folder = ".";
        file = $fopen({folder, "/", $sformatf("%m"), ".txt"}, "w");
        if (file == 0)
            $fatal(1, "port trace: cannot open a file in %s", folder);
        $fdisplay(file, "fields scan_out cmd_out_valid cmd_out_op cmd_out_part cmd_out_chan cmd_out_data sum_out_valid sum_out_first sum_out_data relay_out_valid relay_out_first relay_out_data status_out relay_out_status");
        cycle = 0;
        last  = "";
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        line = $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         scan_out, cmd_out_valid, cmd_out_op, cmd_out_part, cmd_out_chan, cmd_out_data,
                         sum_out_valid, sum_out_first, sum_out_data,
                         relay_out_valid, relay_out_first, relay_out_data,
                         status_out, relay_out_status);
        if (line != last)
            $fdisplay(file, "%0d %s", cycle, line);
        last = line;
    end

    final begin
        $fdisplay(file, "end %0d", cycle);
        $fclose(file);
    end

endmodule

bind upam_part upam_part_port_trace #(.LANES(LANES)) u_port_trace (.*);
