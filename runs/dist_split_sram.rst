Distributor with its SRAMs at both ends
=======================================

The first placement of the distributor left the trial global route 30,731 over,
because the SRAM row across the middle leaves about 16 um of horizontal tracks
for a crossbar that must carry at least 512 bits past it (``dist_first_place.rst``).
The plan now puts lanes 0 to 3 at the west end and lanes 4 to 7 at the east end,
with the crossbar between them. Two arrangements of the groups were placed, with
the same RTL, SDC, utilization and outline (215.84 by 44.28 um core). Trial 1
is the first placement.

* Trial 2, under ``FLOW_VARIANT=ends`` from a scratch macro script: each group
  is two pairs facing a 10.8 um channel (MY, channel, R0), as in the first run.
  The west group then covers the west edge, so the register bus moved to the
  north edge for this trial.
* Trial 3, the flow's setting (``flow/topaz_dist/macros.tcl``): every SRAM faces the
  crossbar (MY in the west group, R0 in the east group), each with an 8.64 um gap
  in front of its pins, flush with the core's west and east edges. The ``rb_``
  pins take the north edge over the west group, next to the top's register block,
  and the scan pins the 6.7 um of west edge above it.

Results
-------

=============================== ================= ================= =================
figure                          1, row in middle  2, pairs at ends  3, facing crossbar
=============================== ================= ================= =================
trial route overflow            30,731            0                 5
trial route usage               51.7%             33.3%             31.6%
trial route wirelength          352,136 um        206,945 um        198,924 um
setup WNS / TNS, slow           -14.0 / -14 ps    +46.5 / 0 ps      +55.5 / 0 ps
hold WNS, fast (no tree)        -10.0 ps          -12.6 ps          -12.7 ps
placed cells                    16,287            15,571            15,698
cell area                       2,692 um2         2,624 um2         2,637 um2
utilization, placed             48.3%             47.6%             47.8%
SLVT share                      5.8%              6.0%              6.0%
spares                          462 (2.84%)       392 (2.52%)       476 (3.03%)
=============================== ================= ================= =================

Trial 3 passed both placement checks and keeps the plan's pin sides. Its five
overflowed gcells lie where the read data of the innermost SRAMs leaves the
groups (x = 53 to 59 um at the top and bottom of the west group, x = 157 um
beside the east group), one track each on M2 and M4. The routed flow will show
whether they clear; the channel in front of the innermost SRAM can widen if not.

With the congestion gone, timing closes at placement: the worst setup paths are
now the ``sl_valid`` output registers to their ports, all with slack. The hold
misses are the SRAM write ports, left to repair after the tree.

Decision
--------

Trial 3 is the flow's floorplan of the distributor. Trial 2 routes as well and is
kept only in this record; it needs the register bus off the west edge.

Not run
-------

No clock tree, routing or sign-off run on either database.
