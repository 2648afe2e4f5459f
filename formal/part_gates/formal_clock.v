// Clock for the proofs, one edge every second step of the solver
module formal_clock (
    output wire clk
);

    (* gclk *) wire global_clock;

    reg level = 1'b0;

    always @(posedge global_clock) begin
        level <= !level;
    end

    assign clk = level;

endmodule
