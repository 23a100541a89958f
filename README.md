# Topaz-AUC

Topaz-AUC is a near-memory atomic update combiner for one DRAM channel of a
graph-processing memory logic die. It takes 512-bit flits of eight updates
from the host link, fuses commutative `add`, `min` and `or` updates to the
same 32-bit word, and applies the rest to 16 DRAM banks as read-modify-writes
beside the banks. It is built in ASAP7 at 1.0 GHz as a top level
(`topaz_auc`), a distributor partition (`topaz_dist`, eight 64x64 SRAMs) and
a slice partition (`topaz_slice`, four 64x64 SRAMs) placed four times.

![topaz_auc placed](runs/topaz_auc_placed.png)

## Status

Every level is synthesized and placed at 1.0 GHz at full size, with scan flops,
clock gates, spares, 5% derates and 3% uncertainty. Nothing is routed yet, and
no level is signed off. Placed timing is at the slow corner with ideal clocks.
The CI figures and the bench figures come from the CI run of commit `18aba72`,
and the top's from run top-6 (commit `443cd4c`, on abstracts of the earlier
slice front end). The
runs are listed in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| sustained RMW rate, whole block | at least 3,960 per 1,000 cycles | 4,000 | bench `test=workload` |
| slice placed setup WNS, slow corner | no worse than -50 ps placed | +25.0 ps, TNS 0 | CI run ci2-slice (runs/ci_first_run.rst) |
| distributor placed setup WNS | no worse than -50 ps placed | +55.5 ps, TNS 0 | CI run ci2-dist |
| top placed setup WNS (estimate on placed-partition abstracts) | no worse than -50 ps placed | -0.9 ps, TNS -1.4 ps | run top-6 (runs/top_first_place.rst) |
| slice cells (synthesized) | estimate 24,000 | 29,772 (`FUSE_ENTRIES` = 8) | CI run ci2-slice, runs/fuse_entries.rst |
| distributor cells | estimate 20,000 | 14,191 | runs/dist_first_place.rst |
| top's own cells, placed | estimate 10,000 | 10,211 (4,003 port and 3,981 repair buffers) | run top-6 |
| SLVT share | at most 32% per level | slice 10.1%, distributor 6.0%, top 2.1% | runs slice-D, dist-3, top-6 |
| spares | at least 2% per level, each kind within 15 um of fuse buffer, arbiter and ALU | slice 5.26%, distributor 3.03%, top 3.29%; reach checked in the slice | CI runs, run top-6 |
| starting utilization | slice 52%, distributor 46% | 52.0%, 46.1% | CI runs |
| outline | about 2:1 | 400.0 by 201.7 um (1.98:1) | run top-6 |
| coverage | 90% lines and branches | 100%, 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | runs/mutants.rst |

Open:
- Clock trees, routing, GDS and the full sign-off run at every level. The
  slice reached global route with a balanced tree and no overflow (setup
  -6.6 ps, hold -9.9 ps with 113 misses, global-route parasitics); its
  detailed routing was stopped while converging (runs/slice_route.rst, run
  route-4). The distributor and the top have no clock tree yet.
- The base floorplan leaves the upper SRAM of each slice column 16 nm off the
  M4 track grid. Only the routing variant snaps it, so CI's placement cannot
  be routed as it stands.
- The workload's margin over the goal is thin: one other seed of the same run
  gives 3,956 over a 6,000-cycle window.
- Five mutants survive (the bars pass); runs/mutants.rst lists them with
  their reasons.
- The slice is 28,400 cells against the estimate of 24,000 even at the smallest
  `FUSE_ENTRIES`, so its outline is 83 by 131 um, not 70 by 110 um.
- The top's figures rest on abstracts of placed partitions and on the SRAM's
  typical-only view, so they are estimates.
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
| `scripts/` | the project's own checks (floorplan and scan targets) |

## Tools

The project needs the `signoff` command (the sign-off tool of this
installation), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator and, for `make model`, rumur (Debian package
`rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs the bench, coverage and mutant checks, places the slice and checks its
floorplan and scan targets, synthesizes the other levels and runs
`signoff run --early` on every level.

Other targets: `make place-topaz_slice`, `make place-topaz_dist`,
`make place-topaz_auc`, `make model` (protocol models, outside CI) and
`make -f eco/revb/trial.mk` (revision B trial synthesis).
