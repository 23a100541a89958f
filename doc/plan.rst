Topaz-AUC implementation plan
=============================

Topaz-AUC is a near-memory atomic update combiner for one DRAM channel of a
graph-processing memory logic die. It takes 512-bit update flits from the host
link, fuses commutative ``add``, ``min`` and ``or`` updates to the same 32-bit
word, and applies the rest to the DRAM banks as read-modify-writes (RMW). The
block is built in ASAP7 at 1.0 GHz and holds 24 SRAMs. A distributor partition
spreads the updates over four slice partitions, and each slice accepts two
updates and retires one RMW per cycle, so the block retires up to 4 G RMW per
second.

This plan is the specification of the design and its physical build. The
behaviour at the ports and registers, with every cycle count that a testbench
checks, is given in the Topaz-AUC interface specification.

Levels
------

=========== =============== ============================ ======
level       module          instances                    SRAMs
=========== =============== ============================ ======
top         ``topaz_auc``   1                            0
distributor ``topaz_dist``  ``u_dist``                   8
slice       ``topaz_slice`` ``u_slice0`` to ``u_slice3`` 4 each
=========== =============== ============================ ======

Every partition port is registered inside its partition, inputs and outputs,
so paths between partitions are register to register through top wiring only.
The top's ``bk0_`` to ``bk3_`` ports connect straight to the slices' ``bk_``
ports, and ``upd_data`` and ``upd_valid`` straight to the distributor. The
SRAM is the kit's ``fakeregfile_64x64`` (64 words of 64 bits, one read and one
write port) behind the wrapper ``topaz_sram_64x64``, whose read data is valid
in the cycle after the read enable. It has a typical view only, so timing and
power figures that involve it are estimates.

Update format
-------------

Each 64-bit update is ``{addr[29:0], op[1:0], operand[31:0]}`` from bit 63
down. Lane ``k`` of a flit is ``upd_data[64*k+63:64*k]`` and lane 0 is the
oldest.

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
  ``32*w+31:32*w``), ``col = addr[12:7]`` is the column in the row and
  ``row = addr[29:13]``.
