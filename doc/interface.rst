Olivine-CSD interface
=====================

The block has three 64-bit valid/ready streams on ``clk``, an AHB-Lite slave
on ``hclk``, an interrupt and the scan ports. Cycle numbering and the burst
schedule are defined in the specification. Every output comes from a register,
and no path runs from an input to an output.

Ports
-----

======================  ===  =====  ===========================================
port                    dir  width  description
======================  ===  =====  ===========================================
clk                     in   1      main clock, 122.88 MHz
rst_n                   in   1      main reset, active low
mf_valid                in   1      matched-filter beat valid
mf_ready                out  1      matched-filter beat taken when also valid
mf_data                 in   64     matched-filter beat
mf_last                 in   1      last beat of a matched-filter frame
cm_valid                in   1      correlation beat valid
cm_ready                out  1      correlation beat taken when also valid
cm_data                 in   64     correlation beat
cm_last                 in   1      last beat of a correlation frame
res_valid               out  1      result beat valid
res_ready               in   1      result beat taken when also valid
res_data                out  64     result beat
res_last                out  1      last beat of a result record
hclk                    in   1      AHB clock, 100 MHz, asynchronous to clk
hresetn                 in   1      AHB reset, active low, released synchronously to hclk
hsel                    in   1      AHB slave select
haddr                   in   12     AHB address
htrans                  in   2      AHB transfer type
hwrite                  in   1      AHB write
hsize                   in   3      AHB transfer size
hwdata                  in   32     AHB write data
hready                  in   1      AHB ready of the bus
hreadyout               out  1      AHB ready of this slave
hresp                   out  1      AHB response (1 = ERROR)
hrdata                  out  32     AHB read data
irq                     out  1      interrupt, active high, level, on hclk
scan_en                 in   1      scan shift enable
test_mode               in   1      test mode, bypasses the reset synchronizers
scan_in                 in   8      scan chain inputs
scan_out                out  8      scan chain outputs
======================  ===  =====  ===========================================

A stream beat is taken in a cycle in which valid and ready are both high. A
sender must hold valid, data and last until its beat is taken. The ready
outputs may be high while valid is low.

Matched-filter frame
--------------------

A frame has 353 beats: a header and 352 sample beats. ``mf_last`` is high on
the last sample beat only.

=============  ==========  =====================================================
beat           bits        content
=============  ==========  =====================================================
0 (header)     7:0         burst number ``b_mf``
0 (header)     12:8        carrier-sector index ``s``
0 (header)     63:13       ignored
1 + 22k + n    31:0        ``y_k[n]`` (data field 1, symbol n = 0..21 of code k)
1 + 22k + n    63:32       ``y_k[22 + n]`` (data field 2, the same symbol of the field)
=============  ==========  =====================================================

A sample word and a matrix entry each hold the real part in bits 15:0 and the
imaginary part in bits 31:16, both signed.

Correlation frame
-----------------

A frame has 129 beats: a header and 128 matrix beats. ``cm_last`` is high on
the last matrix beat only.

=============  ==========  =====================================================
beat           bits        content
=============  ==========  =====================================================
0 (header)     7:0         burst number ``b_cm``
0 (header)     63:8        ignored
1 + 8r + c     31:0        ``R[r][2c]``
1 + 8r + c     63:32       ``R[r][2c + 1]``
=============  ==========  =====================================================

Burst numbers are kept by the senders, one count for both streams, and
increase by one for each burst modulo 256. The block pairs an mf frame with
the cm frame of the same number.

Result record
-------------

A record has 10 beats. ``res_last`` is high on beat 9.

==========  ==========  ======================================================
beat        bits        content
==========  ==========  ======================================================
0           15:0        active-code mask, bit k for code k
0           23:16       burst number
0           28:24       carrier-sector index
0           31:29       zero
0           63:32       noise variance estimate, unsigned Q24.8
1           4i+3:4i     code accepted in pass i, for i below the count; zero above
2 + i       31:0        statistic of code 2i, unsigned Q24.8
2 + i       63:32       statistic of code 2i + 1, unsigned Q24.8
==========  ==========  ======================================================

The count of accepted codes is the number of ones in the mask.

Framing
-------

The loader counts the beats of each frame. A frame is good when its last beat
arrives exactly at the expected count.

- Short frame: last is high on an earlier beat, the header included. The frame
  is dropped when that beat is taken, an error is raised, and the next beat is
  a header.
- Long frame: the beat at the expected count has last low. The frame is
  dropped, an error is raised, and the loader takes and drops every beat up to
  and including the next one with last high. The beat after that is a header.
- Ready stays high through both cases, because a dropped frame does not fill
  the slot.
