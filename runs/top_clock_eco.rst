Register tree balance on the routed top
=======================================

Run top-final-14 missed setup by 35.0 ps on the pass-through bus and port
skew by 48 ps at SS. Both came from the register tree, whose leaves the clock
rebalance (``flow/topaz_auc/clock_rebalance.tcl``) sets on the first global
route. On the routed and extracted database the leaves spread from 602 to
770 ps at SS around a mean of 705 ps, in four groups:

================================ ========= ===========================
leaves                           ps        registers
================================ ========= ===========================
48 to 52 and 62 (net11236)       602-616   pass-through outputs
33 to 47 and 53 to 61            670-691   mixed
11 to 29 and 34 to 36            718-736   mixed
0 to 10, 63 and 64               755-770   pass-through inputs
================================ ========= ===========================

The first group hangs on one long tree net behind ``wire11237``, a repair
buffer of the tree builder, where the global route had put them at the latest
(703.7 ps), so the rebalance padded every other leaf up to them. Routed, the
net's far leaf took 139 ps through its own buffer.

Fix
---

``flow/scripts/eco_clock.tcl`` runs on the routed database at SS, ahead of the
slew and hold ECOs. It measures each leaf's registers on the extracted
parasitics and puts BUFx24 stages (25.0 ps each, the median of 228 chained
buffers) at the input of every leaf earlier than the target, which is the
register tree's mean before the first round. All leaves are measured before
any change, because a change takes the parasitics off the nets it touches and
the leaves share their input nets. The database is then routed, extracted and
measured again. A second round corrects the first, and may take out the first
round's buffers.

The first trial (top-final-15a) also moved the late leaves to the mean, by
taking out the rebalance's buffers ahead of them. The leaves then came to
635-721 ps, but setup at SS fell to -72.2 ps with -12,321 ps in all, on the
pass-through inputs into ``u_pt_stage1``. Those inputs carry hold cells that
the flow's repair had sized for the late capture leaves (``pt_in[12]``: 350 ps
of delay cells at SS behind its port). Late leaves therefore stay where they
are.

================================ ================ ================ ================
top-final-15b (SS, extracted)    before           round 1          round 2
================================ ================ ================ ================
leaves                           602.2-770.2 ps   635.3-771.6 ps   691.6-771.7 ps
register tree mean               704.8 ps         717.6 ps         724.6 ps
pass-through registers           600.3-770.9 ps   635.0-772.4 ps   691.1-772.5 ps
pass-through mean                705.3 ps         717.9 ps         726.2 ps
buffers                                           46 added         17 added, 2 out
setup WNS (flow timer)                            -14.8 ps         -26.4 ps
================================ ================ ================ ================

In round 1 the four buffers at each leaf behind ``wire11237`` gave 22 ps, not
90: the net was routed again, and the first new buffer took the long wire in
place of the leaf. Round 2 added three more to each.

Hold cell trim
--------------

The port budgets refer to the register nearest the clock's mean arrival
(``at_mean_arrival``), so raising the early leaves moved every input's launch
20 ps later. After round 2 the pass-through inputs missed setup at SS on 262
endpoints (-35.2 ps, -3,886 ps in all), while their hold at FF had gained the
same. ``flow/scripts/eco_trim.tcl`` takes the delay cells on each such path
down a size (HB4xp67 to HB3xp67 and so on), the one with the most delay
first, while every path through the cell keeps 10 ps of hold at FF. It loads
both corners, which is sound for these paths because they are on ``clk``
alone, whose latency is propagated, not generated. A dry run on the database
after round 2 took 264 cells down a size, after which all 262 endpoints met
setup at SS.

Runs
----

Both runs start from top-final-14's routed database before its ECO (its
``6_1_fill.odb`` through the flow's final report again), on the partition
views of commit ``579efcd``, which take the clock pins' slew into account.

