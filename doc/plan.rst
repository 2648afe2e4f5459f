Unity-PAM plan
==============

Unity-PAM is a passive cavitation mapping engine for 32 receive elements,
built in IHP SG13G2 for a 160 MHz core clock. It sits in the receive ASIC of
a focused-ultrasound therapy guidance system, with the AFE digital block on
its north edge and the system interconnect on its south edge. After each
therapy burst it captures the last 512 samples of every element (14 bits at
20 MS/s). Before the next burst it forms a beam series for every pixel of a
grid of up to 512 pixels, filters that series with three combs tuned to the
therapy period, and adds the three energies into three maps (harmonic,
ultraharmonic and broadband) that accumulate over many bursts. The host
reads the maps as a 64-bit stream and controls everything through a small
register port. Release 3.0 is the 160 MHz speed grade of release 2.1's
function, a drop-in replacement of the 150 MHz block.

What is seen at the ports and registers, the commands and the exact
arithmetic of a map word are specified in ``interface.rst``, and this page
does not repeat them.

The design
----------

For each pixel we delay every element's window by its time of flight from
the pixel, interpolate it to 1/16 of a sample, weight it by the element's
apodization and add the 32 results into one beam series ``x(t)`` of 512
samples. Three combs on that series, with D the therapy period in samples
(8 to 64, for therapy at 2.5 MHz down to 312.5 kHz), split it into bands.
The harmonic comb passes the multiples of the therapy frequency, the
ultraharmonic comb the odd multiples of half of it, and the broadband comb
rejects both and keeps what lies between. Each comb output is squared and summed over the
window, and the three energies are shifted, saturated and added into the
pixel's map words.

The work is split over two levels:

* The partition ``upam_part`` holds eight elements. It captures their
  windows into four RF banks and produces their share of the beam series,
  delayed, interpolated and weighted. It is hardened once and placed four
  times (``u_part0`` to ``u_part3``).
* The block ``upam_top`` holds the four partitions and everything that needs
  all 32 elements: the delay generator, the reducer that adds the four
  partial sums, the combs, squarers and integrators, the three map banks,
  the register port, the map readout and the BIST sequencer.

Each RF bank is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (256 words of 64
bits) and holds the windows of two elements, four samples a word. The bank
sets the pace. It gives one word a cycle, so its two elements take turns and
each gets four samples every two cycles. The datapath behind a bank is
therefore ``LANES`` samples wide and runs in groups of two cycles, one cycle
for each element. ``LANES`` is 4 as planned, and 2 is the accepted fallback
that removes about a third of the cells.

Throughput
~~~~~~~~~~

A pixel produces 512 samples, ``LANES`` per two-cycle group, so it takes
1,024/``LANES`` cycles. The last group of every pixel reads nothing from the
banks (see the priming read below), so the next pixel starts without a gap.
A map of 512 pixels takes 512 x 256 = 131,072 cycles at 4 lanes, plus 47
cycles before the first pixel (the delay generator's fill) and 30 after the
last one (the tail of the pipeline, the map update's sum and the last map
write), 77 in all. We count from the clock edge that takes the command to
the edge that clears ``map_busy``. The testbench's workload run sees both
ends through the register port, so its count can differ from ours by up to
a register access. At 4 lanes and 6.25 ns it measured 131,155 cycles, 256 a
pixel.

=============================== ============= =============
                                4 lanes       2 lanes
=============================== ============= =============
cycles a pixel                  256           512
cycles a 512-pixel map          131,149       262,221
map time at 6.25 ns             819.7 us      1,638.9 us
capture, 512 samples at 20 MS/s 25.6 us       25.6 us
capture and map                 845.3 us      1,664.5 us
burst period                    1,250 us      2,000 us
                                (800 Hz)      (500 Hz)
margin                          404.7 us      335.5 us
=============================== ============= =============

A clear (256 cycles, 1.6 us) or a readout (768 beats, 4.8 us when the
receiver never stalls) is done between bursts when the host wants it, and
fits the margin.

Following one sample
~~~~~~~~~~~~~~~~~~~~

Take element 13 and a pixel for which the delay generator computes a delay
of 1,234 sixteenths of a sample, so d = 1,234 >> 4 = 77 samples and
f = 1,234 & 15 = 2.

Element 13 is element k = 5 of slice 1, so it arrives on bits 195:182 of
``afe_data`` and is channel 5 of ``u_part1``. Channel 5 is the second
channel of bank 2, which keeps it in words 128 to 255. Its sample j sits in
word 128 + j/4, at bits 14(j mod 4) + 13 to 14(j mod 4).

Sample t = 0 of the beam series needs ``S(77)`` and ``S(78)``, and the group
t = 0 to 3 needs the five samples ``S(77)`` to ``S(81)``. They lie in words
19 (samples 76 to 79) and 20 (80 to 83). Word 19 is the priming read, made
in the last slot of the previous pixel. Group g then reads word 20 + g and
the gather takes five samples starting at offset (77 + 4g) mod 4 = 1 of the
previous and the current word. Group 107 reads word 127, the last one. From
group 108 on the read slot stays idle and the missing samples count as zero,
since sample indices of 512 and above are outside the window.

If ``S(77)`` = 1,000 and ``S(78)`` = 1,100, the interpolator gives 1,000 +
((100 x 2) >> 4) = 1,012, and with an apodization weight of 100 the product
is 101,200. With the samples the other way round it gives 1,100 + ((-100 x
2) >> 4) = 1,100 - 13 = 1,087, since the shift rounds down. Channel 5 lies
in strip B, whose pair accumulator adds it and channel 7's product to the sum
of channels 4 and 6 for the same t. The tree adds strip A's sum of channels 0
to 3, and ``u_part1`` sends the result in lane 0 of group 0, 17 cycles after
the top issued the pixel. The reducer adds it to ``u_part2``'s sum and holds
that for the two cycles that the outer partitions' sums spend in the relay,
adds the outer pair, and ``x(0)`` enters the combs in cycle 21.

Partition
---------

Units
~~~~~

The partition is built as two logic strips (``upam_strip``). Strip A
(``u_strip_a``) serves banks 0 and 1, which hold channels 0 to 3, and strip B
(``u_strip_b``) serves banks 2 and 3, which hold channels 4 to 7. Each strip
holds everything that works on its own four channels: the packer, the two
bank wrappers with their bank control and BIST pattern units, the gathers,
interpolators and multipliers, and a pair accumulator that adds its two
banks. The AFE input register, the control and the tree root are shared.
The split follows the floorplan. No wire crosses a bank north to south,
so every net between the north band, the two strips and the south band
passes the inner column, and a strip that is complete in itself keeps that
traffic to the samples, the control's broadcast and one sum per lane (see
Inside a partition).

The partition's units, in data-flow order:

AFE input register
  Registers ``afe_data`` and the strobes under the ``afe_`` pins and sends
  each strip its four channels as 14-bit samples.

Packer
  One per strip. Collects four samples of each of its channels in
  clock-gated slot registers and writes one 56-bit word per channel (bits
  63:56 masked off by ``A_BM``). On every fourth strobe it writes the first
  channel of both banks at once, straight from the incoming sample, and the
  second channels one cycle later, so even a strobe in every cycle needs
  only two writes in four cycles per bank.

RF bank wrapper
  ``upam_sram`` around the macro. Every macro input comes from a register in
  the wrapper, ``A_DLY`` is tied high and ``A_DOUT`` is captured in every
  cycle by flops placed at the macro pins. A request given in cycle k is in
  the pin registers in cycle k+1, the macro reads at the end of that cycle,
  and the data is on the wrapper output in cycle k+3.

Bank control
  One per bank, beside it. Holds the shadow delay and weight of the bank's
  two channels, the active offset, fraction and weight of the current
  pixel, and each channel's word pointer. It shares the bank port between
  capture writes and map reads, which never overlap, and sends each read a
  tag (emit, present, prime, channel) that reaches the gather with the data.

Gather
  Keeps a two-word window per channel and selects the ``LANES`` + 1 samples
  that start at offset (d + ``LANES`` x g) mod 4, for group g. The window
  shifts by one word when that offset wraps: in every group at 4 lanes, in
  every second group at 2 lanes. A word that was not read shifts in as zero.

Fine-delay interpolator
  One per lane, shared in time by the bank's two channels. It computes
  ``(x0 * (16 - f) + x1 * f) >> 4``, which is the same integer as
  ``x0 + (((x1 - x0) * f) >> 4)`` and needs no subtractor in front of the
  multipliers.

Apodization
  One signed 14 x 8-bit multiplier per lane, shared in the same way.

Pair accumulator
  One per strip. Both banks of a strip read the same element slot in every
  cycle, so the accumulator adds the products of both banks' first channels,
  then those of their second channels in the next cycle, a one-cycle loop
  per lane. Its output is the strip's sum of four channels.

Partial-sum tree
  Adds the two strips' sums per lane and registers the result at the inner
  edge as ``sum_out_data``.

Relay
  Registers the command stream at the inner edge (this is also the decode
  point of the outer partitions) and again at the outer edge. The outer
  neighbour's ``sum_out`` and ``status_out`` are registered at the outer
  edge and again at the inner edge. Every signal therefore crosses the
  partition between two edge registers. The outer partitions have their
  relay inputs tied.

Control
  Decodes the command stream, times the pixel (slot counter and read
  sequence), tracks each group down the datapath to the tree, and runs the
  partition's BIST engine (one ``upam_bist_ctrl``, and one
  ``upam_bist_bank`` beside each bank).

The partition's ``rst_n`` passes one more register inside the partition
before it resets anything. A partition enters reset four cycles after the
top's own logic and leaves it on the same edge (see Resets).

Reading the banks
~~~~~~~~~~~~~~~~~

A pixel is 512/``LANES`` slots of two cycles. In each slot a bank reads its
first channel in the first cycle and its second channel in the other. Slot
0 is the priming slot and slots 1 onward emit groups 0 onward, so the last
group of a pixel is emitted in the next pixel's slot 0.

A channel with integer delay d needs words d/4 to 127 (rounded down) of its
window. The first of these is the priming read and the rest come one per
emitting slot at 4 lanes, or one every second slot at 2 lanes. A word
pointer beyond 127 reads nothing. Because d is at least 0, the last group of
a pixel always needs a word beyond 127, so its read slot is free, and that
is where the next pixel's priming read goes, with the next pixel's delay
taken from the shadow register. The pixel period is then exactly
1,024/``LANES`` cycles with no gap between pixels.

Only the address side changes to the new pixel at the priming read. The
offset d mod 4, the fraction and the weight of the new pixel enter the
gather with the priming word, after the last group of the previous pixel
has left the old window in the same cycle. From there they travel down the
pipeline with the samples, so the last groups of one pixel and the first
groups of the next never share a setting. This matters when the delays
change every pixel, as in the power virus.

Pipeline
~~~~~~~~

The table follows group 0 of one pixel at 4 lanes. Cycle 0 is the cycle in
which the ``PIXEL`` entry is in the top's stream register. Every partition
reaches each step in the same cycle. The first channel of a bank runs one
cycle ahead of the second, and the second is shown only where they join.

===== ============================ ==========================================
cycle unit                         held during the cycle
===== ============================ ==========================================
0     top, command stream          ``PIXEL`` entry on both streams
1     inner partitions, relay      entry in the command input register
2     inner partitions, relay      entry in the command output register
3     all partitions               entry in the command input register
                                   (outer) or the hold register (inner),
                                   and all four act on it
4     control                      decoded pixel start
5     control                      slot counter at 0, load strobe
6     bank control                 active settings and word pointers
                                   loaded, priming read request of the
                                   first channel (slot 0)
7     bank control                 priming read request, second channel
8, 9  bank control                 group 0 read requests (slot 1)
9     RF bank wrapper              request in the pin registers, macro reads
11    RF bank wrapper              word in the ``A_DOUT`` register, tag with it
12    gather                       ``LANES`` + 1 samples, fraction, weight
13    interpolator                 ``LANES`` interpolated samples
14    apodization                  ``LANES`` products
15    pair accumulator             both banks' first channels, per strip
16    pair accumulator             strip sums (second channels added)
17    partial-sum tree             ``sum_out``, group 0, ``sum_out_first``
===== ============================ ==========================================

Group g leaves on ``sum_out`` in cycle 17 + 2g, so group 127 in cycle 271,
and group 0 of the next pixel, issued in cycle 256, follows in cycle 273.
The control counts the 8 cycles from the first channel's emitting request
to the tree (cycles 8 to 16) and raises ``sum_out_valid`` and
``sum_out_first`` with the data. At 2 lanes the pixel is 512 cycles and
group g still leaves in cycle 17 + 2g, up to group 255 in cycle 527.

Commands
~~~~~~~~

The top sends one command stream west (to ``u_part1``, relayed to
``u_part0``) and one east (to ``u_part2``, relayed to ``u_part3``). Each
entry crosses the channel into a register at the receiving partition's inner
edge. The relay adds exactly two cycles on the way to the outer partition.
The inner partitions take every entry from a register after their relay
output register, so they act two cycles after their own input register and
in the same cycle as the outer partitions (cycle 3 above). The decoded
command is registered once more (cycle 4), and an arm or a BIST start
begins there in all four partitions at once.

A register write reaches the partitions in a fixed number of cycles. The
register file registers the accepted command (1 cycle after the access),
the command stream registers the entry (2), and the partitions act in cycle
5 and decode in cycle 6. Their status returns through their status register
and, for the outer pair, the two relay registers, to the top's status
register, 10 cycles after the register file took the command. The top
counts capture and BIST as busy for 16 cycles after either command, longer
than that round trip, so ``STATUS`` never shows a started command as idle.

Top
---

Units
~~~~~

Register port
  Four-phase request and acknowledge on ``reg_clk``. The request crosses
  into ``clk`` through a two-flop synchronizer. The address and write data
  are held stable by the protocol, so they are captured in ``clk`` as
  qualified data once the synchronized request is seen, and the access is
  held pending until the core is out of reset. The acknowledge returns
  through a two-flop synchronizer in ``reg_clk``, and ``reg_rdata`` is
  loaded from a read-data register that stays stable while the acknowledge
  is high. The register file itself is in the ``clk`` domain, with one
  clock gate per element-position and apodization word.

Delay generator
  Computes one delay a cycle in 13 register stages: element position,
  magnitudes of the 17-bit differences, the sum of their squares, nine
  stages of the restoring square root that find two root bits each (the
  ninth finds the 17th bit alone), and the reference offset with the range
  check. After k steps the root has k bits, the remainder k + 1 and the
  radicand 34 - 2k, and a stage registers only those. The pixel position
  steps by a column, or at the end of a row back to the first column and
  down a row, in the cycle that starts a pixel, and a map start loads the
  grid origin. A pixel needs 32 delays, so the generator is busy 32 cycles
  in every 1,024/``LANES``. It fetches the next pixel's element positions
  in cycles 0 to 31 of the current pixel, and its ``SET`` entries reach the
  streams in cycles 14 to 45. The element positions come through one word
  multiplexer in the register file, which also serves register reads. A
  read of ``ELEMENT_POSITION`` takes it for one cycle, and the generator
  skips that cycle, so the rest of the pixel's entries come one cycle
  later. Register accesses are at least 17 cycles apart, since each
  acknowledge must rise and fall through both synchronizers, so at most two
  reads fall among the generator's 32 cycles and the last ``SET`` reaches
  the streams by cycle 47, long before the next ``PIXEL``.

