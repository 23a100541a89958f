Bank interface protocol models
==============================

We model-check the slice's bank interface and its read-modify-write pipeline
with two Murphi models before the slice's ALU RTL is written. The bank
interface model (``model/bank_interface.m``) follows the messages between one
slice and its bank side. The pipeline model (``model/rmw_pipeline.m``) follows
the bank arbiter, the in-flight table, the ALU pipeline and the bank's column
memory cycle by cycle. Both use the rules of the Topaz-AUC implementation
plan, section Slice (Bank arbiter, In-flight table, ALU pipeline, Credits),
and section Resets.

Running the models
------------------

``make model`` runs the three positive runs. Each model is translated by
rumur (Debian package ``rumur``) into a C checker, compiled with ``-O2
-mcx16`` and run on two threads. A run fails on any violated invariant or
assertion, an unexpected message, a cover point that is never reached, a
deadlock, a crash or a run longer than 300 s. ``make -C model negative`` runs
the negative runs, each of which removes one rule and must stop on the error
named below. The generated C, the checkers and the logs are written to
``build/model``. Neither target is part of CI.

A negative run clears one rule switch or changes one delay, and the Makefile
checks that every constant it sets exists in the model, so a renamed switch
cannot make a negative run pass unnoticed.

Bank interface model
--------------------

The model has two banks and three columns that share one column index.
Column 0 is bank 0 row 0, column 1 is bank 1 row 0 and column 2 is bank 0
row 1, so any two columns differ in the bank alone or in the row alone. Each
bank grants 2 credits in place of 8, so at most 4 RMWs are in flight. Every
update adds 1 to its column, modulo 4.

The slice side may request any column whose bank has a credit and whose
request is not blocked, so every arbitration order is explored. It applies
the chaining and blocking rules, keeps the in-flight table in issue order,
takes read data in order, forwards its last result to a chained RMW and
sends the write 3 cycles after the read data.

The bank side takes requests and writes in the order the slice sends them. It
serves reads in request order across the slice, with the row-hit flag, and
holds a column from the request until that request's write. It returns a
credit when it takes the write. An outside writer can change any column that
the bank side does not hold for the slice.

Time is counted only between read data and write data, where the hold window
applies. Everything else is untimed, so requests, read data, credits,
outside writes and reset steps interleave in every order.

The core reset runs in the order that the synchronizers give it. The bank
side enters reset, the slice follows, the bank side leaves reset and the
slice leaves last. A request or write that reaches the bank side in reset is
dropped, and so is a credit that reaches the slice in reset. The slice's
counters reset to the full grant.

A message that the receiving state does not expect stops the run. These are
read data with no request waiting, a write with no read waiting, a credit
beyond the grant, and a request or write reaching the bank side in reset
other than during reset entry.

The checks are:

* No lost update. Every write equals the bank's current column plus 1.
* Ownership. A write finds its column held, and the outside writer never
  writes a held column.
* Order. A write pairs with the oldest read without one, and both sides agree
  on every outstanding request and its state.
* Hold window. A write reaches the bank side at most 6 cycles after its read
  data.
* Credits. Out of reset, for each bank, the slice's counter plus the credits
  on their way back plus the requests the bank side has taken and not seen
  written equals the grant. The in-flight table never overflows.
* Deadlock. From every state the slice can reach an empty table with all
  credits home (a rumur liveness property), and rumur's deadlock check is on.

Pipeline model
--------------

The model has two banks with one column each. Both columns have the same row
and column index, so they differ in the bank alone. A column has two words of
one bit. The three ops keep their meaning on one bit: add 1 toggles, min with
0 clears and or with 1 sets, and every pair of them gives a different result
in the other order. Bank 0's queue head can take any of the six updates of
its column, and bank 1's only adds to word 0. Bank 0 has 2 credits and bank
1 has 1.

One rule firing is one clock cycle. Between two cycles the environment can
fill an empty queue head with any update, and the outside writer can write
any word of a column that the bank side does not hold. Within a cycle the
model takes the arbiter's decision on the registered state, then the write at
the port, the request that reaches the bank side, the ALU, the read data and
the grant. The bank side returns read data in request order, at most one
column a cycle, 1 to 2 cycles after the request reaches it (chosen freely).

==================================== =======================
event                                cycle
==================================== =======================
grant                                g
request at the port, taken and held  g + 1
read data at the port                r, from g + 2 to g + 3
ALU, forwarding                      r + 1
write at the port, taken, hold ends  r + 3
credit counted                       r + 3, usable at r + 4
in-flight entry freed                end of r + 3
==================================== =======================

