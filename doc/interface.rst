Topaz-AUC interface specification
=================================

All ports are synchronous to ``clk`` unless noted, and widths are in bits.
Cycle ``t`` is the interval that starts at ``clk`` rising edge ``t``, and a
port value in cycle ``t`` is sampled at edge ``t + 1``. The architecture and
the derivation of every size are in the Topaz-AUC implementation plan.

Top level ports (``topaz_auc``)
-------------------------------

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1     core clock, 1.0 GHz
rst_n              in  1     core reset, asynchronous, active low
clk_reg_en         in  1     register clock enable (clock controller)
axil_rst_n         in  1     register reset, asynchronous, active low
scan_en            in  1     scan shift enable
test_mode          in  1     test mode, holds the register clock gate open
scan_in            in  24    scan chain inputs
scan_out           out 24    scan chain outputs
upd_valid          in  1     flit valid
upd_ready          out 1     flit ready
upd_data           in  512   flit, eight 64-bit updates
cpl_valid          out 1     completion count is not zero
cpl_count          out 7     updates retired, 0 to 64
bkN_req_valid      out 1     read request of slice N (N = 0 to 3)
bkN_req_bank       out 2     bank in slice N
bkN_req_row        out 17    row
bkN_req_col        out 6     column in the row
bkN_credit         in  4     credit return, one bit per bank
bkN_rd_valid       in  1     read data valid, in request order
bkN_rd_data        in  256   read column
bkN_rd_row_hit     in  1     the access hit the open row
bkN_wr_valid       out 1     write data for the oldest read without one
bkN_wr_data        out 256   write column
pt_in              in  576   pass-through bus input (west)
pt_out             out 576   pass-through bus output (east)
axil_awvalid       in  1     AXI4-Lite write address valid (clk_reg)
axil_awready       out 1
axil_awaddr        in  12
axil_wvalid        in  1
axil_wready        out 1
axil_wdata         in  32
axil_wstrb         in  4
axil_bvalid        out 1
axil_bready        in  1
axil_bresp         out 2
axil_arvalid       in  1
axil_arready       out 1
axil_araddr        in  12
axil_rvalid        out 1
axil_rready        in  1
axil_rdata         out 32
axil_rresp         out 2
================== === ===== ==================================================

In functional mode ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is 0
until the chains are stitched.

Flit port
---------

