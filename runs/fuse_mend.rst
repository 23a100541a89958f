Fuse buffer mend: eviction by fullness
======================================

The fuse buffer started eviction by fullness far above 4 free entries. Its
nearly-full test was ``used + reserved + 4 >= FUSE_ENTRIES``, where
``reserved`` counted every update in the match and fuse stages whether or not
it would open an entry, and the entries leaving in the cycle still counted as
used. At ``FUSE_ENTRIES`` = 8 the test held from 2 entries in use with one
update a cycle, so two words written in turn (one live lane a flit, A, B, A,
and so on, ``MAX_AGE`` 255) gave 16 RMWs of 2 updates each instead of two of
16. The data was right in every case; what failed was fusing.

Mend
----

The fuse stage now reserves an entry only for an update that opens one
(``open0``, ``open1``). The match stage reserves one only for an update whose
word has no youngest entry of the same op below 16 updates, with a pair
counted as the fuse stage will take it. A matched entry that leaves in the
next cycle needs no reservation, because it is free again by the time the
updates read now reach the fuse stage. Entries leaving in the cycle count as
free in the nearly-full test as they already did for ``room``. The
derivation is in the implementation plan, section Main sizes and margins,
Nearly-full threshold.

The top bench (``signoff run signoff/topaz_auc.toml --only design,bench``)
passed its 12 runs with the mend, and ``bench_rmw_per_kcycle`` over the old
6,000-cycle window moved from 4,000 to 3,998.5, ``bench_hot_updates_per_kcycle``
from 1,667.8 to 1,657.

Timing of the first form (fuse-mend-place)
------------------------------------------

The first form summed the opens and compared the sum with the thresholds.
Its synthesis came to 30,315 cells (5,295.5 um2, against 29,772 and 5,227.6
um2 before the mend, the same flow on ``944b1d1``), and placement missed
setup (``3_detailed_place.rpt``)::

    tns max -769.75
    wns max -34.80
    Startpoint: u_front.u_input.head_data[117]$_DFF_P_
    Endpoint: u_front.u_evict.slot_entry[15]$_DFF_P_

The path runs through the address compare (383 ps), the forwarding mux and
the open count (532 ps), the nearly-full test (682 ps), the bank choice and
the slot entry (976 ps). Before the mend the test read only registers.

Room and the nearly-full test are now worked out for each match-stage open
count (0, 1 or 2) and the count selects one, and the eviction makes its bank
choice both ways and lets the test select one. The function is the same, and
the top bench gave the same 15 passes and figures. On a scratch clone the
slice then synthesized to 29,916 cells (5,245.1 um2) and placed with setup
WNS and TNS 0 (fuse-mend-place-2).

Outline
-------

The floorplan derived from 52% starting utilization grew with the first
form to a die of 86.454 by 134.730 um (11,648 um2), over the die area goal of
11,520 um2 on which the top's floorplan is built. By the same arithmetic
the second form would round up to about 11,550 um2. The slice keeps the frozen outline
(``CORE_SIZE`` in its configuration, die 85.968 by 133.920 um), and the
floorplan log reads::

    [INFO FLW-0900] Cells 4815.3 um2, macros 936.3 um2, core 83.808 x 131.760 um at 52.09%

The requirements' starting utilization of 52% is held within the one point
that ``make targets`` allows.

Rebuild rel-s18
---------------

We rebuilt every level from a fresh clone with ``make signoff`` (slice flow
of ``0899252``, bench of ``7a87f61``, sign-off with ``SIGNOFF_ARGS=--record``).
What ran and what it gave:

=================== ============================================================
step                result
=================== ============================================================
distributor         ``SIGNOFF PASS``, 28 checks. The layout is the one before
                    (setup +21.0 ps, hold +1.2 ps), power 75.6 mW with the new
                    workload window (an estimate), record written
slice, revision A   ``SIGNOFF FAIL``, 26 checks pass. Setup -13.0 ps at SS
                    (12 of 14,011 endpoints, worst ``bk_rd_valid_q`` to
                    ``u_inflight.pending[5]``), slew over 320 ps on 45 pins
                    (worst ``_30909_/A2``, 375.5 ps). Hold +7.2 ps, die
                    11,512.8 um2, 29,912 synthesized cells, 50.6 mW (estimate)
