clean-r4: ``make signoff`` from an empty build folder at commit a076529
=======================================================================

``make signoff`` with its default settings (``SIGNOFF_FLAGS=--record``), on
an empty build folder, in a clone of commit a076529, on the machine of run
clean-r3 (15 cores, 48 GiB). The design's and the flow's files at a076529
are those of commit 60583d3 (run clean-r3) and of release 1.0 (commit
c429ded); the commits between change the netlist soak's file list, the
hand-off's view dates, ``make release`` and the records. This is the first
run of the make's own recipe from start to sign-off: in clean-r3 a wrong
``SIGNOFF_FLAGS`` stopped it at the slice's sign-off, whose steps were then
started by hand.

Beside it ran the whole record run of the top on clean-r3's databases
(run record clean-r3, section Top), which the session of clean-r3 had ended
before its verdict.

Stages
------

``build/stage_times.txt``, printed by ``make stage-times`` (UTC, minutes):

==========================  ========  ========  =======
stage                       start     end       minutes
==========================  ========  ========  =======
slice synthesis             18:29:40  18:29:57  0.3
top synthesis               18:29:40  18:29:48  0.1
slice floorplan to          18:29:57  18:32:30  2.8
clock and reset trees
slice routing               18:32:30  18:46:14  13.7
slice ECO (2 rounds)        18:46:14  18:55:23  9.2
slice GDS                   18:55:24  18:55:32  0.1
slice own checks            18:55:33  18:57:12  1.6
slice sign-off, record      18:55:33  19:08:34  13.0
top slice views             18:55:24  18:55:51  0.5
top floorplan to tree       18:55:51  18:58:43  2.8
top routing                 18:58:43  19:19:36  20.9
top ECO (3 rounds)          19:19:36  19:35:18  15.7
top GDS                     19:35:18  19:35:30  0.2
top own checks              19:35:34  19:50:07  14.6
top sign-off, record        19:35:34  no end
==========================  ========  ========  =======

From the empty folder to the top's GDS took 66 minutes (72 in clean-r3,
whose stages ran beside that build's other work). The make started each part
as soon as its inputs were there: the slice's sign-off and own checks with
the slice's GDS, beside the top's flow, and the top's sign-off and own
checks with the top's GDS. Under its inner ``make -j 4`` the load average
read between 3 and 8 on the 15 cores, the top's whole record run on
clean-r3's databases included.

The top's whole sign-off (``signoff run signoff/hpu_top.toml -j 8
--record``, started by the make with the top's GDS) passed every check but
drc within 11 minutes (lvs after 434 s, mutants after 604 s). Every part of
the DRC deck but the latch-up part ended without a marker (their reports
read here; extra0, the longest, after 113 minutes). The latch-up part
(extra4, one thread) started at 19:39 and was still running at 23:04, when
this record was written. The session had to land before it could end, and
landing ends the run, so this run has no verdict for the top and ``make
signoff`` here has no end time. Its GDS is equal to clean-r3's but for the
dates (see Repeatability), and on clean-r3's the same command gave SIGNOFF
PASS hpu_top (run record clean-r3, section Top).

Repeatability
-------------

``make digests`` (added after this run, in commit ec3a70b) prints the MD5
sums of the netlists and databases and a digest of each GDS without the date
stamps that the stream writer puts into every structure
(flow/scripts/gds_digest.py). Its commands, and ``md5sum`` of the slice's
``7_cts.odb``, were run on this build and on clean-r3's:

==============================  ================================  =========
file                            MD5 / digest                      clean-r3
==============================  ================================  =========
``hpu_slice/1_synth.v``         6487da477d0db349de86ca84f3daf387  equal
``hpu_slice/5_place.odb``       e8875f09b2eb28d2a0fa44736abfa411  equal
``hpu_slice/7_cts.odb``         d23823524a5ca25bb02b593c0bf69c39  equal
``hpu_slice/8_route.odb``       dedaaf7aba6aebb62da780607ab20a4d  differs
``hpu_slice/9_final.odb``       2db6ecf2eb033e8a4165f16c5c6d52b5  differs
``hpu_slice/9_final.gds``       8bb3b309b272383ee2efaf4030c08337  equal
(digest without dates)
``hpu_top/1_2_yosys.v``         ab4ca7ab2fa448f17bb3dcd3e82473b7  equal
``hpu_top/3_place.odb``         dc2179f3eea9e5bdd7429e76f055fe74  equal
``hpu_top/5_route.odb``         99f613aefe8262a04e7eefcedb68445a  equal
``hpu_top/6_final.odb``         4498f330720b5e042c10c9eeb6295786  equal
``hpu_top/6_final.gds``         1534c3ccdc790ea2f4228d1f32398a3a  equal
(digest without dates)
==============================  ================================  =========

Every database of the slice up to its trees (``7_cts.odb``) and every one of
the top is byte for byte equal to clean-r3's. The slice's routed database is
not: it is 16 bytes longer, and differs from byte 28,436,403 on, in values
that link the database's objects. The layout in it is the same: the DEF that
OpenROAD writes from ``8_route.odb`` and from ``9_final.odb`` is equal to
clean-r3's byte for byte, and so are the numbering of every instance, net,
wire and pin access point, and the counts of each net's route guides and
tracks, read from both builds. The routing stage's log and both ECO rounds'
logs are equal but for times. The step that varies is therefore the slice's
routing stage, in how it stores objects rather than in what it places or
routes; what stores them was not traced further. The top reads the slice
through its views, its LEF and its GDS, and its databases are equal.

The GDS files differ from clean-r3's only in their dates: each level's
digest without them is equal. The digest was seen to change on a copy of the
slice's GDS with one bit of one coordinate flipped, and to fail on a copy
cut short and on a missing file. The layout pictures are the same files as
clean-r3's (equal MD5).

The own checks' reports (``build/checks``, every ``.log``, with the lines of
times, dates and build paths left out) are equal to clean-r3's; the SPEF
files differ in their date line only.

Slice
-----

Sign-off (``--record``): **SIGNOFF PASS hpu_slice**, 28 checks passed, in
13.0 minutes. It wrote the 14 figures of runs/signoff.csv unchanged: the
file in the clone had no difference from the committed one after the run.

Own checks
----------

``make checks-slice`` and ``make checks-top`` (the make's
``release-checks-*`` steps) passed, flat timing of the top with its four
slices included (slow func setup +0.063 ns, fast func hold +0.024 ns, as in
clean-r3).

Length of the whole
-------------------

The make reached the top's sign-off 66 minutes after its start. On
clean-r3's build, whose GDS is the same, the top's whole sign-off took 281
minutes (18:21:47 to 23:03:07, drc 16,874 s, its latch-up part 278 minutes
on one thread; run record clean-r3). So a whole ``make signoff`` from an
empty folder takes about 5 hours 47 minutes on this machine, within the 6.5
hours asked of it. The bound is one chain: slice routing and ECO (23
minutes here), top routing and ECO (37 minutes) and the top's latch-up DRC
part. Everything else runs beside that chain: the slice's sign-off ended
during the top's routing, and both levels' own checks within 15 minutes of
their GDS. This figure is the sum of two runs, not one measured end: this
run's latch-up part started 74 minutes after clean-r3's and could not end
before the session had to land.
