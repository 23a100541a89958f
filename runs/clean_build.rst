Full build from a clean checkout
================================

Run clean-1 is ``make signoff`` on a fresh clone of commit ``b0a972a`` in a
folder of its own, with no build folder and no locked limits beside it. The
two partition flows were started first, at 22:44, as the same
``make final-topaz_slice NUM_CORES=8`` and ``make final-topaz_dist
NUM_CORES=6`` that the sign-off target runs, and ``make signoff`` followed at
00:54 once the slice was routed. Its steps then found both partition
databases up to date and went on from there.

================================ ================ ===============================
step                             wall time        result
================================ ================ ===============================
slice flow to GDS (8 threads)    124.5 min        netlist and DEF equal to
                                                  slice-final-2's
distributor flow and SLVT swap   45.9 min         views byte for byte equal to
(6 threads)                                       those of dist-final-6
slice sign-off (6 threads)       about 19 min     SIGNOFF PASS, 27 passed
distributor sign-off (6 threads) about 13 min     SIGNOFF PASS, 27 passed
four-state simulation            under 1 min      PASS
top: synthesis to the tree       about 25 min     done
top: global route                about 45 min     GRT-0116, stopped
================================ ================ ===============================

The lock check is not applicable in a clone without the locked limits, so
each partition reports 27 checks where the build folder's runs report 28.
Other runs shared the machine, so the wall times are upper bounds.

The top did not route. The clock rebalance runs the first global route
(``clock_rebalance.tcl``), and after 50 passes it stopped with 21,542
overflows, 21,442 of them on M6::

  M6   1080039   300695   27.84%   13 /  0 / 21442
  Total 5247037  955059   18.20%   31 /  2 / 21542
  [ERROR GRT-0116] Global routing finished with congestion.

top-final-14, which took its global placement from top-final-11, converged in
28 passes with 275,851 of demand on M6. This is the first global placement of
the current flow that has been routed: top-final-13 and 13b, which placed
again from top-final-11's pin or global placement, also overflowed.

A probe of ten passes with congestion allowed (``global_route
-allow_congestion``) on the clean run's tree database put the 57 gcells of
two-dimensional overflow between the slices' north edge (y = 139 um) and the
distributor's south edge (y = 150 um), at x = 140 to 175 um, where the
completion adder sits and the distributor's ``sl_data`` pins come down. In
the band y = 140 to 160 um its M6 guides are 28 to 38% longer than
top-final-14's over x = 80 to 320 um, and the ``sl_data`` nets from the
distributor to slices 0 and 1 have several times top-final-14's M6 guide
length (``sl_data[29]``: 232 um against 16 um). The cells in that channel are about as many as in top-final-14
(1,034 against 1,087 starting between y = 139 and 150 um).

Global placement diverges early. The clean run's log equals top-final-11's
line for line up to the first Nesterov iterations, and the half-perimeter
wire length first differs at iteration 10 (360,518.9 um against
360,508.3 um), after which the two placements part. The partition views'
timing arrives in the timing-driven passes, so the views are one input that
moves it.

A run of the same steps from the clean run's pin placement with the
partition views of top-final-14 (``VIEWS_DIR`` on the older views, 8
threads, run clean-1v) overflowed as much at ten passes (22,290, of which
22,061 on M6). Its two-dimensional overflow lies over the slices, at
y = 50 to 60 um, with a capacity of 2 to 4 horizontal tracks a gcell, and
over the distributor. Neither view set gives a placement that routes, so the
views are not the cause. The margin on M6 over the partitions, where the
global router offers about three tracks a gcell against the 8.9 of the
layer's pitch, is too small for any placement but a lucky one.

M6 capacity over the partitions
-------------------------------

