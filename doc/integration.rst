Topaz-AUC chip integration notes
================================

Topaz-AUC (``topaz_auc``) is one hard block of 403.488 by 203.040 um in ASAP7,
clocked at 1.0 GHz. The memory logic die carries 16 placements of it, one per
DRAM channel, and every placement uses the same views. Inside, the distributor
``u_dist`` sits in the north band and the four slices ``u_slice0`` to
``u_slice3`` in a row in the south band, each above its own bank interface.

All three levels are signed off. The top's views come from run clean-2, a
``make signoff`` from a clean checkout. Every figure of the top below is
marked with the run that gave it.

Views
-----

``make views`` writes every level's views from its final database into
``build/views/REVISION/LEVEL/``. ``make views-LEVEL`` writes one level.
``REVISION`` is the flow variant that is read and defaults to ``base``, so a
metal-only option gets a folder of its own (section Revision B). The target
stops with a message
naming the missing file when a level has no final database, and when the
GDS, netlist or SPEF is older than the database. The views are built, never
committed.

=============================== ==============================================
file                            contents
=============================== ==============================================
``LEVEL.gds``                   layout, the final database's GDS (the top's
                                takes in the partitions' layouts)
``LEVEL.lef``                   abstract with pins, outline and every routing
                                layer that the level uses blocked
``LEVEL_slow.lib``              timing model at SS, 0.63 V, 100 C
``LEVEL_typ.lib``               timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``              timing model at FF, 0.77 V, 0 C
``LEVEL.v``                     final netlist, without fillers and tap cells
``LEVEL.spef``                  extracted parasitics, for every corner
``LEVEL_func.sdc``,             constraints of each mode
``LEVEL_shift.sdc``,
``LEVEL_capture.sdc``
``LEVEL_scan_chains.txt``       chain, position and instance of every scan flop
``logs/``                       tool logs and the SDC of the timing models
=============================== ==============================================

Each timing model is written in an OpenROAD session of its own with only that
corner loaded, from the level's ``func`` SDC without a driving cell on
``clk``, on the routed parasitics with the clock propagated, because with
several corners in one session the fast model takes the slow corner's
clock-to-output. OpenSTA's model writer leaves out the 5% derate of the
level's SDC, so every data input's setup and hold value is then raised to the
constraint that the level's own timing gives with the derate (up to 28.5 ps
of setup at SS and 16.7 ps of hold at FF, runs/top_partition_views.rst).
The models carry no slew limit on their inputs. Setup values are taken at the
slew of a BUFx4 driver and hold values at that of a BUFx16f, since a faster
input needs more hold. An integrator should drive the inputs well under the
kit's 320 ps, since many of them start on a delay cell whose delay grows with
input slew. Every value assumes a slew at ``clk`` of 30 ps at SS, 27 ps at TT
and 25 ps at FF, a little above what the top's tree delivers to the slices
(28.3 ps and 22.7 ps at SS and FF on run top-final-14). A faster clock edge
there makes hold easier, and a slower one needs the models written again with
that slew (``VIEW_CLOCK_SLEW``). The LEF
and the models are made by the same step that writes the partitions' views
for the top's own flow (``make abstract-route-LEVEL``), and for both
partitions they are identical to those. The chain list is traced on the final
database, from each ``scan_in`` pin through the scan flops' ``SI`` and ``QN``
pins, and equals the flow's own list for all three levels of revision A.

The kit has one set of extraction rules, so a single SPEF serves SS, TT and
FF. It is the flow's OpenRCX extraction of the final database (written again
by the SLVT swap ECO where a level has one). Only the Liberty differs between
corners. Sign-off also extracts with that one rule set.

