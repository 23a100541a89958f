First placement of the top
==========================

The top ``topaz_auc`` was taken through synthesis, floorplan, power grid and
placement with the distributor and the four slices as hardened blocks, so that
every level of the block is now placed. The partitions are seen through
abstracts of their placed databases: the slice at ``FUSE_ENTRIES`` = 8 and the
distributor with its SRAMs split into two groups at its ends. Timing is at the
slow corner with ideal clocks and placement parasitics, against
``constraints/topaz_auc/func.sdc``. Every figure that involves a partition
rests on these abstracts and on the SRAM's typical-only view, so it is an
estimate.

Flow
----

``make abstract-place-topaz_slice abstract-place-topaz_dist`` writes each
partition's LEF and one Liberty view a corner (slow, typical, fast) under
``build/flow/views``, each corner in its own openroad session, from the
partition's SDC with ``set_driving_cell`` moved to ``all_inputs -no_clocks``.
``make place-topaz_auc`` then synthesizes the top with the partitions as black
boxes, places it and runs ``check_place.tcl`` and ``check_top.tcl``. All runs
used 4 threads.

Floorplan
---------

The die follows from the abstracts (slice 85.32 by 132.84 um, distributor
217.998 by 46.44 um) with 6 um edge strips, 8 um pass-through stage regions
and 10 um channels, partition origins on a 0.432 um grid so that their pins
land on the top's tracks. It comes to 400.03 by 201.74 um (1.98:1), against
the plan's 394 by 199 um.

=============== ===================== =========================================
instance        origin (um)           notes
=============== ===================== =========================================
``u_slice0``    (14.256, 6.048)       R0, bank pins straight down to ``bk0_``
``u_slice1``    (109.728, 6.048)      channels of 10.152 um between slices
``u_slice2``    (205.200, 6.048)
``u_slice3``    (300.672, 6.048)
``u_dist``      (91.152, 149.040)     centred, 10.152 um above the slices
=============== ===================== =========================================

=============== ================================ ================================
region          box (um)                         members
=============== ================================ ================================
``pass_west``   (6.0, 6.0) to (14.3, 138.9)      stage 1 (576 flops)
``pass_east``   (386.0, 6.0) to (394.0, 138.9)   stage 2 (576 flops)
``registers``   (6.0, 149.0) to (81.2, 195.5)    AXI4-Lite slave, register file,
                                                 bridge, register clock gate and
                                                 reset synchronizer
``completions`` (170.0, 138.9) to (230.0, 149.0) completion adder
=============== ================================ ================================

The regions are inclusive. Only named registers join them, because the
flattened gates carry no module name, and their logic follows by connectivity.

Of the 4,014 signal ports, the 2,180 bank pins and the 513 flit inputs are
placed straight across from the partition pin that each one connects to. ``pt_in`` and
``pt_out`` span the south band in bit order at the same heights, in groups of
32 at four M4 tracks, ``axil_`` and the scan ports sit on the west edge of the
north band, and ``clk``, ``rst_n``, ``cpl_*`` and ``upd_ready`` on the north
edge over the distributor. The grid has M1 and M2 rails, M5 straps at 2.976 um
for the top's cells, and M6 (4.32 um) and M7 (10.8 um) straps over the whole
die. M6 lands on the partitions' M5 supply pins and V6 uses a 0.078 um cut
pitch. ``check_power_grid`` finds VDD and VSS connected.

Runs
----

=== ============================================== ========= ========= ==============================
run change                                         WNS (ps)  TNS (ps)  result
=== ============================================== ========= ========= ==============================
1   first floorplan                                                    ``DPL-0033``, no database
2   detailed placement optimizer off               -90.3     -335.8    placed, check fails
3   AXI handshake pins grouped, setup repair       +1.8      0         check fails on a port overlap
4   pass-through pins in groups of 32              -0.7      -1.2      check fails on ``check_setup``
5   partition abstracts from their newer placement -0.9      -0.9      as run 4
6   clock tree path dropped from the abstracts     -0.9      -1.4      as run 4
=== ============================================== ========= ========= ==============================

Run 1 stopped in detailed placement::

   [WARNING DPL-0008] Region placement check failed (43).
   [ERROR DPL-0033] detailed placement checks failed.

Legalization put every region member in its region, and ``improve_placement``
then moved 43 stage and bridge flops out. ``ENABLE_DPO`` is 0 for the top.