* ``bank = addr[6:3] ^ addr[10:7] ^ addr[14:11] ^ addr[18:15] ^ addr[22:19]
  ^ addr[26:23] ^ {1'b0, addr[29:27]}``.
* ``bank[3:2]`` is the slice and ``bank[1:0]`` the bank in the slice.

For a fixed ``addr[29:7]`` the bank is ``addr[6:3]`` XOR a constant, so the
mapping is one to one in every row and column, and ``addr[6:3]`` can be
recovered from ``{bank, row, col}``. Column and row strides both spread over
the 16 banks (Topaz-AUC design review, R4). A column is named by the 27-bit key
``{bank, row, col}`` wherever columns are compared. Inside a slice the key is
25 bits, the 2-bit bank in the slice with the row and column.

Ordering
~~~~~~~~

Updates to one word take effect in arrival order, flit order first and then
lane order. Updates to different words complete in any order. A word always
maps to one slice and one bank, so every stage below keeps per-word order by
keeping order per bank.

Distributor
-----------

Input stage
  ``upd_valid`` and ``upd_data`` are registered at the port, and a flit is
  written into the flit FIFO in the next cycle. The FIFO is eight
  ``topaz_sram_64x64``, lane ``k`` in SRAM ``k``. ``upd_ready`` is a
  register (section Main sizes and margins).

Head stage
  A read-ahead of three flit registers feeds two head positions, the older
  and the younger flit. The bank of every lane is computed as a flit reaches
  the head, and each position keeps a mask of its pending lanes per slice.
  Empty lanes are done on arrival. A position that empties takes the next
  flit in the following cycle. When the older flit finishes first, the
  younger one becomes the older. In an idle distributor a flit's first lanes
  are at ``sl_valid`` 6 cycles after the flit is taken.

Dispatch and crossbar
  Each slice gets at most two lanes a cycle, and only against credits. The
  older flit's pending lanes for that slice go first, in lane order. The
  younger flit fills the remaining ports and credits of a slice, with one
  restriction: a younger lane waits while the older flit still has a pending
  lane at the same lane index (for any slice), because both would need the
  same crossbar input, and the later younger lanes of that slice wait behind
  it. Lane order per slice is therefore flit order then lane order. A single
  lane for a slice goes on the slice's even port (``2*s``), and port ``2*s``
  carries the older lane when both are valid. The crossbar selects are
  registered, and the slice ports are registered again at the partition
  boundary.

Slice ports and credits
  The distributor keeps one credit counter per slice, reset to the slice's
  input buffer depth of 16 updates, decremented per lane sent and incremented
  per credit bit returned on ``sl_credit``. No ready crosses a partition
  boundary.

Slice
-----

Input buffer
  A 16-entry FIFO of updates with two writes and two reads per cycle. Each
  entry read returns one credit on ``in_credit``. The buffer reads an update
  only when the fuse buffer has an entry for it (``room``), so updates wait
  here, not in the fuse stage.

Fuse buffer
  ``FUSE_ENTRIES`` entries (8, see Cell counts). Each entry holds the word
  address, bank, op, value, fused count (1 to 16) and age. Each cycle up to
  two updates are compared with every entry and with each other, in a match
  stage and a fuse stage. The rules are:

  * An update fuses only into the youngest entry of its word, only with the
    same op, and only while that entry's count is below 16. Otherwise it
    opens a new entry, which becomes the youngest of its word.
  * Port 1 is younger than port 0. For the same word, port 1 treats whatever
    port 0 created or fused into in the same cycle as the youngest entry of its
    word (Topaz-AUC design review, R1). Two updates with the same word and op
    are combined first and enter one entry together. A pair that meets its
    word's entry at count 15 is split: the first fills the entry and the
    second opens a new one.
  * An update whose youngest entry is evicted in the same cycle opens a new
    entry, which is younger than the evicted one.
  * Fusing applies the op to the operands: ``add`` sums modulo 2^32, ``min``
    keeps the smaller, ``or`` ORs them.

  Because only runs of one op fuse, and only into the youngest entry, every
  entry covers a run of its word's updates that is contiguous in arrival
  order.

Eviction
  The oldest entry of a bank moves into that bank's queue when the buffer is
  nearly full (at most 4 free entries, counted as in section Main sizes and
  margins, Nearly-full threshold), when any entry of that bank has been
  resident for ``MAX_AGE`` cycles (register ``CONFIG``, default 32, age
  counted from allocation and saturating at 255), or when no update is in the
  fuse stage (idle input). Up to two entries of different banks leave per
  cycle, chosen round robin a cycle ahead, and an entry never leaves into a
  queue without room. Entries of a word leave oldest first and each queue is
  a FIFO, so order per word holds. The age rule bounds the time that any
  update stays in the buffer.

Bank queues
  One ``topaz_sram_64x64`` per bank with three head registers read ahead, so
  a bank can be granted in every cycle. The stored word is ``{row[16:0],
  col[5:0], word[2:0], count_minus_one[3:0], op[1:0], operand[31:0]}``. It
  drops ``addr[6:3]``, which the queue implies, and keeps the fused count in
  those four bits. The queue reports room while it can take two more words,
  because the eviction slot is chosen a cycle before its push. A pushed word
  can reach ``bk_req_valid`` 5 cycles after its push at the earliest.

Bank arbiter
  Grants at most one queue head per cycle for a read request. A bank is
  eligible when it has a head and a credit and its head is not blocked.

  * A head is chained when its ``{bank, row, col}`` equals that of the
    previous request in issue order and that request's write has not left in
    an earlier cycle. At the ports, a chained request is at ``bk_req_valid``
    no later than the cycle in which the previous request's write is at
    ``bk_wr_valid``. A chained head is never blocked.
  * A head that is not chained is blocked while any RMW to its column is in
    flight, that is, granted and its write not yet at the port. Its request therefore reaches the port in the cycle after that
    column's last write at the earliest.
  * The chained head is granted first. The arbiter counts consecutive chained
    grants, saturating at ``CHAIN_LIMIT`` = 8. When the count is full and
    another bank is eligible, the grant goes to the round-robin choice among
    the other eligible banks, and every grant that is not chained clears the
    count. Cycles without a grant leave it unchanged.
  * Otherwise eligible banks are served round robin, and the pointer moves
    past the granted bank on every grant, chained or not.

  The flags (open, chained) of each bank's next head are computed a cycle
  ahead from registered state, for both the current head and the head behind
  it, and the grant picks the right one. This keeps the in-flight compare off
  the grant path.

In-flight table
  One 8-entry key table per bank with the ``{row, col}`` of each granted RMW
  of that bank, and one 32-entry queue in issue order that carries each RMW's
  word, op, operand, count and chained flag to the ALU. A head is compared
  with its own bank's entries only, which makes the compare ``{bank, row,
  col}``. A grant is written into the tables from an issue register a cycle
  later, and that register is compared and read like an entry. An entry is
  released when its read data is in the ALU stage, two cycles before its
  write is at the port. The arbiter's flags are a cycle ahead of the grant
  and the request leaves through a port register, so this release meets the
  port rules above exactly.

