Olivine-CSD integration notes
=============================

The block is hardened once and placed twice on the chip. Each instance is a
flat ``csd`` level with its own streams, AHB-Lite port and interrupt.

Clocks and resets
-----------------

- ``clk`` must run at 122.88 MHz, in phase with the channel estimator and the
  joint detector, which share the three streams. ``hclk`` is the 100 MHz AHB
  fabric clock and may have any phase against ``clk``.
- ``rst_n`` is asserted asynchronously and may be released at any time. The
  block synchronizes the release.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB requires,
  because it is used directly in the hclk domain.
- Each reset must be held for at least 4 cycles of ``clk`` and 4 cycles of
  ``hclk`` (at least 40 ns in functional mode).
- In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
  25 MHz. ``test_mode`` bypasses the reset synchronizers.

Software
--------

- The threshold table holds unknown values after power-up. Software must write
  all 512 words before the first burst. The table survives both resets, so it
  is not reloaded after a reset.
- CFG takes effect from the next burst. CTRL only enables the interrupt.
- STATUS collects the done and framing events of both streams. PAIR_ERR after a
  reset of the senders shows that the block dropped an older frame to pair the
  streams again.

Streams
-------

- Both input senders must number bursts with one count (modulo 256). The block
  pairs frames by that number and drops the older one on a mismatch.
- The sector index travels in the mf header, so a burst can never be judged by
  another sector's thresholds.
- The pins of all three streams are on the north edge, in the order
  correlation input, matched-filter input, result output (west to east), each
  bus in ascending bit order with its handshake beside it. The neighbours' pins
  should face them in the same order.
- Port budgets are 3.3 ns in and 3.7 ns out on the streams and 5.0 ns in and
  out on AHB-Lite, counted from the mean clock arrival at the block's
  registers.

Power
-----

- The block's supply pins are its TopMetal1 straps (VDD and VSS). The chip
  joins them from TopMetal2 where its straps cross. TopMetal2 is left empty
  over the block.
- The static IR-drop budget of the block is taken as 3% of the supply on each
  rail with the chip feeding every crossing of its TopMetal2 straps with the
  block's TopMetal1 straps. We assume TopMetal2 straps running east to west
  at a pitch of 100 um for each rail, VDD at 25 um and VSS at 75 um from the
  die's south edge and every 100 um above. That gives 467 feed points on each
  rail (``signoff/csd_power.toml``, written by ``make power-sources``). A
  sparser chip grid raises the block's share of the drop.
- The block's TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um.