metal-only options  the ECO's ``patch.py`` stops in its spare assignment
                    (``IndexError`` at ``order[name][pointer[name]]``) on the
                    rebuilt slice for both options, so no option was built
top                 flow still running when this record was written; not
                    signed off
=================== ============================================================

The slice's detailed route took 9,614, 2,185 and 1,692 violations in its first
three passes and ended clean. The slice's misses and the ECO's stop have not
been diagnosed yet. The top bench, coverage, mutants and gate-level simulation
passed in the distributor's and the slice's sign-off runs.

Rebuild rel-s19
---------------

The slice's repair now keeps 15 ps of setup margin and 20% of slew margin
(``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``), the spares come at 6% of the
instances with four INVx1 a cluster, and revision B's spare assignment gives
gates of one kind their spares before the inverters take what is left. We
rebuilt every level from a fresh clone of ``a61797e`` with ``make signoff``
(``SIGNOFF_ARGS=--record REVB_SIGNOFF_ARGS=--record``), on 15 cores with no
other work. Its steps and what they gave:

=================== ============================================================
step                result
=================== ============================================================
distributor         ``SIGNOFF PASS``, 28 checks, the same layout and figures as
                    rel-s18 (setup +21.0 ps, hold +1.2 ps), record written
slice flow          29,810 synthesized cells (5,242.8 um2), 52.07% at the
                    floorplan, 76 spare clusters of 27 cells (2,052 cells,
                    6.49%). Setup WNS +5.81 ps after the tree and +10.67 ps at
                    global route, hold +10.02 ps. Detailed route in 75 minutes,
                    13,289 markers after the first pass and 0 after the
                    eighth. The flow's final report read -2.70 ps on one
                    endpoint and no slew, capacitance or fanout miss
slice sign-off      ``SIGNOFF FAIL``: electrical passes (worst slew 268.3 ps
                    at SS), and one endpoint misses setup by 2.7 ps at SS,
                    ``u_inflight.order_read[0]`` to ``u_inflight.pending[28]``
                    through the order compare's broadcast and seven RVT gates
=================== ============================================================

Four of those seven gates take their SLVT flavor on the routed database
(``flow/topaz_slice/eco_slvt.txt``, run by ``final-topaz_slice`` from commit
``ce96482``). The partition views written from the database after the swap are
identical, byte for byte, to those written before it, so the top, which had
started from the earlier views, stands on the same views. The whole sign-off
of the slice after the swap:

=================== ============================================================
check               result
=================== ============================================================
verdict             ``SIGNOFF PASS``, 28 checks, record written
setup, SS           +0.9 ps (``u_inflight.order_read[0]`` to
                    ``u_inflight.pending[31]``, the same structure)
