Placement and floorplan checks on bad inputs
============================================

``make place-LEVEL`` ends with two checks on ``3_place.odb``:
``flow/scripts/check_place.tcl`` (the CI gate: constraints, macros, ports, cells,
supplies) and ``scripts/check_floorplan.tcl`` (utilization, keep-outs, macro
orientation and pin room, pin sides and layers, routing layers, scan chains,
spares). Each was seen to fail on a bad input before it was trusted. The first
three cases below were real faults of the flow at the time; the others were
made on purpose on the placed slice.

============================================== ===================================================================
input                                          failure
============================================== ===================================================================
spares without supplies (flow fault)           ``FLW-0950 supply pin spare_9_xor2_0/VDD is not on a POWER net``
chains paired with ports by height (flow       ``FLW-0961 scan chain 0 does not reach scan_out[0]``
fault)
scan port moved onto a register-bus pin        ``FLW-0950 ports rb_rdata[18] and scan_out[2] overlap on M4``
(flow fault, distributor)
SDC with ``set_load`` on ``bk_write_data*``    ``STA-0366 port 'bk_write_data*' not found``, then
                                               ``check-place-topaz_slice: the SDC names objects that do not exist``
``MAX_ROUTING_LAYER=M6 PINS_WEST=scan_*``      ``FLW-0961 routing layers are M2 to M6, not M2 to M5`` and
                                               ``FLW-0961 port test_mode ...`` (no side), ``FLW-0962`` exit 1
SDC without the ``cpl_count`` output delays    ``Warning: There are 5 unconstrained endpoints.``, then
                                               ``FLW-0950 check_setup reports problems``, exit 1
copy of the placed slice with bank 1's SRAM    ``FLW-0950 macro g_queue[1]... is PLACED, not fixed`` and
moved 5 um onto bank 0's                       ``FLW-0950 macro g_queue[1]... overlaps g_queue[0]...``, exit 1
============================================== ===================================================================

The settings and SDC cases were run as::

   make check-place-topaz_slice FLOW_ARGS="SDC_FILE=$PWD/build/flow/bad_func.sdc"
   make check-floorplan-topaz_slice FLOW_ARGS="MAX_ROUTING_LAYER=M6 PINS_WEST=scan_*"
   make check-place-topaz_slice FLOW_ARGS="SDC_FILE=$PWD/build/flow/bad_unconstrained.sdc"

and the SRAM case on a copy of ``3_place.odb`` under ``FLOW_VARIANT=badmacro``,
removed afterwards. The moved SRAM's overlap with standard cells was not
reported by ``check_placement``; the macro checks caught it.

The first grep for unmatched names also matched the kit's own warning
``STA-1111 ... timing group combinational not found``, which the fast and slow
libraries raise for XOR, XNOR and half-adder cells, and failed a good run. The
pattern now asks for a quoted object name (``port 'x' not found``).

Not covered: the checks do not judge timing, congestion or the quarter of the
south edge that each distributor slice port uses.

Every own check on a kept bad input
-----------------------------------

The bad inputs above, and those of the run records Four-state and scan shift
simulations, Own target checks and flat timing, and Revision B on the slice
from spares, were made by hand under ``build`` and removed afterwards. They
are now kept in ``tests/cases``: the text inputs themselves (two SDC and RTL
cases), and for a database, GDS, LEF, SPEF or chain list the short script
that makes the faulty copy from the real build output. ``make bad-inputs``
(``tests/bad_inputs.mk``) runs each own check on its bad input and prints one
line a case:

* ``EXPECTED FAIL`` when the check exits non-zero and its output, or its own
  log, holds both the failure line of the case and a second line that
  confirms the cause;
* ``UNEXPECTED PASS`` when the check exits 0;
* ``WRONG FAILURE`` when it fails without those lines, for example on a crash;
* ``NOT RUN`` when the input cannot be made, because a file of the build is
  missing or a generator fails.

The target fails on any line but the first kind. ``BAD_CASES`` picks cases by
name, and everything is written under ``build/bad_inputs``.