- The loader has no time-out. A stream may pause in a frame for any time.
- A good frame whose burst number differs from the other stream's complete
  frame is dropped as described in the specification, and PAIR_ERR is raised.
  This also resynchronizes the streams after a reset that cut one frame.

Registers
---------

The registers are 32 bits wide and take word transfers only. A transfer with
``hsize`` other than 2 or with ``haddr[1:0]`` not zero gets an ERROR response
and changes nothing. An ERROR is the two-cycle response of AHB-Lite, from the
first data-phase cycle. Unlisted addresses read as zero and ignore writes. Bits
not listed read as zero and ignore writes.

==========  ===========  ======  ======================  ============================================
offset      name         access  reset                   fields
==========  ===========  ======  ======================  ============================================
0x000       ID           RO      0x43534401              block identifier
0x004       CTRL         RW      0x00000000              bit 0 DONE_IE, bit 1 ERROR_IE
0x008       CFG          RW      0x00000010              bits 4:0 MAX_CODES (17 to 31 act as 16)
0x00C       STATUS       RW1C    0x00000000 in bits 3:0  bit 0 DONE, bit 1 MF_FRAME_ERR, bit 2 CM_FRAME_ERR, bit 3 PAIR_ERR, bit 8 CLK_READY (RO)
0x010       BURSTS       RO      0x00000000              bits 15:0 bursts completed since hresetn, wrapping
0x800       THR          RW      unknown                 512 words, word ``16 s + p`` at ``0x800 + 4 (16 s + p)``, bits 15:0 Q8.8
==========  ===========  ======  ======================  ============================================

- DONE is set when the last beat of a result record is taken, and BURSTS
  counts it. The error bits are set by the events named in the framing rules.
  Events reach STATUS after the delays given under crossing latencies below. A
  write of one clears a bit, and an event in the same cycle wins.
- CLK_READY is high while the clk domain is out of reset, seen through a
  synchronizer. ``hresetn`` does not clear it.
- ``irq`` is the registered OR of ``DONE & DONE_IE`` and of any error bit with
  ``ERROR_IE``.
- Register accesses have no wait state. THR accesses cross to the clk domain
  and complete there, so the data phase is extended until the clk side has
  done the access (wait states below).
- ``hrdata`` takes a new value only in the last data-phase cycle of a read
  that ends with OKAY, register and THR reads alike, and holds it until the
  next such read. It is zero while ``hresetn`` is asserted and until the
  first read after it, and writes, wait states, ERROR responses (such as that
  of a THR read cut by ``rst_n``) and idle cycles leave it unchanged.

Crossing latencies
------------------

Every crossing between the clocks is a four-phase handshake, with request and
acknowledge each passing a two-stage synchronizer. A synchronizer takes a
change at the next edge of the receiving clock, which can come up to one full
period later. Within one transfer the two periods (``Tc`` = 8.138 ns for
``clk``, ``Th`` = 10 ns for ``hclk``) fix how these waits add up, so we
derived the bounds from the phase of ``clk`` at the start of the transfer,
over every phase. They hold for these two periods only.

THR accesses
~~~~~~~~~~~~

The request rises at the first ``hclk`` edge of the data phase. The clk side
sees it two edges later and takes the port in the next cycle, so the
acknowledge of a write rises at the third ``clk`` edge after the request. A
read adds three cycles (macro, capture register, hold register). The hclk side
sees the acknowledge two edges later and raises ``hreadyout`` at the next
edge. With ``p`` the time from the request to the next ``clk`` edge (more
than 0 and at most ``Tc``), and ``k`` = 2 for a write and 5 for a read, the
number of data-phase cycles with ``hreadyout`` low is::

    W = 3 + ceil((p + k Tc) / Th)

This gives 5 or 6 for a write and always 8 for a read.

A new request also waits until the acknowledge of the previous THR access has
fallen on the hclk side. It can then rise at the third or fourth ``hclk`` edge
after the end of the previous data phase at the earliest, where it would
otherwise rise at the first edge after its own address phase. With ``g``
``hclk`` cycles between the two THR accesses, idle or taken by register
accesses (``g`` = 0 for an address phase in the last data-phase cycle of the
previous one), the access waits ``2 - g`` to ``3 - g`` cycles more while ``g``
is below 3. The first THR access after ``hresetn`` waits as for ``g`` of 3 or
more.

The threshold copy holds the port in cycles ``T0 + 2`` to ``T0 + 17``, and the
engine always wins it. An access whose data phase overlaps these cycles can
take the port up to 16 ``clk`` cycles (130.2 ns) late, which raises the
maximum of its row by 13 ``hclk`` cycles. The minimum does not change.

