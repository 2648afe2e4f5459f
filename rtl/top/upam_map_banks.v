// The three map banks and their functional access.
// Each pixel's energies are shifted and saturated to 32 bits as they arrive,
// and added to the pixel's half of word p/2 by read-modify-write: the sum is
// saturated on the read data, registered in the same register that held the
// energy, and written back under a half-word mask in the next cycle.
// An update that clips, in its shift or in its sum, raises its band's bit of
// map_saturated for one cycle.
// A clear writes zeros to all words of the three banks, and the readout reads
// one bank at a time. The BIST pattern units sit beside their banks.
module upam_map_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         map_start,
    input  wire [9:0]   map_pixels,
    input  wire [5:0]   output_shift,
    input  wire         energy_valid,
    input  wire [63:0]  energy_harmonic,
    input  wire [63:0]  energy_ultraharmonic,
    input  wire [63:0]  energy_broadband,
    output reg          map_written,
    output reg  [2:0]   map_saturated,

    input  wire         clear_start,
    output reg          clear_busy,

    input  wire         read_valid,
    input  wire [1:0]   read_bank,
    input  wire [7:0]   read_address,
    output wire [191:0] bank_dout,

    input  wire         bist_clear,
    input  wire         bist_en,
    input  wire         bist_access,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire [2:0]   bist_inject,
    output wire [2:0]   bist_fail
);

    // Energies shifted and saturated as they arrive. A shifted energy
    // saturates when a bit at or above 32 plus the shift is set, so the
    // upper words are masked by a thermometer code of the shift.
    reg [95:0] rmw_add;
    reg [2:0]  rmw_clipped;
    reg [31:0] upper_mask;
    reg [4:0]  rmw_stage;
    reg [8:0]  rmw_pixel;

    wire [95:0] rmw_result;
    wire [2:0]  rmw_total_carry;

    // The shift is registered beside the shifters, since the register file
    // sits by the register port at the south edge. A write to it is refused
    // while a map runs, so no update ever sees the extra cycle.
    reg [5:0] shift_amount;

    always @(posedge clk) begin
        if (!rst_n)
            shift_amount <= 6'd0;
        else
            shift_amount <= output_shift;
    end

    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            upper_mask[bit_index] = ~shift_amount[5] & (bit_index[4:0] >= shift_amount[4:0]);
    end

    wire [191:0] energy = {energy_broadband, energy_ultraharmonic, energy_harmonic};

    wire scale_clk;

    // The register is idle between a pixel's sum and the next pixel's
    // energies (251 cycles at 4 lanes), so it takes the sum as well
    wire rmw_sum = rmw_stage[3];

    upam_clock_gate u_scale_gate (
        .clk        (clk),
        .enable     (energy_valid | rmw_sum),
        .test_enable(scan_en),
        .gated_clk  (scale_clk)
    );

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_scale
            wire [31:0] shifted;
            wire [31:0] unused_shifted;
            wire        saturate = |(energy[64*i + 32 +: 32] & upper_mask);

            assign {unused_shifted, shifted} = energy[64*i +: 64] >> shift_amount;

            always @(posedge scale_clk) begin
                if (rmw_sum) begin
                    rmw_add[32*i +: 32] <= rmw_result[32*i +: 32];
                    rmw_clipped[i]      <= rmw_clipped[i] | rmw_total_carry[i];
                end else begin
                    rmw_add[32*i +: 32] <= saturate ? 32'hFFFF_FFFF : shifted;
                    rmw_clipped[i]      <= saturate;
                end
            end
        end
    endgenerate

    // Read-modify-write: the word is read in the cycle after the energies,
    // summed three cycles later and its pixel's half written back in the
    // cycle after the sum
    wire rmw_read  = rmw_stage[0];
    wire rmw_write = rmw_stage[4];
    wire rmw_last  = ({1'b0, rmw_pixel} == map_pixels - 10'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            rmw_stage   <= 5'd0;
            rmw_pixel   <= 9'd0;
            map_written <= 1'b0;
        end else begin
            rmw_stage   <= {rmw_stage[3:0], energy_valid};
            map_written <= rmw_write & rmw_last;
            if (map_start)
                rmw_pixel <= 9'd0;
            else if (rmw_write)
                rmw_pixel <= rmw_pixel + 9'd1;
        end
    end

    // Saturated sum of the pixel's half of the word and its energy
    wire [2:0] rmw_clip;

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_update
            wire [31:0] half  = rmw_pixel[0] ? bank_dout[64*i + 32 +: 32] : bank_dout[64*i +: 32];
            wire [32:0] total = {1'b0, half} + {1'b0, rmw_add[32*i +: 32]};

            assign rmw_result[32*i +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
            assign rmw_total_carry[i]     = total[32];
            assign rmw_clip[i]            = rmw_write & rmw_clipped[i];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            map_saturated <= 3'd0;
        else
            map_saturated <= rmw_clip;
    end

    // Clear
    reg [7:0] clear_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_busy    <= 1'b0;
            clear_address <= 8'd0;
        end else if (clear_start) begin
            clear_busy    <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255)
                clear_busy <= 1'b0;
        end
    end

    // Banks
    wire [1:0] half_select = rmw_pixel[0] ? 2'b10 : 2'b01;

    wire [7:0] address = clear_busy ? clear_address :
                         read_valid ? read_address :
                                      rmw_pixel[8:1];

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_bank
            wire        read_here = read_valid & (read_bank == i);
            wire        men       = rmw_read | rmw_write | clear_busy | read_here;
            wire        wen       = rmw_write | clear_busy;
            wire        ren       = rmw_read | read_here;
            wire [31:0] result    = rmw_add[32*i +: 32];
            wire [63:0] din       = clear_busy ? 64'd0 : {result, result};
            wire [1:0]  halves    = clear_busy ? 2'b11 : half_select;

            wire        mem_bist_en;
            wire        mem_bist_men;
            wire        mem_bist_wen;
            wire        mem_bist_ren;
            wire [7:0]  mem_bist_addr;
            wire        mem_bist_data;
            wire        mem_bist_flip;

            upam_sram u_sram (
                .clk      (clk),
                .access_clk(clk),
                .data_clk  (clk),
                .bist_clk  (clk),
                .rst_n    (rst_n),
                .men      (men),
                .wen      (wen),
                .ren      (ren),
                .addr     (address),
                .din         (din),
                .write_halves(halves),
                .dout     (bank_dout[64*i +: 64]),
                .bist_en  (mem_bist_en),
                .bist_men (mem_bist_men),
                .bist_wen (mem_bist_wen),
                .bist_ren (mem_bist_ren),
                .bist_addr(mem_bist_addr),
                .bist_data(mem_bist_data),
                .bist_flip(mem_bist_flip)
            );

            upam_bist_bank u_bist (
                .clk          (clk),
                .rst_n        (rst_n),
                .inject       (bist_inject[i]),
                .fail         (bist_fail[i]),
                .bist_clear   (bist_clear),
                .bist_en      (bist_en),
                .bist_access  (bist_access),
                .bist_write   (bist_write),
                .bist_addr    (bist_addr),
                .bist_data    (bist_data),
                .bist_check   (bist_check),
                .bist_expect  (bist_expect),
                .mem_bist_en  (mem_bist_en),
                .mem_bist_men (mem_bist_men),
                .mem_bist_wen (mem_bist_wen),
                .mem_bist_ren (mem_bist_ren),
                .mem_bist_addr(mem_bist_addr),
                .mem_bist_data(mem_bist_data),
                .mem_bist_flip(mem_bist_flip),
                .mem_dout     (bank_dout[64*i +: 64])
            );
        end
    endgenerate

endmodule
