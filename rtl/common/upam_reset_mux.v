// Test-mode reset bypass on the kit's mux cell
module upam_reset_mux (
    input  wire test_mode,
    input  wire port_reset_n,
    input  wire sync_reset_n,
    output wire reset_n
);

    // A mux built from gates takes a hazard-cover term that joins the port
    // reset to the synchronized one in functional mode. The kit cell keeps
    // the two inputs apart, so case analysis on test_mode cuts the port path.
    sg13g2_mux2_1 u_mux (
        .A0(sync_reset_n),
        .A1(port_reset_n),
        .S (test_mode),
        .X (reset_n)
    );

endmodule
