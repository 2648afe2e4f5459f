diff --git a/design.json b/design.json
index a641e4b..63c1d05 100644
--- a/design.json
+++ b/design.json
@@ -83,7 +83,8 @@
       "+test=collisions +seed=3",
       "+test=align",
       "+test=range +seed=2",
-      "+test=accumulate +seed=4"
+      "+test=accumulate +seed=4",
+      "+test=saturation +seed=6"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/README.rst b/model/README.rst
index f358aca..96a6158 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -21,11 +21,15 @@ each pixel the model then computes:
   weighted by the apodization of the in-range elements
 * the harmonic, ultraharmonic and broadband comb series, with zero history
   before t = 0
-* the three energies and the saturating map update
+* the three energies and the saturating map update, with whether it clipped
 
-An ``Engine`` holds the three maps and ``RANGE_COUNT`` from reset. Each call
-of ``run_map`` adds one burst's map, so several bursts accumulate as in the
-RTL, and ``readout`` returns the 768 beats in readout order.
+An ``Engine`` holds the three maps, ``RANGE_COUNT`` and the three saturation
+flags from reset. Each call of ``run_map`` adds one burst's map, so several
+bursts accumulate as in the RTL, and ``readout`` returns the 768 beats in
+readout order. An update sets its band's flag when the shifted energy or the
+sum reaches 2^32, and ``status_flags`` gives the flags as ``STATUS`` bits 17
+to 19 show them after the map. ``write_status`` clears the flags whose bits
+a ``STATUS`` write sets to 1.
 
 The arithmetic is exact. Square roots use ``math.isqrt`` and energies are
 Python integers (the largest is below 2^61). The beam series uses NumPy
@@ -49,13 +53,15 @@ Running it
 ``python3 model/upam_model.py --self-test`` runs hand-computed checks: an
 impulse through one element at fractions 5 and 0, delays of -40, 8,191 and
 8,192, a full-scale beam that saturates both the shifted energy and the
-accumulated sum, and the 16-bit grid wrap. It prints ``SELF-TEST PASS`` or
+accumulated sum (with the flags that it sets), single updates just below
+and at 2^32, and the 16-bit grid wrap. It prints ``SELF-TEST PASS`` or
 ``SELF-TEST FAIL`` and exits 1 on a failure.
 
 ``python3 model/upam_model.py --case tests/cases/NAME`` reads a case's
 inputs, recomputes it and compares the result with its expected files. Add
 ``--pixel P`` to print that pixel's delays, energies and map halves, which
-helps when the testbench reports a mismatch.
+helps when the testbench reports a mismatch. The summary line also gives the
+saturation flags after the case's last burst.
 
 Making the cases
 ----------------
diff --git a/model/upam_model.py b/model/upam_model.py
index 7a04718..7fcca8a 100644
--- a/model/upam_model.py
+++ b/model/upam_model.py
@@ -19,6 +19,8 @@ BANDS = ("harmonic", "ultraharmonic", "broadband")
 DELAY_MAX = 8191
 HALF_MAX = (1 << 32) - 1
 RANGE_COUNT_MAX = 0xFFFF
+SATURATED_SHIFT = 17
+SATURATED_BIT = 1 << SATURATED_SHIFT
 
 # register addresses
 COMB_PERIOD = 0x04
@@ -214,12 +216,20 @@ def map_pixel(settings, padded, pixel):
     return PixelResult(delays, beam, combs, energies)
 
 
+def map_update(half, value, shift):
+    """New map half and whether the update clipped, for one band's energy."""
+    shifted = value >> shift
+    total = half + min(shifted, HALF_MAX)
+    return min(total, HALF_MAX), shifted > HALF_MAX or total > HALF_MAX
+
+
 class Engine:
-    """Map banks and RANGE_COUNT, starting from cleared maps after reset."""
+    """Map banks, RANGE_COUNT and the saturation flags, starting from reset."""
 
     def __init__(self):
         self.halves = [[0] * PIXELS for _ in BANDS]
         self.range_count = 0
+        self.saturated = [False] * len(BANDS)
 
     def run_map(self, settings, window):
         padded = padded_window(window)
@@ -229,11 +239,21 @@ class Engine:
             out_of_range = sum(1 for d in result.delays if not d.in_range)
             self.range_count = min(self.range_count + out_of_range, RANGE_COUNT_MAX)
             for band, value in enumerate(result.energies):
-                add = min(value >> settings.output_shift, HALF_MAX)
-                self.halves[band][pixel] = min(self.halves[band][pixel] + add, HALF_MAX)
+                half, clipped = map_update(self.halves[band][pixel], value, settings.output_shift)
+                self.halves[band][pixel] = half
+                self.saturated[band] |= clipped
             results.append(result)
         return results
 
