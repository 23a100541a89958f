Closure pass on the distributor and the top
===========================================

This pass took the distributor from two sign-off misses to ``SIGNOFF PASS``
and rebuilt the top's clock tree, pins and grid. Each distributor run below
was rebuilt from its saved placement (``3_place.odb``) on 6 threads; the
top runs start from synthesis on 8 threads.

Distributor clock leaves
------------------------

Run dist-final-2 missed the 60 ps clock-pin slew at the typical corner on
217 pins. Its worst leaf, ``clknet_leaf_14__12000_``, drove 31 crossbar
registers from x = 69 to 149 um, routed on M2 and M3 (141 um of wire), and
the slew grew from 17 ps at the leaf buffer to 148 ps at the far pins. The
tree builder clusters sinks by count, so clustering them within 30 um had
not shortened such leaves.

After the tree, ``split_clock_leaves.tcl`` halves the sinks of every leaf
whose span exceeds 20 um until each group fits, and gives each extra group a
copy of the leaf buffer on the same input net, so no sink changes depth. In
run dist-final-3 that cleared the clock-pin slew, but the nets above the
copies grew (one to 27 leaf buffers over 300 um) and their loads saw up to
364 ps, over the 320 ps data limit. Those nets are now split the same way at
60 um or 12 loads (run dist-final-4). The distributor's ``scan_*`` ports
moved from 650 to 350 ps in ``func``, the top budget plus 100 ps, which
leaves the first flop of each chain room for its hold delay.

Run dist-final-4 gave ``SIGNOFF PASS`` (27 checks), but the own spare check
found one leaf copy clocking a spare flop next to an SRAM clock buffer and no
register. The split now judges groups by their functional registers (run
dist-final-5). That run met every check but one output port,
``sl_data[319]``, 5.6 ps short at the slow corner, where the flow's global
route had read +4.1 ps. With setup repaired to a 10 ps margin (run
dist-final-6) the same port was 4.8 ps short: its flop took 146 ps from the
clock to ``QN`` into 16.5 fF. The flop, its inverter and the port buffer then
took their SLVT flavor on the routed database (``make eco-topaz_dist``, cells
in ``flow/topaz_dist/eco_slvt.txt``). The flavors share their layout apart
from the implant layers, so no wire changed; the netlist, DEF, parasitics
and GDS were written again. The whole sign-off run on the result
(``signoff run signoff/topaz_dist.toml -j 8 --record``, 10 minutes) ended
``SIGNOFF PASS topaz_dist: 27 passed``.

=============================== ============= ============= ============= =============
figure                          dist-final-2  dist-final-3  dist-final-4  dist-final-6
                                                                          and its ECO
=============================== ============= ============= ============= =============
sign-off                        FAIL (2)      FAIL (3)      PASS          PASS
setup WNS, slow                 -4.1 ps       met           +5.4 ps       +21.0 ps
hold WNS, fast                  +0.1 ps       -14.4 ps      +7.0 ps       +1.2 ps
clock-pin slew, typical         147.6 ps      met           47.8 ps       41.1 ps
data slew, worst                met           364 ps        met           met
port skew, worst (SS)           met           96.7 ps       38.9 ps       31.6 ps
power, IR drop                  73.9 mW,      \-            75.3 mW,      75.2 mW,
                                0.80%                       0.80%         0.79%
own spare check                 pass          \-            fail (1 flop) pass
=============================== ============= ============= ============= =============

The own checks on the final database of dist-final-6 and its ECO passed
(``make targets-topaz_dist``: starting utilization 46.08%, SLVT 5.64%, 392
spares or 2.16% of 18,170 instances with 56 flops on 26 clock leaves), and
so did the shift through its four chains of 1,015 and 1,016 flops (``make
scan-shift-topaz_dist``). The distributor's views were written again from
this database; their LEF is unchanged.

Top clock tree
--------------

On the trial, the tree builder drove the partitions' clock pins from leaf
nets that the router took on M2 and M3 (350 um of wire to ``u_slice1``, 136
ps of wire delay at both corners), balanced the top's registers to the
partitions with a chain of delay buffers at the root, and left the register
clock gate behind 20 of them. Now ``clock_balance.tcl`` runs after the tree:

