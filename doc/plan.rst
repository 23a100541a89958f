Topaz-AUC implementation plan
=============================

Topaz-AUC is a near-memory atomic update combiner for one DRAM channel of a
graph-processing memory logic die. It takes 512-bit update flits from the host
link, fuses commutative ``add``, ``min`` and ``or`` updates to the same 32-bit
word, and applies the rest to the DRAM banks as read-modify-writes (RMW). The
block is built in ASAP7 at 1.0 GHz, about 126,000 placed cells with 24 SRAMs,
as a top level (``topaz_auc``), one distributor partition (``topaz_dist``,
instance ``u_dist``) and four copies of the slice partition (``topaz_slice``,
instances ``u_slice0`` to ``u_slice3``).

This document is the specification. Port and register details that are seen
from outside the block are in the interface specification (Topaz-AUC interface
specification). The design review table is kept in the Topaz-AUC design review.

Levels
------

=========== ============== ========= =================== =====
level       module         instances estimate (cells)   SRAMs
=========== ============== ========= =================== =====
top         ``topaz_auc``  1         10,000 of its own   0
distributor ``topaz_dist`` u_dist    20,000              8
slice       ``topaz_slice`` u_slice0 to u_slice3 24,000 each 4 each
=========== ============== ========= =================== =====

Every partition port is registered inside its partition, inputs and outputs.
Paths between partitions at the top are register to register through top
wiring only. The top's ``bk0_`` to ``bk3_`` bank ports connect straight to the
slices' ``bk_`` ports, and ``upd_data`` and ``upd_valid`` straight to the
distributor.

Update format
-------------

Each 64-bit update is ``{addr[29:0], op[1:0], operand[31:0]}`` from bit 63
down. Lane ``k`` of a flit is ``upd_data[64*k+63:64*k]``, and lane 0 is the
oldest in a flit.

====== ==========================================
op     operation on the addressed 32-bit word
====== ==========================================
2'b00  empty lane, ignored and not counted
2'b01  add, modulo 2^32
2'b10  unsigned minimum
2'b11  bitwise or
====== ==========================================

Address mapping
~~~~~~~~~~~~~~~

* ``addr[2:0]`` is the word in a 256-bit column (word ``w`` is column bits
  ``32*w+31:32*w``).