ALU pipeline
  Read data is matched to issued requests in order. For each ``bk_rd_valid``
  the pipeline takes the read column, or for a chained RMW its own last
  result (the whole 256-bit column, the one-cycle forwarding loop), applies
  the op to the addressed word and returns the whole column as
  ``bk_wr_data``. The read data of a chained RMW is discarded. The pipeline
  never stalls, and write data leaves exactly 3 cycles after ``bk_rd_valid``
  at the ports: input port register, ALU and result register, output port
  register. Read data may arrive in the same cycle as its request.

Credits
  Each bank grants 8 credits. A request takes one credit of its bank, and a
  pulse on ``bk_credit[b]`` returns one. A returned credit is registered at
  the port and can be spent in the cycle after, so a request can follow a
  credit pulse by 2 cycles at the ports. The counters reset to 8 with the
  core reset (Topaz-AUC design review, R9).

Completion count
  ``cpl_count`` is the fused count of the RMW whose write leaves.

Bank side
---------

The bank side is outside the block. The block relies on these rules, which
the protocol models needed (Bank interface protocol models, section
Decisions for the specification) and the testbench's bank model follows:

* It takes the slice's requests and writes in the order they are sent. A
  request and a write of the same cycle are taken together, with no outside
  write between them. A read request returns memory as it stood before the
  writes of its own cycle, so it includes every write sent in an earlier
  cycle.
* It holds a column for the slice from the cycle it takes a request until the
  cycle it takes that request's write. The hold lasts at most 6 cycles after
  the read data, so the write must arrive within that window. An outside
  write to a held column waits. Since a chained request arrives
  no later than the previous write, the holds of a chain overlap, so no
  outside write falls between two chained RMWs. An outside write at any other
  time is read by the next RMW of that column.
* It returns a credit when it takes the write, not with the read data, and
  only for a request that it served after its own reset.
* It returns read data in request order across the slice, at most one column
  per cycle.
* While in reset it drops requests and writes and returns no credits or read
  data. The reset timing it must meet is in section Resets.

Top
---

* AXI4-Lite slave and register file on ``clk_reg``, and the register bus
  bridge to the ``rb_`` port of each partition on ``clk``. The bridge holds a
  level on the register side from the ``clk_reg`` edge that takes an access
  until the edge that ends it. Its core side sends ``rb_valid`` while that
  level is high and the register side is out of reset, and holds the
  partition's reply until the level falls.
* Completion adder: the slices' counts are registered at the top and summed
  into the registered ``cpl_count`` and ``cpl_valid``, and into the running
  total ``CPL_TOTAL``.
* Pass-through pipeline: exactly two register stages on the 576-bit ``pt_``
  bus, with no reset and no handshake.
* Register clock gate, reset synchronizers and port buffers.

Clocks
------

============ ======================================== ======= =============
clock        source                                   func    shift/capture
============ ======================================== ======= =============
``clk``      port                                     1.0 ns  10.0 ns
``clk_reg``  ICG on ``clk``, enable = registered      2.0 ns  not defined
             ``clk_reg_en``, edges 1 2 5
============ ======================================== ======= =============

``clk_reg_en`` comes from the die's clock controller, high in every second
cycle, and is registered on ``clk`` next to the gate. If ``clk_reg_en`` is
sampled high at ``clk`` rising edge ``n``, the gate passes the ``clk`` pulse
that starts at edge ``n + 1``, so edge ``n + 1`` is a ``clk_reg`` rising edge.
The AXI4-Lite master uses the same enable, so the master's and the block's
register clocks share their phase (Topaz-AUC design review, R8). The enable
register has no reset, because a reset would stop the clock that the register
reset itself needs. ``clk_reg_en`` must keep toggling while ``axil_rst_n`` is
low, because the register side resets synchronously on ``clk_reg``.

