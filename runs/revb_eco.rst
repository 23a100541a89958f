Revision B on the slice from spares
===================================

Revision B (``eco/revb/change1_row_hit.patch`` and
``eco/revb/change2_carry_flag.patch``) is applied to the slice's routed
revision A database of run slice-final-2 as a metal-only change. The scripts
are in ``flow/scripts/eco_revb``, run by ``make revb-topaz_slice``
(``eco/revb/eco.mk``), and the sign-off configuration is
``signoff/topaz_slice_revb.toml``. No revision B database is signed off yet.

First routed ECO (revb-eco-1)
-----------------------------

The first patch kept change 1 as the plan's text reads: the row compare, the
wait counts and the class choice sat in front of the round-robin grant. Its
whole sign-off run (``build/signoff_revb_slice``) ended in ``SIGNOFF FAIL``
with 23 checks passed. The worst setup path went from a queue head register
through the row compare into the grant and on to a wait count::

  g_queue[1].u_queue.head[61]$_DFFE_PP_/QN   0.4643
  spare_28_aoi22_0/Y (AOI22x1, fanout 42)    1.8981
  u_arbiter.wait_count[1][3]/D               2.8908
  slack (VIOLATED)                          -1.6842

The grant itself was re-driven by x1 spares, so every revision A load of the
grant (42 pins on one net) hung on an AOI22x1, which also gave the slew and
capacitance misses. Routing the changed nets with every other net held as a
special net left 792 router markers, 268 DRC markers and 25 shorts, because the
router does not check corner spacing against special nets.

Change 1 restructured
---------------------

Revision A's arbiter keeps the round-robin order in the registers
``u_arbiter.ahead`` (banks served before bank b), which the grant reads with
about 200 ps to spare at SS. The restructured change 1 keeps the whole service
order in those registers instead: waited-out banks first, then row hits, then
the rest, each class in round-robin order after the last grant. The order for
the next cycle is worked out in the grant's cycle for each bank that the grant
can name and for no grant, and the grant only selects among the results. The
grant logic of revision A is left as it is, and the row compare no longer
precedes the grant. The round-robin order is decoded from ``prev_bank``, which
revision A already keeps.

The bank served in each cycle is the same as with the first form of change 1,
because a head that is eligible was present in the cycle before, either as the
head or as the word behind a granted head. Revision B's bench passes with the
restructured patch (``make -f eco/revb/revb.mk bench``: 14 of 14 runs with both
changes, 13 of 13 with change 2 alone).

The ``ahead`` registers are clock-gated in revision A and updated every cycle
in revision B. ``patch.py`` therefore moves their D pins to nets that the patch
drives, and moves the enable of their clock gate (``_50934_``, which clocks
these twelve registers only) to a spare TIEHIx1. Patch nets with more than
eight loads, and revision A nets that the patch reads at more than three pins,
get spare BUFx2s. Of equal revision A nets the patch reads the one with the
strongest driver, so the grant is taken from ``place3380`` (BUFx6f) and not
from the AOI21x1 ahead of it. An inverter takes the nearest free INVx1, or a
NAND2x1 or NOR2x1 with both inputs joined. After the first choice of spares,
each gate moves to the free spare nearest to what it drives and reads, for up
to 20 rounds.

=========================== ============== ==================
patch                       revb-eco-1     revb-eco-2
=========================== ============== ==================
changed compare points      1,071          106
re-driven nets, moved pins  8, 0           1, 13
gates and flops             616 and 93     873 and 93
fanout buffers              0              43
renamed registers           102            123
=========================== ============== ==================

Revision B's synthesis lays out ``u_inflight.alloc_ptr`` and ``free_ptr`` in
words of 6 bits where revision A's has words of 3, so their 18 renamed bits
are matched by flat index, now with the exact word width, and are excepted in
``[frozen]``.

Timing estimate
---------------

Before routing we compared the edited database with revision A in OpenSTA at
SS with placement parasitics (``estimate_parasitics -placement``, M3
resistance and capacitance), where revision A has no violation.

=============================================== ========= ============
patch                                           worst ps  endpoints
=============================================== ========= ============
first restructure, spares by estimated place    -702
Shannon form in the RTL                         -657
the same with local moves                       -337      24
late logic mapped on its own                    -340      (worse TNS)
open rows copied a cycle late                   -393      16
=============================================== ========= ============

The mapper takes every input as arriving at once, so the grant can still end
up several spares deep. The remaining misses are the twelve ``ahead``
registers and the wait counts, on the grant path::

  place3380/Y (grant, BUFx6f)                0.858
  spare_59_buf_0/Y (BUFx2, fanout 7)         0.940
  ... seven spares ...
  spare_41_sdfh_2/D                          1.589
  slack (VIOLATED)                          -0.337

Mapping the logic behind late inputs on its own and copying the open rows a
cycle late (so the grant drives no wide register) did not help, and both were
left out. The open-row copy moved the miss to the row compare instead.

Routing
-------

``route.py`` wires the spares in, removes the changed nets' wires and guides,
gives those nets guides by incremental global routing, and routes them among
the wires of every other net, which stay normal nets, so the router checks
every rule against them. A pin that loses its access point (DRT-1231) gets its
net rerouted and the router runs again. The special nets and the splice into
the DEF are gone. Edits made inside the incremental global-routing session
gave 5,988 markers by 80% of the first detailed pass, against 705 with the
edits made first.

