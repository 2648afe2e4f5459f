// AFE strobes, core reset and end of a bench run, beside the busy flags
`timescale 1ns/1ps

module upam_power_probe (
    input wire       rst_n,
    input wire [3:0] afe_valid
);
    always @(posedge rst_n)
        $display("RESET_WINDOW end_ns %0.3f", $realtime);

    always @(afe_valid)
        if (afe_valid != 0)
            $display("AFE_WINDOW start_ns %0.3f", $realtime);
        else
            $display("AFE_WINDOW end_ns %0.3f", $realtime);

    final
        $display("RUN_WINDOW end_ns %0.3f", $realtime);
endmodule

bind upam_top upam_power_probe power_probe (
    .rst_n    (rst_n),
    .afe_valid(afe_valid)
);
