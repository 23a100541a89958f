Clock tree trial on the slice
=============================

The clock tree stage is not part of ``make place-topaz_slice``. It was run once
as a trial of the post-tree hook (``flow/scripts/post_cts.tcl``, with
``SKIP_CTS_REPAIR_TIMING = 1``), through the flow's ``cts`` target on run D of
``slice_first_place.rst`` (29,056 cells, 6,603 flops, placed WNS +35.4 ps). It
failed in hold repair::

   [INFO RSZ-0046] Found 6245 endpoints with hold violations.
       final |       0 |    6498 |            0 |    +7.6% | -41.682 | -8759.609 | u_front.u_input.odd_q[77]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The hook itself worked: it re-read the SDC after the tree and repaired setup
from -92.5 ps (gating checks on the ICG enables) to +3.6 ps with 11 buffers and
10 resized cells, before hold repair started.

Cause
-----

A second session built the same tree without repair and reported it:

* The tree builder put the 111 inferred clock gates and the 8 SRAM clock pins
  on one macro tree (``Clock net "clk" for macros has 119 sinks``), apart from
  the 1,891 ungated registers. Register clock latency then ranges from 145 ps
  behind the gates to 328 ps at ``bk_rd_valid_q``, 213 ps of setup skew.
* Scan chains are stitched by location only, so neighbouring flops on a chain
  often sit on branches with very different latency. A shift hop has no logic,
  so each such hop needs delay buffers, and most of the 6,245 hold endpoints are
  SI pins. Inputs with a 0 ps minimum delay fail hold too (-59.9 ps at
  ``bk_rd_data[252]``).

Next
----

* Balance the tree before repair: take the SRAM clock pins off before the tree
  and hang them on the register tree after, as for a top with SRAMs, and keep the
  clock gates on the register tree.
* Order each chain within one clock branch (by the gate or leaf that clocks a
  flop) before location, so that shift hops see little skew.
* Only then judge the hold margin (20 ps now) and the hold buffer count.

Not run: routing, and any part of sign-off on a built tree.