Command streams
  Send each delay and weight as a ``SET`` entry to the right partition and
  channel (see the channel mapping below), then a ``PIXEL`` entry on both
  streams exactly every 1,024/``LANES`` cycles. A map start first computes
  pixel 0's delays, and its ``PIXEL`` follows the last of them, 47 cycles
  after the map start (two more at most when register reads meet the
  generator). A ``PIXEL`` and a ``SET`` never fall in the same cycle.

Reducer
  Registers the four partial-sum buses at the west and east edges of the
  top region. The two inner partitions' sums are added first (26 bits), and
  that sum is delayed by exactly the two cycles of the return relay, the
  addition taking the first of them. It is then added to the two outer sums
  in one three-input stage (27 bits).

Combs
  Two delay lines of D samples give ``x(t-D)`` and ``x(t-2D)``. Each line
  first rotates the group by D mod ``LANES`` across the current and the
  previous group, then delays whole groups by D div ``LANES`` in a chain of
  group registers that shifts only on valid groups, behind one clock gate.
  The second line's input is registered once before it fans out to the
  chain's entry registers, and its chain is one group shorter, so both
  lines delay by the same number of groups. The outputs are 28 bits a
  lane. The combs present the low half of a group's lanes in its first
  cycle and the high half, held in registers of their own, in its second.

Squarers and integrators
  The beam series arrives at ``LANES`` samples every two cycles, so each
  band has ``LANES``/2 squarers, which take the low half of the lanes in
  the first cycle of a group and the high half in the second, as the combs
  present them. A squarer is one registered signed 28 x 28 multiply. The
  squares of a cycle are added straight into the band's 64-bit integrator,
  with no register between, and the integrators are clock-gated so that
  they load only in cycles with squares. Each energy is valid for one cycle
  after the pixel's last group.

Map banks
  Three ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``upam_sram`` wrappers, one
  per band, two 32-bit pixels a word. Each band's energy is shifted and
  saturated to 32 bits as it arrives, and each pixel then updates its half
  of a word by a read-modify-write of five cycles (see Map accumulation). A
  clear writes zeros to all three banks at once in 256 cycles.

Readout
  Reads the 768 words in beat order, one a cycle, straight into the output
  register, with no buffer. A word arrives three cycles after its read. If
  it arrives while the output register still holds a beat that the receiver
  has not taken, the readout drops it with the reads behind it and reads
  again from that word. Reads change nothing, so reading a word twice is
  harmless, and ``map_ready`` never reaches the bank requests. A stall of
  one to four cycles costs the stream four cycles in all, and a longer one
  the next multiple of four.

BIST sequencer
  Sends the ``BIST`` entry to the partitions, starts the top's own engine
  for the map banks, waits until every engine is idle again, and latches the
  19 fail flags into ``BIST_RESULT``.

Probe
  Captures ``x(t)`` of the pixel and sample that ``PROBE_SELECT`` names.

Pipeline
~~~~~~~~

Continuing the table above, for group 0 of the same pixel:

======== ============================= =========================================
cycle    unit                          held during the cycle
======== ============================= =========================================
18       relay of the inner partition  outer partition's sums, first register
18       top region, edge              inner partition's sums
19       relay of the inner partition  outer partition's sums, second register
19       reducer                       sum of the two inner partitions' sums
20       top region, edge              outer partition's sums
20       reducer                       inner sum, delay register
21       reducer                       beam group ``x(0)`` to ``x(3)``
22, 23   combs                         ``h``, ``u``, ``b`` of the low lanes,
                                       then of the high lanes
23, 24   squarers                      squares of the low lanes, then of the
                                       high lanes
24, 25   integrators                   running energy with the low lanes,
                                       then with the high lanes
======== ============================= =========================================

The last group of the pixel reaches the reducer output in cycle 275, and
the three energies are complete in cycle 279, that is 256 + 23 (512 + 23 at
2 lanes). The map update follows, 256 cycles later at 2 lanes:

===== ============================ ==========================================
cycle unit                         held during the cycle
===== ============================ ==========================================
279   integrators                  the three energies
280   map logic                    shifted and saturated energies in the
                                   energy register, read request
281   map bank wrapper             request in the pin registers, macro reads
                                   at the end of the cycle
282   map bank wrapper             macro output, into the ``A_DOUT`` register
                                   at the end of the cycle
283   map logic                    word in the ``A_DOUT`` register, saturated
                                   sum into the energy register
284   map logic                    sum in the energy register, write request
285   map bank wrapper             write in the pin registers, macro writes
                                   at the end of the cycle
===== ============================ ==========================================

In release 2.1 the write request came in cycle 283, and the sum was formed
on the way from the ``A_DOUT`` register into the bank's pin registers. At
6.25 ns that path missed setup by 0.23 ns on release 2.1's layout, so the
sum now takes a cycle of its own. It goes into the energy register
(``rmw_add``), which is idle from the sum until the next pixel's energies
(251 cycles at 4 lanes and 507 at 2), so the only flop added is one more bit of the update's stage shift
register. The next pixel's energies come 256 cycles after this pixel's, so
the updates of the two pixels that share a word never overlap. After the
last pixel, ``map_written`` is high in cycle 285 and ``map_busy`` falls at
the end of it, one cycle later than in release 2.1.

Widths
------

Every width follows from the 14-bit samples and the 8-bit weights, and no
stage rounds or saturates before the map. The extremes come from full-scale
samples of -8,192 and weights of -128.

===================== ======= ==========================================
quantity              bits    reason
===================== ======= ==========================================
sample                14      AFE format, -8,192 to 8,191
interpolated sample   14      lies between its two samples, since f < 16
product               22      -8,192 x -128 = 2^20, and +2^20 needs 21
                              bits plus sign
strip sum             24      four products, magnitude up to 2^22
partition sum         25      eight products, up to 2^23
inner pair sum        26      two partition sums, up to 2^24
beam ``x(t)``         27      32 products, up to 2^25
comb output           28      two beam samples, magnitude at most 2^26
square                53      at most 2^52, unsigned
sum of a cycle        55      two squares at 4 lanes
energy                64      512 squares, at most 2^61, below the 2^62
                              of the interface
map half-word         32      saturates at 2^32 - 1
===================== ======= ==========================================

The interpolated sample stays within 14 bits because, with s1 > s0, the
result lies in [s0, s1), and with s1 < s0 the floor of
(s1 - s0) x f / 16 is at least s1 - s0, so the result lies in [s1, s0].

The delay path has widths of its own. Coordinates are signed 16-bit and
the differences 17 bits, so their magnitudes fit 16 bits, each square is
below 2^32 and their sum below 2^33 (33 bits). The distance then needs 17
bits (at most 92,680). After the 17-bit reference offset is subtracted, the
delay is a signed 18-bit value, and a value in range (0 to 8,191) splits
into a 9-bit d and a 4-bit f.

Channel mapping
---------------

The two east partitions are placed mirrored about the vertical axis (MY), so
that every partition has its outer edge away from the top region. Their
north pins then run in reverse channel order. The AFE delivers slice s over
partition s in ascending element order from west to east, so to keep the 448
sample wires straight the top wires element 8s + k to channel k of
``u_part0`` and ``u_part1`` and to channel 7 - k of ``u_part2`` and
``u_part3``. The command streams address their ``SET`` entries with the
same mapping (the east stream inverts the three low bits of the element).
Inside every partition, bank b holds channel 2b in words 0 to 127 and
channel 2b + 1 in words 128 to 255.

========= ============ ================ ==============================
elements  partition    channel c        bank, words
========= ============ ================ ==============================
0 to 7    ``u_part0``  e                c/2, 128 x (c mod 2) onward
8 to 15   ``u_part1``  e - 8            c/2, 128 x (c mod 2) onward
16 to 23  ``u_part2``  7 - (e - 16)     c/2, 128 x (c mod 2) onward
24 to 31  ``u_part3``  7 - (e - 24)     c/2, 128 x (c mod 2) onward
========= ============ ================ ==============================

For example, element 18 is channel 5 of ``u_part2`` (bank 2, words 128 to
255) and element 31 is channel 0 of ``u_part3`` (bank 0, words 0 to 127).
``BIST_RESULT`` bits name physical banks, so bit 4s + b is bank b of
``u_part<s>`` whatever elements it holds.

Special cases
-------------

Out of window
~~~~~~~~~~~~~

Samples with an index of 512 or more are zero. A channel's word pointer
stops after word 127, a group whose new word would be 128 or more takes
zeros for it, and its read slot stays idle. With delays up to 8,191
sixteenths the interpolator may reach sample 511 + 511 + 1 = 1,023, which is
then zero.

Out of range
~~~~~~~~~~~~

A delay below 0 or above 8,191 sixteenths is never clamped. The delay
generator sends that element a ``SET`` entry with delay 0 and weight 0, so
the channel reads its window as usual and contributes nothing, and
``RANGE_COUNT`` counts the element.

Combs at pixel start
~~~~~~~~~~~~~~~~~~~~

``x(t)`` counts as zero for t below 0, so the comb outputs of one pixel
never contain the previous pixel's samples. The history is not cleared
between pixels. Instead each lane's delayed term is forced to zero while
its sample index within the pixel, counted from ``sum_out_first``, is below
D (for ``x(t-D)``) or 2D (for ``x(t-2D)``). For t below D,
``h(t) = u(t) = x(t)``, and for t below 2D, ``b(t) = x(t)``.

Map accumulation
~~~~~~~~~~~~~~~~

Pixel p updates word p/2 of each map bank, the low half for even p and the
high half for odd p. In the cycle in which its energies are valid, each
band's energy is shifted right by ``OUTPUT_SHIFT`` and saturated to 32 bits
into a register that loads only then, one shifter per band. The next cycle
reads the word in the three banks. Three cycles after the read, when the
word is on the wrapper's output, each shifted energy is added to its half
with saturation at 2^32 - 1, and the sum replaces the energy in the same
register. In the next cycle the sum is written back with ``A_BM`` limiting
the write to that half (see Pipeline under Top for its cycles). A half
that has saturated stays at 2^32 - 1 until the maps are cleared. Maps are
cleared only by the clear command. A reset never touches them.

Resets
------

``interface.rst`` gives what each reset clears and keeps. Here we explain
how, and why the minimum lengths are enough.

Core reset
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer with no asynchronous clear, and
every core flop is reset synchronously from its output. A reset that falls
while a map bank is being written therefore changes the bank's pins only at
a clock edge, never inside the macro's setup and hold window, and the maps
survive as the interface promises. The wrappers drop the memory enables in
the first reset cycle and ``A_BIST_EN`` in the second, so ``A_BIST_EN``
never changes next to an active enable, also when a reset ends a BIST run.

Behind the synchronizer a pipeline of four registers in the top
(``upam_reset_ctrl``) carries the reset on. Its third register drives the
``rst_n`` pins of all four partitions, and each partition registers the pin
once more before it resets anything. The top's
own core logic is reset by the AND of the synchronizer output and the fourth
register, so it enters reset straight from the synchronizer but leaves it
together with the partitions. Counting from the first ``clk`` edge that
samples ``rst_n`` at its new level as edge 1:

============================== =============== ===============
reset signal                   falls on edge   rises on edge
============================== =============== ===============
synchronizer output            2               2
top's core logic               2               6
partition ``rst_n`` pins       5               5
partitions' internal reset     6               6
============================== =============== ===============

A synchronous reset acts at the edge after its signal falls, so the top's
flops take their reset values at edge 3 and the partitions' at edge 7. On
release both levels leave reset on the sixth edge after ``rst_n`` is seen
high, and every flop of the block runs from edge 7 on. The last effect of a
reset, ``A_BIST_EN`` falling in the partitions' wrappers, comes at edge 8.
For four edges after the top has entered reset the partitions still run,
but they get no new command entries from the top's cleared streams, and
whatever they act on then is cleared at edge 7.

A reset that ``rst_n`` holds low for k edges keeps the partitions in reset
for k edges and the top for k + 4, all of the partitions' k at the same time
as the top. A pulse of three cycles is sampled low on at least two edges,
which is all that the synchronous resets and the wrappers' two-step sequence
need. The minimum of 32 cycles is four times the 8 edges from the pin to the
last effect, so the whole block is in reset together for at least 31 edges,
and it leaves room for a board reset generator.

The register port's handshake is outside the core reset. An access that
the register file takes at edge 1 or 2 of the reset, before the top enters
it, is performed and acknowledged as at any other time. A read returns the
value from before the reset, and whatever a write or command changed is
cleared at edge 3, or at edge 7 for an entry that has already reached the
partitions. A request that is still pending when the top enters reset, or
that arrives during the reset, is held and performed at edge 7 of the
release, the first edge at which the top runs, on the register file's reset
values. A command written that way acts as it would at any other time. The
register file registers it at edge 7, the command stream at edge 8, and the
inner partitions' command input registers take the entry at edge 9, when
all four partitions have been running for two edges. An arm held through a
core reset therefore arms all four partitions, and a BIST start tests all
19 banks (with ``BIST_INJECT`` back at 31, so no bank is corrupted). If the
top left reset at the synchronizer, as it enters it, such an arm would
reach partitions still in reset and be lost, and a BIST start would report
a pass with the RF banks untested (design review, row 15). The
``reset_core`` run holds an arm and a BIST start through a reset of minimum
length and checks both.

Register port reset
~~~~~~~~~~~~~~~~~~~

In the ``reg_clk`` domain ``reg_rst_n`` clears ``reg_ack``, ``reg_rdata``
and the acknowledge synchronizer asynchronously, and its release passes a
two-flop synchronizer. Those are the domain's only registers, its two
spare flops aside. In the ``clk`` domain the reset passes a
two-flop synchronizer with no asynchronous clear, as ``rst_n`` does, whose
output clears the pending access synchronously, so the reset acts at the
third edge that samples it low. The pending access drives the write enables
and clock gates of every configuration register, the command starts, the
sticky status bits, the read data, the delay generator's element reads and
the acknowledge, none of which this reset clears. An asynchronous clear of
it could fall just before a ``clk`` edge, where some of those loads would
still take the access and others not, and a gate latch could close on a
changing enable. An asynchronous clear from the synchronizer's output would
fall just after an edge, but static timing leaves the clear-to-output arc
unchecked, so nothing would prove that the loads settle before the next
edge. Cleared synchronously, the pending access changes only at a ``clk``
edge, and every path from it is an ordinary timed path. The
acknowledge register has no reset: it falls only with the request, so an
access that the core already performed shows ``reg_ack`` again after the
reset and is not repeated, and an access that it had not performed is
taken again from the held request.

