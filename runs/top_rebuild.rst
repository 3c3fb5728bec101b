Top rebuild from the frozen RTL
===============================

The top was built again from synthesis, on the frozen RTL (commit
07d4157's RTL) and the signed-off tile's views, with the flow of commits
6297a21 to 266165f: 8 threads pinned to CPUs 0 to 7, in a build folder of
its own beside the first-pass top, which a whole sign-off run was judging
at the same time (`first-pass sign-off <top_signoff_first_layout.rst>`_).

Synthesis to placement
----------------------

Synthesis, scan, floorplan, global placement and placement took 9 minutes.
The top's own logic has 23,254 cells and 3,560.7 um2 (16 tiles aside).
After scan and placement: 29,756 cells, 4,786.6 um2, setup slack +96.3 ps
with ideal clocks. The scan chains hold 561 or 562 of the top's flip-flops
each and 55 on ``cfg_clk``.

Clock tree
----------

The first pass hung the top's 9,010 flip-flops on seven stripe trees, which
took flip-flops far from their stripe and left 319 ps of leaf slew, 968 hold
misses at FF and 414.6 ps of skew. Each flip-flop now joins the segment
that holds it: one for each half of each horizontal channel (the rings
included) and one for each vertical channel beside each tile row; a
segment of fewer than 16 flip-flops joins the nearest horizontal one. That
gives 22 trees of 46 to 776 flip-flops, each fed from its row's trunk
buffer by a chain of trunk buffers every 90 um or so (2 to 5 buffers over
49 to 282 um).

The balance sets every segment's mean arrival and the tile flip-flops'
(tile pin plus the middle of the tile's own insertion range) to one target,
as early as the delay buffers already in place allow, and adds or removes
delay buffers before each segment and each tile pin pair. With only
additions, and the same target rule as the first pass, the tile flip-flops
sat at 510 ps on placement estimates; with removals allowed they sit at
443.7 ps, segment means from -7.8 to +9.0 ps of it (three rounds, a pair
buffer 16.0 ps, a chain buffer 18.2 ps).

After the tree and repair at SS and FF: 40,151 cells, 5,750.2 um2, SLVT
2.1%, setup +40.4 ps, hold +6.6 ps (hold margin 10 ps), on placement
estimates.

Global route
------------

The first global route (10 passes, M6 and M7 at 0.10) left 439 gcells of
overflow, as in the first pass on M6 where the exchange's middle stage in
the vertical channels meets the tile edges. On its parasitics the segment
means lay from -41.7 to +17.5 ps of the tile flip-flops (454.3 ps). One
balance round (one tile pin pair buffer removed, one or two buffers added
or removed on 17 segments) and a second whole global route (7 min 51 s,
416 gcells of overflow, 376 of them on M6) gave 440.3 ps with segment
means from -11.4 to +28.1 ps.

Two attempts were stopped and their cause removed: with global-route
parasitics every resizer command routes its nets again when it ends, which
took minutes for each delay buffer; and the router's incremental mode took
over a quarter of an hour for one round's changes. The balance now edits
the database and the whole global route runs again once.

Global-route parasitics before any repair: setup -226.6 ps on 4 endpoints,
all from the input stage's burst markers (``g_row_copy[1].eob_reg``) to the
four tiles of a row, where the tile pin saw 1,117 ps of slew; hold -31.0
ps; 346 pins over the slew limit. Repair on these parasitics was left to
the routed ECO.

Detailed route
--------------

M2 to M7, 8 threads: 15,654 violations after the first pass, none after
the last, and the global-route overflow cleared, in about 30 minutes.

Routed ECO
----------

The first try of the routed ECO extracted the routed top in its own
database and repaired on those parasitics (both corners loaded): 5 scan
outputs buffered, 261 slew violations repaired (73 cells resized, 83
buffers in 194 nets), 1,120 hold endpoints repaired with 2,443 buffers, no
setup violation left. 4,566 nets lost their wires; the router's incremental
mode took about 15 minutes to route them globally, and detailed routing
then reported 2,343,379 violations after its first pass. It was stopped. The
cause was not established. The final stage notes that extraction drops the
router's patches from the database, and this ECO extracted in the database
that it then routed again; extracting in a session of its own is the next
thing to try. The log also shows the repair's warning that it found no
estimated parasitics and used wire-load models.

The ECO is off for the top (``skip_route_eco``): the routed database goes
to fill, GDS and views unchanged, and the scan outputs that meet logic stay
without a buffer.

Final stage
-----------

Fill, GDS and views (SS, TT and FF, each in a session of its own) took 5
minutes. The flow's final stage, extracted parasitics at SS with the tile's
slow view: setup +254.5 ps, hold -37.5 ps. 40,152 cells and 5,748.0 um2
before fill (global-route stage report), SLVT 2.1% of them.