Each check runs as its make rule runs it, with only the input changed.
``check-place-LEVEL``, ``check-floorplan-LEVEL`` and ``flat-timing`` are
called through make: the flow's rules get their work folder (``work``) moved
under the case, where the slice's results are linked or replaced, and
``flat-timing`` gets ``FLAT_DIR_topaz_slice``, ``FLAT`` and ``FLAT_RUNS``.
The target checks, ``layer_xor.py`` and ``same_lef.py`` are called directly
with the environment and arguments of their rules, because those rules write
their logs and reports to fixed places under ``build/targets``.
``fourstate.sh`` and ``scan_shift/run.sh`` write under their own checkout's
``build/sim`` (``fourstate.sh`` removes its folder first), so they run through
a tree of links under the case, which leaves the real runs' output alone. No
check was changed. Generators run OpenROAD, Python and KLayout on 2 threads.

========================= ========================================== =============================================================
case                      bad input                                  failure line (and the line that confirms it)
========================= ========================================== =============================================================
place_unmatched_port      func.sdc sourced, then ``set_load`` on     ``check-place-topaz_slice: the SDC names objects that do not
                          ``bk_write_data*``                         exist`` (``STA-0366 port 'bk_write_data*' not found``)
place_no_cpl_delay        func.sdc without its two ``cpl_count``     ``FLW-0950 check_setup reports problems`` (``There are 5
                          lines                                      unconstrained endpoints``)
floorplan_settings        ``MAX_ROUTING_LAYER=M6 PINS_WEST=scan_*``  ``FLW-0961 routing layers are M2 to M6, not M2 to M5``
                                                                     (``FLW-0961 port test_mode has no side ...``)
place_moved_sram          ``3_place.odb`` with ``g_queue[1]``'s SRAM ``FLW-0950 macro g_queue\[1\]... overlaps g_queue\[0\]...``
                          5 um east of ``g_queue[0]``'s, PLACED      (``... is PLACED, not fixed``)
fourstate_wr_valid_reset  RTL copy without the reset of the slice's  ``FOURSTATE ERROR cycle 8: bk0_wr_valid is unknown (X)``
                          ``bk_wr_valid``                            (``fourstate: FAIL``)
scan_swapped_list         distributor chain list, chain 1 positions  ``MISMATCH: chain 1 position 500: chain file has
                          500 and 501 swapped                        u_xbar.slot[960]$_DFFE_PP_, netlist has
                                                                     u_xbar.slot[959]$_DFFE_PP_`` (``SCAN ERROR ... chain 1
                                                                     position 500 ...``)
scan_open_si              distributor ``6_final.odb``, ``SI`` of     ``SCAN ERROR edge 1016: scan_out[1] is x, expected 0``
                          chain 1 position 400 open                  (``MISMATCH: chain 1: scan_out[1] is not reached ...``)
utilization_small_core    slice floorplan with the core's top edge   ``FAIL utilization topaz_slice 6_final: starting utilization
                          a tenth lower                              57.81% (target 52%, at most 1 off)``
slvt_swapped              ``6_final.odb``, every other cell with an  ``FAIL slvt topaz_slice 6_final: SLVT 17691 of 34894 cells,
                          SLVT twin swapped (15,200)                 50.70% (at most 32.0%)``
spares_removed            ``6_final.odb`` without its 1,976 spares   ``FAIL spares topaz_slice 6_final: 0 spares, 0.00% of 32918
                                                                     instances ...`` (``spares are 0.00% ..., under 2.0%``)
spares_placed             ``3_place.odb`` as it is                   ``FAIL spares topaz_slice 3_place: ... 228 flops on 1 clock
                                                                     leaves ...`` (``... so the clock tree is not built``)
spare_m1_wire             ``6_final.odb``, 0.1 um of M1 wire added   ``FAIL spare_m1 topaz_slice 6_final: ... 1 with M1 shapes beyond
                          at ``spare_0_buf_0/A``                     the pin (1 wire) ...``
flat_missing_net          slice SPEF without the first net that has  ``FAIL flat setup func slow: N unannotated drivers`` (and the
                          a driver and a load                        same for hold at FF)
xor_m1_shape              revision B slice GDS with one M1 strip,    ``FAIL layer_xor topaz_slice: 1 layers below V1 differ (19/0)``
                          18 by 100 nm, clear of other M1            (one polygon of 0.0018 um2)
lef_pin_moved             slice LEF with the first rectangle of      ``FAIL same_lef: 1 differences ...`` (``pin bk_wr_valid
                          ``bk_wr_valid`` 30 nm east                 differs``)
========================= ========================================== =============================================================

Run
~~~

RESULTS_PLACEHOLDER
