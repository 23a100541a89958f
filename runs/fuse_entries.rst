Slice size against FUSE_ENTRIES
===============================

The first synthesis of the slice RTL came out at 33,731 cells with the RTL's
``FUSE_ENTRIES`` of 16, against the estimate of 24,000. The slice was then
synthesized for three more values, each with the same flow and settings, the
parameter given to the elaboration by ``make synth-topaz_slice
FUSE_ENTRIES=N FLOW_VARIANT=fuseN`` (the RTL is unchanged). Counts are from
Yosys's ``stat`` after mapping, before the scan swap, and include the four SRAMs
and the synthesis buffers. The outline is the one the floorplan script derives
at 52% with scan flops counted.

============= ======== ======= ======== ============ ============ ===============
FUSE_ENTRIES  cells    flops   buffers  area (um2)   SLVT cells   outline (um)
============= ======== ======= ======== ============ ============ ===============
8             28,368   6,472   2,080    5,053        17.7%        82 x 129
12            30,952   6,854   2,375    5,412        17.4%        85 x 134
16            33,731   7,252   2,654    5,782        18.5%        88 x 138
20            36,578   7,666   2,986    6,200        19.9%        91 x 143
============= ======== ======= ======== ============ ============ ===============

Each entry costs about 680 cells and 100 flops. No value in the accepted range
reaches 24,000: 8 comes nearest, 4,400 cells over. The remainder is not in the
fuse buffer. At 16 entries the flops are spread as follows (register names after
flattening):

================================== ======
block                              flops
================================== ======
u_front.u_fuse                     1,556
u_inflight (order 1,418, key 736)  2,254
u_front.u_input                    1,069
g_queue (heads and pointers)       860
u_front.u_evict                    288
u_alu                              262
u_regs, u_arbiter, u_credits       225
port registers                     738
================================== ======

The in-flight table (32 entries with the 23-bit column key and the issue order)
and the 16-entry input buffer hold 45% of the flops. The plan's first cut of about
3,200 flops per slice is short by more than half, which also breaks the 70 by
110 um outline: at 8 entries the slice needs about 82 by 129 um at 52%.

Synthesis took 50 to 70 s for each value on one thread (ABC).

Decision
--------

``FUSE_ENTRIES`` = 8 is the value nearest the estimate. It is set in the RTL by
its owner, and the flow passes no value of its own. The placed run in
``slice_first_place.rst`` uses the RTL's value at the time, 16.