The reset must be sampled low by three ``clk`` edges and released cleanly
through both synchronizers, and ``clk`` must run while it is asserted, since
nothing else clears the pending access. The minimum of 4 ``reg_clk`` cycles
(80 ns, 12.8 core cycles) covers both with a wide margin at 160 MHz, and the
minimum of 3 ``clk`` cycles holds it at a slower ``clk``.

Test and clocking
-----------------

Clocks
~~~~~~

=========== ======== =========================================================
clock       period   reaches
=========== ======== =========================================================
``clk``     6.25 ns  all core logic, the 19 banks and their BIST ports
``reg_clk`` 20 ns    the register port's side of the handshake (top, south
                     edge), 37 flops
=========== ======== =========================================================

The two clocks are asynchronous. The only crossings are the register port's
request, acknowledge, access fields and read data, and the register port
reset (its release in ``reg_clk``, the whole reset in ``clk``). The request,
the acknowledge and the reset into ``clk`` pass two-flop synchronizers
(``upam_sync2``). The access fields and the read data are held
stable by the four-phase protocol and are timed with a maximum delay of one
core period (6.25 ns), without clock latencies and with no hold check.
Both resets are bounded the same way.

Each partition builds its own clock tree from its ``clk`` pin on the south
edge. The top's tree drives the four partitions' ``clk`` pins through a
trunk in the south strip and is balanced against the partitions' insertion
delay, which their timing views report. Skew targets are 0.6 ns inside a
partition and 0.8 ns across the block. Inside a partition each bank's clock
pin is scheduled to lead the flops around it (see Bank inputs).

Clock gating uses ``sg13g2_slgcp_1`` behind ``upam_clock_gate``, with its
test enable driven by ``scan_en`` so that every gated flop shifts. The gates
sit on wide registers that load only under an enable: the packers' four
sample slots, the gathers' windows and pixel settings, the shadow and active
settings in bank control, the comb history and its high-lane output
registers, the integrators, the map logic's energy registers (which load
the shifted energies and then the sums), and the element-position and
apodization words. Release 3.1 adds gates on registers that take no data
during a map or load only with a valid (Power recovery, As built): the
capture-only and BIST registers, the sum path and the command stages of
each partition, and at the top the configuration, probe, readout, status, BIST, map-bank pins, reducer, command stream and delay
generator registers, and one gate a spare cluster, closed until an ECO
uses its flops.

Scan
~~~~

Scan is full. Flops are swapped for their scan twins after the floorplan
and the chains are stitched by location after a first global placement. A
chain holds at most 1,500 flops, carries one clock domain only, and never
ends on the first stage of a synchronizer. The block has 24 chains: chains
4s to 4s + 3 belong to ``u_part<s>`` and enter and leave under that
partition, chains 16 to 22 are the top's ``clk`` logic, and chain 23 is its
``reg_clk`` logic. Shift runs at 25 MHz (the ``shift`` mode times both
clocks at 40 ns), so a chain of 1,500 flops loads in 60 us. At the first
synthesis a partition has 4,704 flops, about 1,180 a chain. The top had
11,635, more than the 10,500 that seven chains of 1,500 hold. After the area
rework of its logic (commit ``af509a1``) it synthesized to 8,196, about
1,170 a chain.

In ``test_mode`` the internal resets follow ``rst_n`` and ``reg_rst_n``
directly, bypassing the synchronizers and the partition reset pipeline, so
the tester controls them.

Memory BIST
~~~~~~~~~~~

A BIST start runs March C- on all 19 banks through their BIST ports, at the
core clock. Each partition's engine tests its four RF banks and the top's
engine its three map banks. Each bank has its own pattern generator and
comparator beside it (``upam_bist_bank``), so only the engine's broadcast
(15 bits) and one fail flag per bank travel through a partition's inner
column. The March has 10 operations per word, 2,560 accesses, plus 12 guard
and drain cycles, about 16 us.

The BIST ports run on ``clk`` and are timed at speed, in the ``func`` mode
and in the ``bist`` mode. No case analysis holds ``A_BIST_EN``, because it
switches at 160 MHz and a constant would leave that switch untimed.

The macro's datasheet (RM_IHPSG13_1P_256x64_c2_bm_bist datasheet, Operation
Tables) allows no read or write in the cycle before and the cycle after a
change of ``A_BIST_EN``. The engine raises ``A_BIST_EN`` three cycles before
its first access and drops it five cycles after its last (the read latency
of three plus two), and the functional side stays idle for three more
cycles after that. A reset is sequenced in the wrappers, as above. An
assertion in every ``upam_sram`` checks the rule in every testbench run.

Floorplan
---------

The block
~~~~~~~~~

The outline is 3.5:1, with its long edges north (AFE) and south
(interconnect). From west to east it holds ``u_part0``, ``u_part1``, the top
region, ``u_part2`` and ``u_part3``, with the east pair mirrored. At RTL
freeze the cells needed a core of 6,255,911 um2 for 62% utilization (see
RTL freeze below), so the die may be at most 6,260,000 um2, which at 3.5:1
is at most 4,680.8 x 1,337.4 um.

The partitions' width is set by their banks and inner column, 864.96 um, so
the four of them take 3,459.84 um of the width whatever the outline. The
die shrinks from the slot's 4,767 x 1,362 um in three places:

* The edge strips go from 25.2 um to 15.96 um in the north and 9.24 um in
  the south. A partition keeps its 1,311.6 um, since its inner column is
  what limits it (see Inside a partition), and
  1,311.6 + 15.96 + 9.24 = 1,336.8 um fixes the die's height.
* The channels go from 39.84 to 20.16 um. Each channel carries only the
  straight wires between twin pins, the partition's south pins and the
  grid, and 20.16 um keeps 15.36 um of rows (32 sites) for the clock
  buffers, port buffers and diodes there.
* The end strips go from 20.16 to 4.8 um. No pin lies on the short edges.

The width is then 3.5 x 1,336.8 = 4,678.8 um, rounded up to the 0.48 um grid
so that the mirrored pair lands on the tracks too: 4,679.04 um. The top
region takes what is left, 4,679.04 - 3,459.84 - 4 x 20.16 - 2 x 4.8 =
1,128.96 um, which is 21.6 um more than in the slot outline. It also takes
the full height, edge strips included, because nothing but its own pins
lies in the strips below and above it.

The strips are not equal because of the rows. The row builder keeps rows
beside a macro only in a stack of at least three, and a partition keeps a
2 um halo, so a strip needs 3.78 + 3 x 3.78 + 2 = 17.12 um from the die
edge, or 15.96 um in the north, where the core ends 2.46 um short of the die
edge, to hold rows over the partitions. The north strip needs them: the 456
``afe_`` ports each get a port buffer between the port and the partition's
pin below it. The south strip keeps no rows over the partitions. The
partitions' south pins (clock, reset, ``part_id`` and test) take
their buffers from the channels and the top region, and 9.24 um leaves
two Metal5 straps' worth of routing along it besides the edge strap. The
scan pins sit on each partition's inner edge instead, beside the channel
that holds their buffers (see Scan ports below).

================================== =============================================
dimension                          value
================================== =============================================
partition                          864.96 x 1,311.6 um (1.13 mm2)
top region                         1,128.96 x 1,336.8 um (1.51 mm2)
channels                           4 x 20.16 um
end strips (west, east)            2 x 4.8 um
edge strips (north, south)         15.96 and 9.24 um
die width                          4.8 + 4 x 864.96 + 4 x 20.16 + 1,128.96
                                   + 4.8 = 4,679.04 um
die height                         9.24 + 1,311.6 + 15.96 = 1,336.8 um
aspect ratio                       4,679.04 / 1,336.8 = 3.500
die area                           6,254,941 um2, within 6,260,000 um2
================================== =============================================

================ ========================= =============
region           x, um                     orientation
================ ========================= =============
``u_part0``      4.8 to 869.76             R0
``u_part1``      889.92 to 1,754.88        R0
top region       1,775.04 to 2,904.0
``u_part2``      2,924.16 to 3,789.12      MY
``u_part3``      3,809.28 to 4,674.24      MY
================ ========================= =============

Every partition spans y = 9.24 to 1,320.84 um, on the 0.48 um grid of the
vertical tracks and the 0.42 um grid of the horizontal ones, so that its
pins land on the top's tracks. The top's rows run outside the partitions:
352 rows of 3.78 um from y = 3.78 um, three of them in the north strip.
Every port has a port buffer. Each partition puts an antenna diode beside
each of its own inputs, where its own rows reach the pin, and the top puts
one beside each of its gates that a partition drives.

Three earlier floorplans at this outline did not route or close and are
recorded in run 8. With the strips at 12.6 um and the top buffering every
port, the buffers and diodes of the 448 ``afe_`` nets found no rows over the
partitions and were legalized into the channels, and global routing
overflowed 46,132 gcell edges along the north strip. With the strips at
25.2 um and the partitions 25.98 um shorter (1,285.62 um), the cut through a
partition's banks 1 and 2 needed 334 tracks in the inner column, which has
254 at the router's adjustments, and the partition's global route
overflowed 1,841 edges. With the strips at 12.6 um and the ``afe_`` ports
wired straight to the partitions, both levels routed, but the sign-off
failed the 456 ports that met a partition's logic with no buffer between.

The top region
~~~~~~~~~~~~~~

The three map banks sit in the north half of the top region, centred in its
width (172.32 um from its west edge), pins south: harmonic at the top, then
ultraharmonic and broadband, each with 99.82 um of map logic under it. The
partial-sum inputs are registered at the region's west and east edges, at
the height of the partitions' sum pins, and the reducer, combs, squarers and
integrators lie between them and south of the banks. The register port,
readout, synchronizers and BIST sequencer sit along the south edge next to
their pins, where the region's rows reach down to y = 3.78 um. The delay
generator and command stream sit low in the region, next to the inner
partitions' command pins in their south bands.

In the slot outline the region's cells came to 809,694 um2 routed (commit
``a135e45``). Here the region has 1,128.96 x 1,330.56 um of rows less the
three banks (279,542 um2), 1,222,611 um2 free, so those cells would come to
66%. In run 8 the region measured 66.1% placed and, with the clock tree and
the repair buffers, 68.7% routed, 1.3 points under the floorplan check's
70%. Release 2.0, with its spare cells, measured 69.68% (see Utilization).
The top routes Metal2 to TopMetal1. Its supply of tracks over the region,
after the router's adjustments (0.3 on Metal2, 0.2 on Metal3, 0.1 above) and
with Metal1 to Metal4 closed over the banks, is about 10 million um of
track, against about 2.7 million um of routed wire in the slot outline's
top level, most of it in this region. The demand is therefore about a
quarter of the supply on average, and the risk lies where the partitions'
sums and commands enter the region at its west and east edges.

Utilization
~~~~~~~~~~~

We measure utilization as standard-cell area (scan flops, clock tree and
repair buffers included, fill and tap cells not) over the core area that the
macros leave free. The project's utilization script measures it on every
placed layout, for each partition, the top region and the block. Counting
the macros as used area would ask for a far larger die: 27,000 cells and
four banks at 62% of the whole core need about 1.41 mm2 per partition, and
the die about 7.4 mm2. The target is 62%, and the floorplan check fails a
region above 70%.

Measured on the routed layouts (``make utilization-final``; clock trees,
hold buffers, port buffers and, from release 2.0, spare cells included):

============ ============ ============ ============ ============ ============
region       macros, um2  free, um2    cells, 1.0   1.0          2.0
============ ============ ============ ============ ============ ============
partition    372,722      753,394      480,177      63.74%       63.87%
top region   279,542      1,229,652    848,335      68.99%       69.68%
block        1,770,430    4,455,314    2,799,561    62.84%       63.13%
============ ============ ============ ============ ============ ============

Release 1.0 is commit ``e710d92``; an earlier routed layout (commit
``320d8ed``) measured 63.6%, 68.7% and 62.4%. The block's figures count each partition with its own cells and banks. The
top's own logic comes to about 0.88 mm2 of cells, 0.84 mm2 of them inside
its region. The rest are port buffers, antenna diodes beside the gates that
partitions drive, and clock buffers in the channels. In the slot outline
(commit ``a135e45``) the region was at 69.0% routed and the block at 59.2%.
Before the rework of commit ``af509a1`` (47,753 to 37,131 cells at
synthesis) the region was at 76.7% when only placed, and global routing
overflowed.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``af509a1``. Later RTL changes need a reason
from a report, a review or a failing test. The first change since was
release 1.1's saturation flags, made first as ECO 1 on the routed block and
taken into the RTL for release 2.0, whose ``rtl/``, ``tb/``, ``model/`` and
``design.json`` equal the tree that ECO 1's patch gave at commit
``a2b7647``. Release 3.0 takes release 2.1's ``map_done`` into the RTL in
the same way (it was ECO 2), and adds the map update's registered sum,
which the timing report at 6.25 ns asked for (see Pipeline under Top).

At 62% of the free core area, the measured cell area of 2,780,998 um2 needs
4,485,481 um2 free beside the 1,770,430 um2 of the 19 banks, so a core of
6,255,911 um2. At 3.5:1 that is 4,679 x 1,337 um, 6.26 mm2, which fits the
6.5 mm2 slot. The locked limits hold the die to at most 6,260,000 um2 from
here on, and the floorplan above (4,679.04 x 1,336.8 um) meets it. The die
is not the core, though: the rows leave 3.78 um at the south edge and
2.46 um at the north edge, so the core is 4,679.04 x 1,330.56 um and the
freeze cell area comes to 62.4% of its free area. No 3.5:1 die within the
limit gives exactly 62% with these margins.

Inside a partition
~~~~~~~~~~~~~~~~~~

The frame here is the partition drawn unmirrored, with x from its outer
edge and y from its south edge. The core keeps 345 rows of 3.78 um from
y = 3.78 um, which leaves 3.78 um at the south edge and 3.72 um at the north
edge, and it stops 1.44 um short of the inner edge.

The four banks are 784.48 x 118.78 um each and lie flush with the outer
edge, leaving a column of 864.96 - 784.48 = 80.48 um at the inner edge, 77 um
of rows beside the banks' 2 um halo. The bands and strips run the full
width. From the north:

====================================== ============= ====================
row                                    height, um    y, um
====================================== ============= ====================
input band, under the ``afe_`` pins    26.46         1,285.14 to 1,311.6
bank 0 (R0, pins south)                118.78        1,166.36 to 1,285.14
strip A, banks 0 and 1                 382.33        784.03 to 1,166.36
bank 1 (MX, pins north)                118.78        665.25 to 784.03
bank 2 (R0, pins south)                118.78        546.47 to 665.25
strip B, banks 2 and 3                 382.33        164.14 to 546.47
bank 3 (MX, pins north)                118.78        45.36 to 164.14
south band                             45.36         0 to 45.36
====================================== ============= ====================