Each mode's SDC is the level's own (Topaz-AUC timing constraints), read on the
final database with its parasitics and written again by ``write_sdc``. The
level's SDC places its port delays at the mean clock arrival through a
sign-off helper that integration does not have. The written file instead names
the register nearest that mean, over the slow and fast corners, as
``-reference_pin``, so it stands alone. Sign-off takes its register over SS,
TT and FF, so the two can name different registers. In the test modes the
SDC is read with the case analysis on ``test_mode`` and ``scan_en`` left out
while the register is chosen, and set again before writing, since OpenSTA
leaves the flops behind a clock gate with its enable held at 1 unclocked.
Comments and reasons are lost in the rewrite, and the Topaz-AUC timing
constraints keep them.

``make views`` took about 16 minutes on 2 threads for all three levels. The
views in the build folder come from these databases:

=============== ================================= ====================== =======================
level           run                               flow                   state
=============== ================================= ====================== =======================
``topaz_slice`` slice-final-2                     commit ``83a7ab6``     signed off
``topaz_dist``  dist-final-6 and its SLVT swap    commit ``a1a6e52``,    signed off
                ECO                               ECO of ``1bd3808``
``topaz_auc``   clean-2                           commit ``b776824``     signed off
                                                  (clean build)
=============== ================================= ====================== =======================

The partitions' GDS and databases have the same SHA-256 as the files of their
passing sign-off runs. The top's revision B database is clean-2's, read with
revision B's slice views and merged with its layout.

Pins
----

Signal pins sit on the die edges, on M5 on the north and south edges and on M4
on the west and east edges. The top's supply pins are its M7 straps, 56 per
rail at a 7.2 um pitch over the whole width, and the chip's grid connects to
them from M8. The partitions' LEFs block M1 to M5 over their whole area, and
the top's blocks M1 to M7 in the same way.

The tables give, per interface, edge and layer, the number of pin shapes and
the offset of the first and last along the edge from the die's south-west
corner (x on the north and south edges and for straps, y on the west and east
edges). The top's table comes from the final database of run top-final-11,
and its pins are the same as those of the earlier runs, since they are placed
at the floorplan. ``make pin-table-LEVEL`` prints a table.

.. Written by scripts/views/pin_table.tcl from 6_final.odb of topaz_auc.

========== ====== ===== ===== ================
port       shapes edge  layer from, to (um)
========== ====== ===== ===== ================
upd_*      514    north M5    102.48 to 300.62
cpl_*      8      north M5    201.36 to 202.22
clk        1      north M5    201.74 to 201.74
rst_n      1      north M5    201.84 to 201.84
pt_out     576    east  M4    6.14 to 139.82
bk0_*      545    south M5    32.98 to 99.41
bk1_*      545    south M5    129.31 to 195.74
bk2_*      545    south M5    225.65 to 292.08
bk3_*      545    south M5    321.98 to 388.42
scan_*     49     west  M4    5.38 to 158.06
pt_in      576    west  M4    6.14 to 139.82
test_mode  1      west  M4    150.86 to 150.86
axil_*     107    west  M4    157.15 to 196.56
clk_reg_en 1      west  M4    175.92 to 175.92
VSS        56     core  M7    2.81 to 398.81
VDD        56     core  M7    3.48 to 399.48
========== ====== ===== ===== ================

Die 403.488 by 203.040 um.

The partitions' tables come from their final databases, the same ones as their
views.

.. Written by scripts/views/pin_table.tcl from 6_final.odb of topaz_dist.

========= ====== ===== ===== ================
port      shapes edge  layer from, to (um)
========= ====== ===== ===== ================
upd_*     514    north M5    9.60 to 207.74
rb_*      75     north M5    53.28 to 60.38
rst_n     1      north M5    83.90 to 83.90
clk       1      north M5    208.51 to 208.51
sl_*      544    south M5    75.55 to 142.46
scan_*    9      west  M4    38.64 to 44.74
test_mode 1      west  M4    44.93 to 44.93
VSS       73     core  M5    2.52 to 216.79
VDD       72     core  M5    2.71 to 214.01
========= ====== ===== ===== ================

Die 217.998 by 46.440 um.

