Balaka-HPU interface
====================

This page lists what can be seen at the ports and registers of ``hpu_top`` and
``hpu_slice``, and what happens where two requests meet on one address or
resource. The behaviour behind it is in the Balaka-HPU specification. All
signals are active high unless their name ends in ``_n``.

Top ports
---------

=====================  ===  =====  ==========  =====================================
port                   dir  width  clock       meaning
=====================  ===  =====  ==========  =====================================
core_clk               in   1                  core clock, 137 MHz
rst_n                  in   1      async       chip reset, asserted low
ring_clk               in   1                  register ring clock, 20 MHz
tdc_clk0..3            in   1                  TDC group clocks, 125 MHz, stop and start in whole cycles
evN_valid              in   2      tdc_clkN    bit L: lane L has an event
evN_zone               in   2      tdc_clkN    bit L: zone bit of lane L's event
evN_bin                in   16     tdc_clkN    bits 8L+7:8L: bin of lane L's event
evN_pass_end           in   1      tdc_clkN    pass-end marker
pass_start             in   1      core_clk    start of a pass
pass_frame             in   1      core_clk    with pass_start: first pass of a frame
out_data               out  64     core_clk    record word
out_valid              out  1      core_clk    out_data holds a word
out_frame_start        out  1      core_clk    with out_valid: first word of a frame
out_line_end           out  1      core_clk    with out_valid: last word of a zone row
out_ready              in   1      core_clk    the packetizer takes the word
ring_in                in   1      ring_clk    register ring input
ring_out               out  1      ring_clk    register ring output
test_mode              in   1      static      1 in shift mode
scan_en                in   1      static      1 selects scan shift
scan_in                in   20     all         scan chain inputs
scan_out               out  20     all         scan chain outputs
=====================  ===  =====  ==========  =====================================

Event inputs change between 0.8 ns and 3.6 ns after the rising edge of their
``tdc_clk`` at the pins. A word on ``out_data`` stays, with its marks, until it
is taken. ``rst_n`` must stay low for at least three ``core_clk`` periods.

Slice ports
-----------

Every signal port between the slice and the top is registered on both sides of
the boundary, apart from the event ports, which run from the top's pins to the
slice's event FIFO.

=====================  ===  ===========  ==========  ===================================
port                   dir  width        clock       meaning
=====================  ===  ===========  ==========  ===================================
core_clk               in   1                        gated core clock from the top
tdc_clk                in   1                        the slice's TDC group clock
rst_n                  in   1            async       chip reset combined with soft reset
ev_valid               in   2            tdc_clk     as evN_valid
ev_zone                in   2            tdc_clk     as evN_zone
ev_bin                 in   16           tdc_clk     as evN_bin
ev_pass_end            in   1            tdc_clk     as evN_pass_end
pass_start             in   1            core_clk    one cycle: queue a pass
pass_index             in   8            core_clk    {band[4:0], pair[2:0]}
cfg_taps               in   6*TAPS       core_clk    tap k in bits 6k+5:6k
cfg_amb_start          in   8            core_clk    first bin of the ambient window
cfg_amb_log2           in   3            core_clk    log2 of the window length
cfg_threshold          in   16           core_clk    peak threshold
cfg_conf_shift         in   4            core_clk    confidence shift
stop_req               in   1            core_clk    take no new pass
rec_data               out  128          core_clk    record
rec_valid              out  1            core_clk    rec_data holds a record
rec_ready              in   1            core_clk    the top takes the record
stat_ready             out  1            core_clk    banks cleared after reset
stat_idle              out  1            core_clk    ready, nothing queued, scanned or held
stat_taken             out  1            core_clk    pass_start queued, 2 cycles later
stat_lost              out  16           core_clk    dropped lane events and markers
stat_discarded         out  16           core_clk    discarded passes
test_mode              in   1            static      1 in shift mode
scan_en                in   1            static      1 selects scan shift
scan_in                in   4            all         chains: 0 to 2 core_clk, 3 tdc_clk
scan_out               out  4            all         chain outputs
=====================  ===  ===========  ==========  ===================================

``stat_taken`` is high for one cycle, two cycles after each ``pass_start``
that the slice queued, and stays low for one that it ignored.