hold, FF            +6.4 ps (``g_queue[1].u_queue.write_addr[4]`` to the
                    SRAM's ``waddr_in[4]``), every mode
slew, SS            268.3 ps worst (``_35199_/A``), against 320 ps
clock               pin slew 54.3 ps at TT, port skew 17.0 ps at SS
power, IR drop      50.5 mW on the workload at TT, 0.48% VDD, 0.49% VSS
                    (estimates: typical-only SRAM view)
die, cells          11,512.8 um2; 27,505 cells, buffers and ties aside
=================== ============================================================

The rest of rel-s19, on the same clone (commits ``64a4809`` and ``109598e``
pulled in for the metal-only options):

=================== ============================================================
step                result
=================== ============================================================
top                 ``SIGNOFF PASS``, 29 checks, record written. Setup +30.5 ps
                    (SS, func), hold +11.9 ps (FF, func) and +4.0 ps (FF,
                    shift), data slew 289.2 ps, clock pin slew 40.1 ps, port
                    skew 40.9 ps, 293.9 mW, IR drop 1.66% VDD and 1.90% VSS
                    (estimates), die 81,924.2 um2, 13,012 placed cells (126,074
                    logic cells at all levels by sign-off's count)
own checks          ``make targets`` passes at every level (slice starting
                    utilization 52.17%, spares 5.84% with the farthest kind at
                    12.4 um; distributor 46.08%, 2.16%; top outline 403.5 by
                    203.0 um, 2.37% spares). ``make scan-shift`` passes at every
                    level. ``make flat-timing`` fails: hold at the fast corner
                    misses by 5.1 ps on 2 endpoints in shift and capture (9.9 ps
                    in all); setup in func +0.9 ps, hold in func +2.2 ps. The
                    endpoints were not read yet
revb_carry, slice   ``SIGNOFF PASS``, 29 checks, record written: setup +1.0 ps
                    (SS), hold +6.1 ps (FF), worst slew 268.6 ps, 11 cells added
                    and 11 removed (renamed registers), 3 moved, 427 nets
                    rerouted, no M1 wire, 58 spares used
revb_carry, top     not run in the time of the session
revb, slice         ``place.py`` stopped with a ``TypeError`` on a revision A
                    cell whose input net a patch cell drives; mended in
                    ``64a4809``. Its model then ends at -86.1 ps on
                    ``u_arbiter.ahead[1][0]`` (a chain of 12 spare gates in 8
                    clusters, fed by a 101 um revision A net), and the estimate
                    on the global routes at -34.95 ps (TNS -103.3 ps). The
                    router was ended by the machine's memory limit (killed at
                    25 GB in its eighth stubborn-tiles pass, 13 markers), so the
                    option was not routed or signed off
spare budget        ``make spare-budget SPARE_BUDGET_VARIANTS="base revb_carry"``
                    (runs/spare_budget.rst); ``revb`` left out, not built
bad inputs          not run
=================== ============================================================

Run rel-s20
-----------

rel-s20 continues on rel-s19's clone and databases. ``make flat-timing`` had
failed hold at the fast corner in shift and capture:

::

  spare_6_sdfh_0/SE (SDFHx1_ASAP7_75t_L)  400.44  395.34   -5.10 (VIOLATED)
  spare_6_sdfh_1/SE (SDFHx1_ASAP7_75t_L)  400.40  395.64   -4.76 (VIOLATED)

Both endpoints are scan enable pins of the top's spare flops, fed from the
``scan_en`` port. Flat timing leaves ``scan_en`` free in the test modes, so
that the flops behind the clock gates are timed, and so it also times the
transitions of ``scan_en`` between shift and capture. Sign-off holds
``scan_en`` by case analysis in every mode, and the top's shift-mode hold
session had left the 17 scan enable pins under its margin alone (``FLW-0954``).
A last hold session on the same SDC (``22436c8``) now mends them as scan
inputs, whose delay costs only the shift clock's slack. On the top's routed
database it put 23 delay cells in two rounds, rerouted 5 nets with no marker
left, and ended with no hold or setup violation at the fast corner.

The workload run's rate figure became the mean of 16 seeds (``1e74da9``,
runs/sustained_rate.rst), and every level was signed off again with
``--record``:

=================== ============================================================
step                result
=================== ============================================================
distributor         ``SIGNOFF PASS``, 27 checks passed, setup +21.0 ps, hold
                    +1.2 ps, 75.6 mW; the lock check had no lock beside the
                    clone when it started, and passed in a run of its own after
slice               ``SIGNOFF PASS``, 27 checks passed (lock as above), setup
                    +0.9 ps, hold +6.4 ps, 50.5 mW
top                 ``SIGNOFF PASS``, 29 checks. Setup +30.6 ps (SS, func),
                    hold +11.7 ps (FF, func) and +4.0 ps (FF, shift and
                    capture, ``scan_in[10]`` to ``u_slice0``), 293.9 mW, IR
                    drop 1.66% VDD and 1.90% VSS (estimates)
flat timing         passes: setup +0.9 ps (func, slow), hold +2.1 ps (fast,
                    every mode)
revb_carry, slice   ``SIGNOFF PASS``, 29 checks, setup +1.0 ps, hold +6.1 ps
revb_carry, top     ``SIGNOFF PASS``, 30 checks, setup +30.6 ps, hold +4.0 ps
                    (FF, shift), 293.9 mW; frozen against revision A's top with
                    no change on any kept item or layer from M1 to M7
