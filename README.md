# Topaz-AUC

Topaz-AUC is a near-memory atomic update combiner for one DRAM channel of a
graph-processing memory logic die. It takes 512-bit flits of eight updates
from the host link, fuses commutative `add`, `min` and `or` updates to the
same 32-bit word, and applies the rest to 16 DRAM banks as read-modify-writes
beside the banks. It is built in ASAP7 at 1.0 GHz as a top level
(`topaz_auc`), a distributor partition (`topaz_dist`, eight 64x64 SRAMs) and
a slice partition (`topaz_slice`, four 64x64 SRAMs) placed four times.

![topaz_auc routed, run clean-2](runs/topaz_auc_routed.png)

## Status

The fuse buffer was mended after release 1.0 (eviction by fullness now starts
at 4 free entries, runs/fuse_mend.rst). The table gives the state of the
current design from run rel-s20. It continues rel-s19, a fresh-clone `make
signoff` of `a61797e` in which the slice then took the SLVT swap of `ce96482`
on its routed database. rel-s20 added the top's scan-enable hold session of
`22436c8` on the top's routed database and the 16-seed workload run of
`1e74da9`, and ran the sign-off of every level and of `revb_carry` again
(with `--record`). rel-s21 then drew option `revb` from the same slice with
the scripts of `a5d86c9` and routed it (setup -66.3 ps). rel-s22 took that
routed option through a second metal-only round on its routed database (clock
pins moved to later leaves of the unchanged tree, spare delays on five scan
hops, three nets routed again; `skew.py` and `eco/revb/skew_revb.json` of
`0b2fd90`), and signed off its slice and the top on it (with `--record`).

| level | revision A | revision B |
|---|---|---|
| `topaz_slice` | signed off: `SIGNOFF PASS`, 27 checks passed (the lock check had no lock beside the clone at its start, and passed in a run of its own after), record written; setup +0.9 ps (SS), hold +6.4 ps (FF), 50.5 mW and IR drop 0.49% (estimates) (rel-s20) | `revb_carry`: `SIGNOFF PASS`, 29 checks, record written; setup +1.0 ps, hold +6.1 ps, 58 spares used (rel-s20). `revb`: `SIGNOFF PASS`, 29 checks, record written; setup +1.8 ps (SS), hold +4.0 ps (FF), 51.0 mW (estimate), 1,084 spares used (rel-s22) |
| `topaz_dist` | signed off: `SIGNOFF PASS`, 27 checks passed (lock as for the slice), record written; setup +21.0 ps, hold +1.2 ps (rel-s20) | not changed |
| `topaz_auc` | signed off: `SIGNOFF PASS`, 29 checks, record written; setup +30.6 ps (SS), hold +11.7 ps (FF, func), +4.0 ps (FF, shift and capture), 293.9 mW, IR drop 1.66% VDD and 1.90% VSS (estimates) (rel-s20) | `revb_carry`: `SIGNOFF PASS`, 30 checks, record written; setup +30.6 ps, hold +4.0 ps (FF, shift), 293.9 mW, every cell, pin and wire of revision A kept (frozen, M1 to M7) (rel-s20). `revb`: `SIGNOFF PASS`, 30 checks, record written; setup +30.6 ps, hold +8.2 ps (FF, shift and capture), +10.6 ps (FF, func), 295.9 mW, IR drop 1.67% VDD and 1.92% VSS (estimates), frozen M1 to M7 (rel-s22) |
| release 1.0 | released before the mend (commit `177dce6`); its figures describe the design before the mend | as revision A |

The own checks on rel-s20: `make flat-timing` passes (setup +0.9 ps in func
at the slow corner, hold +2.1 ps at the fast corner in every mode), and so do
the option's checks for `revb_carry` (layer XOR of slice and top with no
difference below V1, flat timing with setup +1.0 ps and hold +2.2 ps, scan
shift of the slice) and `make bad-inputs REVISION=revb_carry` (15 of 15 bad
inputs fail as expected). From rel-s19 on the same partition databases: `make
targets` and `make scan-shift` pass at every level, `make fourstate` passes,
and `make spare-budget` ran on revision A and `revb_carry`. On rel-s22 the
option's checks pass for `revb` (layer XOR of slice and top with no difference
below V1, flat timing with setup +1.8 ps and hold +2.2 ps, scan shift of the
slice), `make bad-inputs REVISION=revb` has 15 of 15 bad inputs fail as
expected, and `make spare-budget` passes on revision A and both options
(runs/spare_budget.rst, `revb` 1,084 spares).