The input band is sized for the AFE input registers alone (about
6,700 um2 placed). Each strip holds its own packer and its two banks'
control, BIST pattern units, gathers, interpolators, multipliers and pin
registers, with the pair accumulator (about 196,000 um2 placed in each
strip). The south band is meant for the control, the BIST engine, the
command relay and the scan and reset pins, and the tree root and the sum
relay sit at the inner edge beside strip B, by their pins. The strips share
what the bands and banks leave:
(1,311.6 - 4 x 118.78 - 26.46 - 45.36) / 2 = 382.33 um each. Each strip
sees the pins of the two banks that it serves, and banks 1 and 2 sit back to
back with no logic between them. The ``A_DOUT`` registers sit at the pins.

The placement uses no regions, because the placer closes a region's rows to
every cell outside its group, repair and tree buffers included. The banks'
pins, which face their own strip, keep each strip's logic beside its banks,
but the bands are not fenced. In the run "slot outline" about half of the
AFE input registers sit in strip A and half of the control's registers in
strip B.

Metal1 to Metal4 are blocked over the banks and Metal5 runs east to west, so
no wire crosses a bank north to south. Every north-south net passes through
the inner column, whose 77 um hold about 160 vertical tracks on each of
Metal2 and Metal4 (0.48 um pitch). We keep every horizontal cut through the
column to about 200 nets:

================================= =================================================
cut                               nets that cross it (4 lanes)
================================= =================================================
through bank 0                    samples of all eight channels as 14-bit lanes
                                  and the two strobes (114)
through banks 1 and 2             strip B's samples and strobes (58), the
                                  control's broadcast to strip A and its two
                                  BIST fail flags (49), strip A's sums
                                  (4 x 24 = 96), 203 in all
through bank 3                    the control's broadcast to both strips and
                                  their fail and capture flags (56), the
                                  tree's two strobes and the relayed status
                                  (10)
================================= =================================================

Reset and scan enable cross every cut as well. The cut between the strips is
the tight one, 205 nets in the RTL and 211 after placement. It stays there
only because strip A adds its two banks before the sum travels south. Sent
as two bank sums, they would be 2 x 4 x 23 = 184 nets and the cut would
come to about 290. The rest of the plan helps as well: each bank generates and
compares its own BIST patterns, the shadow registers sit in each bank's
control beside its gather, and samples travel to the strips as 14-bit lanes
rather than as packed words, with each strip's packer next to the banks
that it fills. The global route estimate of the run "slot outline" still
overflows 29 gcell edges in the partition, and no routed run has checked the
column yet.

Pins
~~~~

Pins on the long edges are on Metal2 and pins on the inner and outer edges
on Metal3.

======= =============================================== ====== ==================
edge    pins                                            count  place, um
======= =============================================== ====== ==================
north   ``afe_data`` in channel order from the outer    114    x 24 to 840.96
        edge, ``afe_valid``, ``afe_frame``
inner   ``sum_out_*``                                   102    y 166.14 to 331.14
inner   ``relay_out_*``, ``relay_out_status``           110    y 333.14 to 544.47
inner   ``cmd_in_*``                                    30     y 2 to 30
inner   ``status_out``                                  8      y 32 to 43.36
inner   ``scan_in``, ``scan_out``                       8      y 46.36 to 56.36
outer   ``relay_in_*``                                  102    y 166.14 to 331.14
outer   ``cmd_out_*``                                   30     y 2 to 30
outer   ``status_in``                                   8      y 32 to 43.36
south   ``clk``, ``rst_n``, ``part_id``, ``test_mode``, 6      where release 3.0
        ``scan_en``                                            placed them
======= =============================================== ====== ==================

From release 3.1 on, the floorplan places every signal pin of both levels
from ``flow/pins/upam_part.pins`` and ``flow/pins/upam_top.pins``, which
``scripts/pin_file.py`` wrote from release 3.0's routed layouts, and
``make pin-check`` holds each routed level to its file. The pins that
release 3.0 placed by their loads (six of the partition's, and the block's
``map_``, ``reg_``, ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``) keep
those places. A layout rebuilt from the pin files came out equal to
release 3.0's in every wire, cell and view.

Counts are at 4 lanes, where a sum bus is 2 + 4 x 25 = 102 bits. Each
outer-edge pin sits at the height of its inner-edge twin, so the wires
between neighbours run straight across the channel from an edge register to
an edge register. The sums and the relay use strip B's height, whose rows run
the full width, and the commands and status the south band.

Scan ports
~~~~~~~~~~

Every port of the block has a port buffer, and the partitions' scan ports
(chains 0 to 15) are no exception. Until release 2.0 their pins lay on the
partition's south edge under each chain's quarter, and the block's ports
in line below them. The 9.24 um south strip keeps no rows over a
partition, so the buffers went to the nearest rows, in the channels, and
the 32 nets ran to them and back along the strip: 22.1 mm of wire against
0.4 mm straight, and ``scan_in[0]`` set the block's worst functional setup
path (+0.184 ns).

The pins now sit where rows are. Each partition spreads its eight scan
pins over y = 46.36 to 56.36 um of its inner edge, on Metal3 at 0.84 um
pitch, just above the south band where bank 3's column starts. The inner
edge of every copy faces a channel of its own (``u_part0`` channel 0,
``u_part1`` channel 1, ``u_part2`` channel 2 and ``u_part3`` channel 3,
since the east pair is mirrored), and each channel keeps 15.36 um of rows.
The block's eight ports of a partition's chains lie on the south edge under
that channel, 2 um in from each side, so a port, its buffer in the
channel's rows and the partition's pin stand within about 75 um of each
other:

======================== ==============================================
ports                    place on the south edge, um
======================== ==============================================
chains 0 to 3            x 871.76 to 887.92, under channel 0
chains 4 to 7            x 1,756.88 to 1,773.04, under channel 1
chains 8 to 11           x 2,906.0 to 2,922.16, under channel 2
chains 12 to 15          x 3,791.12 to 3,807.28, under channel 3
======================== ==============================================

The pins lie 55.6 to 65.6 um above the die's south edge and up to 18 um
from their port across the channel, so a port's path takes about 75 um and
the 32 nets about 2.4 mm, against the limit of 3 mm. On the routed block
of release 2.0 they take 2.63 mm (``make scan-nets``). The outline does not
change. The die-area limit would still allow 1.08 um more height (0.57 um
at exactly 3.5:1), which would not hold a row under the partitions, since
the row builder keeps rows beside a macro only three at a time.