Paths between ``clk`` and ``clk_reg`` are synchronous single-cycle paths of
1.0 ns in both directions and need no synchronizer. ``clk_reg`` is used only
in the top. In ``shift`` and ``capture`` the gate is held open by
``test_mode`` and every flop runs on ``clk``. Partitions have the single
clock ``clk``. Setup uncertainty is 3% of the period (30 ps on ``clk``, 60 ps
on ``clk_reg``) and hold uncertainty 8 ps. The SDCs add 5% OCV and derate the
SRAM 10% (Topaz-AUC timing constraints, section Clocks and modes).

Clock tree
----------

Each partition builds its own tree. SRAM clock pins are taken off the net
before the tree and hang on the register tree after it. In the distributor,
leaves whose sinks span more than 20 um are split into copies of the leaf
buffer on the same input net, and the nets above them are split at 60 um or
12 loads, so no sink changes depth.

The top's tree is built on the partitions' routed views. After it, every
partition's clock pin gets a buffer just outside its edge. The partitions'
port registers, reached through that buffer and the middle of the view's
clock tree path, set the target arrival at the slow corner, and the other
partitions, the register tree and each clock gate are moved to it by whole
buffers. Paths between ``clk`` and ``clk_reg`` are left out of the flow's
repair, because with both corners loaded the generated clock takes the fast
corner's latency at the slow one; sign-off times them one corner at a time.

Resets
------

============== =============================================================
reset          clears
============== =============================================================
``rst_n``      core: partitions, completion adder and ``CPL_TOTAL``, bridge
               core side
``axil_rst_n`` register: AXI4-Lite slave, register file, bridge register side
============== =============================================================

Both are asynchronous active-low pins, each synchronized by two flops on
``clk`` (``topaz_sync``) for assertion and release, so every flop sees a reset
change on a clock edge. Every functional flop uses a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. Let ``k`` be the first
``clk`` edge at which a synchronizer samples its pin low and ``r`` the first
edge at which it samples it high again, so the pin is low for ``N = r - k``
cycles. The top's flops on that reset are reset at edges ``k + 2`` to
``r + 1``. The partitions register the synchronized core reset once more at
their port and are reset at edges ``k + 3`` to ``r + 2``. The register side
is reset only at those of the edges ``k + 2`` to ``r + 1`` that are
``clk_reg`` edges.

What each reset does alone:

* ``rst_n`` clears every update in the block. Per word, memory then holds the
  result of a prefix of that word's updates in arrival order, because an RMW
  is either written whole before the bank side enters reset or lost. The
  register side keeps running. Partition windows answer SLVERR while the
  core is in reset, and a bridge access that meets the reset ends with SLVERR.
* ``axil_rst_n`` clears ``SCRATCH`` and every AXI access without a finished
  response. A partition write that the bridge had already sent completes in
  the partition, and its reply is discarded. Update traffic, the partition
  registers and ``CPL_TOTAL`` are not affected.
* Together, each side behaves as alone, and they may be released in either
  order. Partition windows answer SLVERR until the core reset is released.

No port accepts a transfer while the logic behind it is in reset. ``upd_ready``
is the distributor's registered ready ANDed at the top with the synchronized
core reset (Topaz-AUC design review, R11). The AXI readies and valids are
ANDed with the synchronized register reset as sampled on ``clk_reg``, so that
every output of the port is launched on the register clock (Topaz-AUC design
review, S12). The transfers that meet a reset edge, and which are dropped, are
listed in the Topaz-AUC interface specification, section Resets.

Minimum length
~~~~~~~~~~~~~~

The core reset must clear these, counted from edge ``k``:

* The synchronizer (2 flops) and the partitions' port register (1 flop) put
  the partitions' first reset edge at ``k + 3``. Their last outputs from
  before the reset (``rb_ack``, ``cpl_count``, ``in_credit``, ``sl_valid``)
  leave in cycle ``k + 2``.
* The top's bridge core side and completion adder must still be in reset at
  edge ``k + 3`` to drop those outputs, or a write that the partition's reset
  then clears is answered OKAY. The same bound keeps ``upd_ready`` low until
  the distributor's ready register is reset, and makes the register side see
  the core reset at a ``clk_reg`` edge. This needs ``N >= 2``.
