// Squarers and integrators of the three bands.
// The combs present the low half of each group's lanes in its first cycle and
// the high half in the second, so LANES/2 squarers per band take one lane
// each per cycle. The registered squares of a cycle are added straight into
// the pixel's 64-bit energy, which is presented for one cycle after the
// pixel's last group.
module upam_energy #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                comb_valid,
    input  wire                comb_first,
    input  wire                comb_last,
    input  wire [14*LANES-1:0] harmonic,
    input  wire [14*LANES-1:0] ultraharmonic,
    input  wire [14*LANES-1:0] broadband,

    output reg                 energy_valid,
    output reg  [63:0]         energy_harmonic,
    output reg  [63:0]         energy_ultraharmonic,
    output reg  [63:0]         energy_broadband
);

    localparam HALF = LANES / 2;

    // Second cycle of each group
    reg second_half;
    reg second_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            second_last <= 1'b0;
        end else begin
            second_half <= comb_valid;
            second_last <= comb_valid & comb_last;
        end
    end

    // Flags of the registered squares
    reg square_valid;
    reg square_first;
    reg square_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_last  <= 1'b0;
        end else begin
            square_valid <= comb_valid | second_half;
            square_first <= comb_first;
            square_last  <= second_last;
        end
    end

    // Squarers
    wire [53*HALF-1:0] square_harmonic;
    wire [53*HALF-1:0] square_ultraharmonic;
    wire [53*HALF-1:0] square_broadband;

    genvar j;
    generate
        for (j = 0; j < HALF; j = j + 1) begin : g_squarer
            upam_squarer u_harmonic (
                .clk   (clk),
                .value (harmonic[28*j +: 28]),
                .square(square_harmonic[53*j +: 53])
            );

            upam_squarer u_ultraharmonic (
                .clk   (clk),
                .value (ultraharmonic[28*j +: 28]),
                .square(square_ultraharmonic[53*j +: 53])
            );

            upam_squarer u_broadband (
                .clk   (clk),
                .value (broadband[28*j +: 28]),
                .square(square_broadband[53*j +: 53])
            );
        end
    endgenerate

    // Sum of the cycle's squares
    integer k;
    reg [54:0] cycle_harmonic;
    reg [54:0] cycle_ultraharmonic;
    reg [54:0] cycle_broadband;

    always @(*) begin
        cycle_harmonic      = 55'd0;
        cycle_ultraharmonic = 55'd0;
        cycle_broadband     = 55'd0;
        for (k = 0; k < HALF; k = k + 1) begin
            cycle_harmonic      = cycle_harmonic + {2'd0, square_harmonic[53*k +: 53]};
            cycle_ultraharmonic = cycle_ultraharmonic + {2'd0, square_ultraharmonic[53*k +: 53]};
            cycle_broadband     = cycle_broadband + {2'd0, square_broadband[53*k +: 53]};
        end
    end

    // Integrators, restarted by the first squares of a pixel
    wire [63:0] base_harmonic      = square_first ? 64'd0 : energy_harmonic;
    wire [63:0] base_ultraharmonic = square_first ? 64'd0 : energy_ultraharmonic;
    wire [63:0] base_broadband     = square_first ? 64'd0 : energy_broadband;

    always @(posedge clk) begin
        if (!rst_n)
            energy_valid <= 1'b0;
        else
            energy_valid <= square_valid & square_last;
    end

    wire integrator_clk;

    upam_clock_gate u_integrator_gate (
        .clk        (clk),
        .enable     (square_valid),
        .test_enable(scan_en),
        .gated_clk  (integrator_clk)
    );

    always @(posedge integrator_clk) begin
        energy_harmonic      <= base_harmonic + {9'd0, cycle_harmonic};
        energy_ultraharmonic <= base_ultraharmonic + {9'd0, cycle_ultraharmonic};
        energy_broadband     <= base_broadband + {9'd0, cycle_broadband};
    end

endmodule
