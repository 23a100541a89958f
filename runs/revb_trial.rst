Revision B trial synthesis of the slice
=======================================

Revision B adds row-hit priority with a wait bound to the bank arbiter, and a
sticky carry flag in the slice's ``STATUS`` register. It is written as
``eco/revb/slice.patch`` against ``rtl/slice``. We synthesized it once next to
revision A so that the spare mix can be sized by cell type. The numbers below
are for one slice at the RTL's ``FUSE_ENTRIES`` of 8.

The change
----------

* Each bank keeps an open row (17 flops) and a valid bit. Both are loaded from
  the bank's own head when it is granted. ``bk_rd_row_hit`` is not used by the
  arbiter. It arrives a read latency after the grant and names no bank, while
  the row of the granted request is known at once. A refresh that closes a row
  unseen costs an activate and never a wrong result.
* A head hits when its row equals the open row. After the chained head, which
  keeps its rules and ``CHAIN_LIMIT``, the arbiter picks round robin among
  waited-out banks, else among row hits, else among all eligible banks.
* Each bank has a 4-bit wait count. It counts grants to other banks while the
  bank is eligible, holds while it is not, stops at 8 and clears when the
  bank is granted. A bank at 8 is waited out. The bound of 8 is the one in the
  implementation plan (section Revision B).
* The carry of an add is rebuilt from bit 31 of its addends and its sum, for
  the fuse buffer's pair sum (when port 1 joins port 0), its entry sums on
  ports 0 and 1, and the ALU's sum. The pair carry is taken in the match stage
  and registered beside the pair sum, because the fuse stage keeps port 0's
  operand only inside the combined addend. The fuse buffer and the ALU each
  register their carry, and the register block sets the flag from either one.
* ``STATUS`` bit 16 reads the flag. A write to ``STATUS`` with bit 16 set clears
  it, and a carry in the same cycle wins. The core reset clears it. The
  interface specification (section Revision B) names this bit, so no new
  partition port is needed.

Trial synthesis
---------------

``make -f eco/revb/trial.mk`` copies ``rtl/`` to ``build/revb/rtl``, applies
the patch and runs the partition flow's synthesis (``synth.tcl`` with the
slice's ``config.mk`` and the ``DONT_USE`` list of the Makefile) twice, as
``FLOW_VARIANT`` ``reva`` and ``revb`` under ``build/revb/flow``. Only the
source list differs. Each run took about 50 s.

Revision A came to 29,067 cells and revision B to 29,489 (+422), with cell
area going from 5,138.7 to 5,195.4 um2. Flops rose by 93: 68 open-row bits, 4
valid bits, 16 wait-count bits, three carry registers, the flag, and
``rb_wdata_q[16]``, which revision A removes because no register reads it.
The open rows also gained 4 clock gates. The combinational functions moved by
up to 279 cells each way, 1,436 in absolute sum, because ABC restructures the
whole flattened slice when a cone changes. An earlier pair of runs, before an
unrelated edit of the eviction logic, gave +216 cells with the same +93 flops
and +4 clock gates. The flat delta is therefore no measure of the
combinational cells that the change needs:

============ ======= ======= ======= ================= =======
function     rev A   rev B   delta   function          delta
============ ======= ======= ======= ================= =======
DFFHQN       6,607   6,700   +93     AND2              -135
ICG          111     115     +4      OA21              +165
INV          2,031   2,076   +45     AND3              +58
NAND2        1,976   2,255   +279    OA22              +41
NOR2         454     393     -61     OA211             -36
AOI21        692     600     -92     OAI22             +31
OAI21        295     246     -49     XNOR2             +52
all cells    29,067  29,489  +422    XOR2              +11
============ ======= ======= ======= ================= =======

The added logic was then synthesized on its own, as scratch modules
(``build/revb/delta``, not kept) with the revision A nets that they tap as ports (head rows, ``grant``, ``eligible``, the
round-robin masks, bit 31 of the addends and sums, the register request). The
flow's settings map it to 349 cells: 93 flops, 4 clock gates and 252
combinational cells, of which 71 are XOR2 or XNOR2. Spares have no clock gate,
and none can be added after the clock tree, so the ECO builds a hold mux for
every open-row bit instead.

Mapped onto the spare types alone (the flops through ``dfflibmap``, then ABC
with every other cell barred), the count depends on the ABC script by up to a
quarter. We ran Yosys's default script and the flow's area script on each
change and took the larger count of each type:

============ ======== ======== =======
type         change 1 change 2 slice
============ ======== ======== =======
SDFH         88       5        93
NAND2        206      14       220
NOR2         144      13       157
OAI21        102      7        109
AOI21        33       6        39
INV          99       18       117
AOI22        18       1        19
XOR2         14       0        14
XNOR2        26       0        26
BUF          1        0        1
total        731      64       795
============ ======== ======== =======

No single mapping needs all of these at once (change 1 came to 569 and 715
cells). ASAP7 has XOR2 and XNOR2 cells, so no NAND equivalent is needed. It has
no MUX2, so a mux is an AOI22 and an inverter. The open-row hold needs only the
AOI22, because the SDFH's QN output restores the polarity.

Proposed spare mix
------------------

The slice grid has about 60 clusters at a 12 um pitch. We propose 26 cells per
cluster, which gives every type at least 1.5x of the need above:

========== ==== =========== ========= ======
type       need per cluster per slice margin
========== ==== =========== ========= ======
NAND2x1    220  6           360       1.6x
NOR2x1     157  4           240       1.5x
OAI21x1    109  3           180       1.7x
AOI21x1    39   1           60        1.5x
AOI22x1    19   1           60        3.2x
INVx1      117  3           180       1.5x
XOR2x1     14   1           60
XNOR2x1    26   1           60
BUFx2      1    1           60
SDFHx1     93   3           180       1.9x
TIEHI/LO   0    1 + 1       120
total      795  26          1,560
========== ==== =========== ========= ======

XOR2 and XNOR2 are counted together because an inverter turns one into the
other. Their 120 cells are 3x the mapped need and 1.8x the 68 XNOR2 of a
hand-built row compare. The slice then holds about 1,560 spares, 5.1% of its
instances, against 840 (2.8%) in the first placement. That is about 193 um2
of cells against 104 um2 today, or about one point of utilization.

The distributor and the top are left alone by revision B and only need the 2%
share, flops included. We keep today's 14-cell cluster there (2 NAND2, 2 NOR2,
2 INV, 2 SDFH, and one each of BUF, AOI21, OAI21, XOR2, TIEHI and TIELO):

=========== ======================== ========== =================
level       instances without spares 2% floor   14-cell clusters
=========== ======================== ========== =================
distributor 15,825 (first placement) 323        24 (336 cells)
top, own    2,500 to 3,800 (trial)   52 to 78   4 to 6 (56 to 84)
=========== ======================== ========== =================

The top's figure rests on an estimate from a trial synthesis without a run
record. With ``SPARE_FRACTION`` at 2.5% the grid adds about a quarter more.

Bench
-----

A scratch Verilator bench of the patched slice alone (``build/revb/tb``, not
kept) drove one missing bank against three banks streaming row hits, after
all four had spent their credits on one row each. Bank 0's heads alternated
between two rows, so every one of them missed. Revision B served bank 0 at
grants 9, 18, 27, 36, 45 and 54, with only row hits before each. Revision A
served it at 4, 8, 12, 16, 20 and 24. With the wait count disabled, bank 0
waited until grant 91, when the 90 row hits had run out. This is the failing
case of R12.

The carry cases set the flag from each of the four adders, exactly one carry
each: the ALU (0xFFFFFFF0 + 0x20), the fuse pair (0x80000000 twice in one
flit), and the fuse entry on port 0 and on port 1 (0xC0000000, then 0x40000000
one flit later). The memory words came out right in every case. Adds without a
carry and a min left the flag clear. A ``STATUS`` write with bit 16 clear left
it set, and one with bit 16 set cleared it. A carry forced into the cycle of a
clear left it set. Revision A failed 8 of its 15 checks (the forced case
needs revision B's signal names).

What was not checked
--------------------

* The combinational counts come from separate modules that hold the added
  logic. They were not proven equivalent to the patch.
* No four-state simulation was run. Icarus does not elaborate the fuse buffer
  or the input buffer.
* Timing was not run. The row compare sits on the grant path, between the head
  registers and the grant.
* ``SPARE_REGIONS`` covers the fuse buffer, the arbiter and the ALU. Change 1
  also taps the queue heads (``g_queue``), and change 2 needs the register
  block and the ``rb_wdata`` port register.
* About 730 of the 795 cells belong near the arbiter and the queue heads. A
  uniform 12 um grid holds 13 clusters (338 cells) within 24 um of a point, x
  plus y, so those regions need a denser field or the ECO must reach about
  50 um.
* ``spares.tcl`` uses one mix for every level. The slice's mix needs a
  per-level setting.
* The fuse buffer's file is not committed yet and changed during this work.
  The patch is against its current text and must be refreshed if it changes
  again.
