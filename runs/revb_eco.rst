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
patch, had 5,988 markers by 80% of its first pass and was stopped by hand.
Every pass of the detailed router takes about 20 minutes here on 4 threads,
so a clean route needs several passes more than this record covers.

Not done
--------

* A routed revision B database. The next run is ``make revb-topaz_slice``
  with the edits inside the session. Its markers, and whether the router then
  stops on DRT-1231, are not known.
* The database in ``results/asap7/topaz_slice/revb`` is revb-eco-2's, with
  1,219 open nets, and must not be used for views or at the top.
* Setup with routed patch nets. The placement estimate of this patch is
  -337 ps on 24 endpoints, all ``ahead`` registers and wait counts.
* The layer XOR (``make xor-topaz_slice``), revision B views, and a recorded
  sign-off run.
