Partition views with the partitions' derates
============================================

The top is placed, repaired and signed off on timing models of the routed
partitions (``flow/scripts/top_abstract.tcl``), while flat timing
(``make flat-timing``) reads every level's netlist and parasitics. On
top-final-12 the two disagreed: the top passed on the models and flat timing
missed setup by 46.3 ps and hold by 4.3 ps, on paths that end inside a
partition.

Cause
-----

``write_timing_model`` leaves ``set_timing_derate`` out. Each input pin's
setup and hold constraint in a model is taken from underated delays, while the
partition's own sign-off derates its clock and data paths by 5% each way. For
the slice's ``bk_rd_data[207]`` at FF (data 74.0 ps through two hold cells,
capture clock 195.4 ps from the pin, library hold 5.2 ps):

=============================== ==========
hold constraint                 ps
=============================== ==========
model as written                113.3
slice timed alone, derated      126.5
the same without the derate     113.4
=============================== ==========

The derate is worth 28.5 ps of setup at SS and 16.7 ps of hold at FF on the
worst input pin of the distributor, 27.3 and 15.8 ps on the slice.

A second, smaller error comes from input slew. The models' constraints are
scalars taken at the slew of the partition's own input driving cell (about
15 ps), and many input paths start on an HB4xp67 delay cell, whose delay at SS
grows from 102 ps at 20 ps of input slew to 122 ps at 80 and 196 ps at 320.
On top-final-12, 283 partition input pins stood above 320 ps (up to 1,175 ps
on the register bus into ``u_slice3``) and 639 above 80 ps, which sign-off does
not see, since the models carry no slew limit.

Fix
---

``flow/scripts/view_ocv.tcl`` times every data input pin of the partition in
the session that writes its model, with the partition's own SDC and derates,
the input arriving at 0 and no clock uncertainty, and raises the model's setup
and hold values to the derated constraint (hold = -slack, setup = period -
slack). All 1,676 values of the slice and 2,144 of the distributor were
raised at every corner. A rewritten slice model at FF equals the one in use
byte for byte.

Slew limit trials
-----------------

An 80 ps limit on the models' data inputs was tried first, so that the top's
repair would buffer the long nets between the partitions.

================ ============================ ============================
run              placement                    global routing
================ ============================ ============================
top-final-13     global placement redone on   577 overflows after ten
                 the limited models; 342      passes, failed in the
                 repeaters at placement, 232  incremental passes of the
                 at the tree                  clock rebalance (GRT-0232)
top-final-13b    top-final-11's global        682 overflows after ten
                 placement; 1,344 repeaters   passes (probe), 9.9 minutes
                 on 630 nets
================ ============================ ============================

The repeaters land in the 10 um channel between the slices and the
distributor, where the buses between the partitions run along the die
(``sl_data``, ``rb_rdata``). top-final-13's first global route was still
clearing overflow after 50 passes and 55 minutes, where top-final-12's had
finished in 6. The limit is therefore left out of the models
(``VIEW_INPUT_SLEW`` is empty), and the top's slow-corner ECO buffers any
routed partition pin over 320 ps at its driver instead (``ECO_BLOCK_SLEW``).

Run top-final-14
----------------

top-final-14 starts from top-final-11's global placement, on the derated
views without a slew limit, with the flow of ``bd97293`` (slew margin 25%,
``test_mode`` free after the tree). Repair at placement inserted 327 buffers
on 139 nets and after the tree 207 on 18. The clock rebalance's first global
route needed 12 extra passes and left no overflow. Repair at global route
then found 917 slew violations at the 25% margin and inserted 1,464 buffers
on 900 nets, and 863 hold buffers, in a 52-minute step. Detailed routing
ended with no violation after 24 minutes.

The flow's final report, with all corners in one session, reads:

=============================== ===========
figure                          value
=============================== ===========
setup WNS / TNS                 -24.0 / -30.0 ps
hold WNS at FF                  -7.0 ps (``bk0_rd_data[192]`` into ``u_slice0``)
slew violations                 7 (worst ``_2549_/A``, 485 ps at SS)
clock insertion at SS           about 720 ps (top-final-12: 583)
=============================== ===========