=================================  ===========  ===========
wait states (``hreadyout`` low)    THR write    THR read
=================================  ===========  ===========
``g`` of 3 or more                 5 to 6       8
``g`` = 2                          5 to 7       8 to 9
``g`` = 1                          6 to 8       9 to 10
``g`` = 0                          7 to 9       10 to 11
data phase overlapping the copy    13 more      13 more
=================================  ===========  ===========

The bounds do not apply to an access during which ``rst_n`` or ``hresetn`` is
asserted. Such an access ends with ERROR or is abandoned, as described below.

Configuration
~~~~~~~~~~~~~

A CFG write lands in the register at the ``hclk`` edge that ends its data
phase. The mirror sends a copy whenever its previous transfer has returned. If
it sends at that same edge, it still carries the old value, and the new one
leaves with the next send, a full round trip later. If it sends at the next
edge, the new value leaves at once. The clk side loads ``cfg_max_codes`` at the
third ``clk`` edge after the request. Counting the ``clk`` edges after the
``hclk`` edge that ends the write, ``cfg_max_codes`` holds the new value from
edge 4 at the earliest (more than ``Th + 2 Tc`` = 26.3 ns) and from edge 15 at
the latest (122.1 ns). A burst whose ``T0`` starts at ``clk`` edge ``M`` after
the write therefore takes the new value if ``M`` is 15 or more, and the old
one if ``M`` is 3 or less. This lies within the 40 ``clk`` cycles that the
specification allows.

Events
~~~~~~

An event sets a pending bit in the clk domain, and an idle crossing raises the
request from it one cycle later. The request comes ``d`` cycles after the
``clk`` edge that takes the beat: ``d`` = 1 for DONE, 2 for a framing error,
because the loader registers it, and 3 for PAIR_ERR, which follows the compare
in ``L + 1``. The hclk side sees the request two edges later and sets STATUS
(and counts BURSTS) at the next edge. With the edge that takes the beat not
counted, STATUS is set at ``hclk`` edge ``d + 2`` or ``d + 3``, between
``d Tc + 2 Th`` and ``d Tc + 3 Th`` later, and ``irq`` follows one edge after
STATUS. The four events share one crossing, and events pending together cross
in one transfer. An event that finds an earlier transfer still in the crossing
waits for it to return, which adds up to 9 edges.

================  ==================================  ===  ============  ============  ==============
STATUS bit        beat that raises it                 d    STATUS edge   ``irq`` edge  STATUS, busy
================  ==================================  ===  ============  ============  ==============
DONE              last beat of a result record        1    3 or 4        4 or 5        up to 13
MF_FRAME_ERR,     the beat at which the frame is      2    4 or 5        5 or 6        up to 14
CM_FRAME_ERR      found short or long
PAIR_ERR          the later of the two last beats     3    5 or 6        6 or 7        up to 15
================  ==================================  ===  ============  ============  ==============

The testbench checks these bounds wherever the ports show them, as recorded in
``runs/04_latency_mutants.rst``.

Outcomes where requests meet
----------------------------

======================================  ==========================================================================
case                                    outcome
======================================  ==========================================================================
THR access during the threshold copy    The copy has priority and the access waits. A write that completed on AHB before ``T0`` is seen by that burst. A write that completes after ``T0`` but by the end of the copy (cycle ``T0 + 17``) may or may not be seen by that burst. A later one applies from the next burst.
THR write during a burst                The burst keeps the values it copied at its start.
CFG write during a burst                Applies from the next burst, with the 40-cycle window of the specification.
THR access while the clk domain is      ERROR response, and the table is not written. An access already in flight when ``rst_n`` asserts ends with
in reset                                OKAY if the clk side completed it, else ERROR once CLK_READY falls. With ERROR a write may or may not have been done.
Register access during hresetn          Not possible, the slave is in reset.
Register access in the first cycle      Taken normally.
after hresetn
Stream beat during or just after        Not taken. Ready is low until three cycles after rst_n is high.
rst_n
Result back-pressure                    The record waits beat by beat. The next burst does not start until the last beat is taken, so the shadow buffer fills and both input readies stay low.
STATUS clear and a new event            The event wins and the bit stays set.
Register read right after a write to    Returns the value after the write.
it
rst_n in the middle of a record         The record is cut, ``res_valid`` falls at once, and the burst gives no DONE.
hresetn alone during traffic            Streams go on unchanged. Events in transfer may be lost. The engine takes the CFG reset value for every burst whose ``T0`` begins 3 or more ``clk`` edges after ``hresetn`` falls. An earlier ``T0`` may take the old value.
======================================  ==========================================================================

Integration
-----------

- Both input streams must come from senders that count bursts alike, because
  pairing is by burst number.
- The threshold table must be written after power-up, before the first burst.
  It survives both resets.
- ``scan_out`` carries no meaning in functional mode. The RTL ties it low,
  and once the chains are stitched each bit follows the last flop of its
  chain.
