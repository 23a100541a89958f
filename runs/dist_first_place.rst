First placement of the distributor
==================================

``make place-topaz_dist`` was run on the distributor RTL as it first compiled,
with ``constraints/topaz_dist/func.sdc`` and 8 threads, then ``make
report-topaz_dist``. Timing is at the slow corner with ideal clocks.

Floorplan
---------

14,191 cells came out of synthesis (estimate 20,000), 4,006 of them flops. At
46% with scan flops counted the core is 215.84 by 44.28 um (die 218.00 by
46.44 um), close to the plan's 220 by 45 um.

* The eight SRAMs stand in one row across the middle, lane k in SRAM k from west
  to east, in pairs whose pin edges face a 10.8 um channel (MY, channel, R0), the
  pairs back to back. The row spans x = 53.9 to 164.0 um, y = 8.6 to 36.6 um.
* 516 pins on the north edge (``upd_``, ``clk``, ``rst_n``), 85 on the west edge
  (``rb_``, scan, ``test_mode``), and each slice's 136 ``sl_`` pins in its own
  quarter of the south edge.

Results
-------

=============================== ==================
figure                          value
=============================== ==================
placed cells (no taps, SRAMs)   16,287
cell area                       2,692 um2
utilization, start / placed     46.1% / 48.3%
SLVT share of cells             5.8%
setup WNS / TNS, slow corner    -14.0 ps / -14.0 ps
hold WNS, fast corner (no tree) -10.0 ps
trial global route overflow     30,731 (M2 13,569, M3 3,856, M4 13,126, M5 180)
spares                          462 (2.84%), 33 clusters at 18.6 um
scan chains                     4 x 1,018
runtime, synthesis to checks    8.5 min
=============================== ==================

Both checks passed. The only failing setup path is an output: ``sl_data[413]``
leaves its register at 116 ps (QN also drives the scan chain) and reaches the
port at 284 ps against 270 ps (700 ps output budget and 30 ps uncertainty).

An earlier try of this run failed its placement check, which is how the check
earned its pin-overlap test::

   [WARNING GRT-0031] At least 2 pins in position (0.00um, 32.74um), layer M4, port rb_rdata[18].
   [WARNING FLW-0950] ports rb_rdata[18] and scan_out[2] overlap on M4

The scan ports had been moved onto a register-bus pin. They now move only to
M4 tracks four tracks clear of every other pin.

Congestion
----------

Placement is legal, but the trial global route overflows across the whole
x-range of the SRAM row, at every height, and 87% of the overflow is horizontal
(overflow summed in 20 by 5 um bins; the SRAM row spans x = 54 to 164 um)::

   y\x   0    20    40    60    80   100   120   140   160   180   200
    40   0     0   223   394   415   637   638   645   169     0     0
    35   0     0   286   542   598   901   862   954   218     0     0
    20   0     0   260   267   309   532   516   459   243     0     0
     5   0     0   331   395   352   712   647   544   395     0     0

Counting the placed nets that cross vertical lines at x = 60, 85, 110, 135 and
160 um gives 800 to 900 nets at each line, about 620 of them crossbar
logic between the window registers (``u_xbar``, 1,056 flops spread over the
whole width) and the output registers, the rest SRAM read data. Over the SRAM
row, M2 to M4 are blocked for 28 of the 44 um, which leaves about 16 um of
horizontal tracks, roughly 600 tracks on M2 and M4. The crossbar has to carry
every lane to all four quarters of the south edge, so at least 512 bits cross
the middle of the row whatever the placement.

Nothing was changed in this run: this was the plan's floorplan, with eight SRAMs
and the crossbar in the middle. Two ways out were proposed:

* SRAMs in two groups of four at the west and east ends, the crossbar between
  them. Every cut through the crossbar then has the full 44 um (about 1,600
  horizontal tracks), and only the port registers of slices 0 and 3 pass over a
  group.
* A taller distributor at the same 46%: about 180 by 55 um gives 25 um of
  strips over the row, about 900 tracks, which is still tight.

The plan took the first, and ``dist_split_sram.rst`` records its placement.

Not run
-------

No clock tree, routing or sign-off run was made on this database.
