Clock tree and routing of the slice
===================================

The slice was taken from placement through the clock tree, hold repair, global
and detailed routing in the flow variant ``route`` (``FLOW_VARIANT=route``, 8
threads), so that the base variant that CI places and the top reads stayed as
it was. The variant starts from the base variant's floorplan database
(``2_1_floorplan.odb``, the synthesized netlist of 06:31 with scan flops), so
that the RTL edits made since then are not in it. Placement was rerun in the
variant with the current ``config.mk`` (5% spares) and passed both placement
checks. Timing is at the slow corner for setup and the fast corner for hold.

The failed trial (run record "Clock tree trial on the slice") had three causes. The tree builder
hung the 111 clock gates and 8 SRAM clock pins on a tree of their own, the
chains were stitched by location only, and ``scan_en`` was never buffered. Two
more problems showed on the way: the hold buffers of the bank interface
overflowed global routing, and the upper SRAM of each column had its pins off
the M4 tracks.

Clock tree
----------

The tree builder puts every macro clock pin and every clock gate (any clock
sink that is not a register) on a first tree, and the registers on a second
one fed from the clock port. The SRAM clock pins are now taken off the clock net
in ``PRE_CTS_TCL`` (``cts_macros.tcl``) and get a buffer of their own after the
tree, of the nearest ungated leaf buffer's type and fed from that leaf's input
net. Hung directly on a leaf, the two pins of one SRAM (25 fF each) made that
leaf about 15 ps late.

With the SRAMs off, the first tree holds only the 111 gates, and the builder's
latency balancer then sizes three delay buffers into the register tree's root.
Two trees were built on the same placement without repair (``cts_probe.tcl``
with the options in ``CTS_PROBE_ARGS``), and the arrivals
grouped by kind (ps, rising clock at the register pins):

==================================== ============== ============== ==============
tree                                 gated, slow    ungated, slow  SRAM, slow
==================================== ============== ============== ==============
trial: SRAMs on the gate tree        145 to 328     145 to 328     not kept
``-no_insertion_delay``, one tree    313 to 382     215 to 242     245 to 252
stock options, SRAMs off             309 to 370     326 to 356     342 to 350
==================================== ============== ============== ==============

The trial was measured over all registers, not by group. With
``-no_insertion_delay`` every gated register sits a clock gate and two
buffer levels behind the ungated ones (110 ps), and ``-balance_levels`` is
obsolete in this release, so the stock options were kept. Gated and ungated
registers now have the same mean arrival at the slow corner (335 and 338 ps).
At the fast corner the gated branches come 8 ps earlier on average. The gates
are RVT cells and the tree buffers LVT, which is the likely cause.

Scan enable and shift paths
---------------------------

The functional SDC holds ``scan_en`` at 0. Under that constant the placer's
repair left the net unbuffered, with 6,826 loads and 33 ns of slew::

   6826 8050.2 33442.1 18999.2 20061.9 ^ scan_en (in)
                                       -22961.7   slack (VIOLATED)

The post-tree hook (``post_cts.tcl``) therefore removes the case analysis on
``scan_en`` after it reads the SDC again. ``repair_design`` then builds its
buffer tree (312 buffers), and hold repair covers the shift and the functional
paths in one pass. The hook also sets a false path for setup from ``scan_en``,
because the port changes only between shift and capture, under the 10 ns test
clock that the shift mode checks. Its hold stays checked. The SDFH cells carry
an unconditioned hold check on SI, so the shift hops were timed for hold even
under the constant (the count of hold misses did not change when it was
removed).

A shift hop has no logic, and clock-to-QN at the fast corner is 34 ps, so a hop
fails the 10 ps hold margin once the capturing flop is clocked more than about
10 ps after the launching one. After the tree, 3,721 of the 4,538 endpoints
within the margin were SI pins, most of them between 0 and 10 ps. The hook now
reorders each chain by clock branch (``cts_scan_order.tcl``) before repair.
Every chain keeps its flops and both ends, and the flops between are grouped by
the leaf clock net that clocks them, the groups and the flops in each group in
the order of the placement stitch. The four chains fall into 138 to 209 groups,
and ``scan_chains.txt`` of the variant is rewritten with the new order.

Hold repair and the bank interface
----------------------------------

========================================= ========= ========= ========= =============
tree and repair                           hold      endpoints hold      result
                                          misses    in margin buffers
========================================= ========= ========= ========= =============
SRAMs off, stitch by location             2,341     4,540     6,552     RSZ-0060
chains by clock branch                    783       1,139     3,205     GRT overflow
chains by clock branch, HB delay cells    783       1,139     see below routed
========================================= ========= ========= ========= =============

With BUFx2 as the only hold buffer, global routing overflowed by 175 in the
south strip (x 40 to 84 um, y 0 to 10 um), where 1,280 hold buffers stood
around the bank interface's 512 data ports::

   M3              344776        176544           51.21%             0 /  3 / 54
   Total          1108764        401779           36.24%             5 /  5 / 175
   [ERROR GRT-0116] Global routing finished with congestion.

Most of them delay ``bk_rd_data`` and ``in_data`` into their registers. The
inputs carry a 0 ps minimum delay from the mean clock arrival, and their
registers are clocked up to 47 ps after it at the fast corner. The others
delay the ALU's result registers, on gated branches, into ``bk_wr_data`` on
the ungated tree. The hook now frees the HB delay cells for hold repair (the
platform bars them with every ``*xp*`` cell). One HB4 gives the 30 ps of three
BUFx2 at the fast corner, and hold repair added 2.1% of area instead of 3.7%.
Global routing then had no overflow.

