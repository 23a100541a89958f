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