In run 2 the five AXI4-Lite handshake outputs failed by up to 90 ps. They are
ANDed with the synchronized register reset, which is launched on ``clk``, so
the path from ``clk`` to the ``clk_reg`` edge with 800 ps outside leaves 140 ps
for the flop, the gate and the port buffer. The pins were spread over 46 um of
edge. Grouping them next to ``axil_rst_n`` brought the worst path to -34 ps,
and one ``repair_timing -setup`` after detailed placement
(``post_detail_place.tcl``) to +2.7 ps by resizing 13 cells.

Run 3 failed the port check::

   [WARNING FLW-0950] ports pt_in[487] and scan_out[1] overlap on M4

The stitching moves the top's scan ports next to their chain ends, which lie in
the south band, and found no free track between ``pt_in`` pins 0.23 um apart.
The bus now stands in groups with gaps of about 1.4 um.

Run 6 fixed the abstracts. Written before the partitions' clock trees, a model
keeps ideal-clock arcs but records the unbuffered clock net as a clock tree
path (782 ps in the slice, 1,569 ps in the distributor), and the top's timer
subtracted it from every arc::

   -623.41 -623.41 ^ u_slice3/in_credit[1] (topaz_slice)     before
    158.74  158.74 ^ u_slice3/in_credit[1] (topaz_slice)     after

Paths between partitions were up to 1.6 ns optimistic in runs 1 to 5. The
abstract script now drops those timing groups.

Results
-------

=================================== ==========================================
figure                              run 6
=================================== ==========================================
own cells from synthesis            3,445 (1,432 flops, 7 clock gates)
placed cells (no taps, partitions)  10,211, 1,305 um2, SLVT 2.1%
port buffers, repair buffers        4,003, 3,981
utilization of the free core        5.4% (71.5% with the partitions)
spares                              336 (3.29%), 24 clusters at 24 um
scan chains                         4 of 370 flops
setup WNS / TNS, slow corner        -0.9 ps / -1.4 ps (-80 ps before repair)
hold WNS, fast corner, no tree      -9.0 ps (``scan_in`` to stage 1)
trial global route, M2 to M7        overflow 0 after 22 extra iterations
                                    (15 min), 658,000 um
runtime, floorplan to placement     5.9 min (global placement 2.6)
=================================== ==========================================

Worst setup paths at the slow corner:

================================================== ==========
path                                               slack (ps)
================================================== ==========
register reset to ``axil_rvalid`` (and 4 more)     -0.9
``axil_wstrb``, ``axil_wdata`` to the AXI slave    +1.2
``cpl_count`` to its ports                         +180
bank interface to its ports                        +237
bridge to ``u_slice3/rb_valid``                    +461
pass-through stage 1 to stage 2 (370 um)           +331
distributor to slice, slice to distributor         +593, +644
================================================== ==========

The repeaters of the pass-through bus stand in the channels between the
slices, as planned. The trial route needs its extra iterations, because its
first pass overflows by 56,990 (run 5, mostly M6 over the slices and M2 beside
the repeaters), where the pass-through bus meets the M6 straps. The final
usage is 32% on M2, 22% on M6 and 9% on M7::

   M6              788008        173411           22.01%             0 /  0 /  0
   Total          4951885       1051498           21.23%             0 /  0 /  0

Open items
----------

* ``check-place-topaz_auc`` fails on ``check_setup``: the first stages of
  both reset synchronizers are unconstrained endpoints, because ``rst_n`` and
  ``axil_rst_n`` carry a ``set_max_delay`` but no input delay. With
  ``set_input_delay -clock clk 0`` on both, ``check_setup`` is clean and the
  500 ps bound still governs. The SDC is left to its owner.
* The AXI4-Lite handshakes meet timing only after repair, with no margin
  before the clock tree. Gating them with a copy of the register reset on
  ``clk_reg`` would give them the full 1,140 ps.
* The distributor's slice ports use quarters of its south edge, so the slice
  buses jog up to 124 um in the channel, where the first pass of the trial
  route overflowed (``sl_data``). Over the slice's ``in_`` pins (x = 6.0 to
  46.6 um of its north edge) they would take x = 1 to 24 um of the
  distributor's south edge for slice 0, 26 to 65 for slice 1, 120 to 161 for
  slice 2 and 177 to 217 for slice 3. Slices 1 and 2 then face their ports and
  slices 0 and 3 jog at most 70 um.
* Not run: clock tree, routing, views of the routed partitions, the shift and
  capture modes (the abstracts are written from ``func`` with ``scan_en`` held
  at 0), IR drop and sign-off.