Everything below about release 1.0, clean-1, clean-2, rel-s14, rel-s15 and
revb-copies-4, and the target table's figures except where a row names
rel-s18, rel-s19, rel-s20, rel-s22 or rate-16, describes the design before the fuse-buffer
mend; the table above gives the mended design's sign-off figures.

Release 1.0 is the repository at `177dce6`, whose build inputs are those of
`aac3d2d`: one uninterrupted `make signoff` of `aac3d2d` in a fresh clone
(rehearsal rel-s15) built both revisions of every level, and
`signoff run --release` then passed on all five configurations there
(`topaz_slice` 29 checks, `topaz_dist` 29, `topaz_auc` 30, `topaz_slice_revb`
30, `topaz_auc_revb` 31, lock and record judged; runs/clean_build.rst, section
Release 1.0, and runs/release_1.0.txt). The sign-off figures below (slack,
power, IR drop, area) are the same to the report's last digit in that build
and in the runs that they name.

Revision A of all three levels was signed off again in one uninterrupted
`make signoff` from a fresh clone of `52aaa4d` (rehearsal rel-s14, 5 h 29 min
on a shared machine, runs/clean_build.rst), which reproduced every partition
and top figure of clean-1 and clean-2 to the report's last digit. clean-2 had
rebuilt the top from a clean clone of `b776824` (28 checks, the lock check
having no lock beside a clone), on the partitions of clean-1 (`b0a972a`, 27
checks each). The own checks (`make targets`, `scan-shift`, `flat-timing`)
and `make fourstate` pass on the same databases. The top's figures below are
clean-2's, the slice's slice-final-2's (flow of commit `83a7ab6`) and the
distributor's dist-final-6's with its SLVT swap ECO (flow of commit
`1bd3808`), which clean-1 rebuilt exactly.

Revision B is a metal-only change from the slice's spares. Its slice
(revb-copies-4, scripts of commit `aac3d2d`) and the top on it end in
`SIGNOFF PASS` with 30 checks each, and the layer XOR of revision A and B
finds no difference below V1 at either level (runs/revb_eco.rst,
runs/revb_top.rst). Its ECO route (`route_copies.py`) routes every cell as a
copy whose pins keep only the places where a via leaves the first metal as it
was. Flat timing with the revision B slices and the revision B slice's scan
shift pass.

Rehearsal rel-s15, one uninterrupted `make signoff` of `aac3d2d` (the first
commit with the revision B steps) in a fresh clone, built and signed off both
revisions of every level in 4 h 29 min, with the layer XOR, flat timing and
own checks, and reproduced every figure of the runs named here
(runs/clean_build.rst). The RTL was frozen at
`7f10d23`; the AXI4-Lite slave changed after it at `1ff8ee5` (design review
S12). The runs are listed in `runs/runs.csv` and the sign-off figures in
`runs/signoff.csv`.

The runs in the table below come from these commits: slice-final-2 from
`83a7ab6`; dist-final-6 from `a1a6e52` with the SLVT swap ECO stage of
`1bd3808`; clean-1 from `b0a972a`; clean-2 from `b776824` (sign-off
configuration of `8842151`); top-final-12 from `3e0d0e8` with the RTL of
`1ff8ee5`; revb-copies-4 and the revision B top from `aac3d2d`; the steady
state rate from `7f10d23`. rel-s15 and release 1.0 gave the same sign-off
figures (slack, power, IR drop, area) from `aac3d2d`, and ran `make targets`,
`scan-shift`, `flat-timing`, `fourstate` and the layer XOR there again, with
passing results.