A flit is taken at every edge where ``upd_valid`` and ``upd_ready`` are both
high. ``upd_valid`` may fall without a transfer, and ``upd_data`` is sampled
only at a transfer. ``upd_ready`` is a register output. Outside the reset
windows of section Resets it is high in cycle ``t + 1`` exactly when, in cycle
``t``, the flits in the 64-flit FIFO plus a flit in the port register number at
most 62. Empty lanes (op ``2'b00``) are dropped and never counted. A flit of
empty lanes only is taken and counted in ``FLITS``.

Completions
-----------

``cpl_count`` is the number of updates retired, summed over the slices: the
fused counts of the RMWs whose ``bkN_wr_valid`` was high 2 cycles earlier.
``cpl_valid`` is high exactly when ``cpl_count`` is not zero. There is no
ready. Once the block is idle, the sum of ``cpl_count`` since the last core
reset, which ``CPL_TOTAL`` holds modulo 2^32, equals the number of non-empty
updates taken.

Bank interface
--------------

Each slice has one interface, ``bk_`` at the slice and ``bkN_`` at the top.
Each bank grants 8 credits. The rules that the bank side must follow are in
the Topaz-AUC implementation plan, section Bank side.

* A request (``bk_req_valid``) takes one credit of bank ``bk_req_bank``. At
  most one request leaves per cycle, and a bank never has more than 8
  requests whose credits have not come back. ``bk_req_bank``, ``bk_req_row``
  and ``bk_req_col`` are valid only with ``bk_req_valid`` and are unknown
  until the first request.
* A pulse on ``bk_credit[b]`` returns one credit of bank ``b``. Several bits
  may be high in one cycle. A credit pulse in cycle ``t`` can release a
  request in cycle ``t + 2``.
* ``bk_rd_valid`` returns read data in request order across the slice, in the
  cycle of the request or any later cycle, with ``bk_rd_row_hit``. Read data
  with no request waiting is an error of the bank side.
* ``bk_wr_valid`` is high exactly 3 cycles after each ``bk_rd_valid``, and
  ``bk_wr_data`` carries the whole 256-bit column. ``bk_wr_data`` is unknown
  until the first write.

A request is chained exactly when its ``{bank, row, col}`` equals that of the
previous request and it is at ``bk_req_valid`` no later than the cycle in
which the previous request's ``bk_wr_valid`` is high. The write data of an
RMW is:

* unchained: its read column with the op applied to word ``addr[2:0]``,
* chained: the previous RMW's write data with the op applied to its word,
  whatever its own read data holds.

The op is the RMW's fused op and operand, so one RMW carries up to 16 updates
of one word. An unchained request to a column is at ``bk_req_valid`` no earlier
than the cycle after the last ``bk_wr_valid`` of every earlier RMW to the same
``{bank, row, col}``. Columns that share ``col`` but differ in bank or row are
independent. After 8 consecutive chained grants a slice serves another eligible
bank (Topaz-AUC implementation plan, section Slice, Bank arbiter).

Pass-through bus
----------------

``pt_out`` in cycle ``t + 2`` equals ``pt_in`` in cycle ``t``. The two stages
have no reset and no handshake, so the bus is unaffected by either reset.
``pt_out`` is unknown for the first two cycles after power-up.

Register clock and AXI4-Lite
----------------------------

The AXI4-Lite port runs on ``clk_reg``, whose edges are the ``clk`` edges that
follow an edge at which ``clk_reg_en`` was sampled high (Topaz-AUC
implementation plan, section Clocks). The master must drive and sample the
port on those edges. ``clk_reg_en`` must toggle in every cycle, resets
included.

The slave serves one access at a time:

* Write address and write data are taken independently and held.
  ``axil_awready`` (``axil_wready``) is low while an address (data) is held.
  An address (data) is held until the edge at which its access's response
  becomes valid.
* A write starts once both are held and no write response is waiting. A read
  starts once an address is held and no read response is waiting. When both
  can start in one ``clk_reg`` cycle, the read goes first, and the write's
  ``h`` (below) is the edge at which the read's response becomes valid, so
  neither channel can hold off the other for more than one access.
* ``axil_bvalid`` and ``axil_rvalid`` stay high until ``axil_bready`` or
  ``axil_rready``. ``axil_rdata`` is 0 with an error response and unknown
  until the first read response. After a register reset, ``axil_bresp`` and
  ``axil_rresp`` read OKAY from cycle ``k + 4`` (section Resets) until the
  first write or read response.

Let ``h`` be the ``clk_reg`` edge after which an access is the slave's
current one. A top register access, and every access answered DECERR or
answered SLVERR at once, has its response valid from edge ``h + 2``. A top
register read returns its value in cycle ``h + 1``. A partition access runs
over the register bus:

========= ==========================================================
edge      event
========= ==========================================================
``h``     access held, decoded in the next ``clk_reg`` cycle
``h + 2`` bridge takes the access
``h + 3`` ``rb_valid`` with ``rb_write``, ``rb_addr``, ``rb_wdata``
``h + 5`` ``rb_ack`` with ``rb_rdata``
``h + 6`` reply held on the core side
``h + 8`` ``axil_bvalid`` or ``axil_rvalid``
``h + 9`` core side idle
========= ==========================================================

Response codes are OKAY (``2'b00``), SLVERR (``2'b10``) and DECERR
(``2'b11``).

Register map
------------

============= ======================= ========================================
address       register                contents
============= ======================= ========================================
0x000         ID (RO)                 0x54415543
0x004         SCRATCH (RW)            32 bits, reset 0 by ``axil_rst_n``
0x008         STATUS (RO)             bit 0: core in reset
0x00C         CPL_TOTAL (RO)          updates retired since the core reset
0x010-0x0FF   unmapped                DECERR
0x100-0x1FF   distributor window      ``rb_addr`` = address bits 7:0
0x200-0x2FF   slice 0 window
0x300-0x3FF   slice 1 window
0x400-0x4FF   slice 2 window
0x500-0x5FF   slice 3 window
0x600-0xFFF   unmapped                DECERR
============= ======================= ========================================

* The top registers ignore address bits 1:0. ``SCRATCH`` takes the bytes
  whose ``axil_wstrb`` bit is set. Writes to the top's read-only registers
  answer OKAY and change nothing.
* A partition register takes the whole 32-bit word whatever the strobes. A
  partition decodes the whole byte offset, so an offset it does not decode,
  unaligned ones included, reads 0 and ignores writes, with OKAY.
* STATUS bit 0 is the synchronized core reset. CPL_TOTAL is the running sum
  of ``cpl_count``, cleared by the core reset.
* Counters are 32 bits, wrap modulo 2^32 without any flag and are cleared by
  the core reset. They lag their events by a few cycles and are exact once
  the block has been idle for 16 cycles.

Distributor registers (window offsets):

====== ============ ====================================================
offset register     contents
====== ============ ====================================================
0x00   ID (RO)      0x44495354
0x04   FLITS (RO)   flits taken, counter
0x08   LANES (RO)   updates sent to the slices, counter
0x0C   STATUS (RO)  bits 6:0: flits in the SRAMs, read-ahead and head
0x10   STALLS (RO)  cycles with ``upd_valid`` high and ``upd_ready`` low,
                    counted from cycle ``r + 2`` of a core reset, counter
====== ============ ====================================================

Slice registers (window offsets):

====== ============== ==================================================
offset register       contents
====== ============== ==================================================
0x00   ID (RO)        0x534C0000 + ``FUSE_ENTRIES``
0x04   CONFIG (RW)    bits 7:0: ``MAX_AGE`` in cycles, reset 32, other
                      bits read 0
0x08   STATUS (RO)    bits 4:0: fuse entries in use; bit 8: an RMW is
                      between its grant and its result
0x0C   UPDATES (RO)   updates taken into the fuse buffer, counter
0x10   RMWS (RO)      RMW writes sent, counter
0x14   FUSES (RO)     updates that opened no entry, counter
0x18   ROW_HITS (RO)  read data with ``bk_rd_row_hit``, counter
0x1C   CHAINS (RO)    chained requests, counter
====== ============== ==================================================

When the block is idle, ``RMWS`` equals ``UPDATES`` minus ``FUSES`` in every
slice, ``LANES`` equals the sum of the slices' ``UPDATES``, and both
``STATUS`` registers read 0 in their defined bits. A new ``MAX_AGE`` applies to
every entry from the cycle after the write reaches the slice, and ages are
not cleared by it. ``MAX_AGE`` = 0 evicts every entry at once.

Revision B
~~~~~~~~~~

Slice ``STATUS`` bit 16 is the sticky carry flag. It is set when an add in the
slice carries out of 32 bits, and a write to ``STATUS`` with bit 16 set clears
it. A carry in the cycle of the clear leaves it set. In revision A the bit
reads 0 and writes to ``STATUS`` are ignored.

The carry flag ships in either metal-only option: revision B with both
changes, or ``revb_carry`` with the carry flag alone. It has the same address
and bit in both (slice ``STATUS``, offset 0x08, bit 16), and ``revb_carry``
changes nothing else that software can see, so software reads one register
map whichever option ships.

Partition ports
---------------

Inside a partition ``rst_n`` is the synchronized core reset, active low and
synchronous, registered again at the port.

Distributor (``topaz_dist``):

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1
rst_n              in  1     synchronized core reset
scan_en            in  1
test_mode          in  1     not read
scan_in            in  4
scan_out           out 4
upd_valid          in  1
upd_ready          out 1     registered
upd_data           in  512
sl_valid           out 8     bits 2s and 2s+1 are slice s's two ports
sl_data            out 512   64 bits per port, port p at 64p+63:64p
sl_bank            out 16    bank in the slice, 2 bits per port
sl_credit          in  8     one bit per credit returned, 2 per slice
rb_valid           in  1     register bus
rb_write           in  1
rb_addr            in  8
rb_wdata           in  32    not read, no register is writable
rb_ack             out 1
rb_rdata           out 32
================== === ===== ==================================================

Slice (``topaz_slice``, parameter ``FUSE_ENTRIES``):

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1
rst_n              in  1     synchronized core reset
scan_en            in  1
test_mode          in  1     not read
scan_in            in  4
scan_out           out 4
in_valid           in  2     bit 0 is the older update, or the only one
in_data            in  128   update p at 64p+63:64p
in_bank            in  4     bank in the slice, 2 bits per update
in_credit          out 2     one bit per input buffer entry freed
bk_req_valid       out 1
bk_req_bank        out 2
bk_req_row         out 17
bk_req_col         out 6
bk_credit          in  4
bk_rd_valid        in  1
bk_rd_data         in  256
bk_rd_row_hit      in  1
bk_wr_valid        out 1
bk_wr_data         out 256
cpl_count          out 5     updates retired with ``bk_wr_valid``, 0 to 16
rb_valid           in  1
rb_write           in  1
rb_addr            in  8
rb_wdata           in  32
rb_ack             out 1
rb_rdata           out 32    unknown until the first response
================== === ===== ==================================================

The distributor sends a lane on ``sl_valid`` only against a credit, 16 per
slice after the core reset, and the slice returns one credit per input buffer
entry freed. No ready crosses the boundary.

Register bus
~~~~~~~~~~~~

============ === ===== =================================================
signal       dir width meaning
============ === ===== =================================================
rb_valid     in  1     one-cycle request strobe
rb_write     in  1     1 for a write, 0 for a read
rb_addr      in  8     byte offset in the partition's 256-byte window
rb_wdata     in  32    write data
rb_ack       out 1     one-cycle response strobe, 2 cycles after rb_valid
rb_rdata     out 32    read data with rb_ack, 0 for a write
============ === ===== =================================================

The bridge sends one request at a time, to one partition.

Resets
------

Let ``k`` be the first ``clk`` edge at which a reset pin is sampled low and
``r`` the first edge at which it is sampled high again. Both resets must be
low for at least 8 ``clk`` cycles (``r - k >= 8``), alone or together
(Topaz-AUC implementation plan, section Resets).

Core reset (``rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - behaviour
   * - ``upd_ready``
     - low in cycles ``k + 1`` to ``r + 2``, high from ``r + 3``, so the first
       flit after the reset can be taken at edge ``r + 4``
   * - flits taken at edges ``k`` and ``k + 1``
     - taken and then lost with the reset, never counted
   * - ``bkN_req_valid``, ``bkN_wr_valid``
     - may still be high up to cycle ``k + 2``, low from ``k + 3`` to ``r + 2``,
       and writes of read data taken in cycles ``k - 3`` to ``k - 1`` are sent
   * - ``bkN_credit``, ``bkN_rd_valid``
     - every pulse before cycle ``r + 2`` is forgotten, the credit counters
       hold 8 at edge ``r + 2`` and count pulses from cycle ``r + 2``
   * - ``cpl_count``, ``cpl_valid``
     - report writes up to cycle ``k - 1``, 0 in cycles ``k + 2`` to ``r + 1``
   * - STATUS bit 0
     - 1 in cycles ``k + 1`` to ``r``
   * - partition window access
     - SLVERR if STATUS bit 0 is 1 in any cycle from ``h + 1`` to ``h + 7``, at
       the first ``clk_reg`` edge after that cycle, else OKAY, and a write
       answered SLVERR takes no effect
   * - top registers
     - answer normally, CPL_TOTAL reads 0

Every update that has not been written to a bank side before it enters reset
is lost, and per word memory holds the result of a prefix of that word's
updates in arrival order. A write in cycle ``k - 1`` is counted in
``cpl_count`` whether or not the bank side took it. The bank side must send
no credit or read data for a request taken before its own reset.

Register reset (``axil_rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - behaviour
   * - AXI readies and valids
     - low from the first ``clk_reg`` edge after ``k + 1`` (edge ``k + 2``
       or ``k + 3``) up to the first ``clk_reg`` edge after ``r + 1``
       (edge ``r + 2`` or ``r + 3``), readies high from that edge, so the
       first transfer is at the next ``clk_reg`` edge (``r + 4`` or ``r + 5``)
   * - transfer at a ``clk_reg`` edge from ``k`` to ``k + 3``
     - taken and dropped without a response (two such edges)
   * - access without a response handshake by the first ``clk_reg`` edge
       after ``k + 1``
     - dropped, no response
   * - partition write in progress
     - reaches the partition if ``k >= h + 2``, otherwise not
   * - SCRATCH
     - 0

A register reset leaves update traffic, the partition registers and
CPL_TOTAL alone. A core reset leaves SCRATCH alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - two or more updates to one word in one flit, or in one cycle at a slice
     - applied in lane order, so memory holds them applied one by one in
       arrival order
   * - updates to one word in consecutive flits or cycles
     - the same, across cycles
   * - update to a word whose entry leaves in the same cycle
     - opens a new entry, applied after the leaving one
   * - two RMWs to one ``{bank, row, col}``
     - the later one is chained or waits (section Bank interface)
   * - equal ``col`` in two banks or rows
     - independent, never chained
   * - request and write to one column in one cycle
     - the read excludes that write, and the request is chained
   * - outside write to a column between an RMW's write and the next unchained
       request
     - read by the next RMW of the column
   * - credit return and request of one bank in one cycle
     - both counted
   * - AXI read and write ready together
     - read first, then the write
   * - AXI read and write to one register
     - in the order they start
   * - write to a read-only register
     - OKAY, no change
   * - address outside every register and window
     - DECERR, read data 0
   * - undecoded offset in a partition window
     - OKAY, reads 0, write ignored
   * - counter at 2^32 - 1
     - wraps to 0, no flag