* The credit loop between the distributor and the slices is reset at the same
  edge at both ends, so one partition reset edge clears it. The register bus
  round trip (``rb_valid`` to ``rb_ack`` in 2 cycles) spans the top and a
  partition and is covered by the bound above.
* The slices' last requests and writes are at the bank ports in cycle
  ``k + 2`` and reach a bank side that samples ``rst_n`` directly at edge
  ``k + 3``. That bank side must still be in reset there, or it serves a
  request whose read data and credit reach the slice after its reset. This
  needs ``N >= 4`` and is the longest term.

The register reset must be seen at one ``clk_reg`` edge at least, which needs
``N >= 2`` with ``clk_reg_en`` toggling. A register bus request already sent
when the register side resets gets its ``rb_ack`` within 3 cycles and the
reply is dropped one cycle later, before the register side can take a new
access, which needs an address edge and then a start edge after the release.

We need 4 cycles for ``rst_n`` and 2 for ``axil_rst_n``, and specify a
minimum of **8** ``clk`` cycles for each, alone or together. The bank side's
reset must last through edge ``k + 3`` and must begin by edge ``r + 2``, the
slices' last reset edge, so that no credit or read data for an older request
reaches a slice after its release. With 8 cycles a bank side whose reset
lags the pin by up to 10 edges meets both. The testbench tests both resets
at 8.

After power-up every control flop is reset within these lengths. Flops
without a reset hold data that a reset valid bit qualifies, except the
register clock enable, which is loaded in the first cycle, and the
pass-through stages, which are data only.

Main sizes and margins
----------------------

Input buffer against the credit loop
  A lane granted in cycle ``d`` is at ``sl_valid`` in ``d + 2``, in the slice's
  port register in ``d + 3`` and readable in the buffer in ``d + 4``. Its
  credit is in the slice's ``in_credit`` register in ``d + 5``, in the
  distributor's port register in ``d + 6``, and can be spent in ``d + 7``.
  Sustaining two updates a cycle then needs 14 credits, and the 16 entries
  leave one cycle of margin.

Flit FIFO and ready margin
  The FIFO depth is the macro's 64 words. ``upd_ready`` is registered, so the
  flit already in the port register and one more flit sent in the cycle
  after the ready falls must still fit, which puts the threshold at 62.
  When one slice runs out of credits the head flits stop, and the FIFO
  covers 64 cycles of host traffic at one flit a cycle.

In-flight table
  A bank has at most 8 requests without their credits back, and its key
  entry is released before its credit returns, so 8 entries per bank and 32
  in the issue queue never overflow. A credit is reused ``5 + L + D`` cycles
  after its grant, where ``L`` is the read latency and ``D`` the bank side's
  credit delay after the write, both at the ports. Thirty-two credits spread
  over four banks sustain one RMW per cycle while ``L + D <= 27`` cycles.

Write deadline
  Write data leaves 3 cycles after its read data, against the 6 cycles that
  the bank side holds the column. The other 3 cycles are margin for a retiming
  stage in the ALU.

Bank queue
  The depth is the macro's 64 words, of which the SRAM holds at most 63, plus
  3 head registers. A full queue stops eviction from that bank, then the fuse
  buffer fills and the input buffer stops returning credits. At full rate a
  bank receives about one word in four cycles, so a bank that stops
  altogether holds up its slice after about 264 cycles.

Nearly-full threshold
  An update read from the input buffer reaches the fuse stage two cycles
  later, so the free count looks ahead over the two stages. It takes the
  entries in use, counts those leaving in this cycle as free, and reserves
  one entry for each update in the match or fuse stage that can still open
  one. In the fuse stage that is an update that does not fuse. In the match
  stage it is an update whose word has no youngest entry of the same op below
  16 updates. A pair of one word is counted as the fuse stage will take it. A
  pair of one op reserves one entry unless it joins its word's entry whole,
  and in a pair of two ops the second update always reserves one. A matched entry that leaves in the next cycle makes its
  update open a new entry, but it is free again by the time the updates read
  now reach the fuse stage, so it needs no reservation. The input buffer
  reads an update only while this count leaves an entry for it, and an
  update that fuses reserves nothing, so a stream that fuses is read at two
  updates a cycle.

  Eviction by fullness starts when the same count is 4 or less. It is chosen
  a cycle before the entry leaves, and in that cycle the input can take two
  more updates that open entries, so 4 free entries leave room for two
  updates a cycle until the evicted entries count as free, and the input is
  not stalled while two entries leave a cycle.

