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
