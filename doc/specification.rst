Balaka-HPU specification
========================

Balaka-HPU is the histogram and peak-extraction processor of the 64 x 48-zone
flash SPAD depth sensor. It takes the TDC events of four TDC groups, builds one
256-bin histogram per zone and pass, finds the three strongest returns of every
zone and streams one 128-bit record per zone to the CSI-2 packetizer in raster
order. It is built in IHP SG13G2 for a 137 MHz core clock.

The design has two levels. ``hpu_slice`` is a hardened block that serves one
16-column group of zones and is placed four times along the south edge.
``hpu_top`` holds the four slices, two line buffers, and the logic that
sequences passes, gates and resets the slices, merges their records and holds
the configuration registers. Ports and registers are listed in the interface
description (Balaka-HPU interface, all sections). This document gives the
behaviour behind them.

Zones, passes and frames
------------------------

A zone is addressed by its row (0 to 47) and column (0 to 63). Slice ``i``
serves columns ``16*i`` to ``16*i+15``.

A frame is 24 bands of two zone rows. A band is processed in 8 passes, and a
pass covers a 2 x 2 block of zones in every slice at once. The pass index is
8 bits, ``{band[4:0], pair[2:0]}``, where ``pair`` is the column pair inside
the slice. A frame is 192 passes, index 0 to 191 in order.

Each slice receives two event lanes from its TDC group. Lane 0 carries the two
zones of the upper row of the block and lane 1 those of the lower row. An event
names one of its lane's two zones with one bit (``zone``) and carries an 8-bit
histogram bin. Inside a slice the four zones of a pass are numbered as below.

=========  ====  ========  ======================  ==========================
zone slot  lane  zone bit  row                     column within the slice
=========  ====  ========  ======================  ==========================
0          0     0         ``2*band``              ``2*pair``
1          0     1         ``2*band``              ``2*pair+1``
2          1     0         ``2*band+1``            ``2*pair``
3          1     1         ``2*band+1``            ``2*pair+1``
=========  ====  ========  ======================  ==========================

The TDC group ends each pass with a pass-end marker on ``ev_pass_end``. Events
that arrive in the same ``tdc_clk`` cycle as the marker belong to the pass that
the marker closes.

Slice
-----

Data flow
~~~~~~~~~

Events cross from ``tdc_clk`` into ``core_clk`` through the event FIFO. Each
lane has an accumulator that adds one to the event's bin in the lane's bank of
the accumulating pass set. At the pass-end marker the two pass sets swap. The
closed set is then scanned: every bin is read once, in zone-slot order, and
cleared behind the read. The bins stream at one bin per cycle through the
ambient estimator, the matched filter and the peak detector, and the record
unit holds the four records of the pass for the top.

Event FIFO
~~~~~~~~~~

The FIFO writes the event inputs on the ``tdc_clk`` edge that samples them,
so an entry needs no later edge and ``tdc_clk`` may stop right after the last
event or marker. A sampled cycle with any valid lane or with the marker
becomes one FIFO entry, which holds both lanes and the marker. The FIFO has 16
entries and Gray-coded pointers, with two-stage synchronisers in each
direction.

The write side accepts entries only while the slice is ready (see `Resets`_).
Before that, sampled cycles are ignored and not counted. When the FIFO is
nearly full, entries are dropped by these rules, so that a marker is never
lost to a burst of events:

- An entry without a marker is written when at least two entries are free.
  Otherwise its events are dropped.
- An entry with a marker is written when at least one entry is free. With
  exactly one free entry, its events are dropped and the marker alone is
  written.
- With no free entry, the whole entry is dropped, the marker too.

A marker that waits for the swap sits in the read side's head register and no
longer holds an entry, so all 16 entries are free behind it. The write side
counts free entries at each ``tdc_clk`` edge from two registers, its write
pointer and its synchronised copy of the read pointer. That copy was sampled
by the first synchroniser stage two ``tdc_clk`` edges earlier, so the count
misses the reads of the ``core_clk`` edges since then: it is pessimistic by up
to three entries, or four if a synchroniser stage goes metastable. An entry is
therefore written whenever five entries are free (six with metastability) as
of the last ``core_clk`` edge before the ``tdc_clk`` edge that samples it.
A dropped marker merges its pass with the next one.