The checks are:

* No lost update. Every write equals the bank's current column with the op
  applied to its word and the other word unchanged.
* Order per word. A reference column applies every update at its arrival, in
  arrival order. An outside write takes its place after every update whose
  request the bank side has taken and before the rest. Whenever a column has
  no update waiting in a head or in flight, its memory equals the reference.
  Because the ops do not commute, any reordering shows up here.
* Hold window. Each write leaves 3 cycles after its read data, within the 6
  cycles allowed, and the table stays in issue order and pipeline order.
* Ownership. A write finds its column held by the bank side, and the bank
  side's hold always equals the table entries whose requests it has taken.
* Credits. Each bank's counter plus its table entries equals its grant.
* Bounded waiting and deadlock. A counter per bank counts the cycles in which
  its head waits without a grant, and the run fails when it passes the bound.
  This also rules out a stuck arbiter. Rumur's liveness property asks only
  that a state can be reached again, which a starving bank satisfies, so we
  use the counter instead.

The pipeline model is run twice. The data run uses the sizes above with
``CHAIN_LIMIT`` = 1. The stream run gives bank 0 six credits, one word and
``CHAIN_LIMIT`` = 2. Six credits are one credit round trip at the shortest
latency, so bank 0 can be granted in every cycle. A forced grant needs at
least three credits in the chaining bank, so the chain limit is exercised in
the stream run only.

Waiting bound
~~~~~~~~~~~~~

A head first waits for the last RMW of its own bank, either for its credit or
for its column to be released. That takes 1 + 2 + 3 = 6 cycles (request
register, longest read latency, write delay). Once eligible, the head can
lose one round-robin turn and then ``CHAIN_LIMIT`` chained grants to the other
bank. The bound is therefore 7 + ``CHAIN_LIMIT`` cycles, 8 in the data run and
9 in the stream run, and both runs fail with a bound one cycle lower.

For the design's four banks and ``CHAIN_LIMIT`` = 8 the same argument gives at
most 3 × (``CHAIN_LIMIT`` + 1) = 27 grants to other banks after a head becomes
eligible. This figure is derived and was not model-checked.

Results
-------

All runs below were made with rumur 2025.02.02 on two threads. ``make model``
took about 3 min 20 s including compilation.

==================== ============================================ ========= ========== ========
run                  sizes                                        states    rules      time
==================== ============================================ ========= ========== ========
bank_interface       2 banks, 3 columns, grant 2, values mod 4    758,336   3,275,072  23 s
rmw_pipeline         grants 2 and 1, 2 words, bound 8             3,870,256 14,032,320 81 s
rmw_pipeline_stream  grants 6 and 1, 1 word, bound 9              2,133,880 7,925,408  84 s
==================== ============================================ ========= ========== ========

No error was found in the positive runs, and every cover point was reached.
These include a chained read served after the previous write, a chained
grant in the last cycle before the previous write, back-to-back forwarding,
a head blocked by an earlier RMW, outside writes ahead of a granted request
and ahead of a waiting head, a reset with RMWs in flight, a write dropped
and a credit dropped in reset, and row hits and misses.

Every negative run stopped on its expected error:

====================== ================================================ ================================
run                    rule removed                                     error found
====================== ================================================ ================================
hold_from_read         bank side holds from the read data, not the      write lost an update
                       request
credit_at_read         credit returned with the read data               in-flight table overflow
credit_reset_empty     counters reset to 0, bank side returns the       credits conserved
                       grant after its release
slice_released_first   slice may leave reset before the bank side       request reached a bank side
                                                                        that is still in reset
late_write             write 7 cycles after read data                   bank hold window expired
chain_after_write      chaining without "write has not left"            write lost an update
chain_on_write_cycle   chaining judged at the grant, not at the port    write lost an update
key_without_bank       chain and block compare the column index alone   write overwrote another word
no_chain_limit         no ``CHAIN_LIMIT`` (stream sizes, bound 40)      bank head waited past the bound
====================== ================================================ ================================

With two threads the first error found can change from one run to the next.
The three pipeline negatives stop on either of the two data assertions
(write lost an update, write overwrote another word), and the Makefile
accepts both.

Counterexamples and testbench cases
-----------------------------------

