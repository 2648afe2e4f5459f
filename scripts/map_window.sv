// Edges of the core's busy flags in a bench run, which bound its power windows
`timescale 1ns/1ps

module upam_phase_windows (
    input wire [4:0] busy
);
    localparam string NAMES [5] = '{"BIST", "CLEAR", "READOUT", "MAP", "CAPTURE"};

    logic [4:0] last = '0;

    always @(busy) begin
        for (int flag = 0; flag < 5; flag++)
            if (busy[flag] && !last[flag])
                $display("%s_WINDOW start_ns %0.3f", NAMES[flag], $realtime);
            else if (!busy[flag] && last[flag])
                $display("%s_WINDOW end_ns %0.3f", NAMES[flag], $realtime);
        last = busy;
    end
endmodule

bind upam_top upam_phase_windows phase_windows (
    .busy({capture_busy, map_busy, readout_busy, clear_busy, bist_busy})
);