SRAM pins off the M4 tracks
---------------------------

Detailed routing stopped at the first iteration on the upper SRAM of the west
column::

   [ERROR DRT-0255] Maze Route cannot find path of net g_queue\[1\].u_queue.read_data\[29\]
     in worker of routeBox ( 7980 63840 ) ( 11970 67830 ).

Each SRAM pin is a 24 nm square on M4 at the macro's edge, behind an M4
obstruction. It lies on an M4 track (pitch 48 nm, offset 12 nm) only when the
macro's origin is on the 48 nm pitch. The floorplan stacks the upper SRAM 28.0
um above the lower one, at 64.72 um, which is 16 nm off. The variant places the
macros with ``route_macros.tcl``, which runs the level's ``macros.tcl`` and
then moves every SRAM up to the next multiple of 2.16 um, on both the row and
the track grid (banks 1 and 3 to 64.80 um). The floorplan and placement checks
passed on it. ``flow/topaz_slice/macros.tcl`` itself was not changed, so CI's
placement still has the off-track SRAMs and cannot be routed as it stands.

Results
-------

The final run (route-4 in ``runs.csv``) rebuilt the floorplan from the macro
step, placed, and ran the tree and global routing with every fix above. The
figures at global route are from ``make report-route-topaz_slice
ROUTE_REPORT_STAGE=5_1_grt FLOW_VARIANT=route``, with global-route parasitics.

====================================== =============== ================= =================
figure                                 trial           route-3 (GRT)     route-4 (GRT)
====================================== =============== ================= =================
placed setup WNS (ps)                  +35.4           +35.4             +46.0
setup WNS / TNS, slow (ps)             +3.6 / not kept +0.4 / 0          -6.6 / -36
setup violations                       not kept        0                 22
hold WNS, fast (ps)                    -41.7           -0.3              -9.9
hold violations                        6,245           1                 113
hold repair buffers                    6,498 (limit)   1,434             1,679
global route overflow                  not run         0                 0
usage M2 / M3 / M4 / M5 (%)            not run         45 / 49 / 27 / 11 45 / 48 / 27 / 11
cells (taps, fill and macros left out) not kept        32,624            34,035
cell area (um2)                        not kept        5,438             5,611
register arrival, slow (ps)            145 to 328      320 to 401        324 to 395
register arrival, fast (ps)            not kept        165 to 222        167 to 220
====================================== =============== ================= =================

Route-3 ran on a copy of the base variant's placement (2.65% spares), route-4
on the variant's own placement with the current 5% spares, which has about
1,400 more cells. The clock arrival spread above is over the register and SRAM
clock pins. ``report_clock_latency`` also counts the clock gates' own clock
pins and gives 277 to 395 ps at the slow corner (skew 118 ps) and 167 to 260 ps
at the fast corner (93 ps) for route-4.

The remaining hold misses of route-4 are input ports into their first
registers (``in_data`` into ``in_data_q``, ``scan_in`` into the first flop of
each chain) and a few shift hops between clock leaves. Hold repair stopped on
them with RSZ-0064. These inputs carry a maximum delay of 750 ps, so the delay
that hold wants costs setup at the slow corner too. Detailed routing was
started on route-4 anyway, because a further tree change could not be run and
routed in the time left, and no other route of the slice existed.

Detailed routing of route-4 passed pin access on all four SRAMs and was
converging when it was stopped at the time limit, after 46 minutes on 8
threads, in its third iteration:

============ ============ ==========
iteration    violations   minutes
============ ============ ==========
0            13,237       12
1            2,352        18
2 (80%)      1,732        12
============ ============ ==========

Not run or open
---------------

* Detailed routing of route-4 was stopped in iteration 2, so there is no
  routed database. Finish, GDS, the routed picture, the extracted report
  (``report-route-topaz_slice``) and ``signoff run --only timing,layout`` with
  ``build/signoff_config/topaz_slice_route.toml`` (the sign-off configuration
  with its files on the variant) were not run, and no DRC count or extracted
  timing exists. ``make reroute-topaz_slice FLOW_VARIANT=route`` repeats the
  tree, routing, finish and GDS on the variant's placement.
* ``flow/topaz_slice/macros.tcl`` still stacks the upper SRAMs off the M4 track
  grid. The snap in ``route_macros.tcl`` must go into it, or every routed run
  of CI's placement stops in DRT-0255 as route-3 did.
* Input ports into their registers miss hold by up to 10 ps at the fast corner.
  Those registers sit 25 to 45 ps after the mean arrival there. Clocking them
  from an earlier tap (``insert_buffer -load_pins`` on their leaves, ahead of
  repair) would serve both hold and the sign-off port skew bound, and is the
  next change to try.
* The gated branches are 8 ps earlier than the ungated ones on average at the
  fast corner and equal at the slow one. LVT clock gates (``ICG*`` is barred
  for synthesis) would track the tree buffers across corners.
* The topaz_dist partition gets the same CTS hooks from ``common.mk`` and was
  not run with them.
* The shift simulation must read the variant's ``scan_chains.txt``, whose order
  the tree step rewrites.