``CHAIN_LIMIT``
  With 8 credits and a bank side at its shortest latencies, one bank's chained
  requests could take every slot for good (Topaz-AUC design review, S2). A
  limit of one credit window keeps a chaining bank's pipeline full and gives
  another eligible bank one slot in nine. A head that has become eligible waits
  for at most 27 grants to other banks, a bound derived but not model-checked
  for four banks (Bank interface protocol models, section Waiting bound).

Dispatch rate
  With one head flit and two lanes per slice per cycle, a flit of random
  lanes takes 2.07 cycles on average, the exact mean over all 4^8 lane
  placements, which is 3.86 updates per cycle against the slices' 4 (design
  review R3). With the second head flit and the same-index rule above, a
  short cycle model of the pick logic (uniform random banks, no empty lanes,
  unlimited credits) gave 1.45 cycles per flit, 5.5 updates per cycle, so the
  slices and not the dispatch set the rate. The goal of the sustained
  workload is 3,960 RMW per 1,000 cycles.

Cell counts
-----------

The counts below are from Yosys after mapping, before the scan swap, with the
SRAMs and synthesis buffers.

=========== ========= ================================ =======================
level       estimate  first synthesis                  run record
=========== ========= ================================ =======================
slice       24,000    33,731 at 16 entries,            Slice size against
                      28,368 at 8 entries              FUSE_ENTRIES
distributor 20,000    14,191 (4,006 flops)             First placement of the
                                                       distributor
top, own    10,000    about 2,500 to 3,800             not recorded
=========== ========= ================================ =======================

Each fuse entry costs about 680 cells and 100 flops, and no value in the
accepted range of 8 to 20 brings the slice to 24,000. ``FUSE_ENTRIES`` is
therefore 8, the value nearest the estimate, set once in the RTL and
overridden by no instance. The slice's excess is in flops: 6,472 at 8 entries
against the 3,200 of the first cut, with the in-flight table and the input
buffer holding 45% of them at 16 entries. The top figure comes from a trial
synthesis of the top with the partitions as black boxes, which has no run
record yet. The block is about 131,000 synthesized cells, 5,000 over the
estimate.

Floorplan
---------

The outline is derived from the partitions' first floorplans at the starting
utilization (slice 52%, distributor 46%, scan flops counted):

* Slice at 8 entries: 82 by 129 um core (Slice size against FUSE_ENTRIES),
  about 84 by 131 um with its margin.
* Distributor: 215.84 by 44.28 um core, 218.00 by 46.44 um die (First
  placement of the distributor).
* Width: 6 um edge strip, 8 um pass-through stage, four slices with three
  10 um channels (366 um), 8 um stage, 6 um strip, about 394 um.
* Height: 6 um strip, 131 um slice band, 10 um channel, 46 um distributor
  band, 6 um strip, about 199 um.

The outline is therefore about 394 by 199 um, 2:1, against the first cut of 350
by 180 um (Topaz-AUC design review, R6). Channels between partitions are 10 um,
under the specification's 12 um.

South band
  The four slices in a row, all R0, bank pins on each slice's south edge
  straight down to the top's ``bkN_`` pins below it. At 84 um the south edge
  takes the 545 bank pins, while a slice narrower than about 55 um would run
  out of M5 slots (Flow bring-up before the slice RTL). Inside a slice the
  SRAMs of banks 0 and 1 stand on the west edge (MY) and those of banks 2
  and 3 on the east edge (R0) at mid height, pins toward the logic, with the
  ``in_``, ``cpl_count`` and ``rb_`` pins on the north edge.

Pass-through
  ``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge,
  both within the south band. Stage 1 sits in a top region at the west end of
  the south band and stage 2 at the east end. Between them the bus runs on
  M6 over the slices, where the 134 um band has about 2,090 tracks, about
  1,700 after the straps, so the bus takes 34% of them. The pins of both ends
  are spread evenly over the band, since in groups of 32 they matched M6's
  capacity after the straps and global routing detoured bits. Its repeaters stand
  in the channels between slices, about 94 um apart, and the 370 um stage to
  stage route takes about 340 ps (Topaz-AUC timing constraints, section
  Partition port budgets, for the wire delay).

