Unity-PAM interface
===================

This page gives what is seen at the ports and registers of ``upam_top`` and
``upam_part``, with the arithmetic that decides every bit of a map. The
reference model in ``model/`` implements exactly this page, and the testbench
checks the RTL against it.

The parameter ``LANES`` (2 or 4, default 4) is a parameter of both levels. Its
value comes from the macro ``UPAM_LANES`` in ``rtl/common/upam_defines.vh``,
so that both levels always agree.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 160 MHz (6.25 ns)
   * - ``reg_clk``
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
   * - ``reg_rst_n``
     - register port reset, active low

``clk`` must run while either reset is asserted, and ``reg_clk`` while
``reg_rst_n`` is. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are
both 0. The core reset is
synchronized on both edges: ``rst_n`` passes a two-flop synchronizer with no
asynchronous clear, and every core flop is reset synchronously from it. We
do this so that a reset that falls in the middle of a map bank write never
changes the bank's pins inside their setup and hold window. The register
port reset passes the same kind of synchronizer into ``clk``, because the
access that it cuts there feeds the write enables and clock gates of
registers that it keeps. In ``reg_clk`` it clears the handshake
asynchronously and is released through a two-flop synchronizer. In
``test_mode`` both internal resets follow their ports directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - 32 ``clk`` cycles
     - every core register: commands in flight, capture, map, clear,
       readout and BIST state, configuration registers (to their reset
       values), sticky status (saturation flags and, from release 2.1,
       ``map_done`` included), partitions
       (through a 3-cycle reset pipeline)
     - RF bank and map bank contents, the register port handshake
       (``reg_ack`` and ``reg_rdata``)
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles and 3 ``clk`` cycles
     - the register port handshake in both clock domains: ``reg_ack`` and
       ``reg_rdata`` go to 0
     - all core state and configuration
   * - both
     - the longer of the two
     - both sets
     -