Run revb-eco-2 (the patch above, 4 threads, 45 minutes of detailed routing)
reported 705 markers after two passes, all metal spacing on M1 and M2 between
the power rails and the root nets of gated clock trees, which the router flags
in every session and never touches. Its whole sign-off run
(``build/signoff_revb_slice2``) then found the changed nets without wires::

  FAIL  lvs      fail opens: 1219 of 34318 nets open: rb_wdata[16]
                 (spare_65_buf_0/A on M1 ... does not reach port rb_wdata[16]), ...
  FAIL  parasitics  SS: 1219 of 34284 loaded nets have no or partial parasitics

``route.py`` had made the edits before the incremental global-routing session,
so the global router gave the changed nets no guides and the detailed router
left all 1,227 of them unrouted, without a warning. The 705 markers were
therefore not the ECO's. ``route.py`` now makes the edits inside the session
again, as the stopped run below did, and stops when a changed net has no
wires. On the revb-eco-2 database none of the 1,227 changed nets has a wire,
so that check fails there as it should.

=========================== ====================== ==========================
sign-off                    revb-eco-1             revb-eco-2
=========================== ====================== ==========================
verdict                     FAIL, 23 passed        FAIL, 24 passed
setup SS                    -1.684 ns              +0.007 ns (not valid)
hold FF                     +0.002 ns              -0.005 ns (not valid)
router markers, DRC         792, 268               0, 0 (not valid)
LVS                         25 shorts              1,219 open nets
equivalence, bench          pass, rev A runs       pass, 12 runs with row_hit
                                                   and carry_flag
frozen, goals               frozen pass            pass (118 added, 117
                                                   removed, 6 moved)
mutants                     pass                   control 65% against 70%
=========================== ====================== ==========================

The timing, marker and DRC figures of revb-eco-2 are not valid, because 1,219
nets carry no wire. They show only that the patch meets setup at SS on gate
delay alone, with revision A's own worst path (+6.9 ps) still the worst, so
the wires between spares are what the routed patch has to win back. The hold
miss is ``rb_wdata[16]`` into ``rb_wdata_q[16]`` through the patch's port
buffers with no wire. The control mutants miss is new in this run (survivors
in ``topaz_slice_fuse.sv`` and ``topaz_slice_queue.sv``, which revision B does
not change); the record check fails because no run is recorded in
``runs/signoff.csv``.

An earlier run with the edits inside the session, on the first restructured
patch, had 5,988 markers by 80% of its first pass and was stopped there.
Every pass of the detailed router takes about 20 minutes here on 4 threads,
so a clean route needs several passes more than this record covers.

Late select (revb-eco-5)
------------------------

In the estimate of revb-eco-2 the grant went on through seven x1 spares, and
a routed database of that patch would not close. We read the worst paths of
each attempt below with the same placement estimate at SS. Three causes stood
out:

* ABC maps every input as arriving at once, so the grant (``place3380``, 0.86
  ns) met the whole class logic after it.
* ABC shared one inverter of each grant bit among every point that needs the
  inverse. That x1 cell then drove eight loads over long wires (205 ps), behind
  two levels of spare buffers.
* The reset, folded into the order terms, came from the end of revision A's
  reset tree (``place3849``, 0.78 ns) and went on through nine spares.

The fixes that went into revb-eco-5 are these:

* Change 1 keeps the terms that the grant selects as nets (``(* keep *)`` on
  ``by_grant``, ``idle`` and ``wait_kept``), and the reset is folded into
  them. Revision B's bench passes with it (``make -f eco/revb/revb.mk bench``:
  14 of 14 with both changes, 13 of 13 with change 2 alone).
* ``patch.py --cut`` maps those nets with the early logic and every point that
  reads a cut net and a late revision A net (logic level 8 or more) apart from
  it, so that only the select follows the grant.
* Each load of an inverter of a late net gets its own clone from the INVx1,
  NAND2x1 or NOR2x1 spares (80 clones), and a late net gives each group of
  eight loads a spare buffer of its own.
* Of equal revision A nets, the earliest one with a driver of x4 or more is
  read, so the reset is taken at ``_45185_`` (INVx4, 0.61 ns).
* ``patch.py`` runs with ``PYTHONHASHSEED=0``. Its spare choice walks sets,
  and two runs of the same patch had differed by up to 50 ps in the estimate.

Revision B's synthesis now lays out ``u_inflight.alloc_ptr`` and
``free_ptr`` in the words of revision A, so only the twelve ``ahead`` bits are
matched by flat index, and 105 registers are renamed (93 spare flops among
them). ``[frozen]`` and the goals on added and removed cells follow that
count. ``signoff validate`` reads the configuration, but no run has judged it.

=================================================== ========= ========= =========
patch (placement estimate, SS, func)                worst ps  total ps  endpoints
=================================================== ========= ========= =========
patch.py as for revb-eco-2                          -345      -3,667    23
cut nets and a late part of its own                 -232      -2,198    28
the same with clones, group buffers, early taps     -205      -647      8
=================================================== ========= ========= =========