.. Written by scripts/views/pin_table.tcl from 6_final.odb of topaz_slice.

========= ====== ===== ===== ================
port      shapes edge  layer from, to (um)
========= ====== ===== ===== ================
in_*      136    north M5    3.26 to 27.36
rb_*      75     north M5    5.57 to 85.15
rst_n     1      north M5    29.47 to 29.47
cpl_count 5      north M5    58.18 to 58.56
clk       1      north M5    78.91 to 78.91
bk_*      545    south M5    18.72 to 85.15
scan_*    9      west  M4    96.96 to 132.00
test_mode 1      west  M4    132.38 to 132.38
VSS       28     core  M5    2.52 to 82.87
VDD       28     core  M5    2.71 to 83.06
========= ====== ===== ===== ================

Die 85.968 by 133.920 um.

Clocks
------

``clk`` is the only clock pin. The register clock ``clk_reg`` (500 MHz) is made
inside by a clock gate on ``clk``, opened by ``clk_reg_en`` after one register
stage. The die's clock controller drives ``clk_reg_en`` on ``clk``, high in
every second cycle, and must keep it toggling in every cycle, resets included.
If ``clk_reg_en`` is sampled high at ``clk`` edge ``n``, edge ``n + 1`` is a
``clk_reg`` edge. The AXI4-Lite master must use the same enable, so that it
drives and samples the ``axil_`` pins on the block's ``clk_reg`` edges. Every
placement on the die shares that phase. In ``shift`` and ``capture``
``test_mode`` holds the gate open and every flop runs on ``clk``.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's own registers,
at each corner, not from the ``clk`` pin. The chip's flops that drive or
capture a port must therefore be clocked at that arrival, which the chip's
tree can reach by balancing ``clk`` of each placement as a sink with the
insertion delay of the top's timing model. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF, so a longer wire outside must be
buffered next to the pin. Minimum delays are 0 ps on every port.

================================= ======== ========= =======
ports                             input ps output ps clock
================================= ======== ========= =======
``upd_valid``, ``upd_data``       450                ``clk``
``upd_ready``, ``cpl_*``                   450       ``clk``
``bkN_*``                         500      450       ``clk``
``pt_in``, ``pt_out``             550      550       ``clk``
``axil_*``                        800      800       ``clk_reg``
``clk_reg_en``                    500                ``clk``
``scan_*``, ``test_mode`` (func)  250      250       ``clk``
``scan_*``, ``test_mode`` (test)  3000     3000      ``clk``
================================= ======== ========= =======

In the test modes the other ports keep their ``func`` delays, and ``axil_*``
counts against ``clk``. The partitions' budgets inside the top are derived in
the Topaz-AUC timing constraints, section Partition port budgets.

The mean arrival that these budgets assume, at the port registers:

=============================== ========= ========= ========= ===============
registers                       SS ps     TT ps     FF ps     run
=============================== ========= ========= ========= ===============
top, ``clk``                    564       442       374       clean-2
top, ``clk_reg``                539       402       324       clean-2
slice, ``clk``                  295       224       185       slice-final-2
distributor, ``clk``            286       221       186       dist-final-6
=============================== ========= ========= ========= ===============

The top's figures are the mean clock arrivals at its port registers in the
``func`` sign-off run of clean-2. On the same database, read with the
revision B slice's models, every port register arrives within 30.7 ps of its
mean at SS (``func``, bound 50 ps). The partitions' figures matter only to the top.

Resets
------

``rst_n`` (core) and ``axil_rst_n`` (register side) are asynchronous and active
low. Each is synchronized on ``clk`` by two flops next to its pin, and the
path from the pin to the first flop is held to 500 ps inside the block, so the
chip's reset wiring needs no timing of its own.

=============== =================================== ===========================
reset           clears                              minimum low
=============== =================================== ===========================
``rst_n``       partitions, completions,            8 ``clk`` cycles
                ``CPL_TOTAL``, bridge core side
