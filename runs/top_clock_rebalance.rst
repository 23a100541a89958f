Top clock: balance on global routes
===================================

Run top-final-11 balanced the top's clock branches after the tree, on
placement estimates, and met them there. After routing, sign-off found the
register clock's registers about 100 ps ahead of the register tree, which
gave the setup and hold misses between clk and clk_reg, the output hold miss
of the AXI4-Lite outputs in shift mode, the port skew of the completion
outputs and the slew on the register tree's leaf inputs. We timed the run's
databases again at the slow corner with one corner loaded, on three kinds of
parasitics, before changing the flow.

Where the estimate went wrong
-----------------------------

Mean clock arrival at the slow corner (ps), partition figures as clock pin
buffer plus the view's insertion delay:

=============================== ================ ============== =================
group                           placement (tree) global routes  routed (sign-off)
=============================== ================ ============== =================
partitions                      560 to 569       570 to 596     558 to 587
register tree, mean             576.6            650.1          637.9
register tree, earliest/latest  507 / 611        600 / 703      584 / 700
register clock's registers      532.5            555.9          507.7
gates under the register clock  576 to 581       601 to 607     553 to 558
=============================== ================ ============== =================

* The register tree's nets into its leaf buffers run from the channel under
  the distributor down the die's left and right edges, where the port
  registers stand. ``clknet_3_0_0_clk_regs`` joins 13 leaf buffers along
  60 um of the left edge to a driver 180 um away. Its guides hold 79 um of
  M5 along the edge strip next to 110 um of M6 and 86 um of M7, so its far
  leaves saw 433 ps of slew and arrived 65 ps later than placed. The leaves
  of ``clknet_3_3_0_clk_regs`` (eight loads over 150 um, routed up to the top
  edge and partly on M4) arrived 152 ps late.
* Global routing saw these nets within about 25 ps and the slew within a few
  per cent (407 ps and 433 ps against 406 ps and 425 ps at sign-off). The
  placement estimate gave 89 ps of slew on the same pin.
* Setting the clock's layers again in the global-routing session changed no
  guide: the router keeps the leaf nets' trunks on M5 in the edge strips.

What the flow does now
----------------------

``clock_rebalance.tcl`` runs ahead of the flow's global route. It routes the
top once, times it on those routes, and then:

* gives each net into the leaf buffers whose slew passes 240 ps a buffer at
  the centre of each group of its loads (groups of at most 70 um), so the
  long wire drives one input;
* brings every leaf of the register tree within half a buffer of the latest
  by buffers at its input;
* sets the partitions, the register tree and each clock gate to the later of
  the latest partition and the register tree's mean, gate depth by depth
  (four gates sit under the register clock gate), in two passes.

Each step is followed by an incremental global route and a new estimate.
The flow's own global route and repair follow.

On global routes in run top-final-12, the branches came to:

============================ =========
branch                       arrival ps
============================ =========
target                       661.8
partitions                   655.1 to 674.0
register tree mean           661.7
clock gates                  653.3 to 669.1
register clock's registers   659.6
============================ =========

Timing ECO on the routed database
---------------------------------

The flow's sessions load both corners, in which the register clock's latency
mixes them, so paths between clk and clk_reg stay out of its repair. The ECO
(``make eco-hold-topaz_auc``, run by ``final-topaz_auc``) loads one corner a
session with the project's own SDC:

* the slow corner repairs slew (10% margin) and hold within its own setup
  slack, with ``test_mode`` and ``scan_en`` freed, since repair passes over
  constant nets (``eco_repair.tcl``);
* the slow corner's setup slack of every register input and output is written
  (``eco_slacks.tcl``);
* the fast corner puts delay cells, sized to the missing slack, in front of
  each register input and output still under 10 ps of hold: a scan input
  always, a data input or output while the slow corner's setup slack carries
  2.6 times the cells' delay (``eco_hold.tcl``).

Only new and resized cells move, the nets that changed lose their wires and
are routed with the rest standing, and the database is written ahead of
extraction, which drops the router's patches. A first try wrote it after
extraction, and sign-off then found 12,438 M2 and 1,070 M3 minimum-area
markers and 9,280 V1 enclosure markers.

The three sessions have not yet run end to end as one ``make`` target:
top-final-12 took the fast-corner session in an earlier form (one script,
without the shared procedures), and the slow-corner session ran on its
database afterwards (top-final-12r).

Results
-------