| target | specification | measured | run |
|---|---|---|---|
| sustained RMW rate, whole block | at least 3,960 per 1,000 cycles | 3,970.8, the mean of traffic seeds 1 to 16, each over the 100,000 cycles after 20,000 of warm-up on a drained block, with random words on every lane, the flit port never idle, bank read latency 4 and each credit one cycle after its write (standard deviation of the mean 1.5); the lowest single window was 3,957.9 (seed 11), which is not the figure | workload run of the top bench, run rate-16 (`signoff run signoff/topaz_auc.toml --only design,bench`), runs/sustained_rate.rst |
| slice, whole sign-off | SIGNOFF PASS | PASS, 28 checks | slice-final-2 |
| slice setup / hold WNS | 0 ps, every mode and corner | +6.8 ps / +3.9 ps | slice-final-2 |
| slice clock skew, clock-pin slew, port skew | pin slew at most 60 ps; port registers within 50 ps of the mean | 95.7 ps, 34.4 ps, 18.9 ps | slice-final-2 |
| slice power, IR drop (workload, SRAM at 2.5 mW, estimate) | IR drop at most 1.0% | 49.9 mW, 0.49% | slice-final-2 |
| slice die | at most 11,520 um2 | 11,512.8 um2 | slice-final-2 |
| distributor, whole sign-off | SIGNOFF PASS | PASS, 28 checks | dist-final-6 and its ECO |
| distributor setup / hold WNS | 0 ps | +21.0 ps / +1.2 ps | dist-final-6 and its ECO |
| distributor clock-pin slew, port skew | pin slew at most 60 ps; port registers within 50 ps of the mean | 41.1 ps, 31.6 ps | dist-final-6 and its ECO |
| distributor power, IR drop (estimate) | IR drop at most 1.0% | 75.2 mW, 0.79% | dist-final-6 and its ECO |
| distributor die | at most 10,130 um2 | 10,123.8 um2 | dist-final-6 |
| DRC, LVS, equivalence, gate-level simulation | clean | clean at all three levels | slice-final-2, dist-final-6, clean-2 |
| top, whole sign-off | SIGNOFF PASS | PASS, 28 checks (lock not applicable in the clone) | clean-2 |
| top setup / hold WNS | 0 ps | +20.8 ps (SS, func) / +11.5 ps (FF, shift and capture), +12.0 ps (FF, func) | clean-2 |
| top clock-pin slew, port skew | pin slew at most 60 ps; port registers within 50 ps in func (500 ps in shift and capture) | 32.5 ps; port skew 30.7 ps in func (SS, read with the revision B slice's models), 49.7 ps in shift (FF) | clean-2; func skew from its revision B top run |
| top data slew | at most 320 ps | 283.1 ps (SS) | clean-2 |
| top power, IR drop (partitions' own power as load, estimate) | IR drop at most 2.0% | 291.4 mW, 1.64% VDD, 1.88% VSS | clean-2 |
| top die | at most 81,930 um2 | 81,924.2 um2 | clean-2 |
| flat timing, three levels | 0 ps | setup +0.9 ps (func, slow), hold +2.1 ps (fast, every mode) | `make flat-timing` on rel-s20, runs/flat_timing/ (`revb_carry`: runs/flat_timing_revb_carry/) |
| slice cells (synthesized) | estimate 24,000 | 29,768 (`FUSE_ENTRIES` = 8) | slice-final-2 |
| distributor cells (synthesized) | estimate 20,000 | 14,183 | dist-final-6 |
| cells placed, all levels | about 126,000 | 170,491 by sign-off's count of placed cells (four slices at 34,894, distributor 18,170, top 12,745; spares included, taps and fill not); top-final-12's row read 125,890, and how that sum was formed was not traced | sign-off, clean-2 and clean-1 |
| SLVT share | at most 32% per level | slice 7.14%, distributor 5.64%, top 3.11% | `make targets`, final databases (clean-2 at the top) |
| spares | at least 2% per level, each kind within 15 um of fuse buffer, arbiter and ALU, on existing clock leaves | slice 5.66% (farthest kind 11.9 um), distributor 2.16%, top 2.97% with 54 spare flops on 20 clock leaves (clean-2) | `make targets`, final databases |
| spare pins free of M1 wiring | none | none at all three levels | `make targets`, final databases (clean-2 at the top) |
| starting utilization | slice 52%, distributor 46% | 52.03%, 46.08% | `make targets` |
| outline | about 2:1 | 403.5 by 203.0 um (1.99:1), widest channel 10.37 um | `make targets` |
| coverage | 90% lines and branches | 100%, 100% | sign-off coverage, top-final-12 |
| mutants (top bench) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, top-final-12 |
| four-state outputs after reset | no unknown control output | none | `make fourstate` on `1ff8ee5` |
| scan shift | every chain shifts | every chain of the three levels | `make scan-shift-LEVEL`, final databases (clean-2 at the top) |
| revision B bench | every revision A run and the new cases pass | change 2 alone 13 of 13, both changes 14 of 14 | `make -f eco/revb/revb.mk bench` on `1e74da9` (16-seed workload run) |
| revision B, slice | SIGNOFF PASS | PASS, 29 checks: setup +1.8 ps (SS), hold +4.0 ps (FF), slew 265 ps, clock-pin slew 58.7 ps, M1 wire 0 um, 2,857 nets rerouted | rel-s22 (recorded), runs/fuse_mend.rst |
| revision B, top | SIGNOFF PASS | PASS, 30 checks: setup +30.6 ps (SS), hold +8.2 ps (FF, shift and capture), +10.6 ps (FF, func), 295.9 mW, IR 1.67% VDD, 1.92% VSS (estimates), frozen against revision A's top | rel-s22 (recorded), runs/fuse_mend.rst |
| layer XOR, revision A against B | no difference below V1 | PASS at the slice and at the top: M2 to M5 and V1 to V4 differ, no layer below V1 | `make xor-LEVEL REVISION=revb` on rel-s22 |
| flat timing with revision B slices | 0 ps | setup +1.8 ps (func, slow), hold +2.2 ps (fast, every mode) | `make flat-timing-revb` on rel-s22, runs/flat_timing_revb/ |

Open:
- Option `revb` closes only with the second round on its routed database:
  the first round (scripts of `a5d86c9`) leaves setup -66.3 ps into
  `u_arbiter.ahead`, because the patch's early logic runs on x1 spares
  between clusters, and its placement model and global-route estimate were
  optimistic by 32 and 62 ps (runs/fuse_mend.rst, sections Run rel-s21 and
  Run rel-s22). The round's edits name instances and nets of this layout, so
  a new revision A layout needs them worked out again.
- Option `revb`'s margins are thin: hold +4.0 ps in the slice (revision A's
  own path) and setup +1.8 ps (revision A's `u_inflight.pending[28]`); the
  moved registers keep +25.4 ps (`u_arbiter.ahead`), +12.0 ps and +6.3 ps at
  SS in STA with the sign-off parasitics. The slice's fast view asks for more
  hold at its scan inputs than `revb_carry`'s, which the spare delays on scan
  inputs 1 and 2 answer; that cause was not traced further.
- `skew.py` repeats the six-line pin reconnection of `edit.py`; it was left
  so, since `edit.py` is part of the signed-off first round.
- The slice keeps +0.9 ps of setup (`u_inflight.order_read` to
  `u_inflight.pending`), `revb_carry` +1.0 ps and `revb` +1.8 ps.
- Scripts and data of ECOs that the mended layout no longer needs: the lifting
  of `net3382` by `REVB_LIFTED_NETS` (now empty) in the revision B route ran
  last on the slice of `944b1d1` (revb-copies-4 of `aac3d2d`).
- rel-s20 and rel-s22 are not one uninterrupted `make signoff` from a fresh
  clone: the top's scan-enable hold session, option `revb`'s second round and
  the sign-off runs were added to rel-s19's databases (rel-s22's first round
  was rebuilt from rel-s21's routed copies with `ECO_ROUTE_REUSE=1`). Release
  1.1 has not been run.
- The workload run now takes about 140 s of the bench's 142 s on RTL, and
  several minutes at gate level and in the revision B bench (549 s at -O0,
  under its 900 s time-out), well over the 40 s that sign-off suggests for all
  runs together.

Also open, from before the mend:
- The register tree is balanced on the routed database by
  `eco_clock.tcl`, because the flow's rebalance on the first global route
  misplaced one branch by about 90 ps. The flow itself still balances on
  global routes.
- The ECO routes end with router markers against the pin copies' own
  blockages, which the real cells lack (two in revb-copies-4, six end-of-line
  keep-outs on M1 in rel-s22's second round); sign-off's routing, DRC and LVS
  pass.
- The AXI4-Lite register reset now drops the transfers at two `clk_reg`
  edges (interface specification, section Resets), where the plan's first
  reading named one.
- Three mutants of the top bench survive (runs/mutants.rst): 13 is
  equivalent, 93 needs 2^26 RMWs, 94 leaves no trace at the top's ports.
- The slice is 29,768 cells (29,810 after the mend, rel-s19) against the
  estimate of 24,000 even at the smallest `FUSE_ENTRIES`, so its outline is
  86 by 134 um, not 70 by 110 um. After the mend it keeps that outline and
  starts at 52.07% (rel-s19).
- Power and IR figures rest on the SRAM's typical-only view and 2.5 mW a
  macro, so they are estimates.
- `signoff/pending` lists every sign-off check that does not pass yet.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`common/`, `slice/`, `dist/`, `top/`) |
| `tb/`, `model/` | top-level testbench, reference model, macro model, protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | revision B changes as RTL and bench patches, their bench runs and trial synthesis, and the edits of option `revb`'s second round on its routed database (`skew_revb.json`) |
| `doc/` | specification, interface, constraints notes, protocol models, design review |
| `runs/` | run table, run records, the release runs' excerpts (`release_1.0.txt`) and layout pictures (the routed slice in `topaz_slice_routed.png`) |
| `scripts/` | the project's own checks: floorplan, target checks, four-state and scan shift simulations, flat timing |
| `tb/fourstate/` | the four-state testbench (Icarus) |

## Tools

The project needs the `signoff` command (the sign-off tool of this
installation), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog (`iverilog`, for the four-state and
shift simulations), OpenSTA (`sta`, for flat timing), KLayout's Python module
(`$PYTHON_EXE`, for the layer XOR), `jq` (revision B bench runs) and, for
`make model`, rumur (Debian package `rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs the bench, coverage and mutant checks, places both partitions and
checks their floorplan and scan targets, synthesizes the top on the placed
partitions' views, runs `signoff run --early` on every level, and then the
four-state simulation and the shift through every placed partition chain.
The function checks run beside the rest and take longest (20 minutes of the
22 that `make ci` took at `5527439` on an idle machine), because the workload
run's 16 traffic seeds take 140 s on RTL and the mutant check repeats it.
At `a5d86c9`, from a fresh clone with an empty HOME, it passed in 31 minutes
beside a sign-off run on 8 threads, and at `0351042` in 27 minutes on an otherwise idle
machine.

The full build, which CI does not run (about six hours on 15 cores for
revision A by the step times in runs/runs.csv, and about two more for
revision B's steps, timed one by one on revb-copies-4):

    make signoff

It takes both partitions to GDS (with the SLVT swap ECO where a level lists
cells for it), runs the sign-off command whole on each, writes their routed
views, takes the top to GDS with its timing ECO and signs it off, and then
runs the own checks (`make targets`, `make scan-shift`, `make flat-timing`,
`make fourstate`). Revision B follows: the slice's ECO once the slice is
routed, its sign-off, the top's revision B once the top is routed, its
sign-off, and the layer XOR at both levels with flat timing on the revision B
slices (`make flat-timing-revb`). `REVB_ROUTE` picks the ECO route script
(`route_copies.py` by default, `route.py` or `route_held.py`). Steps run side by side where their inputs allow. Each
step that ends well leaves a stamp in `build/signoff_steps/`, so a second
`make signoff` in the same checkout goes on from the steps left; remove that
folder after any change to the sources. The top's timing ECO always starts
from the routed database before it (`pre_eco/`). Other targets: `make final-LEVEL` (flow to GDS),
`make eco-LEVEL` (the SLVT swap on the routed database, run by
`final-LEVEL`), `make eco-hold-topaz_auc` (the top's timing ECO on the routed
database, one corner a session, run by `final-topaz_auc`), `make signoff-LEVEL`, `make targets-LEVEL`, `make scan-shift-LEVEL`,
`make abstract-route-LEVEL` (a partition's views, one corner a session),
`make picture-routed-LEVEL`, `make model` (protocol models, outside CI),
`make views` (hand-off views of every level, doc/integration.rst),
`make xor-LEVEL` (layer XOR of revision A and B GDS, failing on any difference
below V1), `make -f eco/revb/revb.mk bench` (revision B patched copies and
their bench runs), `make revb-topaz_slice` (the slice's revision B ECO on its
routed database), `make revb-topaz_auc` and `make revb-top-signoff` (the top
with the revision B slice, runs/revb_top.rst), `make views REVISION=revb` and `make -f eco/revb/trial.mk` (revision B trial
synthesis).