No port accepts a transfer while the logic behind it is in reset. Counting
the ``clk`` edges that sample ``rst_n`` low, the top's registers take their
reset values at the third and the partitions' at the seventh. Up to those
edges the core runs as usual, so a readout beat can still be taken at the
third (the cut readout's last), and a capture in progress writes its
samples into the RF banks up to the seventh. From the third edge to the end
of the reset ``map_valid`` is 0 and no register access is taken, and from
the seventh ``afe_*`` is ignored. An access that the core takes at the
first or second edge that samples ``rst_n`` low is performed as usual. Its
acknowledge comes (up to three ``reg_clk`` cycles into the reset), a read
returns the value from before the reset, and the reset then clears whatever
a write or command changed. A register request that the core has not
taken by then, or that arrives during the core reset, waits and completes
after the reset ends, with the register file in its reset state. An access
whose acknowledge has already been given keeps ``reg_ack`` and ``reg_rdata``
until the host drops ``reg_req``, so the host sees either a whole access or
none.

``reg_rst_n`` clears ``reg_ack`` and ``reg_rdata`` at once, and in ``clk``
it acts at the third edge that samples it low. An access that the core
performs at that edge or earlier is complete, and once the reset ends its
request, if the host still holds it, shows ``reg_ack`` again and is not
repeated. An access that the core has not performed by then is dropped
whole, and since the host holds ``reg_req`` until it sees ``reg_ack``, it is
taken and performed once after the reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``afe_data``
     - in
     - 448
     - north
     - element ``8s+k`` at bits ``112s+14k+13 : 112s+14k``, 14-bit two's
       complement
   * - ``afe_valid``
     - in
     - 4
     - north
     - bit ``s``: slice ``s`` carries one sample of each of its 8 elements
   * - ``afe_frame``
     - in
     - 4
     - north
     - bit ``s``: with ``afe_valid[s]``, this sample is sample 0 of a window
   * - ``map_data``
     - out
     - 64
     - south
     - one map word a beat
   * - ``map_valid``
     - out
     - 1
     - south
     - beat valid
   * - ``map_last``
     - out
     - 1
     - south
     - the 768th beat of a readout
   * - ``map_ready``
     - in
     - 1
     - south
     - the receiver takes the beat when ``map_valid`` and ``map_ready`` are
       both 1
   * - ``reg_req``
     - in
     - 1
     - south
     - four-phase request, on ``reg_clk``
   * - ``reg_we``
     - in
     - 1
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - four-phase acknowledge, on ``reg_clk``
   * - ``reg_rdata``
     - out
     - 32
     - south
     - read data, valid while ``reg_ack`` is 1
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - south
     - see above
   * - ``test_mode``
     - in
     - 1
     - south
     - internal resets follow their ports
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - south
     - chains ``4s+3 : 4s`` belong to ``u_part<s>``, chains 23 to 16 to the
       top's own logic (23 is the ``reg_clk`` chain)

The AFE strobes arrive on ``clk``. A slice may assert ``afe_valid`` in any
cycle, including every cycle.

Scan test. The tester holds ``test_mode`` at 1 and both resets inactive,
and drives ``clk`` and ``reg_clk`` from one timing set: the same period
(40 ns at most) and the same edges, in shift and in capture. It changes
``scan_en`` (1 to shift, 0 to capture) and the ``scan_in`` ports within
10 ns of a clock edge, and samples ``scan_out`` 10 ns before the next one,
so ``scan_en`` may switch between the last shift edge and the capture edge.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds all four until it sees ``reg_ack`` high. It then drops ``reg_req`` and
waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid
while ``reg_ack`` is 1. The request and acknowledge each cross through a
two-flop synchronizer, so an access takes about 4 ``reg_clk`` plus 4 ``clk``
cycles each way.

Registers
---------

Unlisted addresses read 0, and writes to them are acknowledged and ignored.
Range rules apply to the field's value: the bits outside a register's fields
are ignored on writes and read 0.
Writes to configuration registers (``COMB_PERIOD`` to ``MAP_PIXELS``,
``ELEMENT_POSITION`` and ``APODIZATION``) while a map is running are refused:
the register keeps its value and ``STATUS.config_refused`` is set. A write
during a map whose value is also out of range sets ``config_refused`` alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x5041_4D0L
     - L is ``LANES``
   * - 0x01
     - ``COMMAND``
     - W
     - 0
     - write 1 to start: 0 arm, 1 map, 2 clear, 3 readout, 4 BIST. Reads 0
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x04
     - ``COMB_PERIOD``
     - RW
     - 16
     - 6:0 D in samples, 8 to 64; another value is refused
       (``value_refused``)
   * - 0x05
     - ``OUTPUT_SHIFT``
     - RW
     - 0
     - 5:0 right shift of each pixel energy before it is added to the map
   * - 0x06
     - ``REFERENCE_OFFSET``
     - RW
     - 0
     - 16:0 unsigned, in 1/16 sample, subtracted from every distance
   * - 0x07
     - ``GRID_ORIGIN``
     - RW
     - 0
     - 15:0 x0, 31:16 z0, signed, in 1/16 sample
   * - 0x08
     - ``GRID_STEP``
     - RW
     - 0
     - 15:0 dx, 31:16 dz, signed, in 1/16 sample
   * - 0x09
     - ``GRID_COLUMNS``
     - RW
     - 32
     - 9:0 pixels a row, 1 to 512; another value is refused
   * - 0x0A
     - ``MAP_PIXELS``
     - RW
     - 512
     - 9:0 pixels in a map, 1 to 512; another value is refused
   * - 0x0B
     - ``RANGE_COUNT``
     - R
     - 0
     - 15:0 element delays out of range (whatever their weight) since reset
       or the last write of 1 to ``STATUS`` bit 16, saturating at 65,535
   * - 0x0C
     - ``BIST_RESULT``
     - R
     - 0
     - 18:0 fail flag per bank, kept from the last run until the next run
       ends, 31 done
   * - 0x0D
     - ``BIST_INJECT``
     - RW
     - 31
     - 4:0 bank that the next BIST run corrupts, numbered as the bits of
       ``BIST_RESULT`` (4s+b, and 16 to 18 for the map banks). 19 to 31 name
       none. The register keeps its value after a run
   * - 0x0E
     - ``PROBE_SELECT``
     - RW
     - 0
     - 8:0 sample t, 24:16 pixel p
   * - 0x0F
     - ``PROBE_DATA``
     - R
     - 0
     - beam sample x(t) of pixel p, sign-extended, as the last map that
       passed the selection took it (see Map)
   * - 0x20 + e
     - ``ELEMENT_POSITION[e]``
     - RW
     - 0
     - 15:0 x, 31:16 z of element e (0 to 31), signed, in 1/16 sample
   * - 0x40 + i
     - ``APODIZATION[i]``
     - RW
     - 0
     - byte j (bits 8j+7 : 8j) is the signed weight of element 4i+j

``STATUS`` bits. Bits 8 to 15 and 17 to 19 are sticky and are cleared by
writing 1 to them. Bit 16 reads 0, and writing 1 to it clears
``RANGE_COUNT``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``capture_busy``
     - some partition is armed or capturing
   * - 1
     - ``capture_done``
     - all four partitions have captured 512 samples since the last arm
   * - 2
     - ``map_busy``
     - a map is running
   * - 3
     - ``clear_busy``
     - the maps are being cleared
   * - 4
     - ``readout_busy``
     - a readout has beats left
   * - 5
     - ``bist_busy``
     - BIST is running
   * - 6
     - ``bist_done``
     - a BIST run has ended since reset (same as ``BIST_RESULT`` bit 31)
   * - 8
     - ``arm_refused``
     - an arm was refused
   * - 9
     - ``map_refused``
     - a map start was refused
   * - 10
     - ``clear_refused``
     - a clear was refused
   * - 11
     - ``readout_refused``
     - a readout was refused
   * - 12
     - ``bist_refused``
     - a BIST start was refused
   * - 13
     - ``value_refused``
     - a write with a value out of range was refused
   * - 14
     - ``config_refused``
     - a configuration write during a map was refused
   * - 15
     - ``map_done``
     - a map has ended since the bit was last cleared (release 2.1): set in
       the ``clk`` cycle in which ``map_busy`` falls, that is after the
       update of the map's last pixel has been written to all three map
       banks
   * - 17
     - ``harmonic_saturated``
     - an update of the harmonic map clipped at 2^32 - 1 (release 1.1)
   * - 18
     - ``ultraharmonic_saturated``
     - the same for the ultraharmonic map (release 1.1)
   * - 19
     - ``broadband_saturated``
     - the same for the broadband map (release 1.1)

Bits 7, 16 and 20 to 31 read 0. In release 1.0 bits 17 to 19 also read 0, and
before release 2.1 bit 15 reads 0.

``map_done`` (bit 15, release 2.1) is sticky like bits 8 to 14 and 17 to 19
and is cleared by writing 1 to bit 15. A write of 1 to bit 15 in the same
``clk`` cycle as the setting leaves the bit set, as for bits 17 to 19; a
write of 1 in any earlier cycle of a map clears it, and the map's end sets
it again. ``rst_n`` clears it, and a map that ``rst_n`` cuts does not set it
afterwards, since its last pixel is never written. ``reg_rst_n`` alone, an
arm, a clear, a readout, BIST, a map start (taken or refused) neither set
nor clear it. A map
started and ended before the bit was cleared leaves it set: the bit says
that at least one map has ended, not how many. Firmware that starts a map
clears the bit first (or in the same write sequence before the map command)
and then reads ``STATUS`` once at any later time to learn whether that map
has ended.

Commands that meet
------------------

The RF banks are single-ported and shared by capture, map and BIST. The map
banks are shared by map, clear, readout and BIST. A command is refused, with
its sticky bit set and nothing else changed, while an operation that uses
the same banks runs:

.. list-table::
   :header-rows: 1

   * - command
     - refused while
   * - arm
     - map, BIST
   * - map
     - capture busy, map, clear, readout, BIST
   * - clear
     - map, clear, readout, BIST
   * - readout
     - map, clear, readout, BIST
   * - BIST
     - capture busy, map, clear, readout, BIST

Other requests that meet:

.. list-table::
   :header-rows: 1

   * - request
     - meets
     - outcome
   * - arm
     - an arm or a capture
     - capture restarts, and every partition waits for its next frame
   * - several command bits in one write
     - each other
     - taken in bit order, each one seeing the state that the ones before
       it left (so arm and map in one write start the capture and refuse
       the map)
   * - ``afe_frame``
     - a capture, or no arm
     - ignored
   * - map start
     - a readout that the receiver stalls with ``map_ready`` low
     - refused, and the readout stays in progress, so a host never gets a
       mixed map
   * - BIST
     - RF bank and map bank contents
     - overwritten, so the maps must be cleared after it
   * - write of 1 to a saturation flag in ``STATUS`` (release 1.1)
     - an update that sets the same flag, reaching it in the same ``clk``
       cycle
     - the flag stays set, because the setting update wins. A flag cleared
       in mid-map is set again by the next update of its band that clips
   * - read of ``ELEMENT_POSITION[e]``
     - a map, in a cycle in which the delay generator fetches an element
       position
     - the read returns the register's value. The generator shares the
       register's read multiplexer, so it skips that cycle and the pixel's
       remaining ``SET`` entries follow one cycle later. Accesses are at
       least 17 ``clk`` cycles apart, so at most two reads fall in the 32
       cycles that a pixel's delays take. The last ``SET`` then comes at
       most two cycles late, 47 cycles after the ``PIXEL`` entry before it,
       well within the 1,024/``LANES`` cycles of the pixel, and the map is
       the same as without the reads. When the reads fall among the first
       pixel's delays, the map's first ``PIXEL`` comes up to two cycles
       later.

Capture
-------

After an arm, partition ``s`` waits for a cycle with ``afe_valid[s]`` and
``afe_frame[s]`` both 1. That sample is sample 0, and the next 511 strobes
of ``afe_valid[s]`` give samples 1 to 511. Each partition captures on its own
slice's strobes. ``S_e(j)`` below is sample j of element e.

Map
---

A map computes ``MAP_PIXELS`` pixels, p = 0, 1, and so on, and adds each
pixel's three energies into word ``p / 2`` of the three map banks (even p in
bits 31:0, odd p in bits 63:32). With an odd ``MAP_PIXELS`` the upper half
of the last word is left unchanged. Pixel p lies at column ``c = p mod
GRID_COLUMNS`` and row ``r = p div GRID_COLUMNS``.