The worst paths left in that estimate start at the reset (-205 ps and five
more endpoints, through the order terms) and at the queue heads (-96 ps,
through the row compare, a chain of 15 x1 spares). ``_50968_/ENA``, a
revision A clock gate enable, misses by 4.5 ps because the patch loads
``_27959_`` (AO21x1) on its path. Hold has 27.6 ps to spare in the estimate.

Tried and left out (each estimate is one draw of the spare choice, which can
move it by 50 ps either way):

* No reset on the service order at all (the order is worked out afresh every
  cycle, and no bank is eligible in the first cycle after a reset): -298 ps.
  ABC then built the open rows' hold muxes on a shared inverse of the grant,
  and with the clones the late part lost its cut (-575 ps).
* Hand-built two-way selects for the points that read one late net: -257 ps
  against -239 ps without them, both on hash seed 1.
* Clones of every inverter of a revision A net: -135 ps, but -1,027 ps in
  total and six revision A clock gate enables down to -38 ps.

Runs revb-eco-3 to revb-eco-5
-----------------------------

revb-eco-3 asked the router for V1 inside M1 pins
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), so that no new M1
enclosure could stand past a pin. The router found no access point on 47 pins
of untouched cells, mostly outputs of clock and placement buffers::

  [ERROR DRT-1231] Pin clkbuf_leaf_14_clk/Y does not have access point
  [ERROR DRT-1231] Pin _42391_/Y does not have access point

so the option cannot be given for the whole block, and it was taken out.
revb-eco-4 routed the patch before the fixes above (-212 ps in the estimate)
and was stopped after the first pass (8,231 markers) to make room for
revb-eco-5.

revb-eco-5 routed the patch of the table's last line (982 spare gates, 93
spare flops, 1,343 changed nets) on 4 threads. The first pass took 28 minutes
and left 8,888 markers, the second 30 minutes and 1,771. Five minutes into the
third pass the router stopped on a revision A pin that no ECO net touches::

  [ERROR DRT-1231] Pin g_queue\[0\].u_queue.head\[44\]$_DFFE_PP_/D does not have access point

The error did not reach ``route.py`` as an exception, so the script went on,
found that none of the changed nets had been written back, and stopped as it
should::

  1334 changed nets have no wires, among them _01333_ _01416_ _01447_ _01480_ _01511_

``route.py`` now reads the log after every router call, whether or not the
call raised, and reroutes the net of each pin that lost its access point.
Each such retry starts the router from its first pass again.

revb-eco-6 ran the same patch again with that check. The router is
deterministic here: 8,888 markers after the first pass and 1,771 after the
second (29 minutes each), and the same error five minutes into the third.
This time ``route.py`` caught it and started over::

  attempt 0: pins without access g_queue\[0\].u_queue.head\[44\]$_DFFE_PP_/D, rerouting _00132_

The run was stopped there, 68 minutes in, because its first pass alone would
not have ended before the session did. Nothing was written to
``results/asap7/topaz_slice/revb``.

========================== =============== =============== ===============
run                        revb-eco-4      revb-eco-5      revb-eco-6
========================== =============== =============== ===============
patch estimate, SS         -212 ps         -205 ps         -205 ps
markers after pass 1, 2    8,231, not run  8,888, 1,771    8,888, 1,771
end                        stopped         DRT-1231, no    DRT-1231 caught,
                                           wires written   stopped at retry
========================== =============== =============== ===============

The checks that need no layout were run on the RTL of revb-eco-5 in folders
of their own: ``signoff run signoff/topaz_slice_revb.toml --only bench``
passed 15 of 15 runs (``bench_row_miss_longest_wait=8``), and ``--only
mutants`` passed with 96.7% of all mutants and 75.0% of the control mutants
caught, against 65% for the control mutants of revb-eco-2. The two survivors
in change 1 of that run are gone.

Layer XOR of revb-eco-2
-----------------------

We ran ``scripts/layer_xor.py`` on revb-eco-2's GDS, whose changed nets have
no wires, to see what taking wires off does below V1::

  19/0     M1 drawing               0.266365      1610  below V1
  FAIL layer_xor topaz_slice: 1 layers below V1 differ (19/0)

Every difference is M1 that revision A has and revision B lacks, each 18 by
11 nm at the end of a pin: half of a V1's M1 enclosure (18 by 22 nm) that
revision A's router placed past the pin's own shape. A via taken off with its
net's wires therefore leaves an M1 difference, unless the new route puts a via
back at the same access point. Only a routed revision B database can show how
many come back.

Wires split on a pin (revb-eco-7)
---------------------------------

The router works the block in tiles whose edges lie on the global routing
grid (0.57 um here), and it splits every wire that it writes at a tile edge.
Revision A's wire of ``_00132_`` reaches ``g_queue[0].u_queue.head[44]`` on M2
from the west and ends at the pin's access point (17.109, 21.717 um). It is
split at x = 17.100 um, a tile edge that crosses the pin's M2 shape (17.078 to
17.230 um). In a pass whose tile ends at that edge, the router finds the pin at
the split, while the only access point lies 9 nm past the edge, outside the
tile, and it stops with DRT-1231. The first two passes use other tile offsets,
so every session on this database so far stopped in its third pass.