Inside the partition each chain still runs up one column of flops and
down the next, whose ends lie at the south band up to 760 um from the
pins. The stitcher therefore starts each chain on the free flop nearest
its ``scan_in`` pin and ends it on the one nearest its ``scan_out`` pin (not
a synchronizer's first stage, and not a flop that drives a port). The
ports' paths stay short, and the long hops run from flop to flop, where
the partition's own repair buffers them and only shift, at 25 MHz, uses
them. In ``func`` the scan enable is held at 0 by case analysis, and the
scan ports are timed with half the period on each side, at the block and
in the partition.

Spare cells
-----------

A fix after tape-out must be made in the metal layers alone, so both levels
carry spare cells: clusters of unused gates and flops, placed on a grid,
with their inputs tied and their outputs open. A later change connects the
ones it needs by rewiring, and sign-off's ``[frozen]`` table then holds
``base_layers`` unchanged.

The cluster
~~~~~~~~~~~

The mix follows the logic that changes here. ECO 1 (release 1.1) added 41
gates and 9 flops in the register file, the map banks' update and the read
multiplexer: 17 AND-OR and OR-AND gates (``a21oi``, ``a21o``, ``a22oi``,
``a221oi``, ``o21ai``), 10 NANDs, 7 NORs, 6 inverters and one OR, all but
one at the smallest drive. The read multiplexer of the register file and
the readout is built from ``a22oi`` and NAND trees, and the map banks' and
partitions' control from the same small gates around their counters and
enables. A cluster therefore holds these:

========================= ===== ============================================
cell                      count use
========================= ===== ============================================
``sg13g2_inv_2``          2     inversion, or a repeater on a lengthened net
``sg13g2_buf_4``          1     a net whose load the change has raised
                                (ECO 1's worst path ran through a gate
                                driving 156 fF)
``sg13g2_nand2_1``        2     the most common gate of ECO 1
``sg13g2_nor2_1``         1
``sg13g2_nand3_1``        1     decodes of a register address or a state
``sg13g2_a21oi_1``        2     enables, set and clear terms, and the
                                synchronous reset of a spare flop
``sg13g2_o21ai_1``        1
``sg13g2_a22oi_1``        1     a term of a read multiplexer
``sg13g2_mux2_1``         1     a register that holds its value, since a
                                spare flop sits on an ungated clock
``sg13g2_dlygate4sd3_1``  1     hold on a new path
``sg13g2_sdfrbpq_1``      2     the reset flop with scan that every
                                register of the design is made of
``sg13g2_tielo``          5     the 33 inputs tied low, 6 or 7 each
``sg13g2_tiehi``          1     the two flops' resets
========================= ===== ============================================

The cluster has 21 cells and 80.16 um of row, 303.0 um2 in three rows of
about 27 um. Both flops are the scan flop with reset, because scan is full:
a plain reset flop (``sg13g2_dfrbpq_1``) would leave its register out of
the chains. The mix has no exclusive OR; a compare or a counter bit takes
four of its NAND and AND-OR gates, which is why the cluster has more than
one of each. The tie cells are counted in the mix because the kit's fanout
limit of 8, which sign-off applies to every net, sets their number. Each
drives 6 or 7 inputs, so it can give a change one or two constants more,
and every spare gate that a change uses frees its inputs for more.

Each input is tied through a tie cell of its own cluster, every output is
left open, and the gates and tie cells are marked ``dont_touch`` so that
repair neither sizes nor removes them. The flops are left free, because
the tree builder stops at a flop that may not be touched. Their clock pins
join a clock of the level before the tree is built, so each spare flop
already sits on a leaf of the tree, balanced like any other register. At
the block the cluster nearest the register port's flops is clocked by
``reg_clk``, and every other cluster by ``clk``. The flops' scan enables
join ``scan_en`` at insertion too, which case analysis holds at 0 in
``func`` and ``bist``, so that a change touches only their data pins.

A later metal-only change wires a spare flop as follows:

* Clock: already on the tree of its clock, so nothing changes.
* Reset: the core's registers reset synchronously (see Resets), so
  ``RESET_B`` stays on its tie cell and the reset enters ``D`` through one
  of the cluster's ``a21oi`` or ``nor2`` gates, from the same reset net as
  the registers beside it. In the ``reg_clk`` cluster a register that the
  register port reset clears takes ``RESET_B`` from that reset's net
  instead, as the register port's own flops do.
* Scan: ``SCD`` takes the net of the chain flop ahead, and that flop's
  successor takes the spare's ``Q``, so the chain stays whole and one flop
  longer, as ECO 1 stitched its new flops. A ``clk`` spare joins one of the
  ``clk`` chains, the ``reg_clk`` spare chain 23.

Spare flops are no target for the banks' input registers or ``A_DOUT``
capture registers: those depend on the scheduled lead of the bank's clock
and sit at the bank's pins.

The grid
~~~~~~~~

We measure the distance from the centre of a logic cell to the centre of
the nearest complete cluster, and aim at 150 um at most, so that a spare
gate is never further from the logic it joins than a short Metal2 and
Metal3 detour. On a rectangular grid of pitch p by q the farthest point of a
cell of the grid lies half its diagonal from the nearest cluster.

The partition takes 27 clusters. The two strips get two lines each, at a
quarter and three quarters of their 382.33 um, and the south and input
bands one line each at their middle, all with four clusters at the
quarters of the width (pitch 216.24 um). Half the diagonal of a strip's
cell is (108.12^2 + 95.58^2)^0.5 = 144.3 um. The inner column holds the
only rows beside the banks, and its cells lie up to 239 um from the nearest
strip cluster, so it gets one cluster beside bank 0, one between banks 1
and 2, and one beside bank 3. The one between banks 1 and 2 sits in the
column that the cut between the strips crosses, where global routing is
tightest; the routed partition measures what it costs there.

The block takes 41 clusters, in the top region: six columns (pitch
188.16 um) on four lines over the south half (98.7, 288.4, 478.1 and
667.8 um), five columns (pitch 245 um, from 1,850 um) on the two map strips
between the banks (930.45 and 1,150.05 um), two beside the broadband and
the harmonic bank in the region's side columns (822.15 and 1,259.35 um),
and three (pitch 260 um) in the north strip over the harmonic bank, whose
rows the tree builder uses. Placed on the cells of release 1.0, the
farthest logic cell lay 142.8 um from a cluster in the partition and
144.7 um in the top region and the two channels beside it. The rest of the
block's cells (about 1,000) are the ``afe_`` port buffers and their hold
delays in the north strip over the partitions, and the clock and port
buffers of the outer channels. They lie up to 1.8 mm from a cluster.
Covering them would take about 20 more clusters, 420 cells, which would
lift the top's share from 1.9% to 2.8% of its cells, for buffers that a
functional change does not touch. They are counted apart.

============ ======== ====== ==============================================
level        clusters cells  share of the level's cells (routed, 2.0)
============ ======== ====== ==============================================
partition    27       567    2.0% of 28,392
top          41       861    1.9% of 45,699
block        149      3,129  2.0% of 159,267, partitions included
============ ======== ====== ==============================================

On the routed layouts of release 2.0 the farthest logic cell lies 144.0 um
from a complete cluster in the partition and 146.1 um in the top region and
its channels (``make spares-final``).

Spares are counted apart from the design's cells and do not count toward
its size.

The cost
~~~~~~~~

Spare cells are cells, so the utilization check counts them:

============ ============ ============= ============= ============= ============
region       spare, um2   free, um2     release 1.0   sum           release 2.0
============ ============ ============= ============= ============= ============
partition    8,181        753,394       63.74%        64.83%        63.87%
top region   12,423       1,229,652     68.99%        70.00%        69.68%
block        45,147       4,455,314     62.84%        63.85%        63.13%
============ ============ ============= ============= ============= ============

The sum adds the spares to release 1.0's routed cells, and the last column
is measured on the routed layouts of release 2.0 (``make
utilization-final``). The top region is the tight one, since the floorplan
check fails a region above 70%. Two effects of the first routed runs were
found and removed on the way. With the spares fixed through the tree, the
tree builder split its leaves around them (1,833 leaf buffers at the block
with unclocked spares, 1,574 without any), and the region came to 70.27%;
the stage now leaves them fixed only for detailed placement. Repair also
buffered ``scan_en`` for setup against the core period, though every
sign-off mode holds it constant; layout now leaves those paths out, which
took 1.1 points of cells out of the partition. The region gets the clusters
that its coverage needs and no more, and in release 2.0 it kept 0.32 points
to the limit. Wire and slack change little, since a cluster is a fixed
block of 27 by 11 um whose nets stay inside it, except the flops' clock and
scan enable pins.

The stage
~~~~~~~~~

The clusters go in after the scan chains are stitched, so that no spare
flop joins a chain, and before detailed placement, which legalizes the
design's cells around them. The stage finds the rows by query: for each
grid point of the level's settings it takes the nearest stack of three
rows whose common span holds the cluster, within 40 um of the point, lays
the cells out side by side in those rows, fixes them, and ties their
inputs. A point with no such rows stops the stage. The clock tree stage
releases them again before it builds the tree, since the tree builder
split its leaves around fixed cells. The floorplan check
counts the spares by kind, finds each cluster complete (the whole mix,
inputs on its own tie cells, the clock or ``scan_en``, outputs open), and
measures the distance above. The spares are in the final netlist, the GDS
and LVS like any cell. The partition's timing views are written from its
final layout, so its clock pin's load includes them, and its abstract is
unchanged by cells inside it. Equivalence with the RTL still holds, since
a spare register drives nothing and the proofs compare outputs and the
design's registers.

ECO 2: the map-end flag in metal (release 2.1)
-----------------------------------------------

Release 2.1 added ``STATUS`` bit 15, ``map_done`` (see ``interface.rst``),
to the routed block of release 2.0 in the metal and via layers alone, with
the same cells in the same places and only spare cells connected. The
partitions did not change. In release 2.1's tree the RTL, model and bench
change was one patch, ``eco/02_map_done/map_done.patch``, which make
applied to a copy of the tree, and the layout change was the list of pin
moves in ``eco/02_map_done/metal_patch.tcl``. Release 3.0 has the flag in
its RTL and builds the block again from it, so this section records the
change as release 2.1 made it, on release 2.0's netlist and at 150 MHz.

The logic
~~~~~~~~~

One register and one more term in the read data of bit 15::

    map_done' = rst_n_core & (map_written | map_done & ~(status_write & wdata[15]))
    rdata[15] = ... | (addr == STATUS) & map_done

``map_written`` is the map banks' register that pulses in the cycle after
the last pixel's update is written, the one on which ``map_busy`` falls;
the flag rises with ``map_busy``'s fall. Synthesis of the patched RTL
gives the same cone, but it rebuilds the whole read multiplexer of bit 15
and the decode of ``status_write``. Mapped by hand onto nets that release
2.0 already has, the change takes one flop and four gates:

================ ======================= ==========================================================
patch cell       spare cell              inputs
================ ======================= ==========================================================
clear_n          ``nand2_1`` 0           ``net7939`` (``status_write``: a buffer of the decode that
                                         clears bits 8 to 14), ``u_reg_port.access_wdata[15]``
next_n           ``a21oi_1`` 0           A1 ``map_done``, A2 clear_n, B1 ``u_map_banks.map_written``
next             ``nor2_1`` 0            A ``net8651`` (the core reset, active high: a leaf of the
                                         tree that resets the sticky bits), B next_n
map_done         ``sdfrbpq_1`` 0         D next; ``RESET_B`` stays on the cluster's tie-high cell
read term        ``a22oi_1`` 0           A1 ``_01592_``, A2 ``_02399_`` (the inputs of ``_31206_``),
                                         B1 ``net7855`` (``addr == STATUS``: a copy of the decode
                                         that reads bits 8 to 14), B2 ``map_done``
================ ======================= ==========================================================

The read term replaces ``_31206_`` (a ``nand2``, one of the four inputs of
bit 15's ``nand4`` ``_31210_``) by an ``a22oi`` that keeps its two inputs
and adds ``addr == STATUS & map_done``. The ``nand4`` ORs its inputs'
terms, and the access that loads ``u_reg_port.read_data[15]`` qualifies
them with a read, as for every other bit, so STATUS reads show the flag and
no other address changes. ``_31206_`` stays in place with its output open.
Every cell kind is in the cluster mix; the synthesized cone would need an
``and2``, an ``or`` and a second decode, which no cluster has.

Each tapped net stays within the library's fanout limit of 8. The decode
and reset buffers that feed bits 8 to 14 (``net4269``, ``net4386``) drive 8
loads already, so the patch takes the same signals from other leaves of
their trees: ``net7855`` (4 loads, 5 after) and ``net8651`` (2, 3 after).
The other tapped nets go from 4 to 5 (``net7939``), 6 to 7
(``access_wdata[15]``), 2 to 3 (``map_written``), 5 to 6 (``_01592_``) and 1
to 2 (``_02399_``) loads.

The cluster
~~~~~~~~~~~

All five cells come from cluster 13 at (2,043.8, 472.5) um, which leaves it
with both ``inv_2``, ``buf_4``, one ``nand2_1``, ``nand3_1``, one
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``dlygate4sd3_1``, one spare flop and
its tie cells. The nets it joins lie around it: the drivers of the decodes and the
reset leaf 30 to 80 um west (x 1,968 to 2,016 um, y 529 to 544 um), the
read gate ``_31210_`` 84 um west, the map banks' ``map_written`` register
181 um north and ``access_wdata[15]`` 242 um south. Cluster 12 (1,855.7,
472.5) is 105 um further from ``map_written``, and cluster 19 (2,043.8,
661.5) is beside ``map_written`` but 190 um from the decodes, which carry
four of the new connections. Release 2.0's global route overflowed on 139 edges of
the block, none within x 1,850 to 2,250 um and y 200 to 700 um
(``build/upam_top/9_route_congestion.rpt``), so the region of the new wires
has room, and the changed nets are the only ones routed.

The flop
~~~~~~~~

* Clock: ``CLK`` is on ``clknet_leaf_49_clk`` already, a leaf of the
  ``clk`` tree, so the tree does not change.
* Reset: synchronous, through ``D`` by the ``nor2`` with ``net8651``, the
  core reset as the sticky bits beside it take it; ``RESET_B`` stays tied
  high.
* Scan: ``SCE`` is on ``scan_en`` already. The nearest pair of ``clk``
  chain flops is ``u_reducer.west_outer_edge[79]`` and ``[85]``, 16 um
  away: the spare's ``SCD`` takes ``u_reducer.west_outer_edge[79]``, and
  ``[85]``'s ``SCD`` takes the spare's ``Q``. That chain is one flop longer.

The nets and the masks
~~~~~~~~~~~~~~~~~~~~~~

Twenty pins move and 19 nets change: the five new ones, the seven that gain
a load (``net7939``, ``u_reg_port.access_wdata[15]``,
``u_map_banks.map_written``, ``net8651``, ``_01592_``, ``_02399_``,
``net7855``), the cluster's five tie-low nets, which lose the pins now
used, ``_02400_``, which loses ``_31210_``'s input, and
``u_reducer.west_outer_edge[79]``, which trades ``[85]``'s scan input for
the spare's. A net that gains or loses a pin is routed again whole, and
nothing else is: a routing session from the edited layout holds every
other net as fixed shapes, routes the 19 below TopMetal1 (Metal2 to
Metal5), and its wires are spliced into the edited layout.

The new wires and vias use Metal1 (pin vias) to Metal5 and Via1 to Via4,
and ``access_wdata[15]`` ran on Metal5 in release 2.0, so those nine masks
change. A sign-off run of the frozen check with every metal and via layer
held lists the changes by layer: 16 nets on Metal1 and Via1, 19 on Metal2,
Via2 and Metal3, 9 on Via3 and Metal4, and 5 on Via4 and Metal5
(``access_wdata[15]`` and four short nets for which the router took
Metal5). Two routing sessions that would have held Metal5 and Via4 were
tried on the same edited layout: one kept the tapped nets' old wires and
let the router add only branches, which it did, but it joined
``access_wdata[15]``'s branch to that net on Metal5 with a new 138 um
segment; the other blocked Metal5 and Via4 outside the old shapes as well,
and the router then took the net up and routed it again whole below
Metal5, so that its old Metal5 wires went. Holding the two masks would
need that net's branch joined below Metal5 with its old wires kept, which
this router did not do in either session. TopVia1, TopMetal1, TopVia2 and TopMetal2, where the grid's straps
lie, and every base layer were held; ``signoff/upam_top_eco2.toml``
froze them, with ports, pins, pin order, outline, placement and the
clock tree, against the routed block of release 2.0.

The slack budget
~~~~~~~~~~~~~~~~

The new paths are short against release 2.1's 6.666 ns period:

* read: ``map_done`` to ``u_reg_port.read_data[15]`` through the
  ``a22oi``, the ``nand4`` and the three gates of the read-data enable,
  about 0.2 mm of wire; setup at most the 2.0 path through ``_31206_``
  plus a spare's slower input.
* set and clear: ``map_written``, ``status_write`` and ``wdata[15]`` to the
  spare's ``D`` through two or three spare gates and up to 0.25 mm.
* reset: ``net8651`` to ``D`` through the ``nor2``.

Each must keep release 2.0's margins, +0.188 ns setup and +0.0805 ns hold
at the block; a hold miss would take the cluster's ``dlygate4sd3_1`` in
series. The spare flop's scan paths are timed in ``shift`` like the chain
beside it.

Timing budget
-------------

Bank read
~~~~~~~~~

The read from a bank into its ``A_DOUT`` register is the tightest path,
and it sets the clock period.

================================================= =============
item                                              ns
================================================= =============
period                                            6.25
setup uncertainty                                 -0.20
capture flop setup (scan flop, slow corner)       -0.30
left for the read                                 5.75
macro clock to ``A_DOUT``, slow corner            5.15 to 5.46
the same with the 5% late derate                  5.41 to 5.73
slack with a balanced clock                       0.34 to 0.02
================================================= =============

The macro's clock-to-output grows with the slew at its clock pin and the
load on ``A_DOUT``. The capture flops take no logic and sit within a few
microns of the pins, but 0.02 ns still leaves nothing for their wire, for a
clock edge slower than the characterized one or for the derate of the clock
paths below their common point. The read therefore needs the bank's clock
pin to lead its capture flops, and the lead adds to its slack one for one.
With a lead of L ns the worst bank keeps 0.02 + L ns for what the layout
adds, and since the partition's skew target bounds the lead at 0.6 ns, that
is at most 0.62 ns. Release 2.0's partition, with its banks leading by
about 0.4 ns, used 6.05 ns of the period on its worst path, which leaves
about +0.2 ns at 6.25 ns. An earlier layout with a lead of 0.41 ns left its
read at +0.11 ns of 6.666 ns, which would be -0.31 ns here. The lead moves
in whole levels of the tree, so what decides is each bank's read slack at
every corner, measured on all 19 banks, and not the lead.

Bank inputs
~~~~~~~~~~~

The macro's inputs have the opposite problem. At the slow corner their hold
time is about 1.05 ns on data and mask and 0.85 ns on the address, against a
flop clock-to-output of about 0.3 ns. With a balanced clock every input pin
(139 functional and 140 BIST inputs a bank) misses hold by about 0.75 ns,
0.8 ns with the hold uncertainty. The bank's clock pin is therefore
scheduled to lead the flops that drive it, by as much as the 0.6 ns skew
target allows, and delay cells cover the remaining 0.2 ns or so. The lead
costs the input paths nothing that matters, since their setup is negative
on the address and data and at most about 1.0 ns on the enables, against
6.05 ns less the lead. On the read path it adds to the slack (see Bank
read). Hold does not depend on the period, so none of this changes with
the clock. At the fast corner the hold time drops to about 0.35 to 0.41 ns
and the lead shrinks with the tree's delay, so hold is checked at both
corners in the first routed run.

Crossing the block
~~~~~~~~~~~~~~~~~~

Delays, commands and partial sums cross a partition in one cycle between
registers at its two edges, so the partition's timing views have only
register-to-pin paths at their edges and the channels hold nothing but
wire. A partition's output register reaches the reducer in at most 4 cycles
(outer partitions) and 2 cycles (inner). For ``u_part0``:

===== ===================================================== ===============
cycle register                                              distance
===== ===================================================== ===============
0     ``sum_out`` register, inner edge of ``u_part0``
1     relay input register, outer edge of ``u_part1``       20 um
2     relay output register, inner edge of ``u_part1``      about 865 um
3     west edge register of the top region                  20 um
4     reducer output, the beam group                        up to 550 um
===== ===================================================== ===============

For ``u_part1`` the edge register is one cycle away, and the inner pair
sum and its delay register lie beside the reducer. The longest hop, across
a partition, is under a millimetre of buffered wire, roughly 0.5 ns at the
slow corner, so each hop has several nanoseconds of slack. The pair accumulator and every
multiplier close in one cycle each, with registers before and after.

Ports
~~~~~

Budgets count from the mean clock arrival at the port registers, and the
registers on port paths must sit close to that mean (within 300 ps for
flops).

============================= ======== =========== ===========================
ports                         clock    outside     inside, after 0.2 ns
                                                   uncertainty
============================= ======== =========== ===========================
``afe_*`` (block)             ``clk``  3.0 ns in   3.05 ns to the AFE
                                                   input registers
``afe_*`` (partition)         ``clk``  3.3 ns in   2.75 ns, after the top's
                                                   0.3 ns of strip and buffer
``map_*``                     ``clk``  2.7 ns      3.35 ns from the readout's
                                       each way    output register, or from
                                                   ``map_ready`` through the
                                                   readout's take or drop
                                                   choice to its registers
``reg_*``                     reg_clk  9.0 ns      10.8 ns from or to the
                                       each way    register port's flops
partition inner, outer and    ``clk``  3.125 ns    2.925 ns, half the period
south edges                            each way    on each side of the channel
============================= ======== =========== ===========================

Each group's registers sit next to their pins: the ``afe_`` registers in
the input band, the map and register port registers along the south edge
of the top region, and every partition edge port at its edge register. The
hold side of each budget (0 ns outside) is met by the same placement and by
the skew limit at the port registers.

Power grid
----------

The chip's TopMetal2 runs along the block's centerline (y = 668.4 um) and
feeds each rail through six taps, 0.7 mm apart and centred on the die
(x = 2,339.52 um), at x = 589.52, 1,289.52, 1,989.52, 2,689.52, 3,389.52 and
4,089.52 um. They fall:

========== =============== ===================================
tap x, um  region          position
========== =============== ===================================
589.52     ``u_part0``     584.72 um from its outer (west) edge
1,289.52   ``u_part1``     399.6 um from its outer (west) edge
1,989.52   top region      214.48 um from its west edge
2,689.52   top region      214.48 um from its east edge
3,389.52   ``u_part2``     399.6 um from its outer (east) edge
4,089.52   ``u_part3``     584.72 um from its outer (east) edge
========== =============== ===================================

The partition is one hardened layout, so it builds TopMetal1 landing straps
at both positions, centred 399.6 and 584.72 um from its outer edge. The two
lie 185.12 um apart, five times the 37.025 um between the partition's
TopMetal1 straps, so each pair sits midway between two straps. Each
position has a 10 um VDD strap and a 10 um VSS strap, 3 um apart and
centred on the tap, and each copy uses the pair under its tap. The top
region builds its own pairs at its two taps. The block uses no TopMetal2.

Inside a partition the grid is Metal1 rails, horizontal Metal5 straps in the
logic rows, Metal5 pairs every 20 um over the banks (which cross the banks'
Metal4 supply pins), and vertical TopMetal1 straps. The top builds the same
pattern in its region and channels, and Metal5 straps in the north and south
edge strips join every landing strap to the top region, so each rail is one
piece at the top level.

IR budget
~~~~~~~~~

The static drop limit is 2% of 1.2 V, 24 mV, at 1.15 times the power-virus
power. Drops at the two levels add, because a partition's cells see their
own grid's drop on top of whatever the top-level grid has at the tap. The
sign-off IR analysis runs at the virus run's own power, and a static drop
scales with the current, so at that power the two levels' shares must add
to at most 2% / 1.15 = 1.74%. We share it as 1.0% inside a partition, fed
at its tap, and 0.7% at the top, fed at the six taps. At 1.15 times the
virus power these become 1.15% (13.8 mV) and 0.805% (9.66 mV), which add to
23.5 mV, inside the 24 mV limit. An earlier split of 1.3% and 0.7% judged at
the virus power would have allowed 1.15 x 2.0% = 2.3% (27.6 mV) at 1.15
times, over the limit.

The measured drops, at the virus power and scaled by 1.15, are given with
the IR sign-off in the run records and the README.

A first estimate of the virus load, made at 150 MHz and scaled with the
clock, is 0.37 to 0.45 W at the typical corner. The RF banks' reads alone
are 16 x 49.6 pJ x 160 MHz = 127 mW (the typical read energy in the
macro's Liberty). At 1.15 times 0.45 W and 1.2 V the block draws 0.43 A, of
which about 80 mA reaches each partition's tap and about 105 mA the top
region's two taps.

For a first estimate we modelled each grid as a sheet with the straps'
effective resistance in each direction, a uniform load, and a tap as wide
as its landing strap. Sheet resistances are 0.103 ohm/sq for Metal5, 0.135
for Metal1 and 0.021 for TopMetal1. As a check by hand, a strip fed along
one edge with a uniform current density j drops ``R x j x b^2 / 2`` over a
width b. With 0.82 ohm/sq, j = 80 mA / 1.13 mm2 and b = 585 um (the outer
pair's tap to the far edge) that is 9.9 mV.

The grid as built follows one pattern at both levels:

============================= ==================== ======================
grid, per net                 partition            top
============================= ==================== ======================
Metal1 rails                  0.44 um every row    0.44 um every row
Metal5 in logic rows          2.4 um / 52.92 um    2.4 um / 30.24 um
Metal5 over banks             2.0 um / 20 um       2.0 um / 20 um
TopMetal1 straps              10 um / 74.05 um     5 um / 74.05 um in the
                                                   top region, 2.2 um
                                                   elsewhere
channel pairs                                      2.2 um, one a channel
landing strap                 10 um at each tap    10 um at each tap
============================= ==================== ======================

The top's denser Metal5 and wider TopMetal1 came from the drop map of the
virus run, whose worst drop lay at the south middle of the top region, 668
um from the taps (see the power-virus record in ``runs/``). The
partition's TopMetal1 straps are 10 um wide for the same reason: a
partition is fed at one tap, its worst drop lay at the far corner of its
inner column, and TopMetal1, which carries the current there and which the
partition leaves free of signals, was the layer whose resistance set most
of the drop. Each strap is drawn 2.2 um wide by the grid builder, with its
via stacks down to the rails, and then widened to 10 um, which still
clears each landing pair by 2 um (the layer's spacing is 1.64 um); the
rails' via stacks stay 2.2 um wide, so the lower layers lose no tracks.

Wider landing straps do not fit: the partition's two tap positions lie
185.12 um apart, five half-pitches of the TopMetal1 straps, so the
neighbouring straps of the two positions carry opposite nets, and a 40 um
landing strap at either position would cover a strap of the other net. The
sign-off IR analysis on the virus activity measures the real drop, and the
power-virus record in ``runs/`` gives it for each level, with the hot spots
found on the drop maps and the straps added for them.

Power virus
-----------

The power virus is the heaviest load the design can see, and its activity
is what the IR analysis uses. It is a 64-pixel testbench run (the ``virus``
case) with:

* full-scale uniform noise on all 32 elements, so that every sample bit
  toggles at random,
* weights of +127 and -128 in turn, so that products change sign from
  channel to channel and the adders carry across their full width,
* element positions on a circle of 20,000 sixteenths around an 8 x 8 grid of
  pixels, so that the delays change from one pixel to the next and every
  fraction and offset switches at each pixel boundary.

Its delays stay within 0 to 63 sixteenths (d from 0 to 3) while offsets and
fractions change every pixel. With d below 4 every channel needs all 128
words of its window, so every RF bank reads in every cycle of every pixel.
Random delays over the full range would not do that: a channel reads
128 - d/4 words, so with d spread evenly over 0 to 511 it reads 64 of 128 on
average, and about half the bank reads and the datapath work behind them
would be idle. The recorded activity would then underestimate both the
current and the drop. The case generator fails if any delay leaves 0 to 63
sixteenths, or if fewer than 90% of the delays change from one pixel to the
next.

It is the heaviest load because the RF bank reads are the largest single
current (127 mW typical with every bank reading every cycle), and the virus
keeps all of them busy together with every multiplier, adder, comb and
integrator on random data. A real echo does less: its amplitude is lower,
neighbouring elements are correlated, and its delays spread over a wider
range, which idles part of the bank reads.

Speed grade (release 3.0)
-------------------------

Release 3.0 runs ``clk`` at 160 MHz (6.25 ns) at the slow corner in
``func`` and ``bist``, in release 2.1's outline, with its units, banks,
lanes and pins. The period loses 0.416 ns against release 2.1, so we
re-timed release 2.1's routed layouts at 6.25 ns before changing anything,
listed every end point that comes out under +0.416 ns there, and fixed each
class of them at its cause. A register stage comes first where the logic is
deeper than the period allows, placement and the clock next where the wire
or the skew is the cause, and sizing last. Run 14 records the re-timing and
each fix with its figures.

Release 2.1 at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~

The partition passes at 6.25 ns as it stands (setup +0.198 ns, hold
+0.084 ns at sign-off). The block fails on four end points, all in the map
update, by up to 0.228 ns. Flat timing of the block with the four
partitions' netlists and sign-off's wires finds 1,393 setup end points
under +0.416 ns in 38 classes of start and end register. The main classes,
each with its worst path (depth in cells, the slowest stage with its load,
and the skew, the capture clock's early arrival less the launch clock's
late arrival, which carries both 5% derates):

===================================== ===== ======== ===== ============== ========
class (start to end)                  ends  worst ns depth slowest stage  skew ns
===================================== ===== ======== ===== ============== ========
map bank read register to bank input  41    -0.228   16    1.37 ns,       -0.26
                                                           133 fF
map bank read register to saturation  1     -0.019   18    0.91 ns,       -0.28
flag                                                       107 fF
comb delay line to harmonic comb      4     +0.095   14    1.75 ns,       -0.36
                                                           160 fF
core reset synchronizer to map bank   7     +0.119   10    1.15 ns,       -0.33
BIST pins                                                  189 fF
combs to squarers (three bands)       65    +0.135   27-29 0.72 ns,       -0.24
                                                           148 fF
delay generator square root           6     +0.189   27    0.46 ns        -0.23
partition pair accumulator            36    +0.198   30    0.42 ns        -0.23
partition bank reads                  912   +0.208   0     5.55 ns        -0.11
output shift to map update            41    +0.214   16-17 0.80 ns,       -0.25
                                                           97 fF
``map_ready`` to readout              46    +0.235   10-14 0.48 ns        port
``afe_`` ports to partition input     35    +0.291   3     1.14 ns,       port
registers                                                  215 fF
map bank reads                        18    +0.380   0     5.48 ns        -0.02
===================================== ===== ======== ===== ============== ========

Every multiplier and adder class keeps its register before and after and
its depth of 27 to 30 cells fits the period, so none of them needs another
stage. What the failing paths share is wire: a stage of 0.9 to 1.8 ns on a
load of 100 to 200 fF, and a capture clock 0.2 to 0.36 ns earlier than the
launch clock.

The fixes
~~~~~~~~~

Map update
  The sum from the read register into the bank's input registers missed by
  0.228 ns. It is a 33-bit add with saturation behind a half-word select,
  and its last gate drives both halves of the bank input and the
  saturation flag. We give it a cycle of its own (see Pipeline under Top):
  the sum is registered in the energy register, which is idle between a
  pixel's sum and the next pixel's energies (251 cycles at 4 lanes, 507
  at 2 lanes), and the
  half-word is written one cycle later. No flop is added but one bit of the
  update's stage register, and ``map_busy`` falls one cycle later after the
  last pixel, inside the map's fill and drain.

Output shift
  The first 6.25 ns layout of the block, with the registered sum, missed by
  0.090 ns from ``output_shift`` in the register file, at the south edge,
  through the shifters to the energy register, with three wires of 110 to
  180 fF on the way. The shift is now registered beside the shifters. A
  write to it is refused while a map runs, so no update sees the extra
  cycle (6 flops).

Combs, reset fanout, ports
  These are wire and fanout: a delay-line tap, the synchronized reset and
  ``map_ready`` each drive long nets. The flow repairs them at the new
  period, on placement and again on the extracted wires, and no RTL change
  is made.

Partition bank inputs
  The first 6.25 ns partition missed by 0.116 ns at sign-off from the
  packer's ``pending`` register to a bank input of strip B, because the
  input's multiplexer sat in strip A with 360 fF of wire round banks 1
  and 2. The placer measures that wire straight across the banks, where no
  wire can run. Before legalization the flow now moves each cell that the
  placer left in one strip while most of its nets reach only the other
  strip (23 cells), and keeps the inner column beside banks 1 and 2 free of
  logic, since every net between the strips passes there. The same two
  steps cut the partition's global-route overflow (see Routing below).

Bank reads
  The 16 RF banks read with +0.208 to +0.346 ns and the three map banks
  with +0.380 ns at 6.25 ns on release 2.1's layouts. The banks' clock pins
  keep their lead on the capture flops, scheduled by the flow as before, and
  flat timing lists each bank's read slack, its input hold slack and its
  lead at both corners (see run 14).

``afe_`` inputs
  The block's north strip takes 0.146 ns from the ``afe_`` port to the
  partition's pin (a port buffer), within the 0.3 ns that the partition's
  3.3 ns budget assumes, so that budget stays. The rest of the path is the
  partition's own input buffer and the wire to its input register.

Area of the top region
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 left the top region at 69.68%, 3,926 um2 under the floorplan
check's 70% (1,229,652 um2 free). Every addition and recovery of release
3.0, as synthesized and then as routed:

======================================= ============ =============================
item                                    um2          note
======================================= ============ =============================
release 2.0, routed                     856,830      69.68%
map update: one stage flop              +64          a scan flop; its select into
                                                     the energy register is in the
                                                     logic below
logic synthesized at 6.25 ns            +8,947       synthesis estimate, before
                                                     layout and its own repair
first 6.25 ns block, routed             859,539      69.90%, measured, without the
                                                     output shift register
output shift register, 6 scan flops     +381         63.5 um2 a flop
release layout, routed                  857,308      69.72%, measured, with repair
                                                     on wires scaled as sign-off
                                                     reads them
======================================= ============ =============================

Synthesis at 6.25 ns adds 1.3% to the top's logic, but most of it is
sizing that layout would otherwise add in repair, and the routed region
came out 2,709 um2 above release 2.0. With the output shift register it
would have come to about 69.93%. The release layout, whose repair reads the
wires as sign-off does and so sizes where sign-off needs it rather than by a
flat margin, came to 69.72%, 478 um2 above release 2.0. The 41 spare
clusters (12,423 um2) stay.

Routing
~~~~~~~

The partition's global route overflowed by 1,552 tracks in release 2.0, in
the inner column beside banks 1 and 2 and at the inner end of the input
band. At 6.25 ns the first layout overflowed by 2,852 tracks, 1,563 of them
on Metal2, with 265 nets crossing the column beside banks 1 and 2 against
206 in release 2.0. The cause was placement: the column held 540 cells of
the tree and of repairs, whose own wires took its tracks, and drivers left
in the wrong strip made their inputs and outputs both cross. With the column
kept free and those cells moved, the overflow is 1,744 tracks. The count of
crossing nets then rises to about 280, because it takes only nets with pins
both north of bank 1 and south of bank 2: nets that ended on a cell in the
column were not counted before, though the cell's own wiring took the
column's tracks, and now run through it whole. What remains
is the crossing itself (about 280 nets in a 77 um column, on Metal2 and
Metal4 at the router's adjustment of 0.3 on Metal2) and the 112 samples
turning from the input band into the column, and detailed routing clears
both. The layer adjustments are unchanged from release 2.0 (Metal2 0.3,
Metal3 0.2, Metal4 and Metal5 0.1). The block's global route overflows by
414 tracks (182 in release 2.0), spread thinly over the map logic between
map banks 1 and 2, where the sum and the shift logic gained sizing at
6.25 ns, and detailed routing clears it too.

Power and drop
~~~~~~~~~~~~~~

The grid is release 2.0's. The virus run at 6.25 ns draws 71.4 mW in a
partition and 353.3 mW over the block (typical corner), 6.7% and 6.3% above
release 2.0, and the static drop at that power is 0.81% (VDD) in a
partition, 0.77% at the outer pair's tap, and 0.50% (VSS) at the block,
inside the shares of 1.0% and 0.7%. At 1.15 times the virus power the two
levels add to 18.0 mV on VDD and 17.3 mV on VSS, against 24 mV, so no strap
is added and none takes tracks from the bank buses.

Power recovery (release 3.1)
----------------------------

Release 3.0 runs at 160 MHz but draws more than the 150 MHz block that the
chip's supply and package were sized for. Release 3.1 brings it back inside
release 2.1's power while staying a drop-in replacement of release 3.0: the
same outline, every pin at its 3.0 place (``flow/pins``), the clock
insertion of 3.0's table in ``integration.rst``, 6.25 ns at every corner
with hold no worse than 3.0's, full scan with chains of the same length,
the spare clusters and the IR shares. This section measures both releases
the way the chip draws power and plans the recovery. Nothing in it has
changed the RTL or the layouts yet.

The measure
~~~~~~~~~~~

Two things in the figures recorded up to release 3.0 understate what the
chip sees during a map.

* The partition's sign-off took the activity of ``u_part0``, an outer copy
  whose relay inputs are tied to 0, and the block counts that figure four
  times. The inner copies pass their outer neighbour's sums through the
  relay in every map cycle (the relay's 200 data flops load about once in
  four cycles there and never in ``u_part0``). From release 3.1 on the
  partition is measured on ``u_part1``.
* The figure averaged the whole virus run, of which about a fifth is
  register set-up, capture, readout and the probes' one-pixel maps. The
  current that the supply must carry is that of the map, so the bound is
  taken over the map alone. The whole-run figures are kept beside it.

The map window runs from the ``clk`` edge where ``map_busy`` rises to the
edge where it falls. ``scripts/map_window.sv`` is bound into the unchanged
testbench and prints both edges (``make map-window``). In the virus run the
64-pixel map runs from 15,165.625 to 118,040.625 ns at 6.25 ns (102.875 us of
127.097 us) and from 15,588.441 to 125,304.135 ns at 6.666 ns in release 2.1
(109.716 us of 134.857 us). That window and the bounds below are now in
the locked limits, so the sign-off of record measures the map, and its
partition run takes the activity of ``u_part1`` (``designs/upam_part.json``).
``signoff/upam_part_run.toml`` and ``signoff/upam_top_run.toml`` measure the
whole run, and ``-D copy_design=build/designs/upam_part_outer.json`` points
the partition's power at ``u_part0``. The block counts every partition with the
power of the partition run of the same measure (``power.macro_mw``), which
is what sign-off does with the partition's own run. ``make power-measures``
runs the four measures of both levels and draws the drop maps of the inner
copy's map window.

Baseline
~~~~~~~~

Sign-off's power and IR checks on the routed layouts of release 2.1 (its
partition is release 2.0's, its block the ECO block) and of release 3.0, at
the typical corner, ``func``, on the virus run. The block's own cells are
its power with the partitions taken out.

========================= ========= ========= ========= ========= ========= =========
measure                   partition           block               block's own cells
------------------------- ------------------- ------------------- -------------------
mW                        2.1       3.0       2.1       3.0       2.1       3.0
========================= ========= ========= ========= ========= ========= =========
``u_part0``, whole run    66.95     71.42     332.22    353.30    64.42     67.63
``u_part0``, map window   80.68     86.32     394.98    421.60    72.28     76.31
``u_part1``, whole run    67.47     71.99     334.31    355.58    64.42     67.63
``u_part1``, map window   81.37     87.09     397.77    424.67    72.28     76.31
========================= ========= ========= ========= ========= ========= =========

The first row is the one recorded for both releases, and the runs repeat it
to the last digit. The inner copy draws 0.5 to 0.8 mW more than the outer
one, and the map 21% more than the run's average. In the map window, on the
inner copy, release 3.0's partition is 5.72 mW (7.0%) over release 2.1's and
the block 26.90 mW (6.8%), about the ratio of the clocks (6.7%), since the
energy of a cycle did not change.

======================= =========== ========== =========== ========== ==========
map window, ``u_part1`` clock, mW   flops, mW  logic, mW   banks, mW  all, mW
======================= =========== ========== =========== ========== ==========
partition, 2.1          8.40        29.02      14.38       29.58      81.37
partition, 3.0          9.42        30.96      15.17       31.54      87.09
block's own, 2.1        13.56       44.40      14.27       0.04       72.28
block's own, 3.0        12.88       47.55      15.85       0.03       76.31
======================= =========== ========== =========== ========== ==========

(Sign-off's split: clock network, sequential, combinational and macro. The
block's macro power without the partitions is its three map banks, which
are enabled only for an access.)

The proposed bounds of release 3.1 are release 2.1's figures on the inner
copy over the map window: 81.37 mW for a partition and 397.77 mW for the
block. On the whole run they are 67.47 and 334.31 mW. The block counts all
four copies at the inner copy's power, which overstates what the chip draws
by about 1.5 mW (two copies are outer ones) in both releases alike.

Release 3.1 must land below each bound by the reserve that a later
metal-only ECO may use, 0.1 mW in a partition and 0.3 mW at the block. An
ECO in the partition lands in all four copies, so the block's 0.3 mW comes
on top of the partitions' 4 x 0.1 mW. The targets are 81.27 mW for a
partition (5.82 mW to recover) and 397.07 mW for the block, which leaves the
block's own cells 71.99 mW when every partition is at its target (4.32 mW
to recover).

The static drop at the map window's power, on the inner copy, is 0.95%
(11.42 mV) on VDD and 0.89% on VSS in the partition and 0.56% (6.72 and
6.75 mV) at the block. The shares of 1.0% and 0.7% hold at the virus run's
own power, as the IR budget above derives them (1.7% at that power is
1.96% at 1.15 times), so both levels are inside their shares at the map's
power too, with 0.05% to spare in the partition. At 1.15 times that power
the two levels add to 20.9 mV on VDD and 20.1 mV on VSS, against 24 mV. The
verdicts of release 3.0 stand. Release 2.1 was at 0.88% and 0.52% in the
same window. A recovery that lowers the map's power lowers the drop with
it, and the drop maps are drawn again after every lever.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance power of release 3.0 on the inner copy, summed by
class with ``scripts/power_groups.py``, for each phase of the virus run.
The map is the window above. Capture, readout and set-up are the windows
that ``make map-window`` prints for them (11,065.625 to 14,621.875 ns,
118,484.375 to 123,309.375 ns, and 500 to 8,903.125 ns, where the host
writes the registers and nothing else runs, which is the nearest the run
comes to idle).

====================== ======== ========= ======= ======= ========
partition, mW          capture  map       readout set-up  whole run
====================== ======== ========= ======= ======= ========
clock tree             8.99     9.28      8.59    8.59    9.17
clock gates            0.12     0.14      0.09    0.09    0.13
flops                  20.97    30.59     17.51   17.46   27.80
RF banks               10.35    31.54     0.00    0.00    21.94
hold buffers           0.86     0.17      0.00    0.00    0.16
repair buffers         1.56     2.29      0.00    0.00    1.93
port buffers           0.45     0.31      0.00    0.00    0.27
spare cells            0.37     0.37      0.37    0.37    0.37
logic                  0.54     12.39     0.00    0.00    10.21
all                    44.20    87.09     26.56   26.51   71.99
====================== ======== ========= ======= ======= ========

====================== ======== ========= ======= ======= ========
block's own cells, mW  capture  map       readout set-up  whole run
====================== ======== ========= ======= ======= ========
clock tree             8.63     12.76     8.63    8.63    12.03
clock gates            0.10     0.12      0.10    0.10    0.12
flops                  19.44    47.00     19.64   19.36   41.79
map banks              0.00     0.03      2.66    0.00    0.06
hold buffers           0.57     0.01      0.03    0.00    0.03
repair buffers         0.00     2.22      0.19    0.04    1.84
port buffers           0.51     0.01      0.03    0.01    0.03
spare cells            0.55     0.55      0.55    0.55    0.55
logic                  0.00     13.60     0.06    0.02    11.19
all                    29.82    76.31     31.90   28.71   67.63
====================== ======== ========= ======= ======= ========

Beside the RF banks, a partition draws 55.6 mW during a map, and about
half of it is clock: the tree (9.3 mW) and the flops' own clock pins, which
cost a flop about 6.9 uW whether its data changes or not (17.5 mW for the
2,540 ungated flops with nothing running). The rest is the map's work: the
datapath's logic (12.4 mW), the flops' data (13.1 mW above idle) and the
repair and hold buffers (2.5 mW). With the clock running and nothing to do,
a partition still draws 26.5 mW and the block's own cells 28.7 mW. The RF
banks' 31.5 mW is the reads that the map needs.

The windows' figures do not add up to the whole run's. Over the whole run
sign-off gives the RF banks 21.94 mW (2,789 nJ), less than the map window
alone (31.54 mW over 102.875 us, 3,245 nJ). The banks' read energy in the
kit's Liberty is conditioned on ``A_MEN & A_REN & !A_WEN``, and the analysis
multiplies the duty cycles of the three pins as if they were independent.
Over the whole run each enable is high about 81% of the time, together, and
the product counts about two thirds. In the map the enables are high in
every cycle, so the window's figure equals the reads' energy (4 banks x
16,384 reads x 49.63 pJ over 102.875 us is 31.62 mW). Flops whose clock
power is conditioned on their data have the same bias on a long mixed run.
This is one more reason to bound the map window, where every phase is the
same, and to read whole-run figures as low.

The workload, measured by the project's own script (``make
workload-power``, ``runs/15_power_baseline.rst``), draws 80.1 mW in a
partition and 392.1 mW over the block during its 512-pixel map, less than
the virus because its delays spread and its banks read fewer words. Over a
burst period at 800 Hz (capture 25.6 us, the map 819.7 us, idle for the
rest) a partition averages 61.8 mW and the block 304.0 mW. That average is
what the chip's thermal budget sees. In the idle third of the period the
block still draws 135.7 mW, nearly all of it clock, so the gates below
lower the average too.

Register groups
~~~~~~~~~~~~~~~

The register groups are the flops of each register (``u_afe_input.samples``
and so on), folded over the strips, banks and elements that repeat it.
``runs/15_power_groups_part.tsv`` and ``runs/15_power_groups_top.tsv`` list
every group with its flops, how many are behind a clock gate, its flops'
power, its share of the leaf clock buffers that drive them, the logic in
its input cone, and its load rate in each phase, measured as the toggles
of its flops' outputs per flop and cycle (a lower bound on how often it
takes new data). Release 3.0 already gates 1,216 of a partition's 3,810
flops and 5,357 of the top's 8,295 (the delay and weight shadows, the
gathers' windows and settings, the packer's sample slots, the integrators,
the comb chains, the map update's energy registers and the register file's
words).

The groups that take no data during a map and run on an ungated clock are
the candidates. Their power is that of the map window, flops and leaf
clock together. The enable is a state that covers every cycle in which the
group's value can be used, so the group holds what release 3.0's would
hold whenever it matters. Taken from a flop through one gate, such an
enable has about 4.4 ns of slack at 6.25 ns at slow: 6.25 ns less 0.2 ns of
uncertainty, 0.45 ns of clock-to-output, 0.4 ns of gate and wire, 0.2 ns
of the gate's setup and 0.6 ns of clock lead below the gate. A gate adds
30.84 um2 (``sg13g2_slgcp_1``). The leaf buffers below it take the place of
those that drive the same flops today, and a group that already has a load
enable gives back its multiplexers (about 18.1 um2 a flop).

Partition (inner copy, one partition):

.. list-table::
   :header-rows: 1
   :widths: 24 6 14 7 6 30 10

   * - group
     - flops
     - load rate, capture / map / readout / set-up
     - map, mW
     - gates
     - enable
     - multiplexers given back
   * - RF banks' data inputs (``pin_din``, ``pin_write_halves``)
     - 232
     - 0.33 / 0 / 0 / 0
     - 2.13
     - 4
     - strip's capture state (armed, capturing, pending)
     - no
   * - AFE input register (``samples``)
     - 112
     - 0.45 / 0 / 0 / 0
     - 1.03
     - 2
     - capture state of either strip
     - no
   * - packer count and word
     - 32
     - 0.14 / 0 / 0 / 0
     - 0.28
     - 2
     - strip's capture state, over the multiplexers it keeps
     - no
   * - banks' BIST registers (and 0.25 mW of comparator logic)
     - 60
     - 0 / 0 / 0 / 0
     - 0.55
     - 4
     - BIST running or ``A_BIST_EN``, a cycle longer at both ends; the memory enables stay ungated
     - no
   * - BIST controller
     - 44
     - 0 / 0 / 0 / 0
     - 0.39
     - 1
     - BIST running
     - partly
   * - status registers
     - 24
     - 0 / 0 / 0 / 0
     - 0.22
     - 3
     - new value differs (a comparator, slack not known)
     - no
   * - spare flops
     - 54
     - 0 / 0 / 0 / 0
     - 0.49
     - 27
     - one gate a cluster, enable tied low, opened by an ECO
     - no
   * - all
     - 558
     - 
     - 5.09
     - 43
     - 
     - 

Top (block's own cells):

.. list-table::
   :header-rows: 1
   :widths: 24 6 14 7 6 30 10

   * - group
     - flops
     - load rate, capture / map / readout / set-up
     - map, mW
     - gates
     - enable
     - multiplexers given back
   * - map banks' read registers (``dout_reg``)
     - 192
     - 0 / 0.001 / 0.019 / 0
     - 1.55
     - 3
     - read stage of the map update (see below)
     - no
   * - map banks' data inputs (``pin_din``)
     - 192
     - 0 / 0.002 / 0 / 0
     - 1.36
     - 3
     - write stage of the map update
     - no
   * - map banks' BIST registers
     - 42
     - 0 / 0 / 0 / 0
     - 0.36
     - 3
     - BIST running
     - no
   * - readout data and counts
     - 84
     - 0 / 0 / 0.091 / 0
     - 0.73
     - 2
     - readout running, over the multiplexers it keeps
     - no
   * - register port data
     - 72
     - 0 / 0 / 0 / 0.007
     - 0.63
     - 3
     - access captured
     - yes
   * - configuration registers
     - 137
     - 0 / 0 / 0 / 0
     - 1.20
     - 10
     - register write decode
     - yes
   * - range count
     - 16
     - 0 / 0 / 0 / 0
     - 0.14
     - 1
     - out-of-range delay
     - yes
   * - probe data
     - 27
     - 0 / 0 / 0 / 0
     - 0.21
     - 1
     - probe capture
     - yes
   * - BIST sequencer
     - 68
     - 0 / 0 / 0 / 0
     - 0.59
     - 2
     - BIST running
     - partly
   * - partition status
     - 28
     - 0 / 0 / 0 / 0
     - 0.25
     - 1
     - status strobe
     - no
   * - pixel coordinates
     - 42
     - 0 / 0.001 / 0 / 0
     - 0.32
     - 1
     - pixel start
     - yes
   * - spare flops
     - 82
     - 0 / 0 / 0 / 0
     - 0.72
     - 41
     - one gate a cluster, enable tied low
     - no
   * - all
     - 982
     - 
     - 8.06
     - 71
     - 
     - 

The map banks' read registers are the capture flops at the macro's pins,
on the tightest path of the block (the bank reads at +0.145 ns or more at
slow). A gate would put its delay and its own insertion on that path's
capture clock and change the banks' clock lead, so they are left out of
the first pass.

Levers
~~~~~~

The levers are taken from the tables above in order of saving per unit of
risk. Savings are in the map window on the inner copy. A measured figure
comes from a trial in a working copy of the tree (``runs/15_power_baseline.rst``),
an estimate from release 3.0's per-instance power less the gates' own
power (about 4 uW each in the map).

.. list-table::
   :header-rows: 1
   :widths: 3 32 14 12 39

   * - #
     - lever
     - partition, mW
     - block's own, mW
     - cost and risk
   * - 1
     - gates on the capture-only groups (RF banks' data inputs, AFE input, packer) on the strip's capture state
     - 2.66 measured in the flops (3.40 estimated with their leaf buffers)
     - 
     - 8 gates. The enable is an OR of the packer's state flops and the arm command, with more than 4 ns of slack.
   * - 2
     - gates on the register port, configuration, range count, probe and pixel coordinates on their existing load enables
     - 
     - 1.86 measured in the flops (2.44 estimated)
     - 16 gates; the multiplexers they replace free up to about 4,800 um2 of the top region, net of the gates. The enables are the RTL's own, and their slack is read from release 3.0's reports less 0.6 ns.
   * - 3
     - gates on the BIST groups
     - 0.71 measured in the flops (0.92 estimated)
     - 0.66 measured in the flops (0.93 estimated)
     - 5 gates in a partition, 5 at the top, on BIST running or ``A_BIST_EN`` stretched by a cycle at both ends. ``A_BIST_EN`` is never behind a new gate.
   * - 4
     - the BIST comparator's inputs held while BIST is idle (operand isolation)
     - 0.04 measured (0.25 estimated)
     - 
     - 361 cells (2,747 um2) for nothing measurable, since the read data's wire power is counted at the read registers. Dropped.
   * - 5
     - gates on the map banks' data inputs on the map update's write stage
     - 
     - 1.18 measured in the flops (1.35 estimated)
     - 3 gates. The write stage is registered a cycle ahead of the write. The bank write path's setup and hold are reported before it lands.
   * - 6
     - gates on the readout (over its multiplexers) and the partitions' status at the top
     - 
     - 0.75 measured in the flops (0.97 estimated)
     - 5 gates
   * - 7
     - the partition's clock tree with leaf clusters of 100 um instead of 50 um
     - 0.68 on release 3.0 (0.43 to 0.53 with levers 1, 3 and 8)
     - 
     - 598 fewer tree buffers, but the mean insertion fell by 0.30 ns, which a delay at the root must give back. 150 um gave 0.56 mW.
   * - 8
     - the spare flops behind one gate a cluster, enable tied low
     - 0.40 estimated
     - 0.60 estimated
     - 27 and 41 gates (833 and 1,264 um2); an ECO that uses a spare flop changes the tie and is charged its power
   * - 9
     - power recovery in the routed stage (cells sized down where sign-off's wires leave slack)
     - 0.04 measured
     - 
     - took setup from +0.145 to +0.063 ns for 306 smaller cells. Dropped.
   * - 10
     - status registers gated on a change
     - 0.17 measured
     - 
     - 3 gates and a comparator each (11 cells); the comparator from ``status_in`` became the partition's worst setup path
   * - 11
     - operand isolation of the datapath
     - 
     - 
     - last, only where a trial shows a saving

The trial of levers 1, 3 and 10 together took a partition from 87.09 to
82.16 mW (-4.93 mW). Its gated flops gave 3.54 mW, their gates and
buffers cost 0.04 mW, and the rest came from a smaller clock tree, which
the tree builder made of inverters once the new gates were in: the mean
insertion fell by 0.395 ns, and the block rebuilt on the new partition's
views missed setup by 0.552 ns on the map update. A second build of the
same function, synthesized differently, gave 83.58 mW, with a tree that
saved 0.58 mW instead of 1.34 mW. So the tree's share of any saving is
real only once the tree is built to release 3.0's insertion, and each
figure above carries about 1.4 mW of spread from synthesis and the tree.

Every new enable must load exactly what release 3.0's register would have
held whenever that value is used. A group with a load enable keeps it:
either its gate takes that exact enable and the multiplexers go, which
keeps the netlist equivalent to the RTL register for register, or a coarse
gate sits over the multiplexers it keeps (the packer, the readout). A group
that loads every cycle (the RF banks' and map banks' data inputs, the AFE
input, the BIST pin registers) holds an older value behind its gate in
cycles where release 3.0's would have loaded one that nothing reads. Each
such group gets a proof on its unit, by induction or on a capture counter
shortened by a parameter so that it ends within the proof's depth:
whenever the value is used (a bank write, a packer take, a cycle with
``A_BIST_EN`` high at the macro, compared on every pin), the gated register
equals release 3.0's. Each proof has two refused copies, one whose enable
ends a cycle early and one whose enable starts a cycle late (``armed``
left out, so the first sample is lost). Registers behind a new gate are
reset, or their enable takes a pulse after reset, so that none stays
unknown in four-state simulation. The locked testbench must pass at 4 and
2 lanes. The partition trial also compared every output port of the four
partitions in every cycle of all 12 runs with release 3.0's RTL and found
them equal.

Every new gate is the project's wrapper, whose test enable is ``scan_en``,
as in release 3.0, so every chain shifts through it. The scan shift
through every chain on the final netlists and sign-off's hold in ``shift``
at fast cover the gated branches. No flop is added, so the chains keep
their lengths (939 flops in each of a partition's four).

Area. The partitions are at 64.67% against the floorplan check's 70%, and
the trial of levers 1, 3 and 10 came to 64.43%. The top region has about
3,450 um2 under its 70% bound. Levers 2, 3, 5 and 6 add 27 gates (833 um2)
and give back the multiplexers of lever 2, so the top region's area falls.
Lever 8 adds 41 gates (1,264 um2) at the top, which lever 2's multiplexers
pay for.

Clock insertion. The chip was re-timed to release 3.0's clock insertion
(``integration.rst``, Release 3.0). Release 3.1 holds it within 0.05 ns of
release 3.0's at slow and at fast: the partition's mean insertion (2.115 ns
at slow), the clock arrival at every port register (the ``afe_`` input
register, the partition's edge registers, the block's ``map_`` and ``reg_``
registers) and at every macro clock pin, and the block's budget reference
(2.829 and 1.199 ns). Every tree, rebuilt or not, is built to those
targets. The trials show why: larger leaf clusters took 0.30 ns out of the
partition's insertion and the new gates 0.395 ns.

Reserve. A metal-only ECO after release 3.1 keeps the same limits and
adds power (release 1.1's added 0.06 mW), so release 3.1 lands at least
0.1 mW below the partition's bound and 0.3 mW below the block's on top of
the four partitions' reserves. A spare gate or flop that an ECO opens is
charged to that reserve.

Can release 2.1's power be reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the block's own cells, on power alone, yes, but not yet as a layout.
The trial of levers 2, 3, 5 and 6 took them from 76.31 to 72.05 mW: the
gated flops gave 4.45 mW and the tree cost 0.28 mW more, 4.26 mW in all
against the 4.32 mW needed, and lever 8 adds about 0.6 mW, a margin of about
0.5 mW. With the new gates the tree builder kept to buffers, where release
3.0's tree was two thirds inverters, and added 6,000 um2 of clock buffers
and 3,200 um2 of hold buffers. The top region came to 70.03% against the
floorplan check's 70%, the mean insertion moved 0.096 ns at slow, and
sign-off setup failed by 0.273 ns on the map update (``shift_amount`` to
``rmw_add``), with a slew miss at a map bank's data input. Gating the map
banks' read registers as well (another 1.18 mW) took the map update to
-0.741 ns, since their gate made them clock 0.23 ns late. So the top's
share rests on building the tree with the new gates to release 3.0's cells
and insertion, which no trial has done yet.

In a partition, not on what is known today. The need is 5.82 mW (the
bound's 5.72 mW and the 0.1 mW reserve). The trial of levers 1, 3 and 10
measured 4.93 mW, but 1.34 mW of that came from a tree that no longer met
release 3.0's insertion, and a second build of the same function gave
3.51 mW. The gated flops' own 3.54 mW less the new gates' 0.04 mW, about
0.4 mW from the spare clusters (lever 8) and 0.43 to 0.53 mW from larger
leaf clusters (lever 7) come to 4.3 to 4.4 mW for a partition built to
release 3.0's insertion, 1.4 to 1.5 mW short. With the trial's smaller tree
instead (1.34 mW), if a delay at its root can bring it back to the
insertion, the levers come to about 5.2 mW, still about 0.6 mW short.
Recovery by sizing gave 0.04 mW and operand isolation of the BIST
comparator nothing. The RF banks' 31.5 mW cannot give anything, since
every read is used, and the rest of a partition's map power is the
datapath at work and the clock of the flops that do it.

The bound will not be eased. The next step must either find the missing
0.6 to 1.5 mW a partition (for example a tree that keeps release 3.0's
insertion with fewer leaf buffers, or gates on datapath groups that idle
within a pixel, which this table does not cover) or report the bound as
missed with its measured figures. The block's bound then fails as well:
its own cells reach about 71.4 mW with levers 2, 3, 5, 6 and 8 against
their 71.99 mW, which covers only about 0.14 mW of shortfall in each of
the four partitions. The trees of both levels must also be built with the
new gates to release 3.0's insertion and, at the top, within the region's
area, before any of these savings counts.

As built
~~~~~~~~

Release 3.1 took the sum path and the command path as well (design review
row 86). Each gated group loads with the valid or state that already marks
its used cycles, and the groups whose source holds its value between valids
(the partial-sum output, the relay's stages, the reducer's stages) hold
exactly what release 3.0's registers hold in every cycle.

=============================== ======= ======= =====================================================
level, group                    gates   flops   enable
=============================== ======= ======= =====================================================
partition, capture only         8       376     strip's capture state or reset
partition, BIST                 5       92      BIST start, busy, a cycle after, or reset
partition, sum path             3       300     ``load``, ``relay_in_valid``, ``relay_valid``
partition, command stages       4       110     the valid each stage carries
partition, status               1       8       capture or BIST state, a cycle after
block, reducer                  7       716     each stream's valid, ``inner_valid``, ``beam_next``
block, command stream           4       74      next valid of each side, map start, arm window
block, delay generator          16      468     ``start``, ``fetch``, stage valids, pixel and row start
block, configuration, range     10      153     write decode, clear or count
spare clusters                  27, 41  54, 82  tied low until an ECO opens one
=============================== ======= ======= =====================================================

The block's register port, readout, probe, partition status, BIST
sequencer and map-bank pin gates (levers 2, 3, 5 and 6 beyond the
configuration registers) were built, proven and then left out. With them
the register-port and readout registers, which are the block's port
registers, clocked up to 0.16 ns late behind their gates, two enables came
too late (review rows 89 and 90), and the top region reached 70.26%. The
block's bound is met without them.

On the locked measure release 3.1 draws 81.09 mW in a partition and
393.59 mW over the block (``runs/16_release_3_1.rst``), under both targets
(81.27 and 397.07 mW). Each tree is built from release 3.0's kind of cells
with a delay at its root, and the mean insertion lands near release 3.0's,
but the port registers behind new gates still clock up to 0.17 ns late, so
the clock arrivals are not yet release 3.0's (design review row 87). A
tree stage that places the gates of port registers at their flops and
realigns on extracted wires came within 0.017 ns of the tolerance in a
working copy, at 81.25 mW.

Drop-in completion (release 3.2)
--------------------------------

Release 3.2 is release 3.1's RTL, limits, pins and outline with its clock
arrivals brought back to release 3.0's, so that a chip built for 3.0 can
take it without re-timing its AFE and interconnect registers. It changes
no function, and the power stays inside release 3.1's targets (81.27 mW a
partition, 397.07 mW over the block).

One timing view of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A figure in the integration notes must mean what sign-off timed, so every
script that times or measures a layout reads what sign-off's timing reads:
the flow platform's standard-cell Liberty (the kit's newer copy reads clock
arrivals about 1% earlier), the kit's SRAM views, and wires extracted with
the kit's rules and the technology LEF's cut resistances, with the
capacitance scaled by 1.12 at slow and 0.88 at fast. Until release 3.1 the
flow extracted with the platform's rules and a tenth of the cut
resistance. On those wires release 3.0's partition clocked its port
registers 0.07 to 0.20 ns earlier at slow than on sign-off's, each by an
amount of its own, so two trees that agreed there disagreed by up to
0.11 ns on sign-off's wires (design review row 92). The flow now extracts
as sign-off does in every stage, release 3.0's tables come from its own
sign-off extraction, and the ECO stage's factors (0.990 and 0.987), which
had been fitted to the difference in the Liberty files, are gone.

On these files release 3.0's budget reference is 2.968 ns at slow and
1.226 ns at fast. The chip was re-timed to 2.829 and 1.199 ns, which came
from the flow's wires and the kit's Liberty, so the integration notes give
both.

Clock trees
~~~~~~~~~~~

Each level's tree is built to release 3.0's arrivals at its port registers,
its macro clock pins and its flops' mean, within 0.05 ns at slow and fast.
The tree stage aims each pin on the placement's estimate and the ECO stage
corrects each pin on the extracted wires.

In a partition the clock gates of port registers are held at the middle of
their flops while the tree is built, the root delay is kept only where it
brings the mean nearer its target, and late pins take their clock a level
higher. The ECO stage then sets the root delay on the extracted wires at
both corners, and cuts it from the port end where the tree is late at
both. It can also align every port register and macro pin again, in
passes on each reroute's wires, but on sign-off's wires that cost 0.23 to
0.61 mW (81.39 to 81.78 mW on ``u_part1`` in six trials) against a
reserve that leaves 0.1 mW, so the partition holds its flops' mean there
and keeps the tree stage's alignment of the pins. The pins that this
leaves beyond 0.05 ns are a listed miss (run 17).

At the block the tree builder had balanced every top flop against the
partitions' clock pins, which carry the partitions' own insertion, and the
whole tree came 0.75 ns late on the estimate. The partitions' pins are
now taken off while the top's tree is built and hang afterwards on a
branch of their own from the port, each with its delay buffers, while the
top's tree gets a chain of buffers at its root to reach release 3.0's
mean, which the ECO stage cuts to the extracted tree. Leaf clusters of
100 um keep the top region near 70%. The ECO stage aligns the pins in two
passes and repeats its repair on each reroute's wires while the block's
setup is under 0.12 ns.

The block's tree starts with four levels of inverters, and the ECO stage's
slew repair walks only through buffers and clock gates, so it never reaches
the block's leaves. The tree stage's alignment sizes leaf drivers for
arrival alone and can leave one at ``sg13g2_buf_1`` on eight flops. A last
stage on the routed database therefore reads sign-off's wires, walks the
tree through its inverters, sizes up in place each driver whose clock net
is over 0.20 ns at slow (about 129 ps at typical, against sign-off's
150 ps at the clock pins), and routes only the nets of the cells that it
changed. A partition sets no such limit, so the stage passes its database
on unchanged.

Flat timing in every mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The timer holds a clock gate's output at 0 while its enable is a constant
0 and does not read the gate's test enable. In ``shift`` the outer
partitions' relay gates (``relay_in_valid`` tied low at the block's edge,
the reset held) and the spare gates are such gates, while ``scan_en``
opens them on every shift edge, so their flops shift on their chains. The
flat-timing script therefore takes the constant enable of a gate whose
test enable the mode leaves free as 1. Every register clock pin that no
clock reaches must then match an entry that names its modes and reason
(the spare flops in ``func`` and ``bist``, whose gates stay closed with
``scan_en`` at 0), and any other fails the script.

Gate proofs
~~~~~~~~~~~

Every block gate proof is now a k-induction over the outputs and the
state that both units bring out, since a bounded proof covers a group
only as deep as its bound, counted in clock edges after the reset:

======================= ================================================ ============ ===========
group                   depth from enable to use                         proof        run time
======================= ================================================ ============ ===========
configuration registers a write is seen at the next edge; the range      induction, 4 69 s
                        count's saturation acts after 65,536 edges
command stream          ``arm_start`` to the end of the arm window 16    induction, 6 under 1 s
                        edges; a map's last pixel 2 + 256 (N - 1) edges
reducer                 a stream's valid to ``beam_data`` 4 edges        induction, 6 9 s
delay generator         ``fetch`` to ``set_delay`` 13 edges              induction, 6 21 s
======================= ================================================ ============ ===========

The configuration registers' earlier bound of 40 solver steps (19 clock
edges) passed a copy whose range gate ignores the count's saturation
(design review row 91). The command stream's proof now runs at the real
256 cycles a pixel. The reducer's and the configuration registers' proofs
are at 4 lanes.