* each partition's clock pin gets a buffer 1 um outside its edge, which turns
  the long nets into trunk nets,
* each partition's arrival is its pin buffer's arrival plus the middle of its
  view's clock tree path, at the slow corner, and the latest sets the target,
* the other partitions, the register tree's root and each clock gate move to
  the target by whole buffers, or by leaving out the tree builder's delay
  buffers ahead of them.

In run top-final-7 the gated and ungated registers came to 540 and 561 ps at
the slow corner against a target of 550 ps (the trial: 494 and 606 ps), and
the tree's repair ended at +36.9 ps setup and +10.1 ps hold with no hold
violation (the trial: -216 ps setup).

With both corners loaded the generated ``clk_reg`` took the fast corner's
latency at the slow one, so paths between ``clk`` and ``clk_reg`` read up to
190 ps of skew that neither corner has, and hold repair put three HB4 cells
(617 ps at the slow corner) on bridge paths. The flow's repair leaves these
paths to sign-off (``flow_exceptions.tcl``); the sign-off SDC is unchanged.

Top routing
-----------

Global routing of the first runs overflowed over the slices and in the
channel under the distributor's slice ports.

============ ================================================ ===========================================
run          change                                           global route
============ ================================================ ===========================================
top-final-4  pass-through pins spread evenly, M6 kept at 90%  stopped: scan_out[1] on a pt_in track
                                                              (GRT-0080), the stitch now fails instead
top-final-5  M6 over the slices at 2.16 um (IR study)         24,031 on M6 after 30 extra passes
top-final-6  M6 over the slices, 0.16 um at 1.08 um           1,377 cells over after 15 passes, stopped
top-final-7  VDD and VSS straps interleaved                   23,120 on M6 after 30 and 30 extra passes
top-exp-9    M6 over the slices as elsewhere (4.32 um,        0 after 20 extra passes (25 minutes)
             interleaved), M7 at 7.2 um
============ ================================================ ===========================================

A VDD/VSS pair of straps side by side covers a whole 0.57 um global-routing
row, so every such row had no M6 track; interleaved straps leave at least
three. Even interleaved, M6 at 2.16 um over the slices left too little room:
the overflow of top-final-7 settled at about 30 cells in the channel between
the bands under the distributor's slice ports, where the buses to slices 0
and 1 turn west, and layer assignment then put 23,120 over M6's capacity.
With the top's M6 at 4.32 um over the slices too (run top-exp-9, on the
views of dist-final-6) the tree and its repair ended at +19.4 ps setup and
+10.2 ps hold, and global routing ended with no overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M6              875760        198349           22.65%             0 /  0 /  0
  Total          5042895       1081444           21.44%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:25:05

The IR study (OpenROAD's solver with the sign-off's resistances, partition
power and M7 sources, on the trial's database) gives:

================================================= ========= =========
grid                                              VDD drop  VSS drop
================================================= ========= =========
trial: M6 4.32 um in pairs, M7 10.8 um            2.02%     2.22%
M6 2.16 um over the slices, interleaved, M7 7.2   1.17%     1.15%
M6 4.32 um everywhere, interleaved, M7 7.2        1.64%     1.88%
================================================= ========= =========

The study feeds each slice's current in at one node on the middle of its M5
straps, as the sign-off's solver does, so the drop lies in the slices' own
M5 straps up to the nearest M6 strap. The flow now carries the routable grid
(4.32 um), and the top's IR drop stays open at the study's 1.64% and 1.88%.

Repair at global route then inserted 2,232 buffers on 1,313 nets
(``repair_design``, 20 minutes), and timing repair left setup at -169.5 ps
on 151 endpoints, the worst being the slices' ``scan_in`` pins in ``func``
(``u_slice2/scan_in[0]``), and found 1,466 hold misses, the worst -201.7 ps
into the completion adder (``u_cpl_adder.count[14]``). Hold repair was still
running when the run was stopped for the end of the working time, so no
global-route database of the current flow was saved and nothing after global
routing has been run on it. The slices' scan inputs keep the 650 ps budget of
their buses in ``func`` (Topaz-AUC timing constraints, section Partition port
budgets) while the top's scan pins get 250 ps and the wiring crosses the
die, which the next top run has to settle.
