Sustained RMW rate in steady state
==================================

The sign-off figure ``bench_rmw_per_kcycle`` is the mean of 16 traffic
seeds. Each seed starts on a drained block, with random words on every lane,
the flit port never idle, bank read latency 4 and each credit one cycle after
its write, and is measured over the 100,000 cycles after 20,000 of warm-up.
The workload run also prints the lowest single window
(``bench_rmw_per_kcycle_lowest_window``) and fails when the mean is under
3,960.

Sixteen seeds (run rate-16)
---------------------------

A 100,000-cycle window reads the steady rate with a standard deviation of
about 6, so the lowest of seeds 1 to 3 (3,974.5 before this run) passed or
failed by the choice of seeds. The mean of 16 windows has a standard deviation
of about 1.5. Run rate-16 is ``signoff run signoff/topaz_auc.toml --only
design,bench`` on the revision A RTL after the fuse-buffer mend, with the
16-seed workload test.

==== ======== ==== ========
seed written  seed written
==== ======== ==== ========
1    3,977.3  9    3,969.2
2    3,974.5  10   3,972.0
3    3,977.8  11   3,957.9
4    3,970.8  12   3,973.2
5    3,969.0  13   3,980.4
6    3,976.8  14   3,965.8
7    3,973.8  15   3,963.6
8    3,965.6  16   3,965.4
==== ======== ==== ========

The workload run's own summary line::

  workload: mean of 16 seeds 3970.8, one window's standard deviation 6.1, the mean's 1.5, lowest window 3957.9 (seed 11)

The mean is 3,970.8, 10.8 above the goal, or about 7 standard deviations of
the mean. Seed 11's single window reads 3,957.9, under 3,960, which is a
window's spread and not a lower rate. The run took 139 s of the bench's
142 s (it was 20 s with three seeds). For power, sign-off takes the activity of
the first three seeds (``+workload_seeds=3``).

The failing case was run on the same build with ``+workload_seeds=2
+warm=2000 +window=10000 +bank_latency=40``. It printed a mean of 2,745.4 and
ended with ``BENCH FAIL``.

Ten seeds over long windows (7f10d23)
-------------------------------------

At ``7f10d23`` the figure came from the workload run's default window, cycles
1,500 to 7,500, at the bench's own seed, where it read 4,000. Other seeds over
that window read as low as 3,956, so we measured the rate after fill over a
long window at ten seeds. The seeds (1 to 10) and the window (from cycle
20,000, 100,000 cycles) were fixed before any result. The first bank queue
fills between cycles 374 and 554.

Each run is the workload test of the top's testbench with ``+seed=N
+warm=20000 +window=100000`` (Verilator, revision A RTL of ``7f10d23``). The
rates are per 1,000 cycles: offered counts live lanes on the update port, and
written counts write-backs to the banks, which is the figure.

==== ======== ========== ======== ======== =====================
seed offered  accepted   issued   written  written, 1M-cycle window
==== ======== ========== ======== ======== =====================
1    8,000.0  3,975.6    3,974.3  3,974.3  3,971.1
2    8,000.0  3,965.2    3,965.4  3,965.4  3,970.0
3    8,000.0  3,973.8    3,973.4  3,973.4  3,973.0
4    8,000.0  3,976.7    3,977.7  3,977.7  3,974.2
5    8,000.0  3,961.6    3,962.2  3,962.2  3,970.0
6    8,000.0  3,979.0    3,979.4  3,979.4  3,973.1
7    8,000.0  3,975.8    3,975.6  3,975.6  3,969.9
8    8,000.0  3,972.0    3,973.6  3,973.6  3,971.3
9    8,000.0  3,980.9    3,976.5  3,976.5  3,972.8
10   8,000.0  3,976.6    3,975.7  3,975.7  3,974.7
==== ======== ========== ======== ======== =====================

The lowest steady-state rate is 3,962.2 (seed 5), and million-cycle windows
settle at 3,970 to 3,975, so the design meets the goal in steady state and
the RTL stays as frozen. The margin is 0.06% at the worst seed. Windows that
include start-up, or are 20,000 cycles or shorter, can fall under 3,960
(3,947.4 at seed 4 over 20,000 cycles from cycle 1,500), and 10,000-cycle
blocks inside seed 5's window range from 3,909 to 3,990.

Where the rest goes
-------------------

The generator offers twice what the block serves, and the bank model holds
back almost nothing: in seed 5's window only 34 of 3,783 idle slice cycles
had a ready head waiting on a credit. The idle cycles follow full bank
queues. A bank queue gets about a sixteenth of the traffic and its slice's
round robin serves it about one cycle in four, so a queue can climb to its 64
words. It then stops eviction from that bank, the slice's buffers fill, the
distributor's credits for that slice run out and the head flits wait, while
the other slices drain their queues and go idle. In one episode of seed 5
(cycles 26,000 to 28,600) slice 3's bank 0 held 64 to 66 words while slices 0
to 2 drained to empty queues, with 272 idle cycles. These counts come from a
diagnostic copy of the bench that reads signals inside the design, which is
not committed.

A trial on a copy of the RTL gave crowded queues (48 words or more) priority
in the round robin after the chained head. It raised the ten seeds to
3,975.7 to 3,990.5, and all twelve sign-off bench runs still passed. It was
not applied, because the frozen design meets the goal, and its grant-path
timing, fairness bound, mutants and revision B interaction were not checked.

At that commit ``+warm=20000 +window=10000 +bank_latency=40`` gave 2,766.8
and failed the run.