``axil_rst_n``  AXI4-Lite slave, register file,     8 ``clk`` cycles, with
                bridge register side                ``clk_reg_en`` toggling
=============== =================================== ===========================

Either reset can be asserted alone and released in either order. No port
accepts a transfer while the logic behind it is in reset. The bank side of
each channel takes its own reset. Let ``k`` be the first ``clk`` edge at which
``rst_n`` is sampled low and ``r`` the first at which it is sampled high again.
The bank side must be in reset through edge ``k + 3`` and must enter it by edge
``r + 2``, so that no credit or read data of an older request reaches a slice
after its release. With 8 cycles a bank side whose reset lags the pin by up to
10 edges meets both. The cycle behaviour is in the Topaz-AUC interface
specification, section Resets, and the derivation in the Topaz-AUC
implementation plan, section Resets.

Scan
----

Each placement has 24 scan chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_en`` and ``test_mode`` are shared. Shift and capture
run at 100 MHz.

=================== ===================== ============================ ===============
``scan_in`` bits    chains of             flops per chain, k = 0 to 3  run
=================== ===================== ============================ ===============
3:0                 the top's own logic   370, 371, 371, 371           top-final-12
7:4                 ``u_dist``            1,015, 1,016, 1,015, 1,016   dist-final-6
11:8                ``u_slice0``          1,728, 1,729, 1,729, 1,729   slice-final-2
15:12               ``u_slice1``          as ``u_slice0``
19:16               ``u_slice2``          as ``u_slice0``
23:20               ``u_slice3``          as ``u_slice0``
=================== ===================== ============================ ===============

* Within a level, chain ``k`` takes the ``k``-th horizontal band of scan flops
  from the south, runs east through the lower half of its band and back west
  through the upper half, so both ends lie at the west edge.
* Every scan flop passes its bit inverted (output ``QN``), so a bit leaves a
  chain of odd length inverted. In both partitions' final databases the
  buffers and inverters along the chains leave the bit as it is.
* The order of every chain is in ``LEVEL_scan_chains.txt`` of the views.
* The longest chain (1,729 flops) shifts in 17.3 us. The shift simulation
  (``make scan-shift-LEVEL``) passed every chain of both partitions' final
  databases.
* The reset synchronizers and the spare flops are chain members. In the test
  modes the tester drives both resets on the test clock.

Power and IR drop
-----------------

The sign-off run of clean-2 gives 291.4 mW per placement at TT on the
testbench's sustained workload. Each partition counts with the power of its
own sign-off run (49.9 mW for each slice, 75.2 mW for the distributor), which
leaves about 16 mW for the top's own cells. Sixteen placements take about
4.7 W. These figures are estimates, because each SRAM counts 2.5 mW (60 mW for
the block's 24 SRAMs).

The specification allows a static drop of 3% per rail. Since the drops of the
levels add, the locked limits share it out as 2.0% to the top and 1.0% to
each partition. That uses the whole 3%, so no share is left for the chip. The
block's figures assume ideal supplies on the top's M7 straps, and any drop in
the chip's grid down to them comes on top of the 3% and has to be covered by
the die's own budget.

=============== ======= ====================== =================
level           limit   figure (estimate)      run
=============== ======= ====================== =================
``topaz_slice`` 1.0%    0.49%                  slice-final-2
``topaz_dist``  1.0%    0.79%                  dist-final-6
``topaz_auc``   2.0%    1.64% VDD, 1.88% VSS   clean-2     
=============== ======= ====================== =================

The top's figures load its grid with each partition's own sign-off power. All
of them rest on 2.5 mW per SRAM.

Revision B
----------

Revision B is a metal-only change of the slice: V1 and above are rewired, and
the new logic comes from spare cells that were placed in revision A. It adds
row-hit priority to the bank arbiter and the sticky carry flag in bit 16 of
the slice's ``STATUS`` register (Topaz-AUC implementation plan, section
Revision B, and Topaz-AUC interface specification, section Revision B). Row-hit
priority waits on the memory controller's review of refresh fairness, so a
second metal-only option, ``revb_carry``, carries the carry flag alone. Both
are drawn from the same signed-off revision A slice by the same ECO scripts,
and either can go out as the metal masks. The carry flag has the same address
and bit in both, so software sees one register map. The four slice instances
take the same layout. For integration:

* The top's outline, pins, LEF, netlist, placement, wiring, parasitics and
  SDC are those of revision A. No port, budget or clock arrival of the block
  changes.
* The distributor does not change. Its views for either option are written
  from its revision A database and are its revision A views.
* The slice's outline and pins are frozen, so the slice's LEF stays. Its
  clock tree keeps every cell and place; in ``revb`` the clock pins of the
  ``u_arbiter.ahead`` registers' clock gate and of two revision A registers
  move to later leaves of that tree (``eco/revb/skew_revb.json`` gives each
  move and its reason). The slice's timing models and layout change, and with
  them the top's timing models and GDS.
* The scan chains keep their order and length; in ``revb`` five chain hops
  pass spare buffers or inverter pairs, which hold those hops' timing after
  the clock moves. Inside each slice the spare
  flops that hold the new registers (and in revision B some bits of
  ``u_arbiter.ahead``) take new names at the same chain positions, which the
  option's chain list gives.

``REVISION`` picks the option (``revb``, the default, or ``revb_carry``).
``make revb-topaz_slice REVISION=revb_carry`` builds the slice's database of
that option, ``make revb-topaz_auc REVISION=revb_carry`` builds the top's from
it, and ``make views REVISION=revb_carry`` then writes the views into
``build/views/revb_carry/``:

=============== ========================================= ==============================
level           database read                             timing models
=============== ========================================= ==============================
``topaz_slice`` the slice ECO, flow variant ``revb`` or    from that database
                ``revb_carry``
``topaz_dist``  revision A (dist-final-6 and its ECO)     from that database
``topaz_auc``   revision A (clean-2), flow variant of the timed with the option's
                option, GDS merged again with the         slice models
                option's slice
=============== ========================================= ==============================

The top's variant holds copies of revision A's final database, DEF, netlist,
SPEF and SDC. Its GDS is merged again from the same DEF with the option's slice
GDS. The slice's timing models for the top are written from the option's
slice database, one corner a session as for revision A. The LEF written beside
them matches revision A's pin by pin (only the supply pins are listed in
another order), and revision A's file is kept.

A layer XOR of revision A's and the option's GDS must find no difference
below V1, at the slice and at the top. On revision B run revb-copies-4 it
finds none at either level. M2 to M5 and V1 to V4 differ. The ECO routes every
cell as a copy whose pins keep only the places where a via leaves the first
metal as it was, and puts back revision A's M1 enclosures whose vias it took
away.

Estimates and open items
------------------------

* The SRAM (``fakeregfile_64x64``) has a typical view only. Every corner reads
  it with a 10% derate, so any path through an SRAM, and the partitions' slow
  and fast models, rest on it. The power and IR figures rest on 2.5 mW per
  SRAM.
* The kit has no layout for the SRAM, so the GDS holds an empty
  ``fakeregfile_64x64`` cell at each of the 24 SRAM places.
* The partitions' SDCs were read back in OpenSTA with their own netlist, SPEF
  and SS Liberty. In ``func`` setup came to +8.1 ps (slice) and +18.4 ps
  (distributor) against sign-off's +6.8 ps and +21.0 ps, and hold at SS equal
  to sign-off's. In ``shift`` OpenSTA's ``check_setup`` reports 5,096
  unconstrained endpoints on the slice, with the level's own SDC as with the
  written one, where sign-off counts none. We have traced neither the setup
  difference of up to 2.6 ps nor these endpoints.