``route.py`` now looks for such splits before the first pass: a wire end on a
pin shape, on a tile edge inside that shape, with the pin's access points
(revision A's preferred one, and the vias and wire tips on the pin) not found
on both sides of the edge. On revision A's database this names 33 nets, 32 of
them untouched by the ECO (12 D, 12 SI and 8 SE pins of flops). Their wires
are taken off with those of the changed nets, and the router routes them again
from revision A's guides::

  split on a pin: _00132_ at g_queue\[0\].u_queue.head\[44\]$_DFFE_PP_/D
  ECO netlist: 982 spare gates, 93 spare flops, 1 re-driven nets, 13 moved pins,
    1343 changed nets, 361 wires removed, 32 nets split on a pin rerouted, 54 s

The restart on DRT-1231 is kept in case the router's own wires leave such a
split. It was not needed in either run below. Run revb-eco-7 (6 threads) went
through its third pass past the point where revb-eco-5 and revb-eco-6 had
stopped, with no DRT-1231 (``Completing 30% with 1729 violations``), and was
then stopped for the change below.

Clock rules during the ECO route (revb-eco-8)
---------------------------------------------

With ``-drc_report_iter_step 1`` the router now writes its markers after each
pass. Of the 1,788 markers after revb-eco-7's second pass, 705 involve no ECO
net. Each lies between a net with a CTS non-default rule (``CTS_NDR_*``,
spacing 36 nm on M1 to M3) and a power rail or another revision A net::

  violation type: Metal Spacing
        srcs: net:VSS net:clknet_0__27817_
        bbox = (7.5780, 105.3090) - (7.6140, 105.3270) on Layer M1

These are the 705 markers that revb-eco-2 never cleared. The clock nets reach
their pins through tapered wire (``TAPER`` in the DEF), which needs only the
LEF spacing, and the markers sit at those tapers. Revision A's own route ended
with none on the same wires, so the router appears to hold a net that it reads
back from the database to its rule over the whole length, and the markers come
back in every session on the routed block. ``route.py`` therefore
takes the rule off the 239 nets that carry one (117 clock tree nets and 122
gated clock nets) for detailed routing, and puts it back before the database
is written. It also reports which of those nets the router rewired::

  non-default rules off on 239 nets
  [INFO DRT-0199]   Number of violations = 0.
  non-default rules back on 239 nets, 1 of them rewired by the router: clknet_0__27812_

Sign-off's routing check holds these nets to the LEF spacing as well. Note
that the ECO's wires near a clock net are held to the LEF spacing only, and
that the rewired part of ``clknet_0__27812_`` is routed without its rule.

Run revb-eco-8 (the patch of revb-eco-5, whose ``edits.json`` was made again
and is identical, 6 threads) reached zero markers in its seventh pass. The
passes also run about three times faster without the rules.

=================== ================ ================ ================
pass                revb-eco-6       revb-eco-7       revb-eco-8
=================== ================ ================ ================
threads             4                6                6
1                   8,888 (29 min)   9,004 (17.5 min) 7,509 (5.2 min)
2                   1,771 (29 min)   1,788 (19.3 min) 530 (5.0 min)
3                   DRT-1231         1,729 at 30 %,   334 (1.8 min)
                                     stopped
4 to 7                                                33, 1, 1, 0
                                                      (1.9 min in all)
detailed routing                                      14.0 min
end                 restart, then    stopped          routed database,
                    stopped                           0 markers
=================== ================ ================ ================

``make revb-topaz_slice`` took 18.6 minutes for the whole of revb-eco-8,
``final.tcl`` and the GDS included. The database in ``results/asap7/topaz_slice/revb`` is
now revb-eco-8's.

Layer XOR and sign-off of revb-eco-8
------------------------------------

``make xor-topaz_slice`` compares revision A's GDS with revb-eco-8's and fails
on M1::

  19/0     M1 drawing               0.315353      1798  below V1
  FAIL layer_xor topaz_slice: 1 layers below V1 differ (19/0)

=========== ============ ============ ==============
layer       area um2     polygons     level
=========== ============ ============ ==============
M1          0.315        1,798        below V1
M2          77.320       71,878       V1 and above
V1          1.761        5,435        V1 and above
V2          6.563        20,255       V1 and above
M3          166.118      124,803      V1 and above
V3          6.122        14,172       V1 and above
M4          314.433      62,755       V1 and above
V4          4.283        7,435        V1 and above
M5          312.042      11,172       V1 and above
=========== ============ ============ ==============

No other layer below V1 differs. Of the M1 polygons, 650 (0.107 um2) are in
revision A only and 1,148 (0.208 um2) in revision B only. We matched each to
the M1 pins within 5 nm: 1,707 lie at pins of changed nets, 71 at pins of
other revision A nets, 17 at pins of clock nets and 3 at no pin. At 175 nm2
on average, they match the part of a V1's M1 enclosure (18 by 22 nm) that
stands past a pin's shape, taken off with a rerouted net or added by a new
connection.

The whole sign-off run (``signoff run signoff/topaz_slice_revb.toml -j 4
--out build/signoff_revb_slice3``, 24 minutes) ended in ``SIGNOFF FAIL`` with
26 checks passed::

  FAIL  slack     setup/func/SS: -0.56782 ns (at least 0), g_queue[3].u_queue.head[50]$_DFFE_PP_/QN
                  to u_arbiter.ahead[1][3]$_DFF_P_/D; 38 of 14121 endpoints miss, by 5.326 ns in all
  FAIL  electrical  slew/func/SS: 49 pins over; worst spare_23_nand2_0/A 0.437 ns (at most 0.32)
  FAIL  goals     cells_added: 106 (at most 105)
  ERROR record    run: runs/signoff.csv has no row for topaz_slice-revb

=========================== ========================== ==========================
sign-off                    revb-eco-2                 revb-eco-8
=========================== ========================== ==========================
verdict                     FAIL, 24 passed            FAIL, 26 passed
router markers, DRC         0, 0 (not valid)           0, pass (36 of 126 windows)
LVS                         1,219 open nets            pass
setup SS                    +0.007 ns (not valid)      -0.568 ns, 38 endpoints
setup TT                    not recorded               -0.130 ns, 8 endpoints
hold FF                     -0.005 ns (not valid)      +0.004 ns
slew                        not recorded               49 spare pins at SS
frozen                      pass                       pass
goals                       pass                       cells_added 106 of 105
bench, equivalence, mutants 12 runs, pass, fail (65 %) 15 runs, pass, pass
=========================== ========================== ==========================

The worst setup path runs from a queue head through the row compare and twelve
x1 spares into the ``ahead`` registers. Its longest stages are x1 spares
driving long wires::

  place3668/Y (BUFx2, fanout 16)               0.4553
  spare_61_nor2_0/Y (NOR2x1, 30.0 fF)          0.7572
  spare_23_nand2_0/Y (NAND2x1, 20.2 fF)        1.0567
  u_arbiter.ahead[1][3]$_DFF_P_/D              1.8157
  slack (VIOLATED)                            -0.5678

The placement estimate of the same patch was -205 ps at SS. The frozen
comparison lists 105 new instance names (the renamed registers), while the
goal counts 106 added cells. The difference was not looked into.

Why the estimate was optimistic
-------------------------------

Two things kept the placement estimate of revb-eco-5 (-205 ps) far from
revb-eco-8's routed -568 ps.

* The global router detoured the changed nets. ``route.py`` ran the
  incremental global route at the flow's layer adjustment of 25%, with every
  revision A wire in place, and reported congestion (``GRT-0115``). The
  detailed router then followed the guides. The changed nets of revb-eco-8
  have 34,879 um of wire against 25,985 um of half-perimeter, and 31 of them
  are more than twice as long as their box (``eco_revb_201``, the NOR2x1 on
  the worst path: 25 um apart, 156 um of wire, 29 fF). The guides alone add
  up to 34,723 um at 25% and 29,129 um at 0%.
* The placement estimate spreads a net over its pins' Steiner tree at M3's
  resistance and capacitance, so it cannot see a detour.

We also found that OpenSTA does not time the twelve ``ahead`` registers once
the enable of their clock gate ``_50934_`` is tied high, because the ICG's
clock arc in the kit's Liberty carries ``when : "(ENA) + (!ENA * SE)"``
(``report_checks -to`` finds no path). Sign-off times them from a copy of the
Liberty without that condition, and the estimate now does the same.

The ECO now runs in two sessions. ``global_route.py`` wires the spares in,
routes the changed nets globally and writes ``eco_global.odb`` with the
parasitics of the global routes (``estimate_parasitics -global_routing
-spef_file``, which must run in the routing session). ``estimate.tcl`` reads
those for the changed nets and revision A's extraction for every other net,
at SS in the functional mode. ``route.py`` then routes the saved database.

=========================================== ================= =============
revb-eco-8's patch                          worst setup, SS   TNS
=========================================== ================= =============
placement estimate (revb-eco-5)             -205 ps           -647 ps
global routes at 25%, revision A extracted  -592 ps           -5,217 ps
sign-off of the routed database             -568 ps           -5,326 ps
global routes at 0%, revision A extracted   -291 ps           -1,736 ps
=========================================== ================= =============

The global route now takes the full track count (``REVB_LAYER_ADJUSTMENT =
0.0``). On this patch the estimate on the 25% routes came within 24 ps of
sign-off.

Timing-driven spare choice
--------------------------

``place.py`` runs after ``patch.py`` and moves the patch among the spares
again, with the timing of each path in view. Revision A's arrivals and slacks
at SS come from ``reva_timing.tcl`` on the signed-off database with its own
parasitics. The patch is timed with the kit's NLDM tables for the spares (LVT,
SS, rise and fall apart, 5% derate), a spanning tree per net with Elmore delay
at the average routed wire of revb-eco-8 (0.186 fF and 36 ohm per um), and the
delay that its load adds to each revision A driver, read from that driver's
own tables. Its endpoints are the spare flops, the moved D pins, the loads of
the re-driven net and every revision A pin on a net that the patch reads.