``pass_index`` and ``cfg_*`` are taken in the cycle where ``pass_start`` is
high. ``stat_lost`` and ``stat_discarded`` saturate at 65535 and clear on reset.
``stat_lost`` counts a drop at the FIFO's write side from the fourth ``core_clk`` edge after the ``tdc_clk`` edge that samples the dropped entry, or the fifth if a synchroniser goes metastable, and a drop while the slice's gate is closed from the fourth edge after it opens. ``rec_valid`` is high for single cycles, with at least one low cycle after each. ``TAPS`` is the slice's
parameter, 6 by default.

Registers
---------

Registers are 16 bits wide and are reached over the register ring (see the
specification, Register ring). Unused bits read 0. A read of an unused address
returns 0, and a write to it or to a read-only register is ignored.

=======  ==============  ====  =======  =========================================
address  name            type  reset    meaning
=======  ==============  ====  =======  =========================================
0x00     ID              RO    0x4850   block identity
0x01     SLICE_RUN       RW    0x000F   bit i: slice i runs
0x02     COMMIT          WO             any write copies the shadow set to the
                                        active set. Reads 0
0x03     SLICE_RESET     RW    0x0000   bit i: slice i is held in soft reset
0x04+k   TAPk            RWS   0        tap k, bits 5:0, k = 0 to 11. Taps
                                        k >= TAPS read 0 and ignore writes
0x10     AMB_WINDOW      RWS   0        bits 7:0 amb_start, bits 10:8 amb_log2
0x11     THRESHOLD       RWS   0        peak threshold
0x12     CONF_SHIFT      RWS   0        bits 3:0 confidence shift
0x13     STATUS          RO             bits 3:0 slice ready, 7:4 gate open,
                                        11:8 slice idle
0x14+i   LOSTi           RO    0        stat_lost of slice i
0x18+i   DISCARDEDi      RO    0        stat_discarded of slice i
0x1C     DROPPED         RO    0        records dropped by the merger
0x1E     NODATA          RO    0        no-data records written
=======  ==============  ====  =======  =========================================

RWS registers are shadow registers: a read returns the shadow value, and the
value takes effect only through ``COMMIT``. The counters saturate at 65535.
DROPPED and NODATA are cleared only by the chip reset, and LOSTi and
DISCARDEDi, which show the slice's own counters, also by that slice's soft
reset. A slice's ready and idle bits in STATUS, and its LOST and DISCARDED,
read 0 while its gate is closed or its soft reset is held. A ring read that
the register file does not answer within the turnaround bits returns 0.

Requests that meet
------------------

===================================  ===========================================
meeting                              outcome
===================================  ===========================================
two events to one bin, in any        both are counted: the accumulator forwards
cycles, one lane                     its own writes
events of both lanes in one cycle    independent: each lane has its own bank
an event of pass p and one of pass   each is counted in its own pass, whatever
p+1 to one word across a swap        the word
a marker against a running scan      the swap waits until the scan is done and
                                     its records are taken; the FIFO stalls
a marker or event while no pass is   dropped and counted in stat_discarded or
open                                 stat_lost; no swap
the next pass's start position       the open pass closes there as if at its
before the open pass's marker        marker
the scan's clear against the next    the scan starts three cycles after the
pass's accumulation                  swap, in the other set
pass_start against a marker in one   excluded by the quiet window around each
slice cycle                          pass start at the pins; if it happens, the
                                     marker's entry lies before the new pass's
                                     start position
a ring write against a commit        the ring is serial, so they are ordered as
                                     sent
a commit against a pass start in     the pass start takes the old active set
one cycle
four receivers against the merger    order is free: round-robin, and every zone
                                     has its own address
a record of a started band that has  the record waits in its receiver
no buffer yet
a record of a pass whose band has    dropped and counted in DROPPED,
closed or been abandoned             whatever its row
a pass_start that finds the slice's  ignored and counted in stat_discarded,
pass queue full                      with no stat_taken. Its band does not
                                     wait for it, and its zones are no-data
line buffer fill against drain       always in different buffers; a band
                                     waits for a buffer until one is drained
a stop request against a pass start  the slice takes no pass while stop_req is
in one cycle                         high; the top sends none to a stopping slice
a stop against a record handshake    rec_ready falls with stop_req and the gate
                                     closes 8 cycles later, so a record in
                                     flight is taken once, before the gate
                                     closes, or offered again after the restart
a soft reset against a record        the record is not taken; the top masks the
handshake                            slice from the cycle of the soft reset
a stop against a soft reset          both hold: the gate stays closed and the
                                     reset asserted until the bits change
===================================  ===========================================
