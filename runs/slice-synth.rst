slice-synth: cell count and the choice of TAPS
==============================================

The number of matched-filter taps sets the slice's size most, and the
specification accepts 6 to 12. We synthesised the slice with the flow's
settings (``make slice-synth``, ABC area script, 6.0 ns target) at three
values of ``TAPS``, on the RTL of commit f95a81f with only ``hpu_pkg::TAPS``
changed. Logic cells leave out the four banks, buffers and tie cells, as the
size check counts them.

=====  ===========  ===========  ======  ============  ===========
TAPS   all cells    logic cells  flops   buffers       area (um2)
=====  ===========  ===========  ======  ============  ===========
6      21,583       19,975       3,144   1,602         698,117
8      23,510       21,828       3,278   1,676         720,644
12     33,023       25,589       3,534   7,428         827,658
=====  ===========  ===========  ======  ============  ===========

Each tap costs about 930 logic cells, and no value reaches the planned 17,000
cells. TAPS 6 comes nearest, so it is the default of ``hpu_pkg::TAPS``. The
area includes the four banks (385,067 um2).

The count lies above the plan's estimate mainly in flops: 3,144 against about
1,900. The event FIFO (about 515 flops), the four-record store of the record
unit (about 480) and the pass queue with its configuration (about 300) were
not in the first estimate, and the scan datapath holds about 1,350 flops for
the filter window, the edge store, the candidate list and three dividers. The
locked ceiling of 34,000 cells is met at every TAPS.

The top's own logic is counted in the top's synthesis record.
