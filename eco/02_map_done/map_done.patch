diff --git a/design.json b/design.json
index 63c1d05..46ed7bd 100644
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=align",
       "+test=range +seed=2",
       "+test=accumulate +seed=4",
-      "+test=saturation +seed=6"
+      "+test=saturation +seed=6",
+      "+test=map_done +seed=7"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/README.rst b/model/README.rst
index 96a6158..6ae71ff 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,13 +23,19 @@ each pixel the model then computes:
   before t = 0
 * the three energies and the saturating map update, with whether it clipped
 
-An ``Engine`` holds the three maps, ``RANGE_COUNT`` and the three saturation
-flags from reset. Each call of ``run_map`` adds one burst's map, so several
-bursts accumulate as in the RTL, and ``readout`` returns the 768 beats in
-readout order. An update sets its band's flag when the shifted energy or the
-sum reaches 2^32, and ``status_flags`` gives the flags as ``STATUS`` bits 17
+An ``Engine`` holds the three maps, ``RANGE_COUNT``, the three saturation
+flags and ``map_done`` from reset. Each call of ``run_map`` adds one burst's
+map, so several bursts accumulate as in the RTL, and ``readout`` returns the
+768 beats in readout order. An update sets its band's flag when the shifted
+energy or the sum reaches 2^32, and the end of ``run_map`` sets ``map_done``
+(release 2.1). ``status_flags`` gives the flags as ``STATUS`` bits 15 and 17
 to 19 show them after the map. ``write_status`` clears the flags whose bits
-a ``STATUS`` write sets to 1.
+a ``STATUS`` write sets to 1. With ``at_map_end`` the write meets the end of
+a map in the same ``clk`` cycle, and ``map_done`` stays set. ``clear``
+zeroes the maps and keeps the flags, and ``core_reset`` is ``rst_n``, which
+clears ``RANGE_COUNT`` and the flags and keeps the maps. An arm, a readout,
+BIST, a refused command and ``reg_rst_n`` alone change no flag, so the model
+has nothing to do for them.
 
 The arithmetic is exact. Square roots use ``math.isqrt`` and energies are
 Python integers (the largest is below 2^61). The beam series uses NumPy
@@ -53,15 +59,16 @@ Running it
 ``python3 model/upam_model.py --self-test`` runs hand-computed checks: an
 impulse through one element at fractions 5 and 0, delays of -40, 8,191 and
 8,192, a full-scale beam that saturates both the shifted energy and the
-accumulated sum (with the flags that it sets), single updates just below
-and at 2^32, and the 16-bit grid wrap. It prints ``SELF-TEST PASS`` or
+accumulated sum (with the flags that it sets), ``map_done`` through maps,
+writes, a clear, a readout and ``rst_n``, single updates just below and at
+2^32, and the 16-bit grid wrap. It prints ``SELF-TEST PASS`` or
 ``SELF-TEST FAIL`` and exits 1 on a failure.
 
 ``python3 model/upam_model.py --case tests/cases/NAME`` reads a case's
 inputs, recomputes it and compares the result with its expected files. Add
 ``--pixel P`` to print that pixel's delays, energies and map halves, which
 helps when the testbench reports a mismatch. The summary line also gives the
-saturation flags after the case's last burst.
+``STATUS`` flags after the case's last burst.
 
 Making the cases
 ----------------
diff --git a/model/upam_model.py b/model/upam_model.py
index 7fcca8a..eec458d 100644
--- a/model/upam_model.py
+++ b/model/upam_model.py
@@ -21,6 +21,7 @@ HALF_MAX = (1 << 32) - 1
 RANGE_COUNT_MAX = 0xFFFF
 SATURATED_SHIFT = 17
 SATURATED_BIT = 1 << SATURATED_SHIFT
+MAP_DONE_BIT = 1 << 15
 
 # register addresses
 COMB_PERIOD = 0x04
@@ -224,12 +225,13 @@ def map_update(half, value, shift):
 
 
 class Engine:
-    """Map banks, RANGE_COUNT and the saturation flags, starting from reset."""
+    """Map banks, RANGE_COUNT and the sticky map flags, starting from reset."""
 
     def __init__(self):
         self.halves = [[0] * PIXELS for _ in BANDS]
         self.range_count = 0
         self.saturated = [False] * len(BANDS)