Every dropped lane event, and every dropped marker, adds one to
``stat_lost``. The write side counts drops in Gray code, four bits for each
lane and 16 bits for markers, saturating. The counts reach ``core_clk``
through two-stage synchronisers and take no FIFO entry. A drop is in
``stat_lost`` from the fourth ``core_clk`` edge after the ``tdc_clk`` edge
that drops it, or the fifth if the first synchroniser stage goes metastable.
A lane count holds 15 drops that ``core_clk`` has not yet sampled, which is
enough because no events come while a slice is stopped.

Banks
~~~~~

Each slice has four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` banks. Pass set A is
{A0, A1} and pass set B is {B0, B1}, where the digit is the lane. A bank holds
the 256 bins of both zones of its lane, two 16-bit bins per word:

- word address ``{zone bit, bin[7:1]}``
- ``bin[0] = 0`` selects bits 15:0 and ``bin[0] = 1`` bits 31:16

Port B reads and port A writes. The bit mask writes one 16-bit half.

Accumulator
~~~~~~~~~~~

Each lane's accumulator takes one event per cycle and adds one to its bin,
saturating at 65535. It is a three-stage pipeline: the read address is
registered into port B at edge k, the read data is registered at edge k+1, and
the incremented count is written through port A at edge k+2. Two later events
to the same bin would otherwise read a stale count, so the accumulator forwards
its own write data to them. Every event carries its pass-set bit through the
pipeline. The bank select of port A uses {set, word}, and so does the
forwarding compare, which forwards the whole word because a write to the other
half on the read's own edge also leaves the read data undefined. An event of the new pass therefore never takes the count of
an event of the old pass, even when both go to the same word across a swap.
The design never relies on the macro for a read and a write of one word on one
edge.

The result is that every accepted event adds exactly one to its bin in its own
pass, in any order and at any rate.

Pass control
~~~~~~~~~~~~

After reset the slice writes zero to all 256 words of all four banks, which
takes 256 cycles, and then raises ``stat_ready``, at most 270 cycles after the
release of its ``core_clk`` reset. Set A accumulates first.

The top announces each pass with a one-cycle ``pass_start``, which carries
the pass index and the configuration on ``pass_index`` and ``cfg_*``. The
slice queues both, two entries deep, with the pass's start position: the
number of FIFO entries written so far, as the read side sees it in the cycle
that captures ``pass_start``. A ``pass_start`` that finds the queue full is
ignored and counted in ``stat_discarded``. The slice also ignores
``pass_start``, without counting it, while ``stop_req`` is high or its bank
clear is running. The clear ends two cycles before ``stat_ready`` rises, so a
``pass_start`` in those two cycles is taken. For each pass that it queues, the
slice raises ``stat_taken`` for one cycle, two cycles after ``pass_start`` at
its port, so the top knows which passes will return records.

FIFO entries are taken in order, and every entry belongs to the pass whose
start position it has reached. The head of the queue opens when the read side
reaches its start position, and its events then go to the accumulating set. The
open pass closes at its marker. If the read side reaches the start position of
the next queued pass first, the open pass closes there as if its marker had
come, so a pass whose marker never comes (its TDC group turned off) still
reports its events. While that close waits for the swap, the next pass's first
entry waits in the head register, so all 16 entries are free behind it.
An entry taken while no pass is open belongs to no pass
that the slice was given: its events are dropped and counted in ``stat_lost``,
and its marker is dropped and counted in ``stat_discarded``. No swap follows
such a marker, since nothing was written to the set.

The FIFO entry that closes a pass is taken only once the scan of the previous
closed set has finished and all its records have been taken by the top. Its
events go to the old set, and the sets then swap. This is the only stall of the
event path. A closing entry that waits for the last record is taken, and the
sets swap, on the second ``core_clk`` edge after the edge that ends the cycle
in which that record is taken. On that edge the read side also loads the entry
behind the closing one, and it then takes one entry each cycle while it sees
entries written.
The closed pass takes the index and configuration of the head of
the queue, which is then popped.

The swap is the edge at which the closing entry is taken. The scan of the
closed set starts three cycles later, once the last writes of the old pass are
done: its first read is registered into port B at the third edge after the
swap.

Markers must be at least 8.40 us apart at the ``ev_pass_end`` pin (1,150
``core_clk`` cycles, 1,050 ``tdc_clk`` cycles), and each record must be taken within 32 cycles of being
first offered. Passes at that spacing never stall the FIFO. A closer marker stalls it
until the scan is done, and events that then find it full are dropped as
above. The start positions rely on the quiet window around each pass start
(see `Pass sequencer`_), which orders every entry against every
``pass_start``.

Scan
~~~~

The scan reads the closed set one word every two cycles on port B, in zone-slot
order (A0 or B0 words 0 to 127, then words 128 to 255, then the same for lane
1), and writes zero to each word on port A after reading it. Each word gives
two bins, low half first, so the stream is one bin per cycle, 1,024 bins in
1,024 cycles. Zones follow each other with no gap.

The fourth record of a pass is offered at most 1,080 cycles after the swap
(planned about 1,060), so that a closed pass is scanned within 1,100 cycles
with the FIFO crossing included.

Peak extraction
~~~~~~~~~~~~~~~

The functions below are exact. The reference model computes them in integers,
and the RTL gives the same record bit for bit. ``h(n)`` is the count of bin
``n`` of the zone, 0 to 255. ``T`` is the number of taps (the slice parameter
``TAPS``, 6 to 12) and ``H = floor(T/2)``. The configuration comes from the
pass's queue entry: taps ``t[0]`` to ``t[T-1]`` (unsigned, 6 bits each),
``amb_start`` (8 bits), ``amb_log2`` (3 bits), ``threshold`` (16 bits) and
``conf_shift`` (4 bits).

Ambient. The ambient estimate is the mean over a window of ``2**amb_log2``
bins starting at ``amb_start``. Bins past 255 are not counted, but the divisor
stays the same::

    a = (sum of h(m) for m = amb_start .. min(amb_start + 2**amb_log2 - 1, 255)) >> amb_log2

Matched filter. Taps whose sample falls outside the zone are masked::

    y(n) = sum of t[k] * h(n + k - H)   for k = 0 .. T-1 with 0 <= n + k - H <= 255
    S(n) = sum of t[k]                  for the same k
    c(n) = y(n) - a * S(n)              (signed)

``S(n)`` equals the full tap sum for ``H <= n <= 255 - (T - 1 - H)``. In that
range a flat ambient shifts every ``c(n)`` by the same amount, so the ambient
moves no peak there. Near the edges it does, which is why every comparison
below is made on ``c``.

Peaks. Bin ``n`` is a candidate when all of these hold:

- ``c(n) > c(n-1)``, or ``n = 0``
- ``c(n) >= c(n+1)``, or ``n = 255``
- ``c(n) > 0`` and ``(c(n) >> 6) >= threshold``

The three candidates with the largest ``c(n)`` are kept, the largest first. Of
two equal values the lower bin ranks first. Fewer than three candidates leave
the remaining peak fields zero.

Interpolation. For a kept bin ``n`` with ``0 < n < 255``, ``L = c(n-1)``,
``C = c(n)``, ``R = c(n+1)``::

    num   = 64 * (R - L)
    den   = 2 * (2*C - L - R)          (always > 0 for a candidate)
    delta = sign(num) * floor(|num| / den)      (-31 .. 32)

and ``delta = 0`` at bins 0 and 255. The peak fields are::

    distance   = 64*n + delta                          (8.6 bins, 14 bits)
    intensity  = min(65535, c(n) >> 6)
    confidence = min(255, (c(n) >> 6) >> conf_shift)

Saturation. The record's ``saturated`` flag is set when any bin of the zone
reads 65535.

Implementation note. The detector may rank bins ``H+1`` to ``254-(T-1-H)`` by
``y`` as they stream, because ``c`` and ``y`` differ there by a constant, and
it must rank every other bin after correcting it by ``a*S(n)``. The threshold
test may be made on the three kept candidates after the merge, which is exact
because the test rises with ``c``. The configuration of the closed pass is
held from the swap until its fourth record is offered, and each zone's result
leaves the detector at most 40 cycles after its bin 255.

Record unit
~~~~~~~~~~~

The record unit holds up to four records, one pass, and offers them on
``rec_data`` with ``rec_valid`` in zone-slot order. A record is taken in a
cycle where ``rec_valid`` and ``rec_ready`` are both high. Because
``rec_ready`` is registered on both sides of the boundary, ``rec_valid`` is
high for single cycles only, and after each such cycle it stays low for at
least one cycle. A record that was not taken is offered again. The top can
therefore hold ``rec_ready`` high whenever it has room for one record. The scan of a pass
never starts before the records of the previous pass are taken, so the unit
never overflows.

Stop
~~~~

While ``stop_req`` is high the slice takes no new pass. The top stops a slice
by closing its clock gate (see `Slice control`_), which freezes it: the banks,
the FIFO's read side, the index queue, a running scan and the record unit keep
their state, and the slice continues where it stopped once the gate opens
again. The FIFO's write side keeps running on ``tdc_clk``, so entries that
arrive during a stop wait in the FIFO, and entries that find it full are
dropped and counted as above. Drops during a stop are in ``stat_lost`` from
the fourth ``core_clk`` edge after the gate opens.

``stat_idle`` is high when the slice is ready, the index queue is empty, no
``pass_start`` was captured in the previous cycle, no scan is running, the
record unit is empty and no marker is waiting in the FIFO. It is status only.

Record format
-------------

=========  ==========  ===================================================
bits       field       meaning
=========  ==========  ===================================================
127        nodata      1 for a zone that the top filled in (all other
                       fields but row and column are then zero)
126        saturated   some bin of the zone reached 65535
125:120    row         zone row, 0 to 47
119:114    column      zone column, 0 to 63. The slice writes 0 to 15, and
                       the top writes the slice number into bits 119:118
113:76     peak 0      strongest peak
75:38      peak 1      second peak
37:0       peak 2      third peak
=========  ==========  ===================================================

Each 38-bit peak field is ``{distance[13:0], intensity[15:0],
confidence[7:0]}``, with the distance in bins as an unsigned 8.6 fixed-point
number.

Top
---

Pass sequencer
~~~~~~~~~~~~~~

``pass_start`` and ``pass_frame`` are sampled on ``core_clk``. A cycle with
``pass_start`` high starts a pass. Its index is 0 when ``pass_frame`` is also
high, and otherwise the previous index plus one, wrapping from 191 to 0. After
reset the previous index is 191, and ``pass_start`` is sampled from the fourth
``core_clk`` edge after ``rst_n`` rises, the fifth with metastability. An
earlier pulse is ignored and does not advance the index. The pass is sent to
every slice that is running and ready, with the active configuration, two
cycles after the pin. The top ignores ``pass_frame`` without ``pass_start``.
The index advances for every pass started, also when no slice is ready to
take it.

``pass_start`` pulses must be at least 1,150 cycles apart. Every pass start
has a quiet window: no event and no marker may be captured at any ``evN_*``
pin from 8 ``core_clk`` cycles before to 8 cycles after the cycle in which
``pass_start`` is sampled. The marker of pass ``p``, if it comes, must be
captured after the window of pass ``p`` and before that of pass ``p+1``, and the
events of pass ``p`` between the two windows. At most one pass is therefore
started and not closed at the pins. The window orders every FIFO entry against
the pass start in every slice, whatever the delay of the FIFO or of a stopped
slice.

Configuration
~~~~~~~~~~~~~

The register ring writes shadow registers. A write to ``COMMIT`` copies the
whole shadow set into the active set in one cycle, and every later pass start
sends the active set. A pass is therefore never processed with half of a
change. A commit that the register file performs in the cycle in which
``pass_start`` is sampled takes effect from the next pass start.

Slice control
~~~~~~~~~~~~~

Each slice has a stop gate on its ``core_clk`` and a soft reset. Bit ``i`` of
``SLICE_RUN`` asks for slice ``i`` to run, and bit ``i`` of ``SLICE_RESET``
holds it in soft reset. After chip reset every slice runs, no soft reset is
held and every gate is open.

- Clearing the ``SLICE_RUN`` bit stops the slice. The top raises
  ``stop_req``, sends the slice no further pass, holds ``rec_ready`` low from
  the same cycle and closes the gate 8 cycles later, when no record handshake
  and no ``pass_start`` can still be in flight across the boundary. The slice
  loses nothing (see `Stop`_).
- Setting the bit again restarts the slice. The top opens the gate, lowers
  ``stop_req`` and releases ``rec_ready`` 2 cycles later, and sends the slice
  every pass started from then on.
  Setting it before the gate has closed cancels the stop: the gate stays open
  and ``stop_req`` falls 2 cycles later.
- Setting a ``SLICE_RESET`` bit asserts the slice's soft reset at once and
  masks the slice's outputs from that cycle. Clearing it releases the soft
  reset once it has been held for at least 16 cycles. The slice then clears
  its banks, empties its queue and FIFO and raises ``stat_ready``, and the top
  includes it from the next pass start on. The gate of a slice in soft reset is
  open while its ``SLICE_RUN`` bit is set.

A TDC group must send its slice no events while the slice is stopped. Its
markers may come, and wait in the FIFO.

The top qualifies every handshake with a slice by the slice's gate enable and
by its soft reset, so no record is taken twice or lost across a stop.

Record receivers and merger
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a record receiver that registers one record and writes the
slice number into column bits 5:4. The merger takes one record at
a time, in round-robin order, and writes it as two 64-bit words into the
line buffer of the record's band, at ``{row[0], column[5:0], half}``. Half 0
is record bits 63:0. The order in which the four receivers are served is free,
because every zone has its own address.

Each band is filled in one line buffer, and up to two bands fill at once. Bands
are given buffers in pass-start order: a free buffer is given to the oldest
band that has started and has no buffer, or else to the band of the next pass
started. A buffer is free after reset and once it has been drained. At most two
started bands wait for a buffer. A pass of a third such band abandons the
oldest waiting band: its records are dropped and counted, and its zones are
not sent. A pass of a band number that has already closed starts that band
again.

For each slice the merger keeps the passes that the slice took (its
``stat_taken`` pulses) in order, each with the band that it started in. A
slice holds at most four such passes: two queued, one in the scan and one
whose last record is in the receiver. Every record of the slice belongs to the
oldest of them, and the merger retires that pass once it has written or
dropped its zone slot 3 record. A record is judged by its pass, never by its row. A record of a band
that is filling is written at once. A record of a band that has started but
has no buffer yet waits in its receiver, which holds ``rec_ready`` low, until
a buffer is given to that band. A record of a band that has closed or been
abandoned is dropped and counted in ``DROPPED``. Bands are told apart by a
two-bit count in start order. A band is closed or abandoned within a few
cycles after the second band after it has started, so the bands whose records
are still taken are at most three in a row and never share a count.

A band closes when its pass with column pair 7 has been started, or when a
pass of another band has been started, and every slice has handed over the
last record of every pass of the band that it took. A pass that a slice
discarded is not waited for, and its zones are no-data. A slice in soft reset
holds no pass, so a record of it still in its receiver is dropped, and a
stopped slice holds what it took. No band closes before the ``stat_taken`` of
a pass just started has reached the merger. If a pass of the second band
started after a filling band, or of a later one, starts before that band has
closed (counted in start order, also across the end of a frame), the band
closes at once and the passes that it still waits for are abandoned.
Every zone of a closed band that has no record is sent as a no-data record,
and ``NODATA`` counts those zones when the band closes. The bands are drained
in the order in which they close, one buffer at a time.

Output
~~~~~~

The output unit reads the draining buffer in address order, which is raster
order: row ``2*band`` from column 0 to 63, then row ``2*band+1``, each record
as two words, low half first. Each word is offered on ``out_data`` with
``out_valid`` and is taken when ``out_ready`` is high. ``out_frame_start`` is
high with the first word of band 0 and ``out_line_end`` with the last word of
each row. A band of 256 words takes 256 cycles when ``out_ready`` stays high.

Register ring
~~~~~~~~~~~~~

The ring node delays ``ring_in`` by exactly one ``ring_clk`` cycle onto
``ring_out`` and decodes the frames that pass. The line idles low. A frame is
36 bits, sent first bit first:

=========  ============  ==================================================
bits       field         meaning
=========  ============  ==================================================
0          start         1
1          write         1 for a write, 0 for a read
2 to 5     node          node number, most significant bit first.
                         Balaka-HPU is node 1
6 to 11    address       register address, most significant bit first
12 to 19   turnaround    sent as 0, passed unchanged
20 to 35   data          most significant bit first
=========  ============  ==================================================

A frame for another node passes unchanged. For a read addressed to this node,
the node replaces the data bits with the register's value. A write addressed to
this node writes the register on the third ``core_clk`` edge after the
``ring_clk`` edge that samples the last data bit, or the fourth with
metastability. Frames must be separated by at least two idle bits. The
configuration master sends no frame until 5 ``ring_clk`` cycles (250 ns) after
``rst_n`` rises. Each access crosses to ``core_clk`` by one request/acknowledge
handshake, so a read returns the register's value at some cycle inside its
turnaround bits.

Clocks and resets
-----------------

=============  =======  ==================================================
clock          period   reaches
=============  =======  ==================================================
core_clk       7.30 ns  top registers, both line buffers, the four stop
                        gates, and through each gate the slice
tdc_clk0..3    8.00 ns  the event FIFO's write side of slice N only.
                        Stops whenever its TDC group is off
ring_clk       50 ns    the ring node only
=============  =======  ==================================================

The three kinds of clock are asynchronous. Every crossing is a two-stage
synchroniser, the event FIFO or the ring handshake.

Resets
~~~~~~

``rst_n`` asserts asynchronously and must stay low for at least three
``core_clk`` periods (21.9 ns). The soft reset of a slice is held for at least
16 ``core_clk`` cycles by the top. A slice's ``rst_n`` port is the chip reset
combined with its soft reset.

The ``core_clk`` domains of the top and of each slice have their own reset
synchroniser: two stages and a distribution register, which drives a buffered
reset tree. Their flops are released on an edge of ``core_clk``.

``ring_clk`` and each ``tdc_clk`` reach their flops through a clock gate of
their own. The domain's reset releases those flops directly, with no
synchroniser, while the gate is closed. The gate's enable comes from a
two-stage synchroniser on the domain's ungated clock, which the reset clears
asynchronously, so the gate opens on the third edge after the release at the
earliest. No gated edge can reach a flop within two periods of its release,
so recovery and removal hold by construction. A stopped clock does not delay
the release, and the gate opens once the clock runs.

============================  ===========================  ===================
domain                        released                     against 6 cycles
============================  ===========================  ===================
core_clk, top and slices      3rd edge after release,      met
                              4th with metastability
                              (at most 29.2 ns)
tdc_clkN, running or stopped  at the release, through the  met
                              reset tree only
ring_clk                      at the release, through the  met
                              reset tree only
============================  ===========================  ===================

A reset of one domain alone leaves the others running:

- While a slice's ``core_clk`` side is in reset, or has not finished clearing
  its banks, its FIFO write side ignores events, so its event port accepts no
  transfer. The ready flag reaches the write decision through a two-stage
  synchroniser and one register, so the port accepts entries sampled from the
  fourth ``tdc_clk`` edge after the slice's internal ready flag rises, or the
  fifth if the synchroniser goes metastable. ``stat_ready`` rises one
  ``core_clk`` cycle after that flag, so this is the third or fourth
  ``tdc_clk`` edge after ``stat_ready`` (fourth or fifth with metastability).
- While a slice's ``tdc_clk`` side is in reset, or its clock is stopped, no
  entry is written and the ``core_clk`` side sees no new events.
- While the ring node is in reset, it passes nothing and requests nothing.
  While the register file is in reset, the node's request waits.
- A slice in reset drives ``rec_valid``, ``stat_ready``, ``stat_idle`` and
  ``stat_taken`` low, and the top masks it from the cycle it asserts the soft
  reset.

Modes
-----

``func`` is the functional mode. In ``shift`` all six clock pins carry 25 MHz
in phase, ``test_mode`` opens every stop gate, forces every soft reset inactive
where it joins ``rst_n`` and bypasses every reset synchroniser, and
``scan_en`` selects shift. ``test_mode`` also holds the ``ring_clk`` and
``tdc_clk`` gates open. Every reset then follows the ``rst_n`` pin alone.
Each chain stays inside one clock domain. Each slice has four chains (three
``core_clk``, one ``tdc_clk``) and the top four more (three ``core_clk``, one
``ring_clk``), 20 in all on ``scan_in[19:0]`` and ``scan_out[19:0]``. Slice
``i`` uses bits ``4*i`` to ``4*i+3`` (bit ``4*i+3`` on ``tdc_clk``), and the
top bits 16 to 19 (bit 19 on ``ring_clk``).

Physical targets
----------------

- **Size.** The plan first estimated 17,000 cells a slice and 13,000 in the
  top. The first synthesis gave about 21,300 cells a slice at ``TAPS`` = 6,
  the nearest that the accepted range of 6 to 12 comes to 17,000, since the
  slice holds about 3,150 flops against the 1,900 first assumed, and about
  10,400 in the top. These counts are the planned size; nothing is padded
  or cut to meet the first estimates. The cell ceilings of the limits stand.
- **Outline.** The slice starts at 52% utilisation: the placed scan netlist
  over the core area that its four banks leave free. Its outline,
  1,154.88 x 1,005.48 um, starts at 52.4%, and the top takes the outline that
  four such slices give, about 4,780 x 1,365 um, in the 3.5:1 shape. The
  limits hold both as goals on die area: at most 1,170,000 um² for the slice
  and 6,600,000 um² for the top.
- **Region density.** No region of the placed design may start above 65% of
  its free area. This is a starting bound, read on the placed database, where
  it leaves room for the clock and reset trees, hold cells and repair. After
  routing each region's density is a figure reported beside the bound, not a
  second bound: a level that routes without violations and passes sign-off
  has shown that the room was enough. The routed slice of run slice-r3
  (commit 0bb7b35), for one, reads 68.3% in the logic strip and 67.7% in the
  north margin, from 63.9% and 63.5% at placement.