Critical items first, each item tries the free spares of its kind (and the
places of other items of its kind) nearest to the mean of what it connects to
and nearest to the middle of its latest input's driver and its most critical
load, and keeps the best move. An inverter may take an INVx1, NAND2x1 or
NOR2x1. An item may also read another revision A net that carries exactly the
same value (``taps.json`` from ``patch.py``, 87 nets with 107 copies), such as
a nearer leaf of a buffer tree. Input slews over 280 ps are charged against the
320 ps limit. A move is kept when it lowers the cost, and only the touched nets
and the items after them are timed again.

Five revision A nets with an x1 driver and under 60 ps of their own slack feed
the patch (the bank credit logic, whose paths end at clock gate enables). Each
is read through a spare BUFx2 within 10 um of its driver, or else through a
copy of its driver built from spares (an AO21x1 as AOI21x1 and an inverter).
The copies are checked against the Liberty functions.

``check.py`` then applies the edit list to revision A's netlist and proves
every compare point against revision B's synthesis with ABC. It fails on an
edit list with the A1 and B inputs of one OAI21x1 swapped (6 of 7,679 points
differ).

The constant for the ``ahead`` registers' clock gate enable is now taken from
an unused INVx1, NAND2x1 or NOR2x1 spare whose inputs stay on its cluster's
tie-low net. The frozen comparison counts only cells that have a connected
pin, and the TIEHIx1 spare of revb-eco-8 (``spare_30_tiehi_0``) had none in
revision A, so it counted as the 106th added cell beside the 105 renamed
registers.