* ``col = addr[12:7]`` is the column in the row, ``row = addr[29:13]``.
* ``bank = addr[6:3] ^ addr[10:7] ^ addr[14:11] ^ addr[18:15] ^ addr[22:19]
  ^ addr[26:23] ^ {1'b0, addr[29:27]}``.
* ``bank[3:2]`` is the slice and ``bank[1:0]`` the bank in the slice.

For a fixed ``addr[29:7]`` the bank is ``addr[6:3]`` XOR a constant, so the
mapping is one to one in every row and column, and ``addr[6:3]`` can be
recovered from ``{bank, row, col}``. A column is named by the key
``{bank, row, col}`` (25 bits at the block, 25 bits at a slice with the 2-bit
bank in the slice plus the slice number, 25 bits in total) wherever columns
are compared.

Ordering
~~~~~~~~

Updates to one word take effect in arrival order: flit order, then lane order.
Updates to different words complete in any order. A word always maps to one
slice and one bank, so each stage below keeps per-word order by keeping order
per bank.

Distributor
-----------

Input stage
  ``upd_data`` and ``upd_valid`` are registered at the port. A flit is written
  into the flit FIFO when it is registered. The FIFO is eight
  ``topaz_sram_64x64`` (lane ``k`` in SRAM ``k``), 64 flits deep. ``upd_ready``
  is a registered output that is high when the FIFO can take two more flits
  beyond those already accepted and in flight, so a flit that was sent in the
  cycle after ``upd_ready`` fell still has room.

Head stage
  Holds the two oldest flits (at least two) in registers, with the bank number
  of every lane (hash computed as the flit is loaded) and a per-lane done mask.
  A flit leaves the head stage when all its non-empty lanes are dispatched.
  Empty lanes (``op == 2'b00``) are done on arrival.

Dispatch and crossbar
  In each cycle each slice gets at most two lanes, the oldest pending lanes for
  that slice first across the head flits. A slice takes lanes of the later
  flit once it has no pending lane in the earlier one, so one busy slice does
  not hold the others. Lane order for a slice is flit order then lane order, so
  per-word order holds. The 8x8 crossbar steers the chosen lanes to the eight
  slice ports (two per slice). A lane is sent only with a credit.

Slice ports and credits
  Each slice port pair is ``sl_valid[2*s+1:2*s]``, ``sl_data`` (64 bits per
  port), ``sl_bank`` (2 bits per port, the bank in the slice) and
  ``sl_credit[2*s+1:2*s]``. Port ``2*s`` carries the older lane when both are
  valid. The distributor keeps one credit counter per slice, reset to the
  slice's input buffer depth (16 updates), decremented per lane sent and
  incremented per credit bit returned. No ready crosses a partition boundary.

Slice
-----

Input buffer
  A 16-entry FIFO of updates, two writes and two reads per cycle. Each entry
  freed returns one credit on ``in_credit`` (one bit per freed entry, up to two
  a cycle). 16 entries cover the credit round trip of six cycles at two
  updates a cycle.

Fuse buffer
  ``FUSE_ENTRIES`` entries (planned 16, accepted 8 to 20). Each entry holds the
  word address, op, operand, fused count (1 to 16) and age. Each cycle up to
  two updates from the input buffer are compared with every entry and with
  each other. An update fuses only into the youngest entry of its word, only
  with the same op, and only if that entry's count is below 16. Otherwise it
  takes a new entry, which becomes the youngest of its word. Port 1 is younger
  than port 0, so port 1 treats whatever port 0 created or fused into in the
  same cycle as the youngest entry of its word (R1). Fusing applies the op to
  the operands: ``add`` sums modulo 2^32, ``min`` keeps the smaller, ``or``
  ORs them.

Eviction
  The oldest entry of a bank moves into that bank's queue when the buffer is
  nearly full (at most 4 free entries), when the entry's age reaches
  ``MAX_AGE`` (register ``CONFIG``, default 32 cycles), or when no update
  arrived in the cycle (idle input). Up to two entries of different banks are
  evicted per cycle. An entry is never evicted into a full queue. Because
  entries of a word leave oldest first and each queue is a FIFO, order per word
  holds.

Bank queues
  One ``topaz_sram_64x64`` per bank, 64 deep, with a head register that the
  arbiter reads. The stored word is ``{row[16:0], col[5:0], word[2:0],
  count_minus_one[3:0], op[1:0], operand[31:0]}``. It drops ``addr[6:3]``,
  which the bank request no longer needs, and keeps the fused count in those
  four bits.

Bank arbiter
  Picks at most one queue head per cycle for a read request. A bank is
  eligible when it has a head and a credit and its head is not blocked.

  * A head is chained when its ``{bank, row, col}`` equals that of the
    previous request in issue order and that request's write has not yet left
    in an earlier cycle. A chained head is never blocked.
  * A head that is not chained is blocked while any RMW to its column is in
    flight (issued and its write not yet sent in an earlier cycle).
  * The chained head is granted first. After ``CHAIN_LIMIT`` (8) consecutive
    chained grants while another bank is eligible, one grant goes to the
    round-robin choice among the other eligible banks.
  * Otherwise eligible banks are served round robin.

  Chaining is limited to a write that has not left, so a chained RMW never
  skips memory data that another agent wrote after the previous write (see the
  design review, second review case 1). Banks must admit no outside write to a
  column between two chained RMWs of this block; an outside write may happen
  at any other time, and the next RMW then reads it.

In-flight table
  One entry per issued RMW, in issue order, up to 32 (four banks of eight
  credits). An entry is freed when its write data leaves at the port. The
  blocked test compares each head with every valid entry.

ALU pipeline
  Read data is matched to issued requests in order. For each ``bk_rd_valid``
  the pipeline takes the read column, or, for a chained RMW, its own last
  result (the one-cycle forwarding loop), applies the op to the addressed word
  and sends the whole column as ``bk_wr_data``. The pipeline never stalls, and
  write data leaves at the ports three cycles after ``bk_rd_valid``
  (register at the input port, ALU, register at the output port), inside the
  six-cycle window. The fused count of each written RMW is added to the
  completion count.

Credits
  Each bank grants 8 credits. A request takes one credit of its bank, and a
  pulse on ``bk_credit[b]`` returns one. The slice's counters reset to 8 with
  the core reset (R9), and the bank side, which is reset with ``rst_n``,
  returns a credit only for a request it has served.

Completion count
  ``cpl_count`` (5 bits, registered) is the number of updates retired in the
  cycle: the fused count of the RMW whose write left, 0 to 16.

Top
---

* AXI4-Lite slave and register file on ``clk_reg``, and the register bus
  bridge to ``rb_`` of each partition on ``clk``.
* Completion adder: the four slices' counts are registered at the top and
  summed into ``cpl_count[6:0]`` (0 to 64) with ``cpl_valid`` high when the
  sum is not zero, both registered.
* Pass-through pipeline: exactly two register stages on the 576-bit ``pt_``
  bus, no reset, no handshake. Stage 1 sits at the west end of the south band,
  stage 2 at the east end.
* Register clock gate from ``clk_reg_en``, reset synchronizers and port
  buffers.

Register bus
------------

Each partition has one ``rb_`` port on ``clk``:

============ === ===== =================================================
signal       dir width meaning
============ === ===== =================================================
rb_valid     in  1     one-cycle request strobe
rb_write     in  1     1 for a write, 0 for a read
rb_addr      in  8     byte address in the partition's 256-byte window
rb_wdata     in  32    write data
rb_ack       out 1     one-cycle response strobe, two cycles after rb_valid
rb_rdata     out 32    read data, valid with rb_ack (0 for a write)
============ === ===== =================================================

A partition registers the request, decodes it in the next cycle and registers
the response, so ``rb_ack`` follows ``rb_valid`` by exactly two cycles. The
bridge sends at most one request at a time. Addresses that a partition does
not decode read as 0 and ignore writes.

Clocks
------

============ ======================================= ======= ===========
clock        source                                  func    shift/capture
============ ======================================= ======= ===========
clk          port                                    1.0 ns  10.0 ns
clk_reg      ICG on clk, enable = registered         2.0 ns  not defined
             clk_reg_en, edges 1 2 5
============ ======================================= ======= ===========

``clk_reg_en`` is registered on ``clk``. If ``clk_reg_en`` is sampled high at
the ``clk`` rising edge ``n``, the gate passes the ``clk`` pulse that starts at
edge ``n + 1``, so edge ``n + 1`` is a ``clk_reg`` rising edge. The die's
clock controller drives ``clk_reg_en`` high in every second cycle and the
AXI4-Lite master uses the same enable, so the master's and the block's
register clocks share their phase. In ``shift`` and ``capture`` the gate is
held open by ``test_mode`` and all flops run on ``clk``. Partitions have the
single clock ``clk``.

Resets
------

============ ============================================================
reset        clears
============ ============================================================
rst_n        core: partitions, completion adder, bridge core side
axil_rst_n   register: AXI4-Lite slave, register file, bridge register side
============ ============================================================

Both are asynchronous active-low pins, synchronized by two flops on ``clk``
for assertion and release (``topaz_sync``). Every functional flop uses
synchronous reset, because ASAP7 scan flops have no asynchronous reset. The
synchronized core reset is registered once more at each partition's port.

* A transfer whose source side is in reset is dropped by the bridge. An AXI
  access to a partition register while the core is in reset completes with
  SLVERR and never hangs.
* ``upd_ready`` is the distributor's registered ready ANDed at the top with the
  synchronized core reset. If ``rst_n`` is first sampled low at ``clk`` edge
  ``k``, flits transferred at edges ``k`` and ``k + 1`` are dropped and never
  counted, and ``upd_ready`` is low from edge ``k + 1`` until the logic behind
  it is out of reset.
* The AXI readies are ANDed with the synchronized register reset in the same
  way, so at most one ``clk_reg`` edge can carry a dropped AXI transfer.
* The bank side is reset with ``rst_n`` and ignores the bank ports while
  ``rst_n`` is low.
* Minimum lengths: ``rst_n`` low for at least 8 ``clk`` cycles,
  ``axil_rst_n`` low for at least 8 ``clk`` cycles. The derivation is given in
  the reset section of the final plan.

Scan
----

``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are ports of every
level, with ``scan_out`` tied low in the RTL until the chains are stitched.

========= ======= ===========================================================
level     chains  top ports
========= ======= ===========================================================
slice     4       ``scan_in[3:0]``, ``scan_out[3:0]``
dist      4       ``scan_in[3:0]``, ``scan_out[3:0]``
top       24      ``scan_in[23:0]``: 3:0 top's own, 7:4 distributor,
                  11:8 slice 0, 15:12 slice 1, 19:16 slice 2, 23:20 slice 3
========= ======= ===========================================================