We read the global router's capacity per gcell back from the database
(``dbGCellGrid``) after a route in which every signal net was made special, so
that the usage equals the blockages. On clean-1's tree database a row of
gcells over a slice had 4 tracks of M6 where a row over a channel had 9, and
with every M6 strap of the grid removed the slices still had 4. The global
router marks M6 as a transition layer, because the M6 enclosure of the kit's
V6 via (54 nm) exceeds 0.8 of the 64 nm track pitch, and halves its
capacity over every macro obstruction on the layer below. The partitions'
LEFs obstruct M5 over their whole area, so M6 lost half its tracks over 68% of
the die, although no via lands on M5 there.

The top now reads each partition's LEF with M5 obstructed only in 0.5 um
strips along the north and south edges, which hold every M5 pin (they reach
84 nm in), and puts a routing blockage on the M5 between the strips ahead of
the power grid (``partition_lef.py``, ``pre_pdn.tcl``). The grid then equals
clean-1's shape for shape (136,111 special shapes). Made after the grid, the
blockage let one more VSS strap stand 48 nm from slice 3's west edge. The
router and the global router honour the blockage as they did the obstruction,
but the blockage does not trigger the halving:

================================ =============== ===============
clean-1 tree database            M5 obstructed   M5 blockage
================================ =============== ===============
M6 tracks a gcell over a slice   4               9
M6 resources (global router)     1,080,039       1,887,219
ten-pass probe, overflow         20,013          0
ten-pass probe, wire length      514,974 um      416,241 um
ten-pass probe, run time         6.5 min         1.2 min
================================ =============== ===============

The signed-off top-final-15e was routed with the halved M6, from
top-final-11's global placement, which happened to fit it.

Run clean-2
-----------

We pulled ``b776824`` into the clean clone, removed the top's build folder
and ran ``make signoff`` again. The stamps of clean-1 kept both partitions,
their views and ``make fourstate``, since no commit since ``b0a972a`` changed
their sources. The top was built from its RTL on 8 threads beside other work:

========================== ======================================================
stage                       result
========================== ======================================================
synthesis to placement      5 minutes
global route (rebalance)    0 overflow, 1.0 minute; setup +1.4 ps, hold +10.0 ps
detailed route              0 markers, 24 minutes
finish                      setup +25.1 ps (flow's report)
ECO stages (eco-hold)       2 h 7 min, seven detailed routes of the whole top
========================== ======================================================

The first sign-off run of the top failed on the macros check, which compares
the LEF named in the configuration with the one the layout was made with::

  FAIL  macros       9 of 11 items passed
        fail lef/topaz_slice: 1 differences from the LEF that the layout was made with: the obstructions on M5

``8842151`` names the top LEFs of the partitions in both top configurations.
The top's step then ran again and ``make signoff`` ended with every step
done. The own checks ran on the same databases.

================================ ==================== ====================
top                              top-final-15e        clean-2
================================ ==================== ====================
verdict                          PASS, 29 checks      PASS, 28 checks
setup WNS, SS func               +5.8 ps              +20.8 ps
hold WNS, FF                     +11.7 ps             +11.5 ps
port skew, worst mode            49.0 ps (shift)      49.7 ps (shift)
clock-pin slew                   39.3 ps              32.5 ps
cell area (top only)             2,180.7 um2          1,631.7 um2
signal wire length               511,114 um           404,657 um
power                            299.3 mW             291.4 mW
IR drop VDD / VSS                1.64 / 1.88%         1.64 / 1.88%
flat timing setup / hold         +5.8 / +2.2 ps       +16.7 / +2.2 ps
SLVT share, spares (top)         2.61%, 2.27%         3.11%, 2.97%
================================ ==================== ====================

The lock check has no lock beside a clone, hence 28 checks. The port skew
row is the worst over every mode. clean-2's 49.7 ps is the shift mode at FF,
whose bound is 500 ps. In ``func``, bound 50 ps, the port registers of
clean-2's database arrive within 30.7 ps of their mean at SS in the revision B
top's run, which reads it with the revision B slice's models
(runs/revb_top.rst). clean-2's own ``func`` figure was not kept. M6 carries 216,831 um of the top's wire.

Rehearsal rel-s14
-----------------

To time one uninterrupted ``make signoff`` we cloned ``52aaa4d`` afresh
(``/var/cache`` folder, empty build) and ran it beside the revision B route
experiments of the same session, which took 4 to 8 threads of the 15 cores
for most of the day. That commit's ``make signoff`` still ends with the
revision A own checks and does not build revision B.

================================ ================ ============================
step                             ended (from the  result
                                 start at 10:38)
================================ ================ ============================
fourstate                        0 h 00           PASS
distributor flow to GDS          1 h 00
distributor views, sign-off      1 h 17           SIGNOFF PASS, 27 checks
slice flow to GDS                2 h 20
slice views, sign-off            2 h 40           SIGNOFF PASS, 27 checks
top synthesis to detailed route  3 h 18           0 router markers
top ECO stages, GDS              4 h 59
own checks                       5 h 10           targets, scan shift, flat timing pass
top sign-off                     5 h 29           SIGNOFF PASS, 28 checks
================================ ================ ============================

Both partitions reproduce their recorded figures to the last digit of the
report: the slice at +6.763 ps setup, +3.882 ps hold, 49.936 mW and
229,100 um of wire, the distributor at +20.982 ps and +1.172 ps. Their flows
took 140 and 60 minutes to GDS, against clean-1's 125 and 46, because they
shared the cores.
The top reproduces clean-2 as exactly: setup +20.793 ps at SS, hold
+11.483 ps at FF, 291.43 mW, 404,657 um of wire and 1,631.7 um2 of cells, and
flat timing gives +16.7 ps and +2.2 ps in every mode. ``make signoff``
returned 0 after 5 hours 29 minutes, every step run once in one process, so
the revision A build from a fresh checkout is reproduced end to end. The top's
ECO stages took 1 hour 37 minutes here, against 2 hours 7 minutes in clean-2.

Rehearsal rel-s15
-----------------

``aac3d2d`` is the first commit whose ``make signoff`` builds and signs off
revision B after revision A (the ECO route ``route_copies.py``). It was
cloned afresh (``/var/cache`` folder, empty build) and ``make signoff`` started
at 18:04, beside the release-bar trials below on 3 threads, and ran
uninterrupted. Lock and record
have nothing to judge in a clone, so each level counts two checks fewer than
in the checkout.

================================ ================ ============================
step                             ended (from the  result
                                 start at 18:04)
================================ ================ ============================
fourstate                        0 h 00           PASS
distributor flow to GDS          0 h 41
distributor views, sign-off      0 h 51           SIGNOFF PASS, 27 checks
slice flow to GDS                1 h 30
slice views, sign-off            1 h 43           SIGNOFF PASS, 27 checks
slice revision B ECO to GDS      2 h 19
slice revision B sign-off        2 h 40           SIGNOFF PASS, 28 checks
top synthesis to GDS             3 h 29           0 router markers
revision B top views and GDS     3 h 33
own checks                       3 h 39           targets, scan shift, flat timing pass
layer XOR, flat timing (rev. B)  3 h 45           XOR PASS at slice and top, +7.2 / +1.4 ps
top sign-off                     3 h 58           SIGNOFF PASS, 28 checks
revision B top sign-off          4 h 29           SIGNOFF PASS, 29 checks
================================ ================ ============================

Every figure of the partitions' sign-off equals slice-final-2's and
dist-final-6's to the report's last digit (slice +6.763 ps setup, +3.882 ps
hold, distributor +20.982 ps and +1.172 ps). The revision B slice is
revb-copies-4 exactly: its ``place.py`` edit list, routed database, DEF and
netlist are byte for byte those of the run that was signed off, and its SPEF
and GDS differ only in their date stamps. The ECO route left the same 2
router markers, rerouted the same 974 nets beside the changed ones and put back
the same 492 enclosures. Its sign-off figures equal revb-copies-4's (setup
+1.97 ps, hold +1.52 ps). The top reproduces clean-2 as exactly (setup
+20.793 ps, hold +11.483 ps, 291.43 mW, 404,657 um of wire), flat timing gives
+16.7 and +2.2 ps on revision A and +7.2 and +1.4 ps with the revision B
slices, and the layer XOR passes at the slice and at the top. The revision B
top signs off with setup +20.793 ps and hold +8.815 ps, as on revb-copies-4.
``make signoff`` ended after 4 hours 29 minutes with every step stamped, so
both revisions of every level build and sign off from a fresh checkout.
``signoff run --release`` was then run on that clone's databases (section
Release 1.0).