Each counterexample becomes one directed testbench case. The testbench's bank
model must itself follow the decisions in the next section, because several
cases check the bank side's rules as much as the slice's. Below, A is a word
address with ``addr[3:0]`` = 0. A and A ^ 8 differ in ``addr[3]`` only, so they
fall in two banks of one slice, whose numbers differ in bit 0, with the same
row, column and word.

hold_from_read
  Trace: request 1 and chained request 2 go to one column. Read 1 and write 1
  complete, the bank side (holding from read data) releases the column, the
  outside writer writes it, and read 2 follows. Write 2 carries the forwarded
  result and overwrites the outside value.
  Case: send add 1 to A and then add 1 to A + 1 so that the second is chained.
  The bank model returns read 2 at least 4 cycles after write 1, and the
  outside writer asks to write that column in every cycle from write 1 to
  write 2. Check that the bank model defers the outside write until write 2,
  and that write 2 holds both increments on the column that read 1 returned.

credit_at_read
  Trace: a credit returned with read data lets a fifth request out while four
  RMWs are still in flight.
  Case: send updates to at least nine different columns of every bank of one
  slice. The bank model answers reads at its shortest latency and returns
  each credit only after the write. Check that no bank ever has more than 8
  requests without their writes, that the slice never has more than 32, and
  that no request arrives for a bank whose credits the bank model counts as
  used up.

credit_reset_empty
  Trace: the bank side returns its grant as soon as it leaves reset, one
  credit reaches the slice while the slice is still in reset and is dropped,
  and bank 0 runs with one credit from then on (design review R9).
  Case: run traffic to all four banks and hold ``rst_n`` low for exactly 8
  cycles, once for each offset of the assertion and of the release against a
  credit pulse on ``bk_credit`` (two cycles before the bank model's reset edge
  to two cycles after). The bank model drops its pending requests and returns
  no credit for them. After the release, send 9 updates to different columns
  of one bank while the bank model withholds read data. Check that exactly 8
  requests go out, and that after the bank model serves them the ninth
  follows.

slice_released_first
  Trace: the slice leaves reset first and its first request is dropped by a
  bank side still in reset, so that request's credit never returns.
  Case: offer flits from the first cycle in which ``upd_ready`` rises after
  ``rst_n`` is released, all to one slice. Release the bank model's reset on
  the edge the specification names. Check that no ``bk_req_valid`` is seen
  while the bank model is in reset and that every request after the release
  gets its read data and its credit.

late_write
  Trace: a write 7 cycles after its read data finds the hold window expired.
  Case: an assertion in the testbench that every ``bk_wr_valid`` follows its
  ``bk_rd_valid`` by exactly 3 cycles, run with read data on four
  consecutive cycles, with chained and unchained reads, and across a reset.

chain_after_write
  Trace: or 1 to word 0 completes and its write leaves. The outside writer sets
  word 0 to 0, and add 1 to word 0 of the same column arrives next. Taken as
  chained, it adds to the forwarded 1 and loses the outside write.
  Case: with A at 0, send or 1 to A alone and wait for its ``bk_wr_valid``.
  Let the outside writer set A to 0, then send add 1 to A with no other
  request in between. Check that the request is not chained (``CHAINS``
  unchanged) and that the write carries A = 1, not 2.

chain_on_write_cycle
  Trace: add 1 to word 1 of a column is in the output register when add 1 to
  word 0 of the same column is granted as chained. The request reaches the
  port a cycle after the write, the bank side releases the column in between
  and the outside writer sets word 0. The chained write loses it.
  Case: send an update to A, then an update to A + 1, and sweep the arrival of
  the second over the 8 cycles around the first one's ``bk_wr_valid``, one run
  per offset. In each run the outside writer writes the column in the first
  cycle the bank model allows. Check at the ports that a request whose key
  equals the previous request's and whose ``bk_req_valid`` comes after the
  previous ``bk_wr_valid`` writes its op applied to its own read data, and that
  any other such request writes its op applied to the previous write data.

key_without_bank
  Trace: or 1 to word 0 of bank 0's column is followed at once by add 1 to
  word 0 of bank 1's column, which has the same row and column index. Chained
  on the column index, bank 1's write carries bank 0's column (design review
  R5).
  Case: let the outside writer set word A ^ 9 (word 1 of the column of A ^ 8)
  to 1. Send or 1 to A and add 1 to A ^ 8 in consecutive lanes. Check that the
  second request is not chained and that its write equals its own read data
  with word A ^ 8 incremented and word A ^ 9 still 1.

