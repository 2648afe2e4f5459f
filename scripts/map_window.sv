// Edges of the core's busy flags in a bench run, which bound its power windows
`timescale 1ns/1ps

module upam_phase_windows (
    input wire capture_busy,
    input wire map_busy,
    input wire readout_busy,
    input wire clear_busy,
    input wire bist_busy
);
    always @(posedge map_busy)
        $display("MAP_WINDOW start_ns %0.3f", $realtime);

    always @(negedge map_busy)
        $display("MAP_WINDOW end_ns %0.3f", $realtime);

    always @(posedge capture_busy)
        $display("CAPTURE_WINDOW start_ns %0.3f", $realtime);

    always @(negedge capture_busy)
        $display("CAPTURE_WINDOW end_ns %0.3f", $realtime);

    always @(posedge readout_busy)
        $display("READOUT_WINDOW start_ns %0.3f", $realtime);

    always @(negedge readout_busy)
        $display("READOUT_WINDOW end_ns %0.3f", $realtime);

    always @(posedge clear_busy)
        $display("CLEAR_WINDOW start_ns %0.3f", $realtime);

    always @(negedge clear_busy)
        $display("CLEAR_WINDOW end_ns %0.3f", $realtime);

    always @(posedge bist_busy)
        $display("BIST_WINDOW start_ns %0.3f", $realtime);

    always @(negedge bist_busy)
        $display("BIST_WINDOW end_ns %0.3f", $realtime);
endmodule

bind upam_top upam_phase_windows phase_windows (
    .capture_busy(capture_busy),
    .map_busy    (map_busy),
    .readout_busy(readout_busy),
    .clear_busy  (clear_busy),
    .bist_busy   (bist_busy)
);