North band
  The distributor, centred. Its flit pins are on its north edge. The 544
  ``sl_`` pins leave its south edge between the two SRAM groups, above the
  crossbar, in slice order, so that the top wiring to slices 0 and 3 jogs
  about 100 um. Spread over the slices, the ports of slices 0 and 1 stood over
  the west SRAM group and the distributor's global route overflowed where they
  left it (First full pass to GDS and sign-off). The top's register block (AXI4-Lite slave, register file, bridge)
  sits at the west end of the north band next to the ``axil_`` pins, and the
  completion adder in the channel below the distributor.

Distributor SRAMs
  The first placement put the eight SRAMs in one row across the middle, and
  its trial global route overflowed by 30,731 over the whole row, because at
  least 512 crossbar bits must cross the middle of the row through about 16
  um of open tracks (First placement of the distributor). We therefore place
  the SRAMs in two groups of four at the west and east ends of the
  distributor, lanes 0 to 3 west and 4 to 7 east, pins toward the crossbar
  between them, so every cut through the crossbar has the full height, about
  1,600 horizontal tracks.

Pins and layers
  Edge strips of 6 um hold the top's port buffers. The north edge carries
  ``upd_``, ``cpl_``, ``clk`` and ``rst_n``, and the west edge ``axil_``,
  ``clk_reg_en``, ``axil_rst_n``, ``scan_`` and ``test_mode``. Partitions route
  on M1 to M5, the top on M1 to M7. The top crosses the partitions on M6 and
  M7, and the slice buses come down on M7. SRAM pins are on the macro's west
  edge on M4, and their M4 supply rails are crossed by the partition's M5
  straps with no SRAM straps of their own (Flow bring-up before the slice RTL).

Power and IR drop
  The specification's static IR-drop limit of 3% per rail is shared as 2.0%
  to the top and 1.0% to each partition, because their drops add. The
  partitions measured 0.49% (slice) and 0.79% (distributor), so the top takes
  the larger share. Each SRAM
  counts 2.5 mW, and the top's IR run is loaded with every partition's
  signed-off power over its supply pins (Topaz-AUC design review, S3). A
  slice's current reaches the top through its M5 straps and the top's M6.
  The top's M6 straps (VDD and VSS interleaved, 4.32 um pitch) and M7 straps
  (7.2 um) run over the whole die. A study on the trial's database with the
  sign-off's resistances and loads gave 1.64% on VDD and 1.88% on VSS with
  this grid, and 1.17% and 1.15% with M6 at 2.16 um over the slices, which
  global routing could not clear (Closure pass on the distributor and the
  top, section Top routing). The top's drop is open. SLVT cells are held to
  the specification's 32% of the cells at each level.

Port budgets
------------

The specification's top budgets (input/output, minimum 0) are: ``upd_`` and
``cpl_`` 450/450 ps, ``bkN_`` 500/450 ps, ``pt_`` 550/550 ps and ``axil_``
800/800 ps against ``clk_reg``. Port drivers are ``BUFx4_ASAP7_75t_R`` and
loads 5 fF. ``clk_reg_en`` has 500 ps and the scan ports 250 ps in ``func``
and 3,000 ps in the test modes (Topaz-AUC timing constraints, section Top
port budgets).

The partition budgets split a 1,000 ps path between two partition port
registers into 270 ps for the source register and buffer, 380 ps of top
wiring and 320 ps for the destination (its hold delay included), and give ports that run straight to a
top pin the top budget plus 100 ps. They are copied here from the Topaz-AUC
timing constraints, section Partition port budgets, which derives them.

=============== ============================================== ===== ======
level           ports                                          in ps out ps
=============== ============================================== ===== ======
``topaz_slice`` ``bk_*``                                       600   550
``topaz_slice`` ``in_*``, ``rb_*``                             650   700
``topaz_slice`` ``cpl_count``                                        700
``topaz_dist``  ``upd_valid``, ``upd_data``                    550
``topaz_dist``  ``upd_ready`` (through the reset AND)                600
``topaz_dist``  ``sl_*``, ``rb_*``                             650   700
both            ``rst_n``                                      650
``topaz_slice`` ``scan_*`` in ``func``                         650   700
``topaz_dist``  ``scan_*`` in ``func``                         350   350
both            ``scan_*`` in the test modes                   3500  3500
=============== ============================================== ===== ======