revb_carry, checks  layer XOR of slice and top: 8 layers differ, none below V1;
                    flat timing setup +1.0 ps, hold +2.2 ps; scan shift of the
                    slice passes (1,793 shift edges)
bad inputs          ``make bad-inputs REVISION=revb_carry``: 15 of 15 fail as
                    expected
revision B bench    ``make -f eco/revb/revb.mk bench``: 13 of 13 and 14 of 14
revb                the scripts of ``d8f3013`` bring the global-route estimate
                    from -34.95 ps to -29.15 ps (TNS -103.3 to -50.1 ps) on
                    rel-s19's slice; not routed
=================== ============================================================

Run rel-s21
-----------

rel-s21 draws option ``revb`` from rel-s19's slice with the scripts of
``2d91feb`` and ``a5d86c9``, routes it and signs it off (without
``--record``). Calibration on the previous global routes (``d8f3013``) had
shown that the cut nets, the terms that the grant only selects, arrive from
900 to 1,050 ps at SS, as late as the grant itself (``net3197`` 947 ps in
revision A), so the select behind them cannot simply take the grant last.
``patch.py`` now maps that select with an arrival for each input (revision
A's at SS, and for a cut net one 50 ps unit per gate of its early mapping
after its latest input), and ``place.py`` lets a patch buffer read a copy of
its net that has an x1 driver.

=========================== =============== =============== ===============
                            ``d8f3013``     late mapping    ``2d91feb``
=========================== =============== =============== ===============
placement model, worst      -77.8 ps        -45.7 ps        -37.4 ps
global-route estimate       -29.15 ps       -4.45 ps        -7.41 ps (*)
estimate TNS, endpoints     -50.1 ps, 2     -4.45 ps, 1     -7.41 ps, 1
=========================== =============== =============== ===============

(*) With ``grant_bank[1]`` left on a net of its own (below); -4.34 ps once
it is connected.

The first route of ``2d91feb`` (50 minutes, 4 threads, 9 router markers:
8 end-of-line keep-outs against the pin copies' 1 nm blockages and one M3
spacing between ``VSS`` and ``net4405``) ended in ``SIGNOFF FAIL`` with 23
checks passed. The patch reads ``grant_bank[1]``, which the database keeps as
``grant_bank\[1\]``; ``edit.py`` did not find it and made a new net of that
name, so ``spare_33_aoi21_0/A2`` was undriven, and structure, equivalence,
RTL and gate-level simulation failed with it. ``a5d86c9`` finds such a net
and stops the edit when a revision A net is missing.