Delays. For pixel p and element e:

* ``px = x0 + c*dx`` and ``pz = z0 + r*dz``, each taken modulo 2^16 as a
  signed 16-bit value
* ``dist = floor(sqrt((px - x_e)^2 + (pz - z_e)^2))``, exact, with 17-bit
  differences
* ``delay = dist - REFERENCE_OFFSET``
* if ``delay`` is below 0 or above 8,191 the element is out of range: its
  weight is 0 for this pixel and ``RANGE_COUNT`` counts it
* otherwise ``d = delay >> 4`` (0 to 511) and ``f = delay & 15``, and the
  weight ``w_e`` is the element's apodization byte

Beam series, for t = 0 to 511, with ``S_e(j) = 0`` for j of 512 or more:

* ``s0 = S_e(t + d)`` and ``s1 = S_e(t + d + 1)``
* ``I_e(t) = s0 + (((s1 - s0) * f) >> 4)``, an arithmetic shift (floor)
* ``x(t) = sum over e of w_e * I_e(t)``, exact (27 bits)

Combs, with ``x(t) = 0`` for t below 0 (no pixel leaks into the next) and
D = ``COMB_PERIOD``:

* harmonic ``h(t) = x(t) + x(t - D)``
* ultraharmonic ``u(t) = x(t) - x(t - D)``
* broadband ``b(t) = x(t) - x(t - 2D)``