+    def status_flags(self):
+        """STATUS bits 17 to 19 as the flags stand."""
+        return sum(SATURATED_BIT << band for band, flag in enumerate(self.saturated) if flag)
+
+    def write_status(self, data):
+        for band in range(len(BANDS)):
+            if data >> (SATURATED_SHIFT + band) & 1:
+                self.saturated[band] = False
+
     def words(self, band):
         halves = self.halves[band]
         return [halves[2 * word] | halves[2 * word + 1] << 32 for word in range(MAP_WORDS)]
@@ -320,8 +340,20 @@ def self_test():
     check("full-scale energies", results[0].energies, (500 << 52, 1 << 54, 1 << 55))
     check("saturated add", [engine.halves[band][0] for band in range(3)],
           [HALF_MAX, 1 << 31, HALF_MAX])
+    check("flags after a shifted energy of 2^32", engine.status_flags(), 0xA0000)
+    engine.write_status(0xFFFD_FFFF)
+    check("flags after writing 1 beside bit 17", engine.status_flags(), 0x20000)
     engine.run_map(settings, window)
     check("saturated sum", [engine.halves[band][0] for band in range(3)], [HALF_MAX] * 3)
+    check("flags after a sum of 2^32", engine.status_flags(), 0xE0000)
+
+    # clip limits of one update
+    check("sum of 2^32 - 1", map_update(1 << 31, (1 << 31) - 1, 0), (HALF_MAX, False))
+    check("sum of 2^32", map_update(1 << 31, 1 << 31, 0), (HALF_MAX, True))
+    check("full half and an add of 0", map_update(HALF_MAX, 255, 8), (HALF_MAX, False))
+    check("full half and an add of 1", map_update(HALF_MAX, 256, 8), (HALF_MAX, True))
+    check("shifted energy of 2^32 - 1", map_update(0, (HALF_MAX << 5) + 31, 5), (HALF_MAX, False))
+    check("shifted energy of 2^32", map_update(0, 1 << 37, 5), (HALF_MAX, True))
 
     # vector and scalar forms agree on random delays and weights
     generator = random.Random(1)
@@ -413,7 +445,7 @@ def check_case(directory, pixel=None):
         print(f"  map halves {[engine.halves[band][pixel] for band in range(len(BANDS))]}")
     for mismatch in mismatches[:20]:
         print(f"mismatch: {mismatch}")
