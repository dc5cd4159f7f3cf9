eco-f1: the ECO stages fixed at their causes, before the clean rebuild
======================================================================

Run slice-u1 found weaknesses in both ECO stages. This record shows each fix
on the case that showed the weakness, in builds of their own, before the
clean rebuild at commit bdc354b that carries them. It also records the
repeatability probe of the placement.

The top's ECO: a pad locked over a locked buffer
------------------------------------------------

In slice-u1's top, the third ECO round stopped in legalisation::

    [WARNING DPL-0005] Overlap check failed (1).
     ring_clk_pad_22 (sg13g2_buf_4) overlaps delaybuf_0_ (sg13g2_buf_16)
    [ERROR DPL-0033] detailed placement checks failed.

The round's ring balance took the chain from 23 pads to 22 in its first pass
and back to 23 in its second::

    eco round 2, ring balance first pass: 22 pads, ring_clk registers 0.159 ns ahead of core_clk's
    eco round 2, ring balance second pass: 23 pads, ring_clk registers -0.127 ns ahead of core_clk's

The second pass created a new ``ring_clk_pad_22`` at the location of the
chain's first sink, ``delaybuf_0_``. The legalisation step locks every cell
that kept its master, and it matched cells by name alone. The new pad had
the old pad's name and master, so it was locked where it had been put, on
top of the locked buffer, and the legaliser could not move either.

Two changes, in both ECO stages:

- A cell that an ECO adds is put on the nearest free site of a row before
  legalisation (``flow/scripts/legal_site.tcl``, within 20 rows). Fillers are
  removed before the edits, since they fill every free site.
- A cell is locked only when it kept its master and its place.

On slice-u1's round-2 database (commit 2955bdc's flow with the two changes,
``ECO_ROUND=2``), the same pass counts came out (22, then 23 pads), and the
round legalised, rerouted and filled::

    eco round 2: 27 cells new, resized or moved, 75 nets rerouted
    [INFO DPL-0001] Placed 303438 filler instances.

A constructed case, a buffer created at ``delaybuf_0_``'s location on that
database with every other cell locked and the fillers removed, legalised
12 um away both with and without ``place_legally``, which chose the same
site. With the fillers left in, the legaliser failed on it (DPL-0036),
which is why fillers now go first.

The slice's ECO: run slice-u1's fixes on the current outline
-------------------------------------------------------------

The slice keeps its outline (1,154.88 x 1,005.48 um). Run slice-u1's four
changes to the slice's ECO came in unchanged: core_clk skew in the round's
score, pads for bank clock buffers that have no later tap, a buffer for each
bank pin that repair leaves over its slew or capacitance limit, and a leaf
buffer for each register clock pin left on a trunk net. They were judged at
the ECO stage from slice-r3's routed database, in a build of their own, with
``make slice-eco`` (6 threads):

=======  ==========  ==========  ==========  ===========  =========
round    setup slow  hold slow   hold fast   core_clk     score
         (ns)        (ns)        (ns)        skew (ns)
=======  ==========  ==========  ==========  ===========  =========
0        +0.037      +0.197      -0.032      0.565        0.0323
1        -0.006      +0.238      +0.048      0.487        0.0059
2        +0.063      +0.238      +0.049      0.487        0 (clean)
=======  ==========  ==========  ==========  ===========  =========

Round 0 is slice-r3's routed database. Its ECO gave three register clock
pins on trunk nets a leaf buffer each and bank_clock_buffer_01 one pad (it
was 0.065 ns early with no later tree net near it); 20 cells were new,
resized or moved and 15 nets rerouted. Round 1 changed 2 cells. Round 2 is
the final database. The typical corner reads setup +1.569 ns and hold
+0.165 ns; no slew or capacitance miss.

The worst core_clk setup path still ends at bank write data
(``u_bank_ports.g_set[1].g_lane[0].u_bank.u_sram/A_DIN[18]``), now at
+0.063 ns against slice-r3's +0.004 ns, 0.059 ns better. The skew fell from
0.565 to 0.487 ns, since the leaf buffers take the trunk sinks' slow edges
away.

Repeatability
-------------

The slice's floorplan, scan replacement, power grid, global placement and
detailed placement were built twice from the same synthesised netlist, at
6 threads, in two build folders of their own (``make slice-place``, commit
2955bdc): every database (``2_floorplan.odb`` to ``5_place.odb``) was the
same byte for byte in both, and the same as those of the earlier build
folder. The clean rebuild at commit bdc354b then synthesised both levels
to netlists equal byte for byte to the earlier build's, and placed the slice
to the same databases again. No step of these stages varied.