no_chain_limit
  Trace: bank 1's head waits for its own credit, then bank 0 is granted a
  chained request in every cycle at the shortest read latency, and bank 1
  waits past 40 cycles with a credit and an unblocked head.
  Case: set the bank model to its shortest read latency and to return every
  credit in the cycle after the write. Send at least 40 updates to one column
  of bank 0, cycling through its 8 words so that no two fuse, and one update to
  bank 1 after the stream has started. Check that no more than 8 consecutive
  chained bank 0 requests go out once bank 1's update is at its queue head
  with a credit, and that bank 1's request follows within 9 requests. Note
  that a slower bank model breaks the chain through credits alone, so the
  case must confirm that the forced grant happened.

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification must state.

* The bank side holds a column for the slice from the cycle it takes a
  request until the cycle it takes that request's write. An outside write to
  a held column waits. Holding only from read data loses outside writes
  (hold_from_read).
* The bank side takes the slice's requests and writes in the order they are
  sent. A request and a write of the same cycle are taken together, and no
  outside write falls between them.
* A chained request must be at ``bk_req_valid`` no later than the cycle in
  which the previous request's write is at ``bk_wr_valid``. The plan's rule
  ("that request's write has not yet left in an earlier cycle") is safe only
  when read at the ports. Because the request leaves through a port register
  one cycle after its grant, the arbiter must not chain in the cycle in which
  the previous write is in the output register (chain_on_write_cycle).
* The blocking rule is safe whether the write's cycle counts as in flight or
  not, because an unchained request reaches the port a cycle after its grant.
  The model blocks through the cycle in which the write is at the port.
* A credit is returned when the bank side takes the write, not with the read
  data. Otherwise the slice can have more than 32 RMWs in flight
  (credit_at_read).
* The design counts every consecutive chained grant, as the implementation
  plan and the interface specification state. The models checked the
  narrower count, of chained grants made while another bank is eligible. The
  count clears on every grant that is not chained, including the forced one, and
  holds in cycles with no grant. The round-robin pointer moves past the
  granted bank on every grant, chained or not.
* Forwarding carries the whole 256-bit column, not only the updated word, and
  the read data of a chained RMW is discarded.
* The bank side must be out of reset before the slice can send its first
  request, that is, no later than the slice's own release three ``clk`` edges
  after ``rst_n`` rises at the pin. Every credit pulse sent before the bank
  side entered reset must reach the slice before the slice leaves reset, so
  the credit path must be shorter than the minimum ``rst_n`` length. The bank
  side drops requests and writes while in reset and returns no credit for
  them (slice_released_first, credit_reset_empty).
* A core reset loses the updates of every RMW whose write had not reached the
  bank side. A write is applied whole or not at all.
* Without ``CHAIN_LIMIT`` a bank can be held off for good only when the
  chaining bank's credits come back as fast as it spends them. With the
  design's 8 credits a bank side at its shortest latencies comes close to
  that, so the limit is what bounds the wait (no_chain_limit).

What the models leave out
-------------------------

Bank interface model:

* Port registers and wire delays. Requests and writes reach the bank side at
  once in send order, and read data reaches the slice at once.
* The arbiter's policy. Any eligible request may go, which includes every
  order the design can produce.
* Words and ops. A column is one value and every update adds 1.
* Sizes. Two banks of four, 2 credits of 8.
* DRAM timing and refresh. The row-hit flag is produced and both values are
  covered, but nothing in the slice depends on it, so no property uses it.
* The register reset. The core reset is asserted only from normal operation,
  and its minimum length appears only as the rule that no credit is on its
  way back when the bank side leaves reset.

Pipeline model:

* Reset, which the bank interface model covers.
* Credit path delay. A credit is usable in the cycle after its write, the
  shortest path.
* Read latency is 1 to 2 cycles after the request reaches the bank side.
  Real DRAM latency is tens of cycles, and longer latencies were not run.
* A second row in a bank. Each bank has one column, so the row part of the
  key is covered only by the bank interface model.
* Bank 1 takes only adds to word 0 and has one credit.
* Data width. Two one-bit words of the column's eight 32-bit words, with
  fixed operands.
* The fuse buffer, the queue SRAMs and eviction, which are replaced by queue
  heads filled freely between cycles, and the completion count and counters.
* Four banks and ``CHAIN_LIMIT`` = 8, which were not run.