-    print(f"{directory.name}: range count {engine.range_count}, "
+    print(f"{directory.name}: range count {engine.range_count}, saturation flags {engine.status_flags():#07x}, "
           f"{'PASS' if not mismatches else f'FAIL ({len(mismatches)} mismatches)'}")
     return 1 if mismatches else 0
 
diff --git a/rtl/top/upam_map_banks.v b/rtl/top/upam_map_banks.v
index e73d203..86f14a4 100644
--- a/rtl/top/upam_map_banks.v
+++ b/rtl/top/upam_map_banks.v
@@ -2,6 +2,8 @@
 // Each pixel's energies are shifted and saturated to 32 bits as they arrive,
 // and added to the pixel's half of word p/2 by read-modify-write: the sum is
 // saturated on the read data and written back under a half-word mask.
+// An update that clips, in its shift or in its sum, raises its band's bit of
+// map_saturated for one cycle.
 // A clear writes zeros to all words of the three banks, and the readout reads
 // one bank at a time. The BIST pattern units sit beside their banks.
 module upam_map_banks (
@@ -17,6 +19,7 @@ module upam_map_banks (
     input  wire [63:0]  energy_ultraharmonic,
     input  wire [63:0]  energy_broadband,
     output reg          map_written,
+    output reg  [2:0]   map_saturated,
 
     input  wire         clear_start,
     output reg          clear_busy,
@@ -42,6 +45,7 @@ module upam_map_banks (
     // saturates when a bit at or above 32 plus the shift is set, so the
     // upper words are masked by a thermometer code of the shift.
     reg [95:0] rmw_add;
+    reg [2:0]  rmw_clipped;
     reg [31:0] upper_mask;
 
     integer bit_index;
@@ -73,6 +77,7 @@ module upam_map_banks (
 
             always @(posedge scale_clk) begin
                 rmw_add[32*i +: 32] <= saturate ? 32'hFFFF_FFFF : shifted;
+                rmw_clipped[i]      <= saturate;
             end
         end
     endgenerate
@@ -103,6 +108,7 @@ module upam_map_banks (
 
     // Saturated sum of the pixel's half of the word and its energy
     wire [95:0] rmw_result;
+    wire [2:0]  rmw_clip;
 
     generate
         for (i = 0; i < 3; i = i + 1) begin : g_update
@@ -110,9 +116,17 @@ module upam_map_banks (
             wire [32:0] total = {1'b0, half} + {1'b0, rmw_add[32*i +: 32]};
 
             assign rmw_result[32*i +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
+            assign rmw_clip[i]            = rmw_write & (rmw_clipped[i] | total[32]);
         end
     endgenerate
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            map_saturated <= 3'd0;
+        else
+            map_saturated <= rmw_clip;
+    end
+
     // Clear
     reg [7:0] clear_address;
 
diff --git a/rtl/top/upam_reg_file.v b/rtl/top/upam_reg_file.v
index 9da1d01..c8e8c80 100644
--- a/rtl/top/upam_reg_file.v
+++ b/rtl/top/upam_reg_file.v
@@ -25,6 +25,7 @@ module upam_reg_file #(
     input  wire          bist_done,
     input  wire [18:0]   bist_fail,
     input  wire          range_increment,
+    input  wire [2:0]    map_saturated,
     input  wire [26:0]   probe_data,
 
     output reg           arm_start,
@@ -151,6 +152,18 @@ module upam_reg_file #(
             sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
 
+    // Sticky map saturation, one bit a band
+    reg [19:17] saturated;
+
+    wire [19:17] saturated_clear = status_write ? access_wdata[19:17] : 3'd0;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            saturated <= 3'd0;
+        else
+            saturated <= (saturated & ~saturated_clear) | map_saturated;
+    end
+
     // Range count, saturating
     reg [15:0] range_count;
 
@@ -256,8 +269,9 @@ module upam_reg_file #(
         access_rdata = 32'd0;
         case (access_addr)
             ADDR_ID:               access_rdata = ID_VALUE;
-            ADDR_STATUS:           access_rdata = {17'd0, sticky, 1'b0, bist_done, bist_busy, readout_busy,
-                                                   clear_busy, map_busy, capture_done, capture_busy};
+            ADDR_STATUS:           access_rdata = {12'd0, saturated, 2'd0, sticky, 1'b0, bist_done, bist_busy,
+                                                   readout_busy, clear_busy, map_busy, capture_done,
+                                                   capture_busy};
             ADDR_COMB_PERIOD:      access_rdata = {25'd0, comb_period};
             ADDR_OUTPUT_SHIFT:     access_rdata = {26'd0, output_shift};
             ADDR_REFERENCE_OFFSET: access_rdata = {15'd0, reference_offset};
diff --git a/rtl/top/upam_top.v b/rtl/top/upam_top.v
index b848584..ed75cc1 100644
--- a/rtl/top/upam_top.v
+++ b/rtl/top/upam_top.v
@@ -110,6 +110,7 @@ module upam_top #(
     wire [31:0]   element_word;
     wire          element_busy;
     wire [255:0]  apodization;
+    wire [2:0]    map_saturated;
 
     upam_reg_file #(
         .LANES(LANES)
@@ -131,6 +132,7 @@ module upam_top #(
         .bist_done       (bist_done),
         .bist_fail       (bist_fail),
         .range_increment (range_increment),
+        .map_saturated   (map_saturated),
         .probe_data      (probe_data),
         .arm_start       (arm_start),
         .map_start       (map_start),
@@ -570,6 +572,7 @@ module upam_top #(
         .energy_ultraharmonic(energy_ultraharmonic),
         .energy_broadband    (energy_broadband),
         .map_written         (map_written),
+        .map_saturated       (map_saturated),
         .clear_start         (clear_start),
         .clear_busy          (clear_busy),
         .read_valid          (read_valid),
diff --git a/tb/README.rst b/tb/README.rst
index 32aa6f5..5415e8c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -178,6 +178,21 @@ Runs
        of a random burst at D = 9, 10, 11, 37, 50 and 63, against energies
        that the bench computes.
      -
+   * - ``saturation``
+     - The STATUS flags of release 1.1 on one- to eight-pixel maps at
+       D = 8, whose energies the bench computes exactly and whose words it
+       compares after each step. Each band saturates alone at
+       ``OUTPUT_SHIFT`` 0 (in the last pixel of a map only, and in every
+       pixel), and alone through three maps into one half at shift 8. In
+       each band, sums of exactly 2^32 - 1 and 2^32, an add of 0 and of 1 to
+       a full half, and shifted energies of exactly 2^32 - 1 and 2^32. A
+       write of 1 in mid-map clears a flag that the next pixels set again.
+       Writes of 0 and of 1 to every other bit, clear, readout, arm, map and
+       BIST commands keep the flags. ``reg_rst_n`` in a map keeps them,
+       ``rst_n`` clears them and no flag follows. The first read that shows
+       ``map_busy`` low shows every flag of its map, with its polls started
+       at every ``reg_clk`` phase.
+     -
 
 Every run also passes in the second build with ``UPAM_LANES`` set to 2,
 which covers fault 3. The cases do not depend on ``LANES``.
@@ -213,11 +228,11 @@ cell models:
        tb/sim_models/*.v tb/upam_tb.sv
    build/tb/obj/Vupam_tb +test=workload +period_ns=6.666
 
-Add ``+define+UPAM_LANES=2`` for the second build. The runs are
-``workload``, ``virus``, ``bist``, ``reset_core``, ``reset_reg``,
-``reset_both``, ``collisions``, ``align``, ``range`` and ``accumulate``.
-Together they simulate about 3.2 ms at 4 lanes (the workload alone 0.9 ms),
-which Verilator runs in about 13 seconds, and 4.9 ms at 2 lanes in about 17
+Add ``+define+UPAM_LANES=2`` for the second build. The runs are ``workload``,
+``virus``, ``bist``, ``reset_core``, ``reset_reg``, ``reset_both``,
+``collisions``, ``align``, ``range``, ``accumulate`` and ``saturation``.
+Together they simulate about 3.8 ms at 4 lanes (the workload alone 0.9 ms),
+which Verilator runs in about 14 seconds, and 5.7 ms at 2 lanes in about 20
 seconds. Each run is a process of its own and the register host and the AFE
 driver are processes that the runs call on, because Verilator expands every
 task call in place and one large process makes the build very slow.
@@ -256,6 +271,11 @@ A few points are open in the interface, and the bench takes these readings:
   the reset or the reset value, unless the host saw its acknowledge before
   the reset (old value) or raised the request during it (reset value). It
   never returns anything else.
+* A write of 1 to a saturation flag that meets a setting update in the
+  same ``clk`` cycle cannot be placed in that cycle from the ports, because
+  the bench does not see the cycle of the update. The ``saturation`` run
+  clears a flag in mid-map and sees later pixels set it again, which a
+  design in which the write wins passes as well.
 
 Mutants that no input shows
 ---------------------------
diff --git a/tb/upam_tb.sv b/tb/upam_tb.sv
index d10d29c..c65a185 100644
--- a/tb/upam_tb.sv
+++ b/tb/upam_tb.sv
@@ -47,6 +47,11 @@ module upam_tb;
     localparam logic [31:0] ST_STICKY          = 32'h7F00;
     localparam logic [31:0] ST_BUSY            = 32'h003D;
     localparam logic [31:0] ST_RANGE_CLEAR     = 32'h1_0000;
+    localparam logic [31:0] ST_HARMONIC_SATURATED      = 32'h2_0000;
+    localparam logic [31:0] ST_ULTRAHARMONIC_SATURATED = 32'h4_0000;
+    localparam logic [31:0] ST_BROADBAND_SATURATED     = 32'h8_0000;
+    localparam logic [31:0] ST_SATURATED               = 32'hE_0000;
+    localparam logic [31:0] ST_UNUSED                  = 32'hFFF0_8000;
 
     localparam logic [27:0] ID_PREFIX = 28'h5041_4D0;
     localparam logic [31:0] BIST_DONE_FLAG = 32'h8000_0000;
@@ -285,6 +290,12 @@ module upam_tb;
         run_done = 1'b1;
     end
 
+    initial begin : saturation
+        wait (run_selected == 11);
+        run_saturation();
+        run_done = 1'b1;
+    end
+
     // Run selection
     initial begin : main
         logic [31:0] id;
@@ -326,6 +337,7 @@ module upam_tb;
             "align":      run_selected = 8;
             "range":      run_selected = 9;
             "accumulate": run_selected = 10;
+            "saturation": run_selected = 11;
             default:      abort_run($sformatf("unknown run %s", test_name));
         endcase
         wait (run_done);
diff --git a/tb/upam_tb_runs.svh b/tb/upam_tb_runs.svh
index 6bc74c2..0c0516e 100644
--- a/tb/upam_tb_runs.svh
+++ b/tb/upam_tb_runs.svh
@@ -1210,3 +1210,435 @@ task automatic run_accumulate();
     run_case("comb64", 1'b1, READY_ALWAYS, 1'b1, elapsed);
     comb_period_sweep();
 endtask
+
+// saturation: STATUS bits 17 to 19
+
+// Stimuli at D = 8. Elements 0 and 1 sit at every in-range pixel
+// with weights 127 and 1, so x(t) = 127 S_0(t) + S_1(t). A pattern on the
+// first 400 samples favours one band (constant: harmonic, period 2D:
+// ultraharmonic, period 4D: broadband), and four impulses from sample 420 on
+// trim the energy. Their comb outputs never overlap, so each band's energy is
+// the pattern's times the scale squared plus twice the impulses squared.
+localparam int              SATURATION_PERIOD = 8;
+localparam int              PATTERN_LENGTH    = 400;
+localparam int              IMPULSE_FIRST     = 420;
+localparam int              IMPULSE_SPACING   = 20;
+localparam int              BOUNDARY_SHIFT    = 8;
+localparam int              TRACKED_PIXELS    = 8;
+localparam longint unsigned HALF_MAX          = 64'hFFFF_FFFF;
+localparam logic [31:0]     APODIZATION_PAIR  = 32'h0000_017F;
+
+longint          saturation_x [0:511];
+longint          impulse_height [0:3];
+longint unsigned band_energy [0:2];
+longint unsigned expected_half [0:2][0:TRACKED_PIXELS-1];
+logic [31:0]     expected_flags = '0;
+int              saturation_shift = 0;
+
+function automatic logic [31:0] band_flag(input int band);
+    return ST_HARMONIC_SATURATED << band;
+endfunction
+
+function automatic longint unsigned square_root(input longint unsigned value);
+    longint unsigned remainder;
+    longint unsigned root;
+    longint unsigned place;
+
+    remainder = value;
+    root = 0;
+    place = 64'h4000_0000_0000_0000;
+    while (place > remainder)
+        place = place >> 2;
+    while (place != 0) begin
+        if (remainder >= root + place) begin
+            remainder = remainder - root - place;
+            root = (root >> 1) + place;
+        end else begin
+            root = root >> 1;
+        end
+        place = place >> 2;
+    end
+    return root;
+endfunction
+
+function automatic longint band_pattern(input int band, input int t);
+    if (t >= PATTERN_LENGTH)
+        return 0;
+    if (band == 0)
+        return 1;
+    if (band == 1)
+        return (t / SATURATION_PERIOD) % 2 == 0 ? 1 : -1;
+    return (t / (2 * SATURATION_PERIOD)) % 2 == 0 ? 1 : -1;
+endfunction
+
+function automatic void comb_energies();
+    longint delayed;
+    longint delayed_twice;
+    longint h;
+    longint u;
+    longint b;
+
+    for (int band = 0; band < 3; band++)
+        band_energy[band] = 0;
+    for (int t = 0; t < 512; t++) begin
+        delayed = t >= SATURATION_PERIOD ? saturation_x[t - SATURATION_PERIOD] : 0;
+        delayed_twice = t >= 2 * SATURATION_PERIOD ? saturation_x[t - 2 * SATURATION_PERIOD] : 0;
+        h = saturation_x[t] + delayed;
+        u = saturation_x[t] - delayed;
+        b = saturation_x[t] - delayed_twice;
+        band_energy[0] = band_energy[0] + 64'(h * h);
+        band_energy[1] = band_energy[1] + 64'(u * u);
+        band_energy[2] = band_energy[2] + 64'(b * b);
+    end
+endfunction
+
+// burst[] and the energies for a pattern scale and impulse_height[]
+function automatic void saturation_burst(input int band, input longint scale);
+    longint coarse;
+    longint fine;
+
+    for (int t = 0; t < 512; t++)
+        saturation_x[t] = scale * band_pattern(band, t);
+    for (int i = 0; i < 4; i++)
+        saturation_x[IMPULSE_FIRST + IMPULSE_SPACING * i] = impulse_height[i];
+    for (int t = 0; t < 512; t++) begin
+        coarse = saturation_x[t] >= 0 ? (saturation_x[t] + 63) / 127 : -((63 - saturation_x[t]) / 127);
+        fine = saturation_x[t] - 127 * coarse;
+        if (coarse < -8192 || coarse > 8191)
+            abort_run($sformatf("x(%0d) = %0d is beyond two elements", t, saturation_x[t]));
+        burst[t] = '0;
+        burst[t][13:0] = 14'(coarse);
+        burst[t][27:14] = 14'(fine);
+    end
+    comb_energies();
+endfunction
+
+// The pattern alone at OUTPUT_SHIFT 0, scaled to about 1.25 x 2^32
+function automatic void saturating_burst(input int band);
+    impulse_height = '{default: 0};
+    saturation_burst(band, 1);
+    saturation_burst(band, longint'(square_root(64'h1_4000_0000 / band_energy[band])));
+endfunction
+
+// Scale and impulses that put the band's energy >> shift at exactly the
+// target. The greedy search aims at the middle of the target's window.
+function automatic void exact_burst(input int band, input longint unsigned target, input int shift);
+    longint unsigned pattern_energy;
+    longint unsigned aim;
+    longint unsigned scale;
+    longint unsigned remainder;
+    longint unsigned height;
+
+    impulse_height = '{default: 0};
+    saturation_burst(band, 1);
+    pattern_energy = band_energy[band];
+    aim = (target << shift) + ((64'h1 << shift) >> 1);
+    scale = square_root(aim / pattern_energy);
+    remainder = aim - pattern_energy * scale * scale;
+    for (int i = 0; i < 4; i++) begin
+        height = square_root(remainder / 2);
+        impulse_height[i] = longint'(height);
+        remainder = remainder - 2 * height * height;
+    end
+    saturation_burst(band, longint'(scale));
+    if ((band_energy[band] >> shift) != target)
+        abort_run($sformatf("band %0d energy %0d misses %0d at shift %0d", band, band_energy[band], target, shift));
+endfunction
+
+// The bench's own map update. Pixels from first on get the stimulus'
+// energies and the pixels before it none.
+function automatic void expect_map(input int pixels, input int first);
+    longint unsigned shifted;
+    longint unsigned total;
+
+    for (int p = 0; p < pixels; p++) begin
+        for (int band = 0; band < 3; band++) begin
+            shifted = p >= first ? band_energy[band] >> saturation_shift : 0;
+            total = expected_half[band][p] + (shifted > HALF_MAX ? HALF_MAX : shifted);
+            if (shifted > HALF_MAX || total > HALF_MAX)
+                expected_flags = expected_flags | band_flag(band);
+            expected_half[band][p] = total > HALF_MAX ? HALF_MAX : total;
+        end
+    end
+endfunction
+
+function automatic void check_flags(input logic [31:0] status, input string what);
+    if ((status & (ST_SATURATED | ST_UNUSED)) !== expected_flags)
+        report_error($sformatf("%s: STATUS %08h, flags %05h expected", what, status, expected_flags));
+endfunction
+
+// Every element at (0, 0). With last_only, pixel p lies 16 p sixteenths
+// along x and REFERENCE_OFFSET is that of the last pixel, so every pixel
+// before it has all its delays below 0 and energies of 0.
+task automatic saturation_setup(input int shift, input int pixels, input bit last_only);
+    reg_write(REG_COMB_PERIOD, SATURATION_PERIOD);
+    reg_write(REG_APODIZATION, APODIZATION_PAIR);
+    reg_write(REG_OUTPUT_SHIFT, shift);
+    reg_write(REG_GRID_STEP, last_only ? 32'd16 : 32'd0);
+    reg_write(REG_REFERENCE_OFFSET, last_only ? 16 * (pixels - 1) : 0);
+    reg_write(REG_MAP_PIXELS, pixels);
+    saturation_shift = shift;
+endtask
+
+task automatic saturation_clear();
+    clear_maps();
+    for (int band = 0; band < 3; band++)
+        for (int p = 0; p < TRACKED_PIXELS; p++)
+            expected_half[band][p] = 0;
+    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, "flags after a clear");
+endtask
+
+task automatic clear_flags(input logic [31:0] bits, input string what);
+    reg_write(REG_STATUS, bits);
+    expected_flags = expected_flags & ~bits;
+    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, what);
+endtask
+
+// A map, then STATUS read back to back until map_busy falls. The first read
+// that shows it low must show every flag of the map.
+task automatic saturation_map(input int pixels, input int first, input logic [31:0] intended, input string what);
+    logic [31:0] status;
+    longint unsigned start;
+
+    expect_map(pixels, first);
+    if (expected_flags !== intended)
+        abort_run($sformatf("%s: the stimulus gives flags %05h, not %05h", what, expected_flags, intended));
+    reg_write(REG_COMMAND, CMD_MAP);
+    start = host_ack_edge;
+    reg_read(REG_STATUS, status);
+    if (!(status & ST_MAP_BUSY) || (status & ST_MAP_REFUSED))
+        report_error($sformatf("%s: map not running after its command, STATUS %08h", what, status));
+    while (status & ST_MAP_BUSY) begin
+        reg_read(REG_STATUS, status);
+        if (host_ack_edge - start > longint'(pixels) * 2048 / lanes + 4000)
+            abort_run($sformatf("%s: map still running", what));
+    end
+    check_flags(status, what);
+endtask
+
+// Polls STATUS in a map until the flag shows
+task automatic wait_flag_in_map(input logic [31:0] flag, input string what, output logic [31:0] status);
+    do
+        reg_read(REG_STATUS, status);
+    while (!(status & flag) && (status & ST_MAP_BUSY));
+    if (!(status & ST_MAP_BUSY))
+        abort_run($sformatf("%s: the map ended before the flag showed, STATUS %08h", what, status));
+endtask
+
+task automatic saturation_compare(input string what);
+    logic [63:0] expected;
+    int mismatches;
+
+    readout(READY_ALWAYS);
+    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, {what, ", flags after a readout"});
+    mismatches = 0;
+    for (int i = 0; i < BEATS; i++) begin
+        expected = '0;
+        if (i % 256 < TRACKED_PIXELS / 2)
+            expected = {32'(expected_half[i / 256][2 * (i % 256) + 1]), 32'(expected_half[i / 256][2 * (i % 256)])};
+        if (beats[i] !== expected) begin
+            mismatches = mismatches + 1;
+            if (mismatches <= 4)
+                note($sformatf("%s: beat %0d is %016h, expected %016h", what, i, beats[i], expected));
+        end
+    end
+    if (mismatches != 0)
+        report_error($sformatf("%s: %0d map words differ", what, mismatches));
+endtask
+
+// One band saturated at OUTPUT_SHIFT 0, first by the last pixel of a map
+// alone, then by every pixel of a map in which a write of 1 clears the flag
+task automatic band_alone(input int band);
+    logic [31:0] flag;
+    logic [31:0] status;
+    bit cleared;
+
+    flag = band_flag(band);
+    saturating_burst(band);
+    note($sformatf("band %0d alone: energies %0d %0d %0d", band, band_energy[0], band_energy[1], band_energy[2]));
+    capture_burst(1'b0);
+    saturation_setup(0, 3, 1'b1);
+    saturation_clear();
+    saturation_map(3, 2, flag, $sformatf("band %0d saturated in the last pixel", band));
+    saturation_compare($sformatf("band %0d saturated in the last pixel", band));
+    clear_flags(flag, "flag after its write of 1");
+
+    // A pixel may set the flag again between the write and the read, so a
+    // few writes are allowed
+    saturation_setup(0, TRACKED_PIXELS, 1'b0);
+    saturation_clear();
+    expect_map(TRACKED_PIXELS, 0);
+    reg_write(REG_COMMAND, CMD_MAP);
+    wait_flag_in_map(flag, "flag in a map", status);
+    check_flags(status, "first flag in a map");
+    cleared = 1'b0;
+    for (int i = 0; i < 4 && !cleared; i++) begin
+        reg_write(REG_STATUS, flag);
+        reg_read(REG_STATUS, status);
+        cleared = (status & (ST_SATURATED | ST_MAP_BUSY)) == ST_MAP_BUSY;
+    end
+    if (!cleared)
+        report_error($sformatf("band %0d: a write of 1 in mid-map left STATUS %08h", band, status));
+    while (status & ST_MAP_BUSY)
+        reg_read(REG_STATUS, status);
+    check_flags(status, $sformatf("band %0d set again after a write of 1 in mid-map", band));
+    saturation_compare($sformatf("band %0d in every pixel", band));
+    clear_flags(flag, "flag after its write of 1");
+endtask
+
+// One band saturated only through three maps into the same half
+task automatic band_accumulated(input int band);
+    exact_burst(band, 64'h6000_0000, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_setup(BOUNDARY_SHIFT, 1, 1'b0);
+    saturation_clear();
+    for (int k = 0; k < 3; k++) begin
+        saturation_map(1, 0, k == 2 ? band_flag(band) : 32'h0, $sformatf("band %0d, map %0d of 3", band, k + 1));
+        saturation_compare($sformatf("band %0d, map %0d of 3", band, k + 1));
+    end
+    clear_flags(band_flag(band), "flag after its write of 1");
+endtask
+
+// Sums and shifted energies just below and at 2^32, in pixel 1 of a map
+// whose pixel 0 has no energy, so that the odd half is updated
+task automatic band_limits(input int band);
+    logic [31:0] flag;
+
+    flag = band_flag(band);
+    saturation_setup(BOUNDARY_SHIFT, 2, 1'b1);
+    saturation_clear();
+    exact_burst(band, 64'h8000_0000, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, 32'h0, $sformatf("band %0d, add of 2^31", band));
+    exact_burst(band, 64'h7FFF_FFFF, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, 32'h0, $sformatf("band %0d, sum of 2^32 - 1", band));
+    exact_burst(band, 0, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, 32'h0, $sformatf("band %0d, add of 0 to a full half", band));
+    saturation_compare($sformatf("band %0d, full half", band));
+    exact_burst(band, 1, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, flag, $sformatf("band %0d, sum of 2^32", band));
+    saturation_compare($sformatf("band %0d, sum of 2^32", band));
+    clear_flags(flag, "flag after its write of 1");
+
+    saturation_clear();
+    exact_burst(band, HALF_MAX, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, 32'h0, $sformatf("band %0d, shifted energy of 2^32 - 1", band));
+    saturation_clear();
+    exact_burst(band, 64'h1_0000_0000, BOUNDARY_SHIFT);
+    capture_burst(1'b0);
+    saturation_map(2, 1, flag, $sformatf("band %0d, shifted energy of 2^32", band));
+    saturation_compare($sformatf("band %0d, shifted energy of 2^32", band));
+    clear_flags(flag, "flag after its write of 1");
+endtask
+
+// One-pixel maps whose polls start at every reg_clk phase of a back-to-back
+// STATUS read, so that in one of them the first read that shows map_busy
+// low samples STATUS within a reg_clk period of the end of the map
+task automatic flags_at_map_end();
+    logic [31:0] status;
+    int read_cycles;
+
+    reg_read(REG_STATUS, status);
+    read_cycles = int'(host_done_reg_cycle - host_req_reg_cycle) + 1;
+    for (int delay = 0; delay <= read_cycles + 1; delay++) begin
+        clear_flags(ST_SATURATED, "flags after a write of 1 to all three");
+        expect_map(1, 0);
+        reg_write(REG_COMMAND, CMD_MAP);
+        repeat (delay) @(posedge reg_clk);
+        do
+            reg_read(REG_STATUS, status);
+        while (status & ST_MAP_BUSY);
+        check_flags(status, $sformatf("first read after the map, polls %0d reg_clk cycles late", delay));
+    end
+endtask
+
+// An impulse of 50,000 gives 5 x 10^9 in every band. Only a write of 1 to a
+// flag clears it, and clear, readout and map commands keep them.
+task automatic sticky_flags();
+    impulse_height = '{50000, 0, 0, 0};
+    saturation_burst(0, 0);
+    capture_burst(1'b0);
+    saturation_setup(0, 1, 1'b0);
+    saturation_clear();
+    for (int band = 0; band < 3; band++) begin
+        saturation_map(1, 0, ST_SATURATED, "every band");
+        reg_write(REG_STATUS, 32'h0);
+        status_expect(ST_SATURATED | ST_UNUSED, ST_SATURATED, "flags after a write of 0");
+        clear_flags(~band_flag(band), $sformatf("flags after a write of 1 to every bit but %0d", 17 + band));
+        clear_flags(band_flag(band), $sformatf("flags after a write of 1 to bit %0d", 17 + band));
+    end
+    flags_at_map_end();
+
+    saturation_map(1, 0, ST_SATURATED, "every band");
+    saturation_clear();
+    saturation_compare("readout of cleared maps");
+    saturation_setup(40, 1, 1'b0);
+    saturation_map(1, 0, ST_SATURATED, "map that does not clip");
+endtask
+
+// reg_rst_n alone in a map keeps the flags and the map completes. rst_n
+// alone clears them, and the map that it stops sets none after it.
+task automatic resets_in_map();
+    logic [31:0] status;
+
+    clear_flags(ST_ULTRAHARMONIC_SATURATED | ST_BROADBAND_SATURATED, "harmonic flag alone");
+    saturating_burst(2);
+    capture_burst(1'b0);
+    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, "flags after an arm and a capture");
+    saturation_setup(0, TRACKED_PIXELS, 1'b0);
+    saturation_clear();
+
+    expect_map(TRACKED_PIXELS, 0);
+    reg_write(REG_COMMAND, CMD_MAP);
+    wait_flag_in_map(ST_BROADBAND_SATURATED, "broadband flag before reg_rst_n", status);
+    reg_reset();
+    status_expect(ST_SATURATED | ST_UNUSED | ST_MAP_BUSY, ST_HARMONIC_SATURATED | ST_BROADBAND_SATURATED | ST_MAP_BUSY,
+                  "flags after reg_rst_n in a map");
+    while (status & ST_MAP_BUSY)
+        reg_read(REG_STATUS, status);
+    check_flags(status, "map with reg_rst_n in it");
+    saturation_compare("map with reg_rst_n in it");
+
+    clear_flags(ST_BROADBAND_SATURATED, "harmonic flag alone");
+    saturation_clear();
+    reg_write(REG_COMMAND, CMD_MAP);
+    wait_flag_in_map(ST_BROADBAND_SATURATED, "broadband flag before rst_n", status);
+    clocks(random_below(int'(pixel_period())));
+    core_reset();
+    expected_flags = '0;
+    for (int i = 0; i < 8; i++) begin
+        status_expect(32'hFFFF_FFFF, 32'h0, "STATUS after rst_n in a saturating map");
+        clocks(int'(pixel_period()) / 2);
+    end
+endtask
+
+// BIST keeps the flags and sets none
+task automatic flags_through_bist();
+    logic [31:0] status;
+
+    saturation_setup(0, 1, 1'b0);
+    saturation_clear();
+    saturation_map(1, 0, ST_BROADBAND_SATURATED, "broadband from the RF banks kept through rst_n");
+    reg_write(REG_COMMAND, CMD_BIST);
+    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
+    check_flags(status, "flags after BIST");
+    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, "BIST_RESULT");
+    clear_flags(ST_SATURATED, "flags at the end");
+endtask
+
+task automatic run_saturation();
+    set_budget(150000 + 100 * pixel_period() * 2);
+    for (int band = 0; band < 3; band++)
+        band_alone(band);
+    for (int band = 0; band < 3; band++)
+        band_accumulated(band);
+    for (int band = 0; band < 3; band++)
+        band_limits(band);
+    sticky_flags();
+    resets_in_map();
+    flags_through_bist();
+endtask