Run revb-eco-9
--------------

``make revb-topaz_slice`` ran the whole chain on 4 threads: ``patch.py`` (the
patch of revb-eco-5, whose mapping is unchanged), ``reva_timing.tcl``,
``place.py`` (7 minutes), ``check.py``, the global route with the estimate,
and ``route.py`` (0 markers after 8 passes, 34 minutes). ``place.py`` took the
worst slack of its own model from -417 ps to +9.7 ps, and the estimate on the
global routes gave +10.9 ps with no slew over the limit::

  _08621_ (AO21x1 _27959_, slack 25 ps, 2 patch pins): copy of its driver on spare_36_aoi21_0 spare_69_nand2_3
  before: worst slack -416.7 ps at u_arbiter.ahead[1][0]$_SDFFCE_PN0P_/D, 12 of 1932 endpoints below 0
  after: worst slack 9.7 ps at _28354_/A2, 0 of 2449 endpoints below 0
  worst slack max 10.87

The whole sign-off run (``build/signoff_revb_slice4``, 30 minutes) ended in
``SIGNOFF FAIL`` with 27 checks passed. The goals now pass (105 cells added),
and setup misses by 49 ps at SS on six endpoints::

  FAIL  slack     setup/func/SS: -0.048977 ns (at least 0), g_queue[1].u_queue.head[58]$_DFFE_PP_/QN
                  to u_arbiter.ahead[1][2]$_DFF_P_/D; 6 of 14121 endpoints miss, by 0.1099 ns in all
  FAIL  electrical  slew/func/SS: 16 pins over; worst spare_53_buf_0/A 0.3442 ns (at most 0.32)

The worst path starts at a queue head, ``g_queue[1].u_queue.head[58]``, whose
QN net ``_02250_`` the spare choice read as a copy of its buffer's net
``net3751`` (``place3752``) at two pins. With their wire, the SDFHx1 took 139
ps to its QN with a slew of 221 ps, and the buffer after it 99 ps. The model
charged the added load to the flop alone and not to the buffer after it,
which other pins of the patch still read.

The slew misses are on two nets. Five of them are the patch's group buffers
on ``net3391`` (``place3392``, BUFx6f, now 47 pins), and eleven are on
``_02734_``, a revision A net that already had 317 ps in revision A's
sign-off and went over in revb-eco-8 as well, once the router had moved wires
beside it.

Run revb-eco-10
---------------

Four changes to ``place.py`` followed from revb-eco-9:

* A copy is read only where a combinational cell of x2 or more drives it, so
  the patch no longer loads a flop's QN.
* The delay that the patch's load adds to a revision A net is also added to
  the revision A nets one cell after it, so a buffer behind a loaded net is
  seen to be later too.
* Input slews are charged from 240 ps.
* A revision A net whose slew at SS was within 20 ps of the limit in revision
  A moves its loads with 100 ps of slack or more behind a free spare BUFx2 near
  its driver. This took 9 of the 10 loads of ``_02734_`` (``spare_25_buf_0``)
  and moved 9 revision A pins.

The model now ended at -21.8 ps, on ``u_arbiter.ahead[0][2]``, while the
estimate on the global routes gave +11.0 ps (+34.3 ps at that endpoint). The
route took 8 passes again (7,671 markers after the first, 0 after the last)
and 32 minutes.

The whole sign-off run (``build/signoff_revb_slice5``) ended in ``SIGNOFF
FAIL`` with 28 checks passed. Slew now passes at every corner (worst 319.6 ps
at SS, ``spare_4_buf_0/A``), and setup at SS misses by 26 ps on five
endpoints::

  FAIL  slack     setup/func/SS: -0.026076 ns (at least 0), reset_n$_DFF_P_/QN to
                  u_arbiter.ahead[0][2]$_DFF_P_/D; 5 of 14121 endpoints miss, by 0.05973 ns in all

