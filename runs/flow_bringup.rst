Flow bring-up before the slice RTL
==================================

The flow was first run on a scratch stand-in of ``topaz_slice`` with the real
port list, the real ``topaz_sram_64x64`` wrapper (four SRAMs) and about 7,000
cells, under ``build/`` only. It took the flow through synthesis, floorplan,
power grid, scan swap, spares, stitching and detailed placement. Five findings
changed the scripts before the real RTL arrived. None of the stand-in's timing
figures is kept, since its logic is not the design's.

SRAM supply straps
------------------

The first grid gave the SRAMs a macro grid with M5 straps of its own. pdngen then
cut the core's M5 straps at each SRAM and left the SRAM's straps as islands::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.176um, 11.616um) - (9.344um, 11.712um), layer: M4.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Three grids were compared on the same floorplan database:

================================================ ======================================
macro grid                                        check_power_grid
================================================ ======================================
M5 straps of its own, M4 to M5 vias               fails, SRAM rails and straps isolated
no straps, M4 to M5 vias only                     passes for the SRAMs
core grid only, with an M4 to M5 connection       PDN-0112, no M4 shapes in the core grid
================================================ ======================================

The grid now has no SRAM straps. The core's M5 straps run over each SRAM, and
its macro grid only adds the vias onto the 18 VDD and 18 VSS M4 rails (54 and 57
vias over one SRAM).

SRAM view at the fast corner
----------------------------

Reading ``fakeregfile_64x64.lib`` for both corners warned::

   [WARNING STA-1140] .../fakeregfile_64x64.lib line 1, library fakeregfile_64x64 already exists.

so the fast corner could miss the macro's arcs. The Makefile now writes a
renamed copy (``library(fakeregfile_64x64_fast)``) under ``build/flow/views`` for
the fast corner. Both corners use the same typical tables, which the SDC derates
by 10%.

Supplies of the spares
----------------------

The first placement check found every spare gate without supplies::

   [WARNING ODB-0383] spare_0_nand2_0 is marked do not touch and will be skipped in global connections.
   [WARNING FLW-0950] supply pin spare_9_xor2_0/VDD is not on a POWER net

``global_connect`` skips cells with dont_touch, so the spare script connects
VDD and VSS itself before setting it. Port and repair buffers that the placer
adds after the grid were also unconnected. ``global_connect`` now runs after
detailed placement.

Scan ports and chain order
--------------------------

The first stitch paired the chains with the scan ports by height, so chain 0 ran
from ``scan_in[3]`` to ``scan_out[0]``. The floorplan check failed on it
(``scan chain 0 does not reach scan_out[0]``). Chain k now runs from
``scan_in[k]`` to ``scan_out[k]``, and the eight ports are moved along the west
edge to the heights of their chain ends after stitching.

Pin slots on a narrow outline
-----------------------------

At the stand-in's 50 um width the south edge had too few M5 slots for the 545
bank-interface pins at the placer's default spacing::

   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

At the slice's real width the edge has about 900 slots (see the first slice
placement), so nothing was changed. A slice narrower than about 55 um would hit
the same limit.

Not checked here
----------------

The clock tree, routing and the post-tree repair hook (``post_cts.tcl``) were
not run on the stand-in or on the real slice yet.
