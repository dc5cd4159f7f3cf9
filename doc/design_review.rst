Design review
=============

The architecture of Balaka-HPU was reviewed against the requirements before
design work began, by engineers who had no part in it. They had the
requirements and the architecture only. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they could
show with a failing case. The architecture was then fixed, and the
specification carries the result. Where the specification settled a finding
differently from the first fix, the table gives the specification's rule.

A finding is serious when the design fails in normal use or misses a target,
and minor when a result is wrong only in a corner case or a budget needs
correcting.

.. list-table::
   :header-rows: 1
   :widths: 3 38 8 32 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A swap cuts through the accumulator pipeline. E100, the last event of
       pass p, writes word 5 of A0 as {100, 80} at edge 102, and the marker
       swaps the sets at edge 101. E102, the first event of pass p+1, reads
       word 5 of B0 at edge 102 and takes E100's data from a compare on the
       word alone, so B0 word 5 becomes {101, 80} where {1, 0} is right. If
       the write port follows the swap, E100's count lands in B0 and pass p
       loses it.
     - serious
     - Each event carries its pass-set bit through the three stages. Port A's
       bank select and the forwarding compare use {set, word}, and the whole
       word is forwarded. The scan of the closed set starts three cycles after
       the swap.
     - slice bench ``test=swap_hazard``: events to one word in the last two
       cycles of a pass and the first two of the next, in both lanes and both
       sets, against the model
   * - 2
     - Markers closer than one scan swap the sets while the scan reads them.
       As first drawn, a stopped slice with tdc_clk running and no events
       collected the markers of passes 38 to 45 in its FIFO. At restart
       markers 38 and 39 swapped one cycle apart, so set A took events again
       while it was being scanned, and 1,023 of its 1,024 bins kept stale
       counts.
     - serious
     - A swap waits until the previous scan has finished and its records are
       taken. Markers must be at least 1,150 core_clk cycles (8.40 us) apart.
       A closer marker stalls the FIFO, events that then find it full are
       dropped and counted in stat_lost, and a marker keeps the last free
       entry. A marker taken while no pass is open is dropped and counted in
       stat_discarded, with no swap. A stop freezes the slice (finding 13),
       and entries that arrive during it wait in the FIFO.
     - slice bench ``test=close_markers`` (markers at 1,150 cycles and one
       closer, stat_lost and stat_discarded against the model),
       ``test=backpressure`` and ``test=workload`` (scan_cycles at most 1,100)
   * - 3
     - A stop in mid-pass leaves a stale pass index. Slice 2 stops during
       pass 37 with tdc_clk stopped, so marker 37 does not come. At restart
       pass_start 50 queues behind 37 and marker 50 pops 37. Pass 50's counts
       are added to pass 37's and written at pass 37's zones, and each later
       record of the slice is one pass off.
     - serious
     - A stop takes effect at a pass boundary. stop_req lets the slice finish
       its open pass at the next marker, and the top closes the gate on
       stat_idle. Without stat_idle within 16 × ABORT_TIMEOUT cycles (4,096
       after reset) the stop becomes an abort, which abandons the open pass
       and gives its zones no-data records. A stopped slice stays in soft
       reset. A restart clears its banks and index queue, and the slice joins
       at the first pass start after stat_ready.
     - replaced by finding 13: slice bench ``test=freeze``, top benches
       ``test=stop_restart`` and ``test=soft_reset``, soak (200 stops and
       restarts)
   * - 4
     - A stop during a scan misplaces or loses records. Slice 1 stops at scan
       cycle 600 of pass 39 (band 4, rows 8 and 9). If the top fills the
       missing zones with no-data records, the held records arrive after the
       restart and are written into band 5, the row 9 records at row 11. If
       the top waits for them, band 4 does not close and the running slices'
       records are lost.
     - serious
     - The gate closes only on stat_idle, once the scan has ended and its
       records are taken. After an abort the top masks the slice from the
       cycle of the soft reset and qualifies each handshake with the slice by
       its gate enable. The merger writes records of the filling band. A
       record of the next band waits in its receiver, and any other record is
       dropped and counted in DROPPED.
     - replaced by findings 13 and 15: slice bench ``test=freeze`` (the gate
       closed in each phase of a scan and during a record handshake), top
       benches ``test=stop_restart`` and ``test=late_slice``
   * - 5
     - A soft-reset flop resets its slice while the chains shift. In shift the
       synchronisers are bypassed, so a slice's reset trees follow its rst_n
       port, which includes the soft reset from a register on a top chain.
       Shifting 0101 through that register asserts the soft reset every other
       cycle and clears all 16 slice chains.
     - serious
     - test_mode forces each soft reset inactive where it joins rst_n, so in
       shift the reset trees follow the rst_n pin alone.
     - scan shift simulation through all 20 chains, with a pattern that
       toggles each soft-reset flop
   * - 6
     - The six-cycle release bound (6 × 7.30 = 43.8 ns) cannot hold for
       ring_clk or for a stopped tdc_clk. A ring_clk synchroniser releases on
       its third edge, up to 150 ns after rst_n rises (200 ns with
       metastability), and a tdc_clk that is stopped at the release gives no
       edge at all.
     - serious
     - None that keeps the release safe, because a flop can be released only
       on an edge of its own clock. An oversampled ring node was worked
       through and misses the 20 ns ring_out budget by about 0.7 ns in the
       metastable case. core_clk (third edge, fourth with metastability) and a
       running tdc_clk (at most 32 ns) meet the bound. The two misses stand
       with their figures in the specification (Resets), the reset release
       report and the pending list.
     - replaced by finding 16: reset release report for each domain at both
       corners, slice and top benches ``test=resets``
   * - 7
     - The slice's logic strip would start at 88 to 97% density. The first cut
       left 515,383 um² free around the banks. The bank channels held only
       about 25,000 um² of the 287,000 um² of cells, and the 300 um strip had
       to take the rest.
     - serious
     - The slice grows, first to about 1,055 × 890 um and after the first
       synthesis to 1,154.88 × 1,005.48 um, so that the cells start at about
       52%. The bank channels take the
       accumulators, read registers, port muxes, SRAM hold cells and the scan
       read paths. The floorplan check reports each region's density, and no
       region starts above 65%.
     - floorplan check on the placed slice, with per-region density
   * - 8
     - The slice cannot form the zone column of its records. The four hardened
       copies are identical, so each writes columns 0 to 15, and slice 1's
       column 17 lands on slice 0's column 1.
     - serious
     - The slice writes the column within the slice (0 to 15), and its record
       receiver in the top writes the slice number into column bits 5:4.
     - top bench ``test=raster``: all four slices, each zone of a frame
       checked at its raster position
   * - 9
     - The ambient moves peaks near a zone edge. With masked taps a flat
       ambient a adds a·S(n), which is not constant within TAPS−1 bins of an
       edge. With taps 4, 16, 40, 63, 63, 40, 16, 4, a = 50 and a return of 50
       counts in bins 1 to 4, a correction by the full tap sum puts the peak
       at 3.156 bins instead of 3.000, and peaks near an edge rank too low.
     - minor
     - All comparisons are made on c(n) = y(n) − a·S(n). The detector holds
       the edge bins, decides them at the end of the zone once a is known and
       merges them with the stream's candidates by c.
     - ``model/test_model.py`` (edge cases at TAPS 6, 8 and 12), slice bench
       ``test=edges``
   * - 10
     - Configuration can be torn across ring writes. Each tap takes one ring
       write, eight at TAPS 8. Eight frames of 38 bits at 20 MHz take 15.2 us,
       almost two passes, and a slice that starts a pass between them filters
       it with part of the old taps and part of the new.
     - minor
     - Ring writes go to shadow registers, and a write to COMMIT copies the
       whole set into the active set. Each pass start sends the active set,
       which the slice queues with the pass index.
     - top bench ``test=commit``: ring writes and commits during traffic,
       records against the model
   * - 11
     - The logic budget per stage was 0.7 ns too generous, and the SRAM inputs
       need hold cells. 7.30 ns less 0.22 ns of uncertainty, 0.46 ns of scan
       flop clock-to-Q and 0.33 ns of setup, with 5% OCV, leaves about 6.0 ns,
       not 6.7 ns. DOUT leaves about 1.2 ns for the read. The macro's input
       hold at the slow corner is 0.88 to 1.07 ns against a clock-to-Q of 0.3
       to 0.4 ns. The top trunk to slice 0 is 2.3 mm long.
     - minor
     - Synthesis targets 6.0 ns of logic a stage. The read register sits at
       the bank's pins. Bank clocks run up to 0.5 ns early (0.4 ns planned),
       the remaining hold cells are counted in the cell estimate, and the
       top's registers are balanced to the slices' insertion (Balaka-HPU
       clocking and resets, Banks and core_clk tree).
     - placed timing at the slow corner with scan flops, OCV and uncertainty,
       and the first clock tree's insertion and skew report
   * - 12
     - Output registers balanced to the slices' insertion against a 3.3 ns
       output delay. The case took the packetizer's clock at zero insertion,
       so out_data would leave its register about 3.6 ns after the clock edge
       at the pin, plus 0.46 ns of clock-to-Q, and could not reach the pin
       within the 7.30 − 0.22 − 3.3 = 3.78 ns that the budget leaves.
     - not a fault
     - The stream's budgets count from the mean clock arrival at the port
       registers, because the packetizer is balanced to the same insertion,
       so the insertion cancels. Sign-off holds those registers within 300 ps
       of the mean.
     - sign-off's port budgets and port register skew in func at both corners

