// Harmonic, ultraharmonic and broadband combs on the beam series.
// Two delay lines of D samples give x(t-D) and x(t-2D). Each rotates the group
// by D mod LANES across the current and previous group, then delays whole
// groups in a chain that is entered at every fourth register and tapped at one
// of its last four. Taps from before the pixel's sample 0 are forced to zero,
// so the history never needs clearing.
module upam_comb #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [6:0]          comb_period,

    input  wire                beam_valid,
    input  wire                beam_first,
    input  wire [27*LANES-1:0] beam_data,

    output reg                 comb_valid,
    output reg                 comb_first,
    output reg                 comb_last,
    output reg  [14*LANES-1:0] harmonic,
    output reg  [14*LANES-1:0] ultraharmonic,
    output reg  [14*LANES-1:0] broadband
);

    localparam HALF        = LANES / 2;
    localparam LOG_LANES   = (LANES == 4) ? 2 : 1;
    localparam GROUP_BITS  = 9 - LOG_LANES;
    localparam CHAIN       = 64 / LANES;
    localparam GROUP_WIDTH = 27 * LANES;

    localparam [6:0] CHAIN_LENGTH = CHAIN;

    localparam [GROUP_BITS-1:0] LAST_GROUP = {GROUP_BITS{1'b1}};

    // Tap position from D, registered since D only changes between maps
    wire [6:0] group_delay = comb_period >> LOG_LANES;
    wire [6:0] slack       = CHAIN_LENGTH - group_delay;

    reg [LOG_LANES-1:0] rotation;
    reg [6:0]           entry;
    reg [1:0]           tap;

    always @(posedge clk) begin
        rotation <= comb_period[LOG_LANES-1:0];
        entry    <= {slack[6:2], 2'b01};
        tap      <= slack[1:0];
    end

    // Group index within the pixel
    reg [GROUP_BITS-1:0] group_count;

    wire [GROUP_BITS-1:0] group_index = beam_first ? {GROUP_BITS{1'b0}} : group_count;

    always @(posedge clk) begin
        if (!rst_n)
            group_count <= {GROUP_BITS{1'b0}};
        else if (beam_valid)
            group_count <= group_index + 1'b1;
    end

    // Taps before sample 0, computed a group ahead. The group after a pixel's
    // last one wraps to sample 0, and group 0 is always masked because D is
    // at least 8.
    wire [8:0] next_sample = {group_index + 1'b1, {LOG_LANES{1'b0}}};

    reg [LANES-1:0] early_one;
    reg [LANES-1:0] early_two;

    integer m;

    always @(posedge clk) begin
        if (!rst_n) begin
            early_one <= {LANES{1'b1}};
            early_two <= {LANES{1'b1}};
        end else if (beam_valid) begin
            for (m = 0; m < LANES; m = m + 1) begin
                early_one[m] <= (next_sample + m[8:0]) < {2'd0, comb_period};
                early_two[m] <= (next_sample + m[8:0]) < {1'b0, comb_period, 1'b0};
            end
        end
    end

    wire [LANES-1:0] mask_one = early_one;
    wire [LANES-1:0] mask_two = early_two;

    // History registers clock only on valid groups
    wire history_clk;

    upam_clock_gate u_history_gate (
        .clk        (clk),
        .enable     (beam_valid),
        .test_enable(scan_en),
        .gated_clk  (history_clk)
    );

    reg [GROUP_WIDTH-1:0] previous_one;
    reg [GROUP_WIDTH-1:0] previous_two;
    reg [GROUP_WIDTH-1:0] staged_two;
    reg [GROUP_WIDTH*CHAIN-1:0] chain_one;
    reg [GROUP_WIDTH*(CHAIN-1)-1:0] chain_two;

    reg [GROUP_WIDTH-1:0] tap_one;
    reg [GROUP_WIDTH-1:0] tap_two;

    // Fine tap
    always @(*) begin
        case (tap)
            2'd0: begin
                tap_one = chain_one[GROUP_WIDTH*(CHAIN-1) +: GROUP_WIDTH];
                tap_two = chain_two[GROUP_WIDTH*(CHAIN-2) +: GROUP_WIDTH];
            end
            2'd1: begin
                tap_one = chain_one[GROUP_WIDTH*(CHAIN-2) +: GROUP_WIDTH];
                tap_two = chain_two[GROUP_WIDTH*(CHAIN-3) +: GROUP_WIDTH];
            end
            2'd2: begin
                tap_one = chain_one[GROUP_WIDTH*(CHAIN-3) +: GROUP_WIDTH];
                tap_two = chain_two[GROUP_WIDTH*(CHAIN-4) +: GROUP_WIDTH];
            end
            default: begin
                tap_one = chain_one[GROUP_WIDTH*(CHAIN-4) +: GROUP_WIDTH];
                tap_two = chain_two[GROUP_WIDTH*(CHAIN-5) +: GROUP_WIDTH];
            end
        endcase
    end

    wire [GROUP_WIDTH-1:0] rotated_one;
    wire [GROUP_WIDTH-1:0] rotated_two;
    wire [GROUP_WIDTH-1:0] delayed_one;
    wire [GROUP_WIDTH-1:0] delayed_two;

    wire [2*GROUP_WIDTH-1:0] window_one = {beam_data, previous_one};
    wire [2*GROUP_WIDTH-1:0] window_two = {delayed_one, previous_two};

    // Rotation by D mod LANES and masking before sample 0
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            reg [26:0] pick_one;
            reg [26:0] pick_two;

            integer r;

            always @(*) begin
                pick_one = window_one[27*(LANES + l) +: 27];
                pick_two = window_two[27*(LANES + l) +: 27];
                for (r = 1; r < LANES; r = r + 1) begin
                    if (rotation == r[LOG_LANES-1:0]) begin
                        pick_one = window_one[27*(LANES + l - r) +: 27];
                        pick_two = window_two[27*(LANES + l - r) +: 27];
                    end
                end
            end

            assign rotated_one[27*l +: 27] = pick_one;
            assign rotated_two[27*l +: 27] = pick_two;

            assign delayed_one[27*l +: 27] = mask_one[l] ? 27'd0 : tap_one[27*l +: 27];
            assign delayed_two[27*l +: 27] = mask_two[l] ? 27'd0 : tap_two[27*l +: 27];
        end
    endgenerate

    // Group chains, entered at every fourth register. The second line's
    // input is registered once before it fans out to the entries, so its
    // chain is one group shorter.
    always @(posedge history_clk) begin
        previous_one <= beam_data;
        previous_two <= delayed_one;
        staged_two   <= rotated_two;
        chain_one[GROUP_WIDTH-1:0] <= rotated_one;
        chain_two[GROUP_WIDTH-1:0] <= staged_two;
    end

    genvar i;
    generate
        for (i = 2; i <= CHAIN; i = i + 1) begin : g_chain
            localparam [6:0] POSITION = i;

            if (i % 4 == 1) begin : g_entry
                always @(posedge history_clk) begin
                    if (POSITION <= entry)
                        chain_one[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= rotated_one;
                    else
                        chain_one[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= chain_one[GROUP_WIDTH*(i-2) +: GROUP_WIDTH];
                end

                if (i < CHAIN) begin : g_second
                    always @(posedge history_clk) begin
                        if (POSITION <= entry)
                            chain_two[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= staged_two;
                        else
                            chain_two[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= chain_two[GROUP_WIDTH*(i-2) +: GROUP_WIDTH];
                    end
                end
            end else begin : g_shift
                always @(posedge history_clk) begin
                    chain_one[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= chain_one[GROUP_WIDTH*(i-2) +: GROUP_WIDTH];
                end

                if (i < CHAIN) begin : g_second
                    always @(posedge history_clk) begin
                        chain_two[GROUP_WIDTH*(i-1) +: GROUP_WIDTH] <= chain_two[GROUP_WIDTH*(i-2) +: GROUP_WIDTH];
                    end
                end
            end
        end
    endgenerate

    // Comb outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            comb_valid <= 1'b0;
            comb_first <= 1'b0;
            comb_last  <= 1'b0;
        end else begin
            comb_valid <= beam_valid;
            comb_first <= beam_valid & beam_first;
            comb_last  <= beam_valid & (group_index == LAST_GROUP);
        end
    end

    // The low lanes go out in the group's first cycle and the high lanes,
    // held in their own registers, follow in the second
    reg [14*LANES-1:0] harmonic_high;
    reg [14*LANES-1:0] ultraharmonic_high;
    reg [14*LANES-1:0] broadband_high;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_output
            wire [27:0] current = {beam_data[27*l+26], beam_data[27*l +: 27]};
            wire [27:0] one     = {delayed_one[27*l+26], delayed_one[27*l +: 27]};
            wire [27:0] two     = {delayed_two[27*l+26], delayed_two[27*l +: 27]};

            if (l < HALF) begin : g_low
                always @(posedge clk) begin
                    if (beam_valid) begin
                        harmonic[28*l +: 28]      <= current + one;
                        ultraharmonic[28*l +: 28] <= current - one;
                        broadband[28*l +: 28]     <= current - two;
                    end else begin
                        harmonic[28*l +: 28]      <= harmonic_high[28*l +: 28];
                        ultraharmonic[28*l +: 28] <= ultraharmonic_high[28*l +: 28];
                        broadband[28*l +: 28]     <= broadband_high[28*l +: 28];
                    end
                end
            end else begin : g_high
                always @(posedge history_clk) begin
                    harmonic_high[28*(l-HALF) +: 28]      <= current + one;
                    ultraharmonic_high[28*(l-HALF) +: 28] <= current - one;
                    broadband_high[28*(l-HALF) +: 28]     <= current - two;
                end
            end
        end
    endgenerate

endmodule
