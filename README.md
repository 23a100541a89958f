# Topaz-AUC

Topaz-AUC is a near-memory atomic update combiner for one DRAM channel of a
graph-processing memory logic die. It takes 512-bit flits of eight updates
from the host link, fuses commutative `add`, `min` and `or` updates to the
same 32-bit word, and applies the rest to 16 DRAM banks as read-modify-writes
beside the banks. It is built in ASAP7 at 1.0 GHz as a top level
(`topaz_auc`), a distributor partition (`topaz_dist`, eight 64x64 SRAMs) and
a slice partition (`topaz_slice`, four 64x64 SRAMs) placed four times.

![topaz_slice routed](runs/topaz_slice_routed.png)

![topaz_auc routed, trial on the partitions' views](runs/topaz_auc_routed.png)

## Status

The slice and the distributor are signed off: `signoff run` ends in
`SIGNOFF PASS` on run slice-final-2 (flow of commit `83a7ab6`) and on run
dist-final-6 with its SLVT swap ECO (flow of commit `1bd3808`). The top is not
signed off. Its only whole sign-off run is the trial on the routed partitions
(flow of commit `9e71051`, runs/first_full_pass.rst), which misses timing,
slew, port skew, IR drop and 55 M5 routing markers. The current top flow
rebuilds its clock tree, pins and grid (runs/closure_pass.rst): after the tree
and its repair it reaches +19.4 ps setup and +10.2 ps hold, and it routes
globally with no overflow (run top-exp-9, flow of commit `244b4b4`), but it
has no detailed route, GDS or sign-off run yet. The RTL is frozen at commit
`7f10d23`. The runs are listed in `runs/runs.csv` and the sign-off figures in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| sustained RMW rate, whole block | at least 3,960 per 1,000 cycles | 4,000 | sign-off bench, run slice-final-2 |
| slice, whole sign-off | SIGNOFF PASS | PASS, 27 checks | slice-final-2 |
| slice setup / hold WNS | 0 ps, every mode and corner | +6.8 ps / +3.9 ps | slice-final-2 |
| slice clock skew, clock-pin slew, port skew | pin slew at most 60 ps; port registers within 50 ps of the mean | 95.7 ps, 34.4 ps, 18.9 ps | slice-final-2 |
| slice power, IR drop (workload, SRAM at 2.5 mW, estimate) | IR drop at most 1.5% | 49.9 mW, 0.49% | slice-final-2 |
| distributor, whole sign-off | SIGNOFF PASS | PASS, 27 checks | dist-final-6 and its ECO |
| distributor setup / hold WNS | 0 ps | +21.0 ps / +1.2 ps | dist-final-6 and its ECO |
| distributor clock-pin slew, port skew | pin slew at most 60 ps; port registers within 50 ps of the mean | 41.1 ps, 31.6 ps | dist-final-6 and its ECO |
| distributor power, IR drop (estimate) | IR drop at most 1.5% | 75.2 mW, 0.79% | dist-final-6 and its ECO |
| DRC, LVS, equivalence, gate-level simulation | clean | clean at both partitions | slice-final-2, dist-final-6 |
| top, whole sign-off | SIGNOFF PASS | FAIL: slack, electrical, clocks, ir, routing, lvs, drc, macros, levels | top trial, runs/first_full_pass.rst |
| top setup / hold WNS | 0 ps | -356.5 ps / -41.5 ps (trial); +19.4 ps / +10.2 ps after the tree, estimated parasitics | top trial; top-exp-9 |
| top IR drop, partitions' own power as load | at most 1.5% | 2.02% VDD, 2.22% VSS (trial); 1.64% and 1.88% with the current grid on the trial's database (estimate) | top trial; grid study in runs/closure_pass.rst |
| flat timing, three levels | 0 ps | setup -356.5 ps, hold -72.4 ps (func) | `make flat-timing` on the trial, runs/flat_timing/ |
| slice cells (synthesized) | estimate 24,000 | 29,768 (`FUSE_ENTRIES` = 8) | slice-final-2 |
| distributor cells (synthesized) | estimate 20,000 | 14,183 | dist-final-6 |
| SLVT share | at most 32% per level | slice 7.1%, distributor 5.64%, top 1.7% | `make targets-LEVEL`, final databases |
| spares | at least 2% per level, each kind within 15 um of fuse buffer, arbiter and ALU, on existing clock leaves | slice 5.66% (farthest kind 11.9 um), distributor 2.16%, top 2.31% with 8 spare flops on 2 leaves of their own (fails, trial) | `make targets-LEVEL`, final databases |
| starting utilization | slice 52%, distributor 46% | 52.03%, 46.08% | `make targets-LEVEL` |
| outline | about 2:1 | 403.5 by 203.0 um (1.99:1) | top floorplan |
| coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| mutants (top bench) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | runs/mutants.rst |
| four-state outputs after reset | no unknown control output | none in 592 cycles | `make fourstate` |
| scan shift | every chain shifts | slice 4 x 1,729, distributor 4 x 1,016, top 4 x 370 | `make scan-shift-LEVEL`, final databases (top: trial) |

Open:
- The top is not routed with its current flow. Run top-exp-9 routed it
  globally with no overflow, but timing repair at global route left setup at
  -169.5 ps (the slices' `scan_in` pins in `func`) and hold at -201.7 ps (the
  completion adder), and the run was stopped in hold repair, before detailed
  routing (runs/closure_pass.rst).
  Its timing, slew, port skew, IR drop, routing, LVS and DRC figures are
  therefore still the trial's (`signoff/pending`).
- The top's IR drop: the routable grid (M6 interleaved at 4.32 um, M7 at
  7.2 um) gave 1.64% on VDD and 1.88% on VSS in a study with OpenROAD's solver
  on the trial's database, against 1.5%. M6 at 2.16 um over the slices gave
  1.17% and 1.15% there but left global routing 23,120 over M6's capacity.