Scan
----

``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are ports of every
level. ``scan_out`` is tied low in the RTL, and the flow swaps every flop for
its scan twin and stitches the chains after synthesis. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. Shift and capture run at 100 MHz, and the
reset synchronizers and spare flops are chain members.

Each partition has 4 chains. The top has 24 scan ports: ``scan_in[3:0]``
for its own 4 chains, 7:4 for the distributor, then 4 per slice in order
(11:8 for slice 0 to 23:20 for slice 3), and ``scan_out`` alike.

The first placements stitched the slice's chains at 1,844 and 1,845 flops (at
16 entries) and the distributor's at 1,018 (First placement of the slice,
First placement of the distributor). The top's own chains are not built yet.
The longest chain shifts in about 18.5 us at 100 MHz.

Spares
------

Each level carries spare cells of at least 2% of its instances, flops
included. Spare flops hang on existing clock leaves (the flow connects them
to ``clk`` before the clock tree) and join the scan chains. Spares stand in
clusters, one of each type per cluster, on a grid whose pitch shrinks until
the spares reach their share. A point is then never farther than one pitch
from each type, in x plus y. In the slice the grid covers the fuse buffer,
the arbiter and the ALU, and its pitch stays under the 15 um reach. The
first placements gave 882 spares in the slice (2.52%, 63 clusters at an
11.4 um pitch) and 462 in the distributor (2.84%, 33 clusters at 18.6 um,
over the dispatch and crossbar logic only).

Each cluster now holds two each of ``NAND2``, ``NOR2``, ``INV`` and ``SDFH``,
and one each of ``BUF``, ``AOI21``, ``OAI21``, ``XOR2``, ``TIEHI`` and
``TIELO``. This mix is provisional. It is to be sized from a trial synthesis
of the revision B RTL (cells by type, with margin), which has not been run.
A count from the change list below gives per slice about 85 flops (4 open
rows of 17 bits, 4 wait counts, the carry flag) and 68 XNORs for the row
compares, against 126 spare flops and 63 ``XOR2`` in the slice's first
placement, so the ``XOR2`` share must grow. The distributor's and the top's
spares only hold the 2% share, because revision B leaves them alone.

Revision B
----------

Revision B changes only V1 and above, draws its new logic from spares, moves,
resizes or removes no instance, and is identical in all four slices. It needs
no new partition port.

Row-hit priority (change 1)
  Each slice keeps the open row of each bank, filled from its own issued
  requests (4 registers of 17 bits). After the chained head, eligible banks
  whose head row equals their open row are served round robin before the other
  eligible banks. Strict priority can hold a missing bank forever (Topaz-AUC
  design review, R12), so each bank has a wait count of the grants to other
  banks while it is eligible. A bank whose count reaches 8 is served after the
  chained head and ahead of row hits, in round-robin order among such banks,
  and a grant forced by ``CHAIN_LIMIT`` takes the same order among the other
  eligible banks. A bank's count clears when it is granted. ``CHAIN_LIMIT`` stays. The change waits on the memory
  controller's review of refresh fairness.

Sticky carry flag (change 2)
  Each slice sets a sticky flag when an add carries out of 32 bits, in the
  fuse buffer's adders or the ALU adder. The carry of an add is taken from
  bit 31 of its operands and its sum, so the adders are not rebuilt. Fusing
  does not change whether the flag sets, because a run of adds to a word
  carries in some step exactly when its unwrapped sum with the word's value
  reaches 2^32. The flag is read and cleared through the slice's ``STATUS``
  register over ``rb_`` (Topaz-AUC interface specification, section
  Revision B).

RTL freeze
----------

The RTL is frozen at commit ``7f10d23``, the last one that changed ``rtl/``
(the register clock gate became the LVT cell). From here a change of function
goes through the revision B flow, and a fault found in the frozen RTL is listed
in the design review table.

At the starting utilization (slice 52%, distributor 46%, scan flops counted)
the partitions' dies are 85.97 by 133.92 um and 218.00 by 46.44 um, and the
top's floorplan script gives a die of 403.488 by 203.040 um (81,924 um2,
aspect 1.99). The limits hold each level to these dies as ``die_area_um2``
goals: 11,520 um2 for the slice, 10,130 um2 for the distributor and
81,930 um2 for the top.
