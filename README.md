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

Every level is synthesized and placed at 1.0 GHz at full size. Nothing is
routed yet, and no level is signed off. The figures below come from commit
`COMMIT` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| sustained RMW rate, whole block | at least 3,960 per 1,000 cycles | 4,000 | bench `test=workload` |
| slice placed setup WNS, slow corner | -50 ps at placement, 0 at sign-off | RESULT | runs/runs.csv, slice |
| distributor placed setup WNS | -50 ps at placement | RESULT | runs/runs.csv, dist |
| top placed setup WNS | -50 ps at placement | RESULT | runs/runs.csv, top |
| slice cells (synthesized) | estimate 24,000 | 28,368 (`FUSE_ENTRIES` = 8) | runs/fuse_entries.rst |
| distributor cells | estimate 20,000 | 14,191 | runs/dist_first_place.rst |
| top's own cells | estimate 10,000 | RESULT | runs/top_first_place.rst |
| SLVT share | at most 32% per level | slice 10.1%, distributor 6.0% | runs/runs.csv |
| spares | at least 2% per level | slice 5.39%, distributor 2.8% | runs/runs.csv |
| starting utilization | slice 52%, distributor 46% | 52.0%, 46.1% | runs/runs.csv |
| coverage | 90% lines and branches | 100%, 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |

Open:
- Clock trees, routing, GDS and the full sign-off run at every level.
- Port budgets at the top are met only by the early (ideal clock) check.
- See `signoff/pending` for every sign-off check that cannot pass yet.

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