- Flat timing and the top's own checks (spares on leaves of their own, scan
  shift) were last run on the trial.
- Revision B exists only as a trial synthesis (eco/revb). The only ECO stage
  in the flow swaps listed cells to SLVT on the routed database
  (`flow/LEVEL/eco_slvt.txt`); a metal ECO with new wiring stopped in detailed
  routing on the slice (`DRT-1231`).
- The workload's margin over the goal is thin: one other seed of the same run
  gives 3,956 over a 6,000-cycle window.
- Three mutants of the top bench survive (runs/mutants.rst): 13 is
  equivalent, 93 needs 2^26 RMWs, 94 leaves no trace at the top's ports.
- The slice is 29,768 cells against the estimate of 24,000 even at the
  smallest `FUSE_ENTRIES`, so its outline is 86 by 134 um, not 70 by 110 um.
- Power and IR figures rest on the SRAM's typical-only view and 2.5 mW a
  macro, so they are estimates.
- `signoff/pending` lists every sign-off check that cannot pass yet.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`common/`, `slice/`, `dist/`, `top/`) |
| `tb/`, `model/` | top-level testbench, reference model, macro model, protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | revision B change as a patch and its trial synthesis |
| `doc/` | specification, interface, constraints notes, protocol models, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks: floorplan, target checks, four-state and scan shift simulations, flat timing |
| `tb/fourstate/` | the four-state testbench (Icarus) |

## Tools

The project needs the `signoff` command (the sign-off tool of this
installation), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog (`iverilog`, for the four-state and
shift simulations), OpenSTA (`sta`, for flat timing) and, for `make model`,
rumur (Debian package `rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs the bench, coverage and mutant checks, places both partitions and
checks their floorplan and scan targets, synthesizes the top on the placed
partitions' views, runs `signoff run --early` on every level, and then the
four-state simulation and the shift through every placed partition chain.

The full build, which CI does not run (about three hours on 15 cores):

    make signoff

It takes both partitions to GDS (with the SLVT swap ECO where a level lists
cells for it), runs the sign-off command whole on each, writes their routed
views, takes the top to GDS and signs it off, and then
runs the own checks (`make targets`, `make scan-shift`, `make flat-timing`,
`make fourstate`). Other targets: `make final-LEVEL` (flow to GDS),
`make eco-LEVEL` (the SLVT swap on the routed database, run by
`final-LEVEL`), `make signoff-LEVEL`, `make targets-LEVEL`, `make scan-shift-LEVEL`,
`make abstract-route-LEVEL` (a partition's views, one corner a session),
`make picture-routed-LEVEL`, `make model` (protocol models, outside CI) and
`make -f eco/revb/trial.mk` (revision B trial synthesis).