+        self.map_done = False
 
     def run_map(self, settings, window):
         padded = padded_window(window)
@@ -243,16 +245,34 @@ class Engine:
                 self.halves[band][pixel] = half
                 self.saturated[band] |= clipped
             results.append(result)
+
+        # set once the last pixel's update is in all three banks
+        self.map_done = True
         return results
 
     def status_flags(self):
-        """STATUS bits 17 to 19 as the flags stand."""
-        return sum(SATURATED_BIT << band for band, flag in enumerate(self.saturated) if flag)
+        """STATUS bits 15 and 17 to 19 as the flags stand."""
+        flags = sum(SATURATED_BIT << band for band, flag in enumerate(self.saturated) if flag)
+        return flags | (MAP_DONE_BIT if self.map_done else 0)
 
-    def write_status(self, data):
+    def write_status(self, data, at_map_end=False):
+        """A STATUS write. With at_map_end, the write reaches map_done in the
+        same clk cycle as the end of a map, and the setting wins."""
         for band in range(len(BANDS)):
             if data >> (SATURATED_SHIFT + band) & 1:
                 self.saturated[band] = False
+        if data & MAP_DONE_BIT and not at_map_end:
+            self.map_done = False
+
+    def clear(self):
+        """Clear command: every map word to 0, flags kept."""
+        self.halves = [[0] * PIXELS for _ in BANDS]
+
+    def core_reset(self):
+        """rst_n: RANGE_COUNT and the flags cleared, map banks kept."""
+        self.range_count = 0
+        self.saturated = [False] * len(BANDS)
+        self.map_done = False
 
     def words(self, band):
         halves = self.halves[band]
@@ -340,12 +360,34 @@ def self_test():
     check("full-scale energies", results[0].energies, (500 << 52, 1 << 54, 1 << 55))
     check("saturated add", [engine.halves[band][0] for band in range(3)],
           [HALF_MAX, 1 << 31, HALF_MAX])
-    check("flags after a shifted energy of 2^32", engine.status_flags(), 0xA0000)
+    check("flags after a shifted energy of 2^32", engine.status_flags(), 0xA0000 | MAP_DONE_BIT)
     engine.write_status(0xFFFD_FFFF)
     check("flags after writing 1 beside bit 17", engine.status_flags(), 0x20000)
     engine.run_map(settings, window)
     check("saturated sum", [engine.halves[band][0] for band in range(3)], [HALF_MAX] * 3)
-    check("flags after a sum of 2^32", engine.status_flags(), 0xE0000)
+    check("flags after a sum of 2^32", engine.status_flags(), 0xE0000 | MAP_DONE_BIT)
+
+    # map_done: set at the end of each map, kept by a clear and a readout,
+    # cleared by a write of 1 unless that meets the map's end
+    settings = Settings(map_pixels=1)
+    window = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
+    engine = Engine()
+    check("map_done from reset", engine.status_flags(), 0)
+    engine.run_map(settings, window)
+    check("map_done after a one-pixel map", engine.status_flags(), MAP_DONE_BIT)
+    engine.write_status(0xFFFF_7FFF)
+    engine.clear()
+    engine.readout()
+    check("map_done after other bits, a clear and a readout", engine.status_flags(), MAP_DONE_BIT)
+    engine.write_status(MAP_DONE_BIT)
+    check("map_done after its write of 1", engine.status_flags(), 0)
+    settings.map_pixels = 5
+    engine.run_map(settings, window)
+    engine.write_status(MAP_DONE_BIT, at_map_end=True)
+    check("map_done after a write of 1 at a map's end", engine.status_flags(), MAP_DONE_BIT)
+    engine.range_count = 7
+    engine.core_reset()
+    check("flags and RANGE_COUNT after rst_n", (engine.status_flags(), engine.range_count), (0, 0))
 
     # clip limits of one update
     check("sum of 2^32 - 1", map_update(1 << 31, (1 << 31) - 1, 0), (HALF_MAX, False))
@@ -445,7 +487,7 @@ def check_case(directory, pixel=None):
         print(f"  map halves {[engine.halves[band][pixel] for band in range(len(BANDS))]}")
     for mismatch in mismatches[:20]:
         print(f"mismatch: {mismatch}")