The model's -21.8 ps at the same endpoint came within 5 ps of sign-off, and
the estimate on the global routes was 60 ps optimistic there. The worst path
takes the reset at ``_45185_`` (INVx4, 0.61 ns) and then goes through four
spare stages that only spread it (two BUFx2, an INVx1 and a BUFx2, 0.27 ns)
before six stages of logic::

  _45185_/Y (INVx4, fanout 18)          0.6128
  spare_17_buf_0/Y (BUFx2)              0.6869
  spare_23_buf_0/Y (BUFx2)              0.7542
  spare_9_inv_2/Y (INVx1)               0.8198
  spare_7_buf_0/Y (BUFx2)               0.8872
  ...
  u_arbiter.ahead[0][2]$_DFF_P_/D       1.2581
  slack (VIOLATED)                     -0.0261

The other misses are ``u_arbiter.wait_count[3][0]`` (-20 ps), the enables of
the clock gates ``_50969_`` and ``_50968_`` (-6.7 and -6.4 ps, revision A
paths through the bank credit logic that the patch loads) and
``u_arbiter.ahead[0][3]`` (-0.5 ps).

========================== ================ ================ ================
sign-off                   revb-eco-8       revb-eco-9       revb-eco-10
========================== ================ ================ ================
verdict                    FAIL, 26 passed  FAIL, 27 passed  FAIL, 28 passed
setup SS                   -567.8 ps, 38    -49.0 ps, 6      -26.1 ps, 5
setup TNS SS               -5,326 ps        -110 ps          -60 ps
setup TT                   -130.1 ps        +114.9 ps        +114.8 ps
hold FF                    +4.1 ps          +2.6 ps          +3.2 ps
slew at SS                 49 pins over     16 pins over     0 (319.6 ps)
cells added (goal 105)     106              105              105
router markers, DRC        0, pass          0, pass          0, pass
nets rerouted              1,850            2,084            2,159
layer XOR, M1 polygons     1,798            1,949            1,974
========================== ================ ================ ================

Layer XOR of revb-eco-9 and revb-eco-10
---------------------------------------

``scripts/layer_xor.py`` on revb-eco-9's GDS still fails on M1 alone, with
1,949 polygons (737 in revision A only, 1,212 in revision B only), and on
revb-eco-10's with 1,974. We matched revb-eco-9's to the cells' outlines:

=========================================== ============ ============
M1 polygons in                              revision A   revision B
=========================================== ============ ============
spares that the patch uses                  298          830
unused spares (their tie nets are rerouted) 102          89
revision A cells                            337          293
=========================================== ============ ============

The VIA12 of the kit's LEF has an M1 enclosure 22 nm tall, and M1 pins are
vertical strips, so a V1 within 11 nm of a pin's end puts M1 past the pin.
Keeping M1 unchanged needs two things that the router does not offer. New
vias must stay inside the pins on the ECO's own pins only (the option for the
whole block failed in revb-eco-3), and the nets that only gain or lose a load
(the tie nets and the revision A nets that the patch reads) must keep
revision A's wires, where ``route.py`` now reroutes them whole. Neither was
tried in this record.

Run revb-eco-11
---------------

In revb-eco-10 the patch took the reset from ``_23147_`` (``_45185_``,
INVx4), spread it through two spare buffers, inverted it on
``spare_9_inv_2`` and spread it again. The inverted reset is already in
revision A's own tree, as ``_01311_`` (the QN of ``reset_n$_DFF_P_``) and its
buffered copies ``net4239``, ``net4240``, ``net4241``, ``net4243`` and
``net4244``. ``place.py`` now drops a patch inverter whose input comes through
buffers from a revision A inverter, and its loads read that inverter's input
or one of its buffered copies instead. A copy must have a combinational driver
of x2 or more and 100 ps of slack, and each load takes the one with the
earliest arrival plus 1 ps per um. On this patch the rule applies only to the
reset::

  spare_9_inv_2 (inverse of _23147_): 4 loads read net4239

The two clock gate misses came from the copy of ``_27954_``, whose AOI21x1
hangs on the QN of ``u_credits.nonzero[2]``. In revb-eco-10 that QN switched
24 ps later than in revision A and ``_27954_`` 33 ps later, where the model
charged 20 ps. The load that the patch adds to a revision A driver now costs
its table delay plus 0.4 ps per ps of added slew, and 1.6 times that behind a
flop's QN. A first chain with the 0.4 ps per ps alone left the copy where it
was (model -1.8 ps, ``_50968_/ENA`` +11.6 ps in the estimate, as in
revb-eco-10), and it was stopped in the route. With the factor the copy moved
from ``spare_29_aoi21_0`` (16.5 um from the flop) to ``spare_40_aoi21_0``
(12.9 um), and the estimate at ``_50968_/ENA`` rose to +14.7 ps.

``make revb-topaz_slice`` also ran ``patch.py`` again, since its file was
newer than the edit list. Its edit list was not compared with revb-eco-10's.

``place.py`` ended after 11 rounds (531 s), with the kept and the recomputed
cost equal. Its own model ended at -11.0 ps on ``_27965_/B``, a revision A pin
that it gave +2.3 ps in revb-eco-10 and that sign-off passes in both runs. The
estimate on the global routes gave +10.7 ps, ``check.py`` proved 7,679
compare points, and the route took 8 passes (7,775 markers after the first, 0
after the last) and 29 minutes::

  before: worst slack -436.0 ps at u_arbiter.ahead[1][0]$_SDFFCE_PN0P_/D, 17 of 1953 endpoints below 0
  after: worst slack -11.0 ps at _27965_/B, 1 of 2299 endpoints below 0
  worst slack max 10.66

