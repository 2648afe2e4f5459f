// Squarers and integrators of the three bands.
// Each comb group is held for two cycles, so LANES/2 squarers per band take
// the low half of the lanes in the first cycle and the high half in the
// second. The squares of a cycle are added and integrated over the pixel's
// 512 samples into a 64-bit energy, which is presented for one cycle after
// the pixel's last group.
module upam_energy #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                comb_valid,
    input  wire                comb_first,
    input  wire                comb_last,
    input  wire [28*LANES-1:0] harmonic,
    input  wire [28*LANES-1:0] ultraharmonic,
    input  wire [28*LANES-1:0] broadband,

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

    // Flags along the three squarer stages
    reg [2:0] square_valid;
    reg [2:0] square_first;
    reg [2:0] square_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 3'd0;
            square_first <= 3'd0;
            square_last  <= 3'd0;
        end else begin
            square_valid <= {square_valid[1:0], comb_valid | second_half};
            square_first <= {square_first[1:0], comb_first};
            square_last  <= {square_last[1:0], second_last};
        end
    end

    // Squarers
    wire [53*HALF-1:0] square_harmonic;
    wire [53*HALF-1:0] square_ultraharmonic;
    wire [53*HALF-1:0] square_broadband;

    genvar j;
    generate
        for (j = 0; j < HALF; j = j + 1) begin : g_squarer
            wire [27:0] lane_harmonic      = second_half ? harmonic[28*(j+HALF) +: 28]      : harmonic[28*j +: 28];
            wire [27:0] lane_ultraharmonic = second_half ? ultraharmonic[28*(j+HALF) +: 28] : ultraharmonic[28*j +: 28];
            wire [27:0] lane_broadband     = second_half ? broadband[28*(j+HALF) +: 28]     : broadband[28*j +: 28];

            upam_squarer u_harmonic (
                .clk   (clk),
                .value (lane_harmonic),
                .square(square_harmonic[53*j +: 53])
            );

            upam_squarer u_ultraharmonic (
                .clk   (clk),
                .value (lane_ultraharmonic),
                .square(square_ultraharmonic[53*j +: 53])
            );

            upam_squarer u_broadband (
                .clk   (clk),
                .value (lane_broadband),
                .square(square_broadband[53*j +: 53])
            );
        end
    endgenerate

    // Sum of the cycle's squares
    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg [54:0] sum_harmonic;
    reg [54:0] sum_ultraharmonic;
    reg [54:0] sum_broadband;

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

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
        end else begin
            sum_valid <= square_valid[2];
            sum_first <= square_first[2];
            sum_last  <= square_last[2];
        end
    end

    always @(posedge clk) begin
        sum_harmonic      <= cycle_harmonic;
        sum_ultraharmonic <= cycle_ultraharmonic;
        sum_broadband     <= cycle_broadband;
    end

    // Integrators
    always @(posedge clk) begin
        if (!rst_n) begin
            energy_valid         <= 1'b0;
            energy_harmonic      <= 64'd0;
            energy_ultraharmonic <= 64'd0;
            energy_broadband     <= 64'd0;
        end else begin
            energy_valid <= sum_valid & sum_last;
            if (sum_valid && sum_first) begin
                energy_harmonic      <= {9'd0, sum_harmonic};
                energy_ultraharmonic <= {9'd0, sum_ultraharmonic};
                energy_broadband     <= {9'd0, sum_broadband};
            end else if (sum_valid) begin
                energy_harmonic      <= energy_harmonic + {9'd0, sum_harmonic};
                energy_ultraharmonic <= energy_ultraharmonic + {9'd0, sum_ultraharmonic};
                energy_broadband     <= energy_broadband + {9'd0, sum_broadband};
            end
        end
    end

endmodule