Release-bar trials
------------------

``signoff run --release`` was run on each of the five configurations against
the databases of the run table (slice-final-2, dist-final-6, clean-2,
revb-copies-4 and the top on it), each on 3 threads with its own ``--out``.
These are trials on the databases that the runs above built, not the release
of a clean build. Every one passes, so no release bar is open on those
databases:

=============================== ============================================ =======
configuration                   verdict                                      minutes
=============================== ============================================ =======
``topaz_slice_revb``            SIGNOFF PASS, 30 checks                      26
``topaz_auc_revb``              SIGNOFF PASS, 31 checks                      54
``topaz_dist``                  SIGNOFF PASS, 29 checks                      15
``topaz_slice``                 SIGNOFF PASS, 29 checks                      23
``topaz_auc``                   SIGNOFF PASS, 30 checks                      52
=============================== ============================================ =======


Release 1.0
-----------

Every level of both revisions having signed off in rel-s15,
``signoff run signoff/NAME.toml --release -j 3 --out
build/signoff_release_NAME`` was run in that clone on the five
configurations, side by side on 15 threads, from 22:56 on 27 December, on the
databases that its ``make signoff`` had built and nothing else. For these runs
the clone was moved on to ``177dce6``, whose commits after ``aac3d2d`` change
documents and run records only, so every input of the build is the one that
was built. The lock was present beside the clone, so lock and record were
judged as in the checkout. Every run passes with every release bar applied
(``release`` true in each report, nothing left unrun); runs/release_1.0.txt
holds each run's check lines and verdict.

=============================== ============================================ ======= ==============================
configuration                   verdict                                      minutes setup / hold WNS
=============================== ============================================ ======= ==============================
``topaz_slice``                 SIGNOFF PASS, 29 checks                      24      +6.763 ps / +3.882 ps
``topaz_dist``                  SIGNOFF PASS, 29 checks                      17      +20.982 ps / +1.172 ps
``topaz_auc``                   SIGNOFF PASS, 30 checks                      53      +20.793 ps / +11.483 ps
``topaz_slice_revb``            SIGNOFF PASS, 30 checks                      28      +1.970 ps / +1.520 ps
``topaz_auc_revb``              SIGNOFF PASS, 31 checks                      56      +20.793 ps / +8.815 ps
=============================== ============================================ ======= ==============================

The checks that are not applicable are the same in every run and are the
tool's own verdicts: antenna (the kit has no antenna rules), rebuilt (no view
is listed for rebuilding), faults (no fault is listed), frozen at revision A
(nothing is frozen there) and levels at the partitions (they hold no hardened
block). The power figures are 49.94 mW (slice), 75.20 mW (distributor),
291.43 mW (top), 50.43 mW (revision B slice) and 293.41 mW (revision B top),
all resting on the SRAM's typical-only view, so estimates. With these five
passes, both revisions of every level are released as 1.0 from the
repository state of ``177dce6`` (build inputs those of ``aac3d2d``).

Not done
--------

* The partitions were not rebuilt in clean-2, whose steps took them from
  clean-1 on the same sources.
* A ten-pass probe on clean-1's tree database with M8 as a further
  horizontal signal layer ended with no overflow (M6 at 37.6% and M8 at
  3.4% of their resources), which confirms that horizontal capacity over the
  partitions is the limit. The specification keeps the top to M7 (section
  Requirements, layers), so M8 is no fix.
* In clean-1v's probe, 79 of the overflowing gcells over the slices had a
  capacity of 4. The section above gives the cause.