A later change to the architecture is reviewed in the same way before its
design work starts.

Second review
-------------

A second review read the architecture and the requirements again and worked
cases through them. The four findings below held for the architecture, and
their fixes replace the fixes of findings 2, 3, 4 and 6 above where the two
differ. Findings 17 and 18 came later, from simulation of the RTL at the
ports of both levels; 17 adds a slice port and 18 removes the event capture
registers. Finding 19 came from a reading of the changed FIFO against the
specification. The slice and top benches' runs named in the last
column are part of the benches that sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 3 38 8 32 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - A stop that waits for a marker cannot meet the soak. Slice 2 holds 100
       events of an open pass when its TDC group turns off and tdc_clk stops.
       No marker comes, the stop becomes an abort and the soft reset discards
       the events. A stop that does get its marker waits for the scan, and a
       restarted slice must join and scan a pass before its gate can close
       again, which allows about 75 stops in 40,000 cycles against the 200
       required.
     - serious
     - A stop freezes the slice. The top lowers rec_ready with stop_req and
       closes the gate 8 cycles later, when no handshake can be in flight.
       Banks, FIFO, index queue, scan and records keep their state, and a
       restart resumes them. The soft reset has its own register
       (SLICE_RESET) and no longer follows a stop.
     - slice bench ``test=freeze``, top benches ``test=stop_restart`` and
       ``test=soft_reset``, soak (200 stops and restarts)
   * - 14
     - An old marker shifts every later record after a restart. A slice
       restarts in pass 10 and joins at pass_start 11 while marker 10 is still
       in its FIFO. Marker 10 pops index 11, marker 11 pops 12, and every
       later record of the slice carries the next pass's zones.
     - serious
     - Each queued pass carries its start position in the FIFO, taken when
       its pass_start is captured, and opens only when the read side reaches
       it. Entries taken while no pass is open are dropped and counted. A
       pass whose marker never comes closes at the next pass's start
       position. This needs a quiet window of 8 cycles before and after each
       pass start at the event pins, so that no entry straddles it.
     - slice bench ``test=rejoin`` and ``test=missing_marker``
   * - 15
     - The merger drops good records while one slice is late. Slice 1 stops
       just before the last pass of band 5 ends. Slices 0, 2 and 3 deliver
       records of band 6 from about 1,470 cycles later, while band 5 still
       waits for slice 1, and the merger drops at least six of them.
     - serious
     - Two bands may fill at once, each in its own line buffer. A band gets
       the next buffer that has drained, in pass-start order, a record of a
       started band without a buffer waits in its receiver, and only records
       of closed bands are dropped.
     - top bench ``test=late_slice``
   * - 16
     - The reset structure misses the six-cycle bound by design. ring_clk
       flops release on their third edge, up to 150 ns (200 ns with
       metastability), and a stopped tdc_clk releases its flops only after it
       restarts, so the block could never be signed off.
     - serious
     - ring_clk and each tdc_clk reach their flops through a clock gate. The
       reset releases those flops directly while the gate is closed, and a
       two-stage synchroniser on the ungated clock opens the gate on the third
       edge at the earliest, so no gated edge comes near the release.
       test_mode holds the gates open.
     - slice and top benches ``test=resets``, reset release report for each
       domain at both corners
   * - 17
     - The merger waits for passes that never return and takes records of
       old passes. With out_ready low from the first word of band 0, the
       records of pass 16 wait in the receivers, every slice holds passes 17
       and 18 and discards passes 19 to 23, and band 2 waits for them until a
       band two later starts, for ever after the last pass. A slice stopped
       from pass (4, 1) of one frame to pass (4, 3) of the next hands over
       the records of (4, 0) and (4, 1) into band 4 of the second frame,
       whose rows they match, and the band closes a pass early.
     - serious
     - The slice reports each pass that it queues on stat_taken, two cycles
       after its pass_start. The merger keeps each slice's taken passes in
       order with their band, gives every record to the oldest, drops the
       records of a pass whose band has closed or been abandoned, and closes
       a band once no slice holds a pass of it.
     - top bench ``test=refused_pass`` and ``test=stale_band``
   * - 18
     - The event FIFO strands an entry and carries drop counts in entries. An
       entry sampled on the last tdc_clk edge before the clock stops was
       written only on the next edge, so its events went to the next pass,
       and a stranded marker closed the next pass at once. Drop counts rode
       in FIFO entries, at most 15 each, took entries behind a waiting
       marker and reached stat_lost only when the read side loaded them.
     - serious
     - The write decision, memory write and write pointer act on the edge
       that samples the pins. The decision's room test takes only registers,
       the write pointer and the synchronised read pointer, so the free count
       is pessimistic by at most three entries (four with metastability).
       Drops are counted in tdc_clk Gray counters (four bits a lane, 16 for
       markers), which reach stat_lost through synchronisers on the fourth
       core_clk edge.
     - slice bench ``test=fifo_stop``, whose last part (stall releases) also
       runs alone as ``test=fifo_release``
   * - 19
     - A second reading of the changed FIFO found the port's first accepted
       entry after reset counted from the wrong flag: it comes on the third
       or fourth tdc_clk edge after stat_ready in most clock phases, not the
       fourth.
     - minor
     - The specification counts from the slice's internal ready flag and
       gives both figures.
     - none; a reading of the RTL and a sweep of the clock phase