The timing ECO (``make eco-hold-topaz_auc``, scripts of ``37eb76f``) ran in
three sessions:

* Slow corner: 226 nets over 90% of their slew limit from the extracted
  slews (54 drivers resized, 171 given a BUFx12f at their driver, one clock
  net left), and 49 delay cells on hold misses at SS. Its first try stopped
  in global routing (GRT-0116, 125 overflows after 50 passes); the session
  now leaves any overflow after ten passes to the detailed router. The
  router ended at two markers after 64 passes.
* Slow corner: setup slack of every register input and output.
* Fast corner: 34 hold misses, 51 delay cells, none left. The router again
  ended at the same two markers.

Whole sign-off of the result (``make signoff-topaz_auc``) ended in
``SIGNOFF FAIL`` with 25 checks passed; routing and clocks failed, slack is
open, and electrical failed only because its pending row had no miss left
under it (the row is removed):

=============================== ================= ========================
check                           top-final-12      top-final-14
=============================== ================= ========================
slack: setup at SS              -0.5 ps           -35.0 ps (165 endpoints)
slack: hold, worst corner       -2.2 ps (SS)      +2.4 ps (FF, shift)
electrical: slew                430 ps, 19 pins   pass
clocks: port skew at SS         44.9 ps           98.0 ps
routing                         pass              2 M3 spacing markers
DRC, LVS, IR, bench, mutants    pass              pass
=============================== ================= ========================

The setup miss is inside the top, on the pass-through bus
(``u_pt_stage1.data_out[304]`` into ``u_pt_stage2.data_out[304]``), and the
port skew miss is on the same registers (``u_pt_stage2.data_out[3]`` at
563.6 ps against a mean of 661.6 ps at SS). The capture leaf
(``clkbuf_leaf_49_clk_regs``) hangs on a repair buffer of a long register
tree net (``wire11237``, 54.4 fF, 272 ps of slew at the leaf's input) and
arrives about 180 ps ahead of the launch leaf, which the clock rebalance had
set on global routes. Repair at global route then inserted 1,464 buffers
with the 25% slew margin, and the legalization that followed moved the
tree's neighbours. That order (rebalance ahead of the flow's repair) is the
next thing to change. The two router markers are spacing between a new
buffer's net (``eco_slew_net_15317000``) and the distributor's M3 edge.

``eco_reroute.tcl`` was then run on a copy of the result (top-final-14r):
the one net named by the markers lost its wires, and the detailed router
ended with no marker after six passes (50, 46, 22, 22 and 0 on the way) and
the same 165 setup misses at SS in the session. ``signoff run --only routing``
on that database found no marker and failed only on the pending row that
still names them. top-final-14r has no GDS of its own and was not signed off
whole.

Flat timing on top-final-14 (``make flat-timing``): setup -35.0 ps, the same
top-level path, and hold -3.7 ps (func) and -4.2 ps (shift) at FF on bank
read data into ``u_slice1``. The distributor-to-slice paths of top-final-12
(-46.3 ps) no longer lead the list. At the slices' bank read inputs flat timing
still reads about 13 ps less hold than the views do (sign-off's worst hold
in func at FF is +9.3 ps), although the views now carry the derate, and the
cause of that gap has not been found. One lead, read from the reports but
not tried: for ``bk1_rd_data[86]`` the view's hold is 138.4 ps, while flat
timing needs about 149 ps from the slice's clock buffer at the top. The view
session drives ``clk`` with no slew (the slice's first clock buffer takes
23.8 ps there, 33.8 ps in flat timing with the top's wire and 8 ps of slew)
and the data inputs through a BUFx4 (about 15 ps of slew against 7 ps in
flat timing), and both differences shorten the view's hold.

The views now take both into account (commit ``579efcd``), which moved the
slices' hold values by 5.9 ps at FF. Most of the gap, though, came from flat
timing's own reference for the port budgets, the mean over every register of
the flat design instead of the top's own registers (runs/top_clock_eco.rst,
section Flat timing).

Not done: the models' setup is not characterized at a larger input slew.
``set_input_transition`` does not take effect over the SDC's driving cell in
the view session, so the slew error stays in the models and only flat timing
shows it.