-    print(f"{directory.name}: range count {engine.range_count}, saturation flags {engine.status_flags():#07x}, "
+    print(f"{directory.name}: range count {engine.range_count}, status flags {engine.status_flags():#07x}, "
           f"{'PASS' if not mismatches else f'FAIL ({len(mismatches)} mismatches)'}")
     return 1 if mismatches else 0
 
diff --git a/rtl/top/upam_reg_file.v b/rtl/top/upam_reg_file.v
index c8e8c80..0d2764e 100644
--- a/rtl/top/upam_reg_file.v
+++ b/rtl/top/upam_reg_file.v
@@ -26,6 +26,7 @@ module upam_reg_file #(
     input  wire [18:0]   bist_fail,
     input  wire          range_increment,
     input  wire [2:0]    map_saturated,
+    input  wire          map_written,
     input  wire [26:0]   probe_data,
 
     output reg           arm_start,
@@ -164,6 +165,19 @@ module upam_reg_file #(
             saturated <= (saturated & ~saturated_clear) | map_saturated;
     end
 
+    // Sticky map end (release 2.1): set in the cycle map_busy falls, when the
+    // last pixel's update has been written; the setting wins over a clear
+    reg map_done;
+
+    wire map_done_clear = status_write & access_wdata[15];
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            map_done <= 1'b0;
+        else
+            map_done <= (map_done & ~map_done_clear) | map_written;
+    end
+
     // Range count, saturating
     reg [15:0] range_count;
 
@@ -269,7 +283,7 @@ module upam_reg_file #(
         access_rdata = 32'd0;
         case (access_addr)
             ADDR_ID:               access_rdata = ID_VALUE;
-            ADDR_STATUS:           access_rdata = {12'd0, saturated, 2'd0, sticky, 1'b0, bist_done, bist_busy,
+            ADDR_STATUS:           access_rdata = {12'd0, saturated, 1'b0, map_done, sticky, 1'b0, bist_done, bist_busy,
                                                    readout_busy, clear_busy, map_busy, capture_done,
                                                    capture_busy};
             ADDR_COMB_PERIOD:      access_rdata = {25'd0, comb_period};
diff --git a/rtl/top/upam_top.v b/rtl/top/upam_top.v
index ed75cc1..31bb0da 100644
--- a/rtl/top/upam_top.v
+++ b/rtl/top/upam_top.v
@@ -133,6 +133,7 @@ module upam_top #(
         .bist_fail       (bist_fail),
         .range_increment (range_increment),
         .map_saturated   (map_saturated),
+        .map_written     (map_written),
         .probe_data      (probe_data),
         .arm_start       (arm_start),
         .map_start       (map_start),
diff --git a/tb/README.rst b/tb/README.rst
index 5415e8c..322cee1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,8 @@ reference model writes into ``tests/cases``. The design is instantiated once
 as ``dut`` with its default parameters, and the bench never looks inside it.
 A run is chosen with ``+test=NAME``. ``+seed=N`` (default 1) changes the
 phase of ``reg_clk``, the back-pressure on the readout, the gaps between AFE
-strobes and the points at which a core reset cuts a BIST run. The last line
+strobes, the points at which a core reset cuts a BIST run and the points
+in a map at which the ``map_done`` run writes STATUS or resets. The last line
 of a run is ``BENCH PASS``, or ``BENCH FAIL`` followed by ``$error`` when any
 check failed. Verilator's own report lines may follow. A watchdog ends every
 run that outlives its budget.
@@ -193,6 +194,62 @@ Runs
        ``map_busy`` low shows every flag of its map, with its polls started
        at every ``reg_clk`` phase.
      -
+   * - ``map_done``
+     - STATUS bit 15 of release 2.1. It reads 0 after the power-up reset,
+       a clear, an arm and a capture, and is set after the 16-pixel
+       ``range`` case (whose map words are compared) and after one-pixel
+       maps. In every map that starts with the bit clear, each read that
+       shows ``map_busy`` at 1 shows the bit at 0, and the first read that
+       shows ``map_busy`` at 0 shows it set. Maps of 1 to 6 pixels are
+       polled from every ``reg_clk`` phase, so that some read samples STATUS
+       in the cycle in which the map ends. A map started with the bit set
+       keeps it set throughout. Writes of 0 and of 1 to every other bit keep
+       it. An arm, a clear, a stalled readout and BIST, each with a map
+       start that it refuses, neither set nor clear it, with the bit clear
+       and with it set. A write of 1 in mid-map clears it, a map start that
+       the running map refuses leaves it clear, and the end of the map sets
+       it again. ``reg_rst_n`` alone keeps it, idle and in a map, and the
+       map sets it at its end. ``rst_n`` alone clears it, idle and in a map,
+       and STATUS then reads 0 for as long as the cut map would have run.
+       A read follows in the first cycle after each reset.
+     -
+
+A copy of the RTL with one fault in ``map_done`` at a time was run with
+``+test=map_done +seed=7`` at 4 lanes, with this outcome:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - fault
+     - outcome
+   * - a write of 1 has no effect
+     - fails, "after its write of 1"
+   * - every STATUS write clears the bit, whatever bit 15 holds
+     - fails, "after a write of 0"
+   * - the write of 1 wins over the setting in the same cycle
+     - passes (see the readings below)
+   * - set when a map starts
+     - fails, at the first read after the map command
+   * - set by a refused map start
+     - fails, map start refused in a capture
+   * - set by an arm
+     - fails, "after an arm and a capture"
+   * - set by a clear
+     - fails, "after a clear"
+   * - set by a readout
+     - fails, map start refused in a stalled readout
+   * - set by BIST
+     - fails, map start refused in BIST
+   * - cleared by BIST
+     - fails, map start refused in BIST with the bit set
+   * - kept through ``rst_n``
+     - fails, "STATUS after rst_n"
+   * - cleared by ``reg_rst_n``
+     - fails, "after reg_rst_n"
+   * - set one ``clk`` cycle after ``map_busy`` falls
+     - fails, in the polls at every ``reg_clk`` phase (also at 2 lanes, and
+       with every seed from 1 to 48 at 4 lanes)
 
 Every run also passes in the second build with ``UPAM_LANES`` set to 2,
 which covers fault 3. The cases do not depend on ``LANES``.
@@ -230,10 +287,10 @@ cell models:
 
 Add ``+define+UPAM_LANES=2`` for the second build. The runs are ``workload``,
 ``virus``, ``bist``, ``reset_core``, ``reset_reg``, ``reset_both``,
-``collisions``, ``align``, ``range``, ``accumulate`` and ``saturation``.
-Together they simulate about 3.8 ms at 4 lanes (the workload alone 0.9 ms),
-which Verilator runs in about 14 seconds, and 5.7 ms at 2 lanes in about 20
-seconds. Each run is a process of its own and the register host and the AFE
+``collisions``, ``align``, ``range``, ``accumulate``, ``saturation`` and
+``map_done``. Together they simulate about 4.6 ms at 4 lanes (the workload
+alone 0.9 ms), which Verilator runs in about 16 seconds, and 7.1 ms at 2
+lanes in about 25 seconds. Each run is a process of its own and the register host and the AFE
 driver are processes that the runs call on, because Verilator expands every
 task call in place and one large process makes the build very slow.
 
@@ -276,6 +333,15 @@ A few points are open in the interface, and the bench takes these readings:
   the bench does not see the cycle of the update. The ``saturation`` run
   clears a flag in mid-map and sees later pixels set it again, which a
   design in which the write wins passes as well.
+* The same holds for a write of 1 to ``map_done`` in the cycle in which the
+  map ends, so the ``map_done`` run passes a design in which the write
+  wins. A bounded proof on the register file covers that cycle.
+* The interface says that ``rst_n`` clears ``map_done`` but not whether a
+  map that the reset cuts sets it afterwards. Such a map never writes its
+  last pixel, so the bench expects the bit to stay 0.
+* A map start that is taken is not in the interface's list of what neither
+  sets nor clears ``map_done``. The bench reads the bit as sticky here too:
+  a map started with the bit set shows it set in every read.
 
 Mutants that no input shows
 ---------------------------
diff --git a/tb/upam_tb.sv b/tb/upam_tb.sv
index c65a185..2e49a47 100644
--- a/tb/upam_tb.sv
+++ b/tb/upam_tb.sv
@@ -45,13 +45,14 @@ module upam_tb;
     localparam logic [31:0] ST_VALUE_REFUSED   = 32'h2000;
     localparam logic [31:0] ST_CONFIG_REFUSED  = 32'h4000;
     localparam logic [31:0] ST_STICKY          = 32'h7F00;
+    localparam logic [31:0] ST_MAP_DONE        = 32'h8000;
     localparam logic [31:0] ST_BUSY            = 32'h003D;
     localparam logic [31:0] ST_RANGE_CLEAR     = 32'h1_0000;
     localparam logic [31:0] ST_HARMONIC_SATURATED      = 32'h2_0000;
     localparam logic [31:0] ST_ULTRAHARMONIC_SATURATED = 32'h4_0000;
     localparam logic [31:0] ST_BROADBAND_SATURATED     = 32'h8_0000;
     localparam logic [31:0] ST_SATURATED               = 32'hE_0000;
-    localparam logic [31:0] ST_UNUSED                  = 32'hFFF0_8000;
+    localparam logic [31:0] ST_UNUSED                  = 32'hFFF0_0000;
 
     localparam logic [27:0] ID_PREFIX = 28'h5041_4D0;
     localparam logic [31:0] BIST_DONE_FLAG = 32'h8000_0000;
@@ -296,6 +297,12 @@ module upam_tb;
         run_done = 1'b1;
     end
 
+    initial begin : map_done
+        wait (run_selected == 12);
+        run_map_done();
+        run_done = 1'b1;
+    end
+
     // Run selection
     initial begin : main
         logic [31:0] id;
@@ -338,6 +345,7 @@ module upam_tb;
             "range":      run_selected = 9;
             "accumulate": run_selected = 10;
             "saturation": run_selected = 11;
+            "map_done":   run_selected = 12;
             default:      abort_run($sformatf("unknown run %s", test_name));
         endcase
         wait (run_done);
diff --git a/tb/upam_tb_runs.svh b/tb/upam_tb_runs.svh
index 0c0516e..92739aa 100644
--- a/tb/upam_tb_runs.svh
+++ b/tb/upam_tb_runs.svh
@@ -1642,3 +1642,222 @@ task automatic run_saturation();
     resets_in_map();
     flags_through_bist();
 endtask
+
+// map_done: STATUS bit 15 of release 2.1
+
+// A map command that must be taken. The first read after it shows the map
+// running and map_done as it was before.
+task automatic done_map_start(input logic [31:0] done_before, input string what, output longint unsigned start);
+    logic [31:0] status;
+
+    reg_write(REG_COMMAND, CMD_MAP);
+    start = host_ack_edge;
+    reg_read(REG_STATUS, status);
+    if ((status & (ST_MAP_BUSY | ST_MAP_REFUSED | ST_MAP_DONE)) !== (ST_MAP_BUSY | done_before))
+        report_error($sformatf("%s: STATUS %08h after the map command", what, status));
+endtask
+
+// STATUS read back to back until map_busy falls. Every read that shows the
+// map running shows map_done as it was before, and the first read that
+// shows it ended shows map_done set.
+task automatic done_map_end(input int pixels, input longint unsigned start, input logic [31:0] done_before,
+                            input string what);
+    logic [31:0] status;
+    bit reported;
+
+    reported = 1'b0;
+    do begin
+        reg_read(REG_STATUS, status);
+        if ((status & ST_MAP_BUSY) && (status & ST_MAP_DONE) !== done_before && !reported) begin
+            report_error($sformatf("%s: STATUS %08h while the map runs", what, status));
+            reported = 1'b1;
+        end
+        if (host_ack_edge - start > longint'(pixels) * 2048 / lanes + 4000)
+            abort_run($sformatf("%s: map still running", what));
+    end while (status & ST_MAP_BUSY);
+    if (!(status & ST_MAP_DONE))
+        report_error($sformatf("%s: STATUS %08h in the first read after the map", what, status));
+endtask
+
+task automatic done_map(input int pixels, input logic [31:0] done_before, input string what);
+    longint unsigned start;
+    done_map_start(done_before, what, start);
+    done_map_end(pixels, start, done_before, what);
+endtask
+
+// Arm, clear, readout and BIST, and a map start refused by each of them,
+// leave map_done as it is. BIST leaves zeros in the RF banks.
+task automatic done_kept_by_commands(input logic [31:0] done, input string when);
+    logic [31:0] status;
+    longint unsigned start;
+
+    reg_write(REG_COMMAND, CMD_ARM);
+    status_wait(ST_CAPTURE_BUSY, ST_CAPTURE_BUSY, 2000, "arm", status);
+    reg_write(REG_COMMAND, CMD_MAP);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, done | ST_MAP_REFUSED,
+                  {when, ", map start refused in a capture"});
+    capture_burst(1'b0);
+    status_expect(ST_MAP_DONE, done, {when, ", after an arm and a capture"});
+    reg_write(REG_STATUS, ST_STICKY);
+
+    reg_write(REG_COMMAND, CMD_CLEAR);
+    reg_write(REG_COMMAND, CMD_MAP);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, done | ST_MAP_REFUSED,
+                  {when, ", map start refused in a clear"});
+    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);
+    if ((status & ST_MAP_DONE) !== done)
+        report_error($sformatf("%s, after a clear: STATUS %08h", when, status));
+    reg_write(REG_STATUS, ST_STICKY);
+
+    open_readout(READY_STALL);
+    reg_write(REG_COMMAND, CMD_READOUT);
+    start = cycle;
+    while (!valid_seen) begin
+        @(posedge clk);
+        if (cycle - start > 2000)
+            abort_run("no beat after the readout command");
+    end
+    reg_write(REG_COMMAND, CMD_MAP);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED | ST_READOUT_BUSY, done | ST_MAP_REFUSED | ST_READOUT_BUSY,
+                  {when, ", map start refused in a stalled readout"});
+    ready_mode = READY_RANDOM;
+    wait_readout();
+    status_expect(ST_MAP_DONE | ST_READOUT_BUSY, done, {when, ", after a readout"});
+    compare_zero_maps({when, ", readout of cleared maps"});
+    reg_write(REG_STATUS, ST_STICKY);
+
+    reg_write(REG_COMMAND, CMD_BIST);
+    reg_write(REG_COMMAND, CMD_MAP);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED | ST_BIST_BUSY, done | ST_MAP_REFUSED | ST_BIST_BUSY,
+                  {when, ", map start refused in BIST"});
+    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
+    if ((status & ST_MAP_DONE) !== done)
+        report_error($sformatf("%s, after BIST: STATUS %08h", when, status));
+    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, {when, ", BIST_RESULT"});
+    reg_write(REG_STATUS, ST_STICKY);
+    status_expect(ST_MAP_DONE | ST_STICKY, done, {when, ", after a write of 1 to bits 8 to 14"});
+endtask
+
+// A write of 1 in mid-map clears map_done, a map start that the running map
+// refuses sets nothing, and the end of the map sets it again
+task automatic done_cleared_in_map(input int pixels);
+    longint unsigned start;
+
+    reg_write(REG_MAP_PIXELS, pixels);
+    done_map_start(ST_MAP_DONE, "map with a write of 1 in it", start);
+    clocks(random_below(pixels * int'(pixel_period()) / 2));
+    reg_write(REG_STATUS, ST_MAP_DONE);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY, ST_MAP_BUSY, "after a write of 1 in mid-map");
+    reg_write(REG_COMMAND, CMD_MAP);
+    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, ST_MAP_BUSY | ST_MAP_REFUSED,
+                  "map start refused by a running map");
+    done_map_end(pixels, start, 32'h0, "map with a write of 1 in it");
+    reg_write(REG_STATUS, ST_MAP_REFUSED);
+endtask
+
+// Maps of 1 to 6 pixels whose polls start at every reg_clk phase of a
+// back-to-back STATUS read. A reg_clk period is about three clk periods and
+// a pixel 1,024/LANES, which is not a multiple of three, so some read
+// samples STATUS in the very cycle in which map_busy falls. Three pixel
+// counts would do if the clocks kept their phase, but they drift against
+// each other, so six are taken.
+task automatic done_at_map_end();
+    logic [31:0] status;
+    longint unsigned start;
+    int read_cycles;
+
+    reg_read(REG_STATUS, status);
+    read_cycles = int'(host_done_reg_cycle - host_req_reg_cycle) + 1;
+    for (int pixels = 1; pixels <= 6; pixels++) begin
+        reg_write(REG_MAP_PIXELS, pixels);
+        for (int delay = 0; delay <= read_cycles + 1; delay++) begin
+            reg_write(REG_STATUS, ST_MAP_DONE);
+            reg_write(REG_COMMAND, CMD_MAP);
+            start = host_ack_edge;
+            repeat (delay) @(posedge reg_clk);
+            done_map_end(pixels, start, 32'h0, $sformatf("%0d-pixel map, polls %0d reg_clk cycles late", pixels, delay));
+        end
+    end
+endtask
+
+// reg_rst_n alone keeps map_done, idle and in a map, and the map still sets
+// it at its end. rst_n alone clears it, idle and in a map, and the map that
+// it stops sets nothing after it.
+task automatic done_through_resets(input int pixels);
+    longint unsigned start;
+
+    status_expect(ST_MAP_DONE, ST_MAP_DONE, "before reg_rst_n");
+    reg_reset();
+    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after reg_rst_n");
+
+    reg_write(REG_MAP_PIXELS, pixels);
+    for (int k = 0; k < 2; k++) begin
+        if (k == 1)
+            reg_write(REG_STATUS, ST_MAP_DONE);
+        done_map_start(k == 0 ? ST_MAP_DONE : 32'h0, "map with reg_rst_n in it", start);
+        clocks(random_below(pixels * int'(pixel_period()) / 2));
+        reg_reset();
+        status_expect(ST_MAP_DONE | ST_MAP_BUSY, (k == 0 ? ST_MAP_DONE : 32'h0) | ST_MAP_BUSY,
+                      "after reg_rst_n in a map");
+        done_map_end(pixels, start, k == 0 ? ST_MAP_DONE : 32'h0, "map with reg_rst_n in it");
+    end
+
+    core_reset();
+    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
+
+    for (int k = 0; k < 2; k++) begin
+        if (k == 0) begin
+            reg_write(REG_MAP_PIXELS, 1);
+            done_map(1, 32'h0, "one-pixel map after rst_n");
+        end
+        reg_write(REG_MAP_PIXELS, pixels);
+        done_map_start(k == 0 ? ST_MAP_DONE : 32'h0, "map with rst_n in it", start);
+        clocks(random_below(pixels * int'(pixel_period()) / 2));
+        core_reset();
+        for (int i = 0; i < pixels; i++) begin
+            reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in a map");
+            clocks(int'(pixel_period()));
+        end
+    end
+
+    reg_write(REG_MAP_PIXELS, 1);
+    done_map(1, 32'h0, "one-pixel map after rst_n in a map");
+endtask
+
+task automatic run_map_done();
+    set_budget(100000 + 300 * pixel_period() * 2);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after the power-up reset");
+
+    // The range case, compared with the model
+    load_case("range");
+    setup_case();
+    status_expect(ST_MAP_DONE, 32'h0, "after a clear");
+    capture(0, 1'b0);
+    status_expect(ST_MAP_DONE, 32'h0, "after an arm and a capture");
+    done_map(case_pixels, 32'h0, "map of the range case");
+    readout(READY_RANDOM);
+    compare_maps("range case");
+    check_range_count();
+    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a readout");
+
+    // One-pixel maps. A second map leaves the bit set throughout.
+    reg_write(REG_STATUS, ST_MAP_DONE);
+    status_expect(ST_MAP_DONE, 32'h0, "after its write of 1");
+    reg_write(REG_MAP_PIXELS, 32'd1);
+    done_map(1, 32'h0, "one-pixel map");
+    done_map(1, ST_MAP_DONE, "one-pixel map with map_done set");
+    reg_write(REG_STATUS, 32'h0);
+    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a write of 0");
+    reg_write(REG_STATUS, ~ST_MAP_DONE);
+    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a write of 1 to every other bit");
+
+    // Other commands, with the bit clear and then set
+    reg_write(REG_STATUS, ST_MAP_DONE);
+    done_kept_by_commands(32'h0, "map_done clear");
+    done_map(1, 32'h0, "one-pixel map after BIST");
+    done_kept_by_commands(ST_MAP_DONE, "map_done set");
+
+    done_cleared_in_map(case_pixels);
+    done_at_map_end();
+    done_through_resets(case_pixels);
+endtask