Energies ``E = sum over t = 0..511 of h(t)^2`` (likewise for u and b),
exact (below 2^62). Map update for each band:
``add = min(E >> OUTPUT_SHIFT, 2^32 - 1)`` and
``word_half = min(word_half + add, 2^32 - 1)``.

Saturation flags (release 1.1). An update clips when ``E >> OUTPUT_SHIFT``
is 2^32 or more, or when ``word_half + add`` is 2^32 or more. Either sets
the band's flag in ``STATUS`` (bit 17 harmonic, 18 ultraharmonic, 19
broadband). A sum of exactly 2^32 - 1 does not set it, and neither does a
half-word already at 2^32 - 1 that gains an ``add`` of 0. A set flag shows
that an update of its band has clipped since the flag was last cleared. A
clear command keeps the flags, so firmware clears them when it clears the
maps, and a flag found set after a map then tells it to raise
``OUTPUT_SHIFT`` and map again. The flag is set
two ``clk`` cycles after the clipped half-word is written, which is no
later than the cycle in which ``map_busy`` falls after the map's last
pixel, so a ``STATUS`` read that sees ``map_busy`` at 0 sees every flag of
that map.

The flags are sticky. Only a write of 1 to the bit and the core reset
(``rst_n``) clear them. The register port reset alone keeps them, and a
clear, readout, arm, map or BIST command leaves them as they are (a BIST
run writes the banks outside the map path and never sets them). A map
that is stopped by the core reset sets no flag after the reset.

The map takes 1,024/``LANES`` cycles a pixel (256 at 4 lanes), plus fill
and drain of under 100 cycles. ``PROBE_DATA`` takes ``x(t)`` while a map
passes the pixel p and sample t that ``PROBE_SELECT`` holds at that time.
After ``PROBE_SELECT`` changes, it keeps the old selection's sample until a
map passes the new one, and a map of p pixels or fewer leaves an older
map's sample in it.

Clear and readout
-----------------

A clear writes 0 to all 768 map words (256 cycles). A readout sends the 768
words as beats: beat i carries word ``i mod 256`` of map ``i div 256`` (0
harmonic, 1 ultraharmonic, 2 broadband), and ``map_last`` marks beat 767.
Once ``map_valid`` is 1 it stays 1 until its beat is taken, unless
``rst_n`` cuts the readout, and ``map_data`` and ``map_last`` hold while
``map_valid`` is 1 and ``map_ready`` is 0. While ``map_ready`` stays 1 the beats come one a cycle.
A beat that is not taken makes the readout drop the word in flight behind
it and fetch it again, so a stall of one to four cycles costs the stream
four cycles in all, and a longer stall the next multiple of four.