The whole sign-off run (``signoff run signoff/topaz_slice_revb.toml -j 4
--out build/signoff_revb_slice6``, 27 minutes) ended in ``SIGNOFF FAIL`` with
28 checks passed, failing only on slack and on the missing record row::

  FAIL  slack     setup/func/SS: -0.016972 ns (at least 0), u_arbiter.wait_count[3][0]$_SDFFE_PP0P_/QN
                  to u_arbiter.ahead[0][3]$_DFF_P_/D; 2 of 14121 endpoints miss, by 0.01908 ns in all

The reset paths and the clock gates now pass (``ahead[0][2]`` +21.4 ps,
the worst reset path +7.7 ps at ``ahead[1][3]``, ``_50968_`` +6.6 ps,
``_50969_`` +6.9 ps). Setup at SS misses by 17 ps on two endpoints, both from
the spare flop that holds ``u_arbiter.wait_count[3][0]``::

  u_arbiter.wait_count[3][0]$_SDFFE_PP0P_/QN       0.4160
  spare_14_nor2_3/Y (NOR2x1, 14.7 fF)              0.5187
  spare_15_nand2_0/Y (NAND2x1, 18.2 fF)            0.6936
  spare_62_oai21_1/Y (OAI21x1, 12.3 fF)            0.8262
  spare_24_nor2_0/Y (NOR2x1, 10.9 fF)              0.9394
  ...
  u_arbiter.ahead[0][3]$_DFF_P_/D                  1.2397
  slack (VIOLATED)                                -0.0170

The model gave this endpoint +64.8 ps. Its spanning trees gave the x1 spares
on the path less wire than the router built: ``eco_revb_243``
(``spare_15_nand2_0``) has 8.9 fF of wire in the model and 15.6 fF in the
final parasitics, and ``eco_revb_239`` has 8.7 fF against 10.9 fF.

========================== ================ ================
sign-off                   revb-eco-10      revb-eco-11
========================== ================ ================
verdict                    FAIL, 28 passed  FAIL, 28 passed
setup SS                   -26.1 ps, 5      -17.0 ps, 2
setup TNS SS               -60 ps           -19 ps
setup TT                   +114.8 ps        +115.9 ps
hold FF                    +3.2 ps          +3.1 ps
slew at SS                 319.6 ps         293.6 ps
cells added (goal 105)     105              105
router markers, DRC        0, pass          0, pass
place.py model             -21.8 ps         -11.0 ps
estimate on global routes  +11.0 ps         +10.7 ps
========================== ================ ================

Reading the reset's copies
--------------------------

The earlier try to read ``net3844`` to ``net3852`` at the second level of the
reset's buffers was not repeated, and its cause was not found by a run. Two
things in ``place.py`` can explain it. First, a tapped pin on a revision A
net is timed by Elmore delay over a spanning tree of all of that net's pins,
and ``net3847`` to ``net3849`` have 29 to 73 pins spread over the slice. A
tree of several hundred um gives a pin far from the driver a delay and a slew
of the order of a nanosecond, and the NLDM lookup extrapolates beyond the
tables' last slew, so every later stage grows it further. Second, a move
invalidates the cached arrival of the nets one cell after a loaded net only,
where the reset's tree is three buffers deep, which fits the gap between the
kept cost and the cost from scratch in that try (11,366 against 11,102). The
complement read above also gains more than those copies could, because they
carry the reset before the inversion and still need the spare inverter
(``net4239`` switches at 573 ps, ``net3849`` to ``net3852`` at 692 to 706 ps).

Not done
--------

* Setup at SS. revb-eco-11 misses by 17 ps on two ``ahead`` registers behind
  the spare flop of ``u_arbiter.wait_count[3][0]``, where the router gave the
  x1 spares up to 1.75 times the wire of ``place.py``'s spanning trees. No
  further run was made.
* The cause of the -49 ns in the try that read ``net3844`` to ``net3852`` was
  not confirmed by a run (see above).
* M1 below V1. The layer XOR finds 1,974 M1 polygons on revb-eco-10 and was
  not run on revb-eco-11. The router cannot hold V1 inside the pins at the
  ECO's own pins only, nor keep revision A's wires on a net that only gains or
  loses a load.
* The estimate on the global routes was 60 ps optimistic on revb-eco-10's
  worst path and about 18 ps on the clock gate enables. Which of it and
  ``place.py``'s model holds in general was not looked into.
* The clock nets that the router rewired without their rule (9 in
  revb-eco-9, 8 in revb-eco-10, 7 in revb-eco-11) were not looked at one by
  one.
* No sign-off run was recorded in ``runs/signoff.csv`` (``--record``), so the
  record check fails.
* Revision B views, the top's revision B and its GDS merge were not run on
  revb-eco-10 or revb-eco-11.
* ``place.py`` now stops after at most 50 rounds with a fixed hash seed.
  revb-eco-11 was its first chain with that setting (11 rounds). No run was
  repeated to show that the chain reproduces itself.