Run top-final-12 is the flow of commit 3e0d0e8 from top-final-11's tree
database, with the fast-corner session of the ECO in an earlier form (scan
inputs, data inputs and outputs; the slow-corner session did not exist yet).
The ECO found 28 hold misses at FF (worst -37.2 ps, single corner), put 188
delay cells in, and routed them with no violation (FF hold +10.1 ps after).

Whole sign-off (``signoff run signoff/topaz_auc.toml``, 8 threads):

=============================== ===================== =====================
check                           top-final-11          top-final-12
=============================== ===================== =====================
setup, SS                       -51.3 ps (33 ends)    -0.5 ps (1 end)
hold, FF                        -99.0 ps (53 ends)    +9.3 ps
hold, SS                        -65.3 ps              -2.2 ps (1 end)
output hold, shift FF           -61.5 ps              +2.3 ps
port skew, clk at SS            61.0 ps               44.9 ps
register clock mean, SS         504 ps (clk 594)      564 ps (clk 583)
slew, SS                        406 ps (33 pins)      430 ps (19 pins)
routing, DRC, LVS               pass                  pass
IR drop VDD / VSS               1.64% / 1.88%         1.64% / 1.88%
=============================== ===================== =====================

It ends ``SIGNOFF FAIL`` with slack and electrical open and clocks failing
only on its stale pending row, which is now removed. The remaining misses:

* setup -0.5 ps on ``pt_in[35]`` into ``u_pt_stage1.data_out[35]``, whose
  input took three hold cells in the flow's repair at the fast corner;
* hold -2.2 ps at SS on ``scan_in[3]`` into the SI pin of
  ``u_axil_slave.axil_rdata[6]``, which the fast-corner session cannot see;
* slew on 19 pins at SS: the register clock gate's SE pin on the
  ``test_mode`` net (430 ps), which the flow's repair passes over because
  the functional SDC holds ``test_mode`` constant, and repeater inputs of the
  pass-through bus (up to 366 ps).

Slow-corner session, run top-final-12r
--------------------------------------

``eco_repair.tcl`` was run once on top-final-12's database (6 threads,
about 30 minutes, router ending with no violation). It put 33 delay cells on
inputs that missed hold at SS and resized 7 cells, and inserted no buffer:
the resizer judges slew on its own placement estimate of the wires, which
sees none of the routed nets' excess. Timed with the project's SDC, one
corner a session, by the flow's timer (not by sign-off):

=========================== ============= ==============
figure                      top-final-12  top-final-12r
=========================== ============= ==============
hold, SS                    -2.2 ps       +25.6 ps
hold, FF                    +9.3 ps       +9.5 ps
setup, SS                   -0.5 ps       -3.1 ps
slew violations, SS         19            16
=========================== ============= ==============

It was not signed off, and top-final-12 stays the reference.

A second try on top-final-12r's database (run top-final-12d, not kept in the
scripts) gave every input over 300 ps of extracted slew a buffer halfway
between its driver and itself. It found 327 such inputs, most of them
partition pins of the register bus (up to 1,175 ps into ``u_slice3``, which
sign-off does not limit), and routed them to one router marker. Timed by the
flow's timer at the slow corner it came out worse: setup -123.9 ps and 115
slew violations, since many midpoints fell inside a partition and the
buffers were legalized far from them. The next attempt should place such
buffers in the channels along the route. The two
causes of the slew misses go into the flow for the next run (not run yet):
the top's ``SLEW_MARGIN`` rises from 15 to 25, and ``flow_exceptions.tcl``
frees ``test_mode`` after the tree as ``scan_en`` already is, so repair at
global route buffers the register clock gate's test enable.

``make flat-timing`` on slice-final-2, dist-final-6 and top-final-12 gives
setup -46.3 ps in func at the slow corner (run top-final-11: -63.6 ps) and
hold -3.6 ps (func, capture) and -4.3 ps (shift) at the fast corner (-99.0 ps
before). The setup path runs from the distributor's ``sl_bank[1]`` through a
60.7 fF top-level net with no repeater into ``u_slice0``: the distributor's
BUFx2 output sees 284 ps of slew and the slice's first hold cell 631 ps of
delay. The top's timing on the partitions' views does not show it. The hold
path is bank read data into ``u_slice1``, 4 ps beyond the slice's own margin.

``make targets-topaz_auc`` and ``make scan-shift-topaz_auc`` pass on
top-final-12 (spares 2.60%, SLVT 2.85%, every chain shifts).