BIST
----

A BIST start runs a March C- test on all 19 banks at the core clock: the
partitions' engines test their RF banks and the top's engine its map banks.
``BIST_RESULT`` bit ``4s+b`` is RF bank b of ``u_part<s>``, and bits 16 to 18
the harmonic, ultraharmonic and broadband map banks. When ``BIST_INJECT``
names a bank, its engine inverts bit 0 of the first word that it writes, so
that bank reports a fail. Every engine changes its bank's ``A_BIST_EN`` only
when both memory enables were 0 in the cycle before and stay 0 in the cycle
after, also when a reset ends the run.

Partition ports
---------------

The partition ``upam_part`` has no register access of its own. The top
drives it through a command stream and reads partial sums and status back.
``u_part0`` and ``u_part3`` are the outer partitions, ``u_part1`` and
``u_part2`` the inner ones (``part_id`` 1 and 2). The top wires element
``8s+k`` to channel ``k`` of ``u_part0`` and ``u_part1``, and to channel
``7-k`` of ``u_part2`` and ``u_part3``, which are placed mirrored.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - ``rst_n`` is synchronous, from the top's reset pipeline
   * - ``part_id``
     - in
     - 2
     - south
     - tied at the top, 0 to 3
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - four chains
   * - ``afe_data``
     - in
     - 112
     - north
     - channel c at bits ``14c+13 : 14c``
   * - ``afe_valid``, ``afe_frame``
     - in
     - 1
     - north
     -
   * - ``cmd_in_valid``, ``cmd_in_op``, ``cmd_in_part``, ``cmd_in_chan``,
       ``cmd_in_data``
     - in
     - 1, 3, 2, 3, 21
     - inner
     - command stream from the top (or the inner neighbor)
   * - ``cmd_out_*``
     - out
     - as ``cmd_in_*``
     - outer
     - the command stream re-registered twice, to the outer neighbor;
       from release 3.1 the fields hold the last command while
       ``cmd_out_valid`` is 0
   * - ``sum_out_valid``, ``sum_out_first``, ``sum_out_data``
     - out
     - 1, 1, 25 x ``LANES``
     - inner
     - own partial sums, lane l at bits ``25l+24 : 25l``
   * - ``relay_in_valid``, ``relay_in_first``, ``relay_in_data``
     - in
     - as ``sum_out_*``
     - outer
     - the outer neighbor's ``sum_out_*``
   * - ``relay_out_valid``, ``relay_out_first``, ``relay_out_data``
     - out
     - as ``sum_out_*``
     - inner
     - ``relay_in_*`` re-registered twice
   * - ``status_out``
     - out
     - 8
     - inner
     - own status
   * - ``status_in``
     - in
     - 8
     - outer
     - the outer neighbor's ``status_out``
   * - ``relay_out_status``
     - out
     - 8
     - inner
     - ``status_in`` re-registered twice

Command operations (``cmd_*_op``). An entry is acted on by every partition
unless the table says it is for one partition.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - data
     - action
   * - 0
     - none
     -
     -
   * - 1
     - ``SET``
     - 20:8 delay (d = 20:12, f = 11:8), 7:0 weight
     - for partition ``cmd_part`` only: channel ``cmd_chan``'s delay and
       weight for the next pixel
   * - 2
     - ``PIXEL``
     -
     - start a pixel with the delays and weights set since the last
       ``PIXEL``
   * - 3
     - ``ARM``
     -
     - arm capture
   * - 4
     - ``BIST``
     - 4:0 bank to corrupt (``4*part + bank``), 31 for none
     - run BIST on the four RF banks

The outer partitions act on an entry when it reaches their ``cmd_in``
register. The inner ones hold it for the two cycles that the relay adds, so
all four act in the same cycle. A ``PIXEL`` entry comes exactly every
1,024/``LANES`` cycles during a map. A partition then sends
512/``LANES`` groups of ``LANES`` samples on ``sum_out``, one group every
other cycle, with ``sum_out_first`` on group 0. Lane l of group g carries
sample ``t = LANES*g + l`` of the partition's share of ``x(t)``. The latency
from ``PIXEL`` to group 0 is the same in every partition.

``status_out`` bits: 0 capture busy (armed or capturing), 1 capture done
(512 samples since the last arm), 2 BIST busy, 3 BIST done (since reset),
7:4 BIST fail per RF bank.