With ``a5d86c9`` the option was routed again from its global route (63
minutes, 4 threads; 8 markers: 7 end-of-line keep-outs against the pin
copies' blockages and one M3 spacing between ``_05175_`` and ``VDD``), and
its sign-off (``signoff run signoff/topaz_slice_revb.toml``, not recorded)
ended as follows:

=================== ============================================================
check               result
=================== ============================================================
verdict             ``SIGNOFF FAIL``, 27 checks passed; failed: slack, routing,
                    record
structure, equiv    pass (the undriven pin is gone; the netlist is proved
                    against the patched RTL's synthesis)
frozen, goals       pass: 93 renamed spare flops, no name moved; placement,
                    base layers, pins, outline and clock tree kept (no layer
                    XOR was run)
slack               setup -66.3 ps at SS in func, 9 of 14,121 endpoints, TNS
                    -246.4 ps; the seven ``u_arbiter.ahead`` endpoints from
                    -66.3 to -10.0 ps, and revision A's own
                    ``u_inflight.pending[31]`` (-5.2 ps) and
                    ``u_alu.forward[18]`` (-0.2 ps), which the 1,420 rerouted
                    revision A nets slowed from +0.9 ps
routing             the router's M3 marker stands: an end-of-line keep-out and
                    a spacing between ``_05175_`` and ``VDD`` at (62.3, 49.4)
                    um; DRC and LVS pass
record              fails against the rows of revb-copies-4 (not a pass here)
hold, power         hold +4.3 ps at FF; 51.0 mW (estimate)
bench, gatesim      15 of 15 and 24 of 24 pass, with ``+test=row_hit`` and
                    ``+test=carry_flag``
=================== ============================================================

The worst path starts at a new register and runs through eleven spare gates
(seven of them shown)::

  u_arbiter.wait_count[0][3]/QN (spare flop)   0.4299
  spare_54_inv_3/Y    (INVx1, 17.0 fF)         0.5386
  spare_18_nand2_2/Y  (NAND2x1)                0.6658
  spare_72_nor2_3/Y   (NOR2x1, 18.5 fF, 6)     0.7969
  spare_63_oai21_0/Y  (OAI21x1)                1.0657
  spare_19_aoi21_0/Y  (AOI21x1)                1.1771
  spare_20_nor2_0/Y   (NOR2x1)                 1.2792
  u_arbiter.ahead[3][0]/D                      1.2862
  slack (VIOLATED)                            -0.0663

At that endpoint the placement model gave -34.5 ps and the estimate on the
global routes -4.34 ps: both were optimistic, by 32 and 62 ps. The first
route (same placement, the pin undriven) had given -49.3 ps. The cost sits in
the early logic: x1 spares drive nets of 17 to 19 fF between clusters, and
the cut nets that the grant selects arrive from 900 to 1,050 ps, so the
select's own three or four gates after them cannot fit in the cycle.

Not done in rel-s21: the top on option ``revb``, its layer XOR, flat timing,
scan shift and ``make bad-inputs REVISION=revb``. ``make spare-budget`` ran on
all three databases (runs/spare_budget.rst: ``revb`` uses 1,073 spares, and
its edit list names the same ones).

Run rel-s22
-----------

rel-s22 takes rel-s21's routed option (the first round, scripts of
``a5d86c9``, rebuilt from the copies' routed database by ``ECO_ROUTE_REUSE=1``
with the same 1,420 rerouted revision A nets) through a second metal-only round
on the routed database (``skew.py``, edits in ``eco/revb/skew_revb.json``, commit
``ca70b36`` and after).

Sign-off STA on rel-s21 (its SS parasitics, OpenSTA with sign-off's Liberty)
showed where the time was: every path into ``u_arbiter.ahead`` missed by up to
66.3 ps, while every path from those registers kept 212 ps or more. Their clock
gate (``_51014_``, its enable tied high by the patch) hung on the macro
branch's leaf ``clknet_leaf_2_clk`` (238 ps at SS), beside register-tree
leaves at 309 to 317 ps. The rest of the failing slack, ``u_inflight.pending[31]``
(-5.2 ps) and ``u_alu.forward[18]`` (-0.2 ps), came from the first round's
rerouted wires (about 8 ps more launch latency at ``u_inflight.order_read[0]``
and coupling near the endpoints). Compared with the estimate, the routed
option's own stages were 10 to 25% slower, with 3 to 30% more capacitance on
the nets of the worst path; the estimate had judged the wait-count path
+43.5 ps.

The round moves clock pins to later leaves of the unchanged tree and puts
unused spares on the scan hops whose hold the moves take:

- ``_51014_/CLK`` to ``clknet_leaf_1_clk_regs``: about 75 ps later at SS;
  into ``u_arbiter.ahead`` +22.1 ps in STA before routing.
- ``u_inflight.pending[31]/CLK`` to ``clknet_leaf_74_clk_regs`` and
  ``u_alu.forward[18]/CLK`` to ``clknet_leaf_80_clk_regs``: about 6.5 ps later
  each.
- ``u_arbiter.ahead[3][2]/SI``, a BUFx2 and four inverters: its hold from
  ``u_inflight.key[1][183]`` at FF fell to -48.5 ps with the moved clock
  (+2.4 ps in STA with the chain).
- ``u_arbiter.ahead[3][1]/SI``, two inverters: hold from
  ``u_front.u_fuse.entry_word[324]`` at FF -2.7 ps.
- ``u_alu.forward[18]/SI``, a BUFx2: hold from its chain neighbour at FF
  -0.2 ps.
- ``hold4567/A`` (behind ``scan_in[1]``), a BUFx2, and
  ``g_queue[1].u_queue.read_addr[4]/SI`` (first register behind
  ``scan_in[2]``), two inverters: the top's hold from ``scan_in[9]`` and
  ``scan_in[10]`` to them was -2.6 ps and +0.2 ps at FF (skew-1, below).
- ``_05175_``, ``eco_revb_917`` and ``net4405`` routed again: the first
  round's M3 marker, and skew-1's M3 spacings to VSS's via stack at
  x = 59.1 um.

The moves were judged before routing in STA on the routed option with the
sign-off parasitics and a wire load of 0.22 fF/um for each new connection.
Other ways were measured the same way and left: a spare BUFx2 between the
gate and its first tree buffer gave 75 ps but 50 ps of clock slew at TT on
the gate's output (limit 60), and the same buffer after the first tree buffer
gave 52 ps (-13.7 ps into ``ahead``). Spare XNOR2 cells in the clock path were
not tried in the layout, since the equivalence and clock checks might not pass
through them.

Three rounds ran (4 threads each; the route takes about 32 minutes and
reroutes about 210 revision A nets beside the changed ones):

- skew-1 (clock moves, three delay chains, ``_05175_``): ``SIGNOFF FAIL``
  with 28 checks passed, routing failed on two M3 spacings to VSS
  (``eco_revb_917`` and ``net4405``). Setup +1.8 ps, hold +4.0 ps. The top on
  it (not recorded) failed hold in shift and capture at FF, -2.6 ps from
  ``scan_in[9]`` to ``u_slice0/scan_in[1]``: the slice's fast view asks for
  7.4 ps more hold at its scan inputs than ``revb_carry``'s (the cause was
  not traced; the first round's router also rerouted parts of the clock tree,
  147 of 937 clock nets). Every other check of the top that ran passed (it
  was stopped before DRC).
- skew-2 (the two nets added to the reroute list) was stopped in its route
  when the top's hold miss was read.
- skew-3 (delays on the scan inputs 1 and 2 added, ``0b2fd90``): the route
  took 34 minutes and ended with six end-of-line keep-outs on M1 against the
  pin copies' blockages; 2,857 nets differ from revision A in all.

The sign-off of skew-3 (``signoff run signoff/topaz_slice_revb.toml
--record``, and ``make revb-top-signoff REVISION=revb`` with ``--record`` on
the top built from it):

=================== ============================================================
check               result
=================== ============================================================
slice               ``SIGNOFF PASS``, 29 checks; setup +1.8 ps at SS
                    (``u_inflight.order_read[0]`` to ``u_inflight.pending[28]``,
                    revision A's path), hold +4.0 ps at FF (revision A's
                    ``u_front.u_fuse.entry_word[224]/SI``), data slew 265 ps,
                    clock-pin slew 58.7 ps at TT, 51.0 mW and IR drop 0.49%
                    (estimates); frozen passes with the three moved clock pins
                    excepted by name; routing, DRC and LVS pass
moved registers     STA with the sign-off parasitics at SS: into
                    ``u_arbiter.ahead`` +25.4 ps, from it +129.4 ps;
                    ``u_inflight.pending[31]`` +12.0 ps, ``u_alu.forward[18]``
                    +6.3 ps
top                 ``SIGNOFF PASS``, 30 checks; setup +30.6 ps, hold +8.2 ps
                    (FF, shift and capture), +10.6 ps (FF, func), 295.9 mW,
                    IR drop 1.67% VDD and 1.92% VSS (estimates); frozen against
                    revision A's top with no change on M1 to M7
own checks          layer XOR of slice and top: 8 layers differ, none below V1;
                    flat timing setup +1.8 ps (func, slow), hold +2.2 ps (fast,
                    every mode); scan shift of the slice passes (every renamed
                    register on a chain); ``make bad-inputs REVISION=revb`` 15
                    of 15 fail as expected; ``make spare-budget`` passes
                    (``revb`` 1,084 spares; it failed once on the round's 11
                    spares missing from the edit list, and now reads them from
                    the round's file)
=================== ============================================================

rel-s22 is not a fresh-clone run: the slice's first round is rel-s21's
route, rebuilt with ``ECO_ROUTE_REUSE=1``, and the top and its checks ran on
rel-s19's databases.