top-final-15b ran ``make eco-hold-topaz_auc`` of commit ``5b44910``: two
balance rounds, the slew and hold ECO at SS, the hold ECO at FF (73 delay
cells), then the trim without a setup margin (309 cells down a size, 271 of
271 endpoints met setup in the flow's timer). Each router session ended
without a marker. Its whole sign-off:

==================== ===================================================
check                top-final-15b
==================== ===================================================
verdict              SIGNOFF FAIL: slack; clocks and routing fail only on
                     their pending rows, which are now removed
setup, SS            -0.26 ps on 2 of 5,119 endpoints (``pt_in[147]``
                     into ``u_pt_stage1``), -0.4 ps in all
output hold, FF      -0.98 ps in shift and capture (``axil_rdata[7]``,
                     2 endpoints); func passes
port skew            passes at every corner and mode
routing, DRC, LVS    pass
IR, power, bench,    pass
mutants, equivalence
==================== ===================================================

top-final-15c continues from 15b with the trim again at a 5 ps setup margin
(59 cells down a size) and a hold session at FF in the shift mode, whose
output budgets for the register interface count against ``clk`` rather than
``clk_reg``. At a 5 ps margin that session found nothing, and at 12 ps it put
15 delay cells in, none of them on the failing outputs: with ``test_mode``
held at 1, OpenSTA passes no clock edge through the register clock gate, so
its flops and their outputs go untimed there, while sign-off times them. Its
sign-off:

==================== ===================================================
check                top-final-15c
==================== ===================================================
verdict              SIGNOFF FAIL: slack only
setup, SS            passes in every mode
output hold, FF      -1.44 ps in shift and capture on ``axil_rdata[7]``,
                     ``[5]`` and ``[9]`` (-2.6 ps in all); func passes
port skew            passes
routing, DRC, LVS    pass
==================== ===================================================

The shift-mode hold session now leaves ``test_mode`` free
(``ECO_FREE_PORTS``), so that the gate passes the clock and those flops are
timed. That session runs on top-final-15c as top-final-15d.

``make flat-timing`` on top-final-15c passes in every mode: setup +5.8 ps at
SS in ``func`` (452.0 ps in the test modes), hold +2.2 ps at FF.

top-final-15d put 9 delay cells in with ``test_mode`` free, again none on
the three outputs, and sign-off still reads -1.50 ps there (-2.8 ps in all).
Sign-off's path shows why: the budgets' reference is
``u_pt_stage1.data_out[488]``, the register nearest the mean at every corner
at once, which arrives at 415.5 ps at FF. The ECO's session loads FF alone
and takes the register nearest the FF mean, so its reference and its output
hold differ from sign-off's by more than the session's 12 ps margin. Setup
(+5.8 ps), hold in ``func`` (+9.0 ps), port skew, routing, DRC and LVS stay
as in 15c, and flat timing passes in every mode again.

==================== ============ ============ ============ ============
sign-off             15b          15c          15d          top-final-14
==================== ============ ============ ============ ============
setup, SS            -0.26 ps     +5.8 ps      +5.8 ps      -35.0 ps
hold, FF (func)      +10.0 ps     +9.0 ps      +9.0 ps      +9.3 ps
output hold, FF      -0.98 ps     -1.44 ps     -1.50 ps     pass
(shift, capture)
port skew, SS        37.2 ps      37.2 ps      37.2 ps      98.0 ps
router markers       0            0            0            2
verdict              FAIL         OPEN         OPEN         FAIL
==================== ============ ============ ============ ============

Sign-off's reference register
-----------------------------

The cause given for 15d above does not hold. A session at FF alone, with the
SDC read as the ECO read it (``test_mode`` and ``scan_en`` held, then
``test_mode`` freed), took ``u_pt_stage2.data_out[353]`` as the reference
from a mean of 449.0 ps and found no path at all to ``axil_rdata[7]``. The
flops of the register interface sit behind two clock gates: the register
clock gate, whose SE is ``test_mode``, and Yosys's enable gate ``_4112_``,
whose ENA the case analysis on ``scan_en`` holds at 1 in the shift mode.
OpenSTA passes no clock edge through either, so these flops were untimed
while the SDC chose its reference, and freeing ``test_mode`` afterwards
changed neither. The same session with the SDC read while neither port was
held took sign-off's register (``u_pt_stage1.data_out[488]`` at 415.5 ps)
and gave sign-off's figures exactly::

  axil_rdata[7] (output)   423.48  421.99   -1.50 (VIOLATED)
  axil_rdata[5] (output)   423.48  422.64   -0.84 (VIOLATED)
  axil_rdata[9] (output)   423.48  423.04   -0.44 (VIOLATED)

``eco_load`` now reads the SDC with the case analysis on ``ECO_FREE_PORTS``
left out (commit ``6505145``), and the shift-mode session frees both ports.
The session then also times the functional paths that the case analysis
would remove, which only adds endpoints (99 under the 12 ps margin, 31 of
them ``axil_rdata`` outputs and 23 bank read data inputs of ``u_slice0``).
Scan enable pins under the margin are left alone, since every sign-off mode
holds them.

top-final-15e is this session on top-final-15d (``eco_slacks`` at SS first,
then the shift-mode hold session, GDS): 94 delay cells in one round, 188 nets
changed, routed with no router marker, and 7.1 ps of hold in the session
afterwards. It is signed off:

==================== ============ ============
sign-off             15d          15e
==================== ============ ============
setup, SS            +5.8 ps      +5.8 ps
hold, FF             -1.50 ps     +11.7 ps
port skew, SS        37.2 ps      37.2 ps
router markers       0            0
cell area            2,174.9 um2  2,180.7 um2
power                299.3 mW     299.3 mW
verdict              OPEN         PASS, 29 checks
==================== ============ ============

Its sign-off (``signoff run signoff/topaz_auc.toml -j 6 --record``, 42
minutes) ends in ``SIGNOFF PASS topaz_auc: 29 passed``, once the pending row
for slack was removed (the run before it failed only on that row)::

  setup/func/SS         0.005768 ns, pt_in[52] to u_pt_stage1.data_out[52]$_DFF_P_/D
  hold/func/FF          0.011733 ns, u_axil_slave.bridge_wdata[26]$_DFFE_PP_/QN to u_rb_bridge.rb_wdata[26]$_DFFE_PP_/D
  output_hold/shift/FF  0.015568 ns, u_axil_slave.axil_rdata[31]$_SDFFCE_PN0P_/QN to axil_rdata[31]
  port_skew/func/SS/clk 0.037175 ns (at most 0.05), 0 of 1162 port registers over
  drop/VSS              1.8771 % (at most 2)

Flat timing read the test modes' SDC with the same case analysis, so it
missed these outputs too. ``scripts/flat_sta/flat_timing.tcl`` now leaves out
the case analysis on ``FLAT_FREE_PORTS`` (``test_mode`` and ``scan_en`` in
shift and capture). On top-final-15d's database it then fails as sign-off
did (``flat hold, mode shift, fast corner: worst -1.5 ps, ... 3 endpoints
failing``, with sign-off's reference register), and on an SDC without the
case analysis on ``scan_en`` it stops (``FAIL: ... has no single case
analysis on scan_en to leave out``).

On 15e, ``make flat-timing`` passes in every mode (setup +5.8 ps at SS in
``func``, hold +2.2 ps at FF), and ``make targets-topaz_auc`` (SLVT 2.61%,
spares 2.27% with 50 flops on 17 leaves, no spare pin with M1 beyond it) and
``make scan-shift-topaz_auc`` (435 shift edges) pass.

Flat timing
-----------

``make flat-timing`` on top-final-15b first missed hold by 4.7 ps at FF, on
bank read data into ``u_slice0``. The input's launch counted from
``u_slice2/u_inflight.order[18][23]``, which ``at_mean_arrival`` picks as
nearest the mean over every register of the flat design, 20 ps earlier at FF
than the top's own registers, whose mean the top's sign-off uses (the
partitions are blocks there). ``scripts/flat_sta/flat_timing.tcl`` now
replaces ``at_mean_arrival`` in the SDC that it reads by the register nearest
the mean of the top's own registers, from the same latencies::

  flat reference: u_pt_stage1.data_out[461]$_DFF_P_/CLK at 677.2 ps, mean of 1347 top registers 677.2 ps

With it, flat timing gives setup -0.3 ps at SS in ``func`` (the top's own
``pt_in[147]`` path, as sign-off) and hold +2.2 ps at FF in every mode. This accounts for
the gap of about 13 ps between the views and flat timing that
runs/top_partition_views.rst left open. The views' clock slew (commit
``579efcd``) moved the slices' input hold by 5.9 ps at FF on average. An SDC
without ``at_mean_arrival`` stops the script
(``FAIL: ... takes no reference from at_mean_arrival``, tried once on such a
copy of ``func.sdc``).

Not done
--------

* The flow's own balance still runs on the first global route, so a clean
  build depends on this ECO to close the tree. Balancing again after the
  flow's repair at global route was not tried.
* The two-corner trim session reports setup of about -44 ps at SS and hold
  of about -180 ps at FF over the whole design. These come from paths of the
  register clock, whose generated latency mixes the corners there, and do not
  appear in sign-off, but the session cannot tell them apart.
* With ``test_mode`` and ``scan_en`` free, flat timing and the ECO time a
  superset of each test mode's paths. A path that only the case analysis
  removes can then hold back the ECO or fail flat timing, which has not
  happened on 15e.
* The ECO is one scripted stage (``make eco-hold-topaz_auc``), but these
  runs reached it piecewise: the trim ran twice (without a margin, then at
  5 ps), and the shift-mode session four times (5 ps, 12 ps, 12 ps with
  ``test_mode`` freed afterwards, and 12 ps with both ports free while the SDC
  is read, which is top-final-15e). A clean build runs each once, at the
  last settings, and that has not been run through to sign-off.
* ``make signoff`` from a clean checkout was not run to its end.
