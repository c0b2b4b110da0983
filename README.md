# Eldana-ERJ

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
Tagged headers of up to 128 bytes arrive out of order from four deparser
pipes, each is steered through a 4x4 crossbar to one of four rejoin lanes,
and each lane restores tag order, fetches the packet's payload cells from
the packet buffer and sends header and payload as one credit-based 512-bit
stream. The block is built on ASAP7 at 1.06 GHz in three levels: the top
`erj`, the intake partition `erj_intake`, and the lane partition `erj_lane`,
placed four times with eight `fakeram7_64x256` each.

![The routed top](runs/img/erj_final_10.png)

The routed top of release 1.0 (run `backend-10`): lanes 0 and 1 in the
north row, the intake and the top region in the middle row, lanes 2 and 3
in the south row, with the west edge's input pins and the east edge's
stream pins.

## Status

**The intake `erj_intake` is signed off; the lane and the top are not.**
The partition run `clock-balance` (record `runs/clock-balance.rst`) gave
SIGNOFF PASS on `erj_intake` at commit `9f1963e`. It rebuilt the lane too,
at commit `dacf5c0`: the lane's clocks now pass, but it stays open, with
more route violations than before. The top and revision B were not rebuilt
on these partitions, so their figures below are still those of the release
run.

**Release 1.0 was not signed off at any level.** Its run, `backend-10`,
rebuilt every level of revisions A and B from an empty build folder and
ran `signoff` on all five configurations. No configuration passes, so none
was run with the release bars. The verdicts:

| Configuration | Verdict | Open |
|---|---|---|
| `erj_lane` (A) | SIGNOFF OPEN; in `clock-balance` SIGNOFF FAIL (on its emptied clock row, since removed, on new DRC markers and on the record check of a run without `--record`) | routing, LVS shorts, DRC, setup and hold, slew; clocks closed in `clock-balance` |
| `erj_intake` (A and B) | SIGNOFF FAIL, on a pending row with nothing left under it (since removed; the electrical check alone then passed); **SIGNOFF PASS in `clock-balance`** | nothing |
| `erj` (A) | SIGNOFF OPEN | a net with two drivers at `scan_out[73]`, routing, IR drop, DRC, LVS shorts, setup, hold and removal, port skew, slew, the partitions |
| `erj_lane_revb` (B) | SIGNOFF FAIL, on its frozen check's except list (mended; the frozen check alone then passed) and on 3 new route violations | revision A's misses |
| `erj_revb` (B) | SIGNOFF FAIL, since its rows in `signoff/pending` were written after the run; frozen and goals pass | revision A's misses, and B's lane corner spacing in DRC |

Every open item stands in `signoff/pending` with its figure and cause, and
`runs/backend-10.rst` has the record. In short:

- Closed since the first full pass: the fetch engine's lookup, utilization,
  placement repeatability, the floorplan check's outline, the intake's slew
  and hold, and the top's route over the intake's first row of area pins
  (the top's route violations fell from 1,208 to 59).
- Closed in `clock-balance`: the partitions' clock slew and port register
  skew (ungated registers behind balance buffers, smaller clock gate
  groups), and all of the intake's misses.
- Open in the lane (`clock-balance`): setup at SS -40.9 ps and the fetch
  output budget -68.6 ps, hold at FF -4.6 ps at the RAMs' write data, slew
  at 63 pins, and 101 route violations with 26 LVS shorts and 3 DRC
  markers.
- Open at the top: the global route's overflow (24,312) between the lane
  columns next to the die edges, setup (-105.5 ps) and output budgets
  (-147.2 ps), hold (-59.3 ps at FF) and removal, the east registers'
  clock spread (129.7 ps), IR drop (1.69% against 1.5%), and a net with two
  drivers at `scan_out[73]`.
- Revision B: both changes fit in 1 and 9 spare cells of the lane, the
  head-advance loop keeps 50.8 ps at SS with B's select, and every directed
  run of the bench passes on B. Its route of the 19 changed nets added 3
  corner spacing violations that revision A does not have.
- The comparison of A's and B's device layers, M1 and V0 finds no area of
  difference on any layer, but B's M1 holds 10 more shapes in each lane,
  the M1 of new VIA12s that land inside existing pins, so it is not empty.

**RTL freeze.** The RTL was frozen at commit `8528b1b`. A later change to the
RTL needs a reason from a report, a review or a failing test, named in its
commit message. One such change followed: commit `27dcbf8` moves the lane's
64-way window read off the fetch engine's lookup tag, for the setup miss of
run `backend-8`, with the fetch engine's outputs unchanged cycle for cycle.

## Targets and results

Figures of revision A come from run `backend-10` at commit `78c10dd` (the
partitions built at `118e933`, with the same stage inputs), revision B's
from the same run at commit `c1fa395`, unless another run is named. Run
`clock-balance` rebuilt the partitions alone: the lane at `dacf5c0`, the
intake at `9f1963e`.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | 1000 | bench `test=workload` in every sign-off run of `backend-10` |
| West-to-east latency | 12 cycles or less | 11 | 11 | bench `test=workload`, `backend-10` |
| Core clock | 1.06 GHz at SS, setup | lane -40.9 ps, its fetch output budget -68.6 ps; intake +5.1 ps (`clock-balance`); top -105.5 ps, flat across the levels -187.2 ps (`backend-10`) | lane -133.5 ps | `clock-balance`, `backend-10` |
| Hold | met at FF | lane -4.6 ps on 7 endpoints, intake +0.6 ps (`clock-balance`); top -59.3 ps on 398, flat -59.3 ps (`backend-10`) | lane -10.3 ps | `clock-balance`, `backend-10` |
| Head-advance loop | met at SS with revision B's select | 50.9 ps on the routed lane | 50.8 ps, the select's path 59.7 ps | `backend-10` |
| Revision B gates | under 30 per change | | 1 and 9 spare cells in the lane, none at the top | `backend-10` |
| Revision B layers | device layers and M1 of A kept | | no area of difference; M1 has 10 more shapes a lane (see Status) | `backend-10` |
| Lane cells | about 21,000 | 41,859 after synthesis; 53,270 standard cells routed (51,505 in `backend-10`) | 51,505 and B's spares | `clock-balance` |
| Intake cells | about 24,000 | 30,025 after synthesis; 45,822 standard cells routed (47,101 in `backend-10`) | A's | `clock-balance` |
| Top cells (own logic) | about 9,000 | 28,896 standard cells routed, 6,585 of them port buffers and 5,059 hold buffers | A's | `backend-10` |
| Placed cells, whole design | about 117,000 | 282,017 (4 x 51,505 + 47,101 + 28,896) | the same | `backend-10` |
| Outline | north-south 1.5 times east-west | 378.4 x 568.1 um, ratio 1.501 | the same | `backend-10` |
| Die area | lane 38,000, intake 16,000, top 216,000 um2 at most | lane 37,875, intake 15,859, top 214,978 um2 | the same | `backend-10` |
| Channels | 12 um at most | 11.9 um | the same | `backend-10` |
| Top-level wires | 250 um at most unbuffered | 248 um after placement | the same | `top-repeaters` |
| Lane utilization | 52% | 52.0% after placement | the same | `backend-10` |
| Intake utilization | 50% | 49.9% after placement | the same | `backend-9`, same placement in `backend-10` |
| SLVT share | 32% of cells at most | lane 15.6%, intake 3.0%, top 10.6% | the same | `backend-10` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.77%, worst 8.5 um; intake 2.59%; top 2.51%; after placement | 10 of them used | `backend-10` |
| Scan chains | 1,000 flops at most, one domain | 74 chains at the top; the shift simulation passes through all of them | the flag's flop in lane chain 1 | `backend-10` |
| Clock at the partitions' pins | skew within 47 ps | 39.1 ps from the top's registers at worst, 56.5 ps between partitions | the same | `backend-10` |
| RTL coverage | 90% of lines and branches | 801 of 801 lines, 327 of 329 branches | lane 537 of 537 lines, 206 of 207 branches | `backend-10` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; the survivors are listed in `runs/bench-1.rst`, `runs/backend-7.rst` and `runs/backend-9.rst` | lane 28 of 30, 20 of 20 | `backend-10` |
| IR drop | 3% per rail, 1.5% per level | lane and intake pass; the top's VDD 1.69%, VSS 1.61% | the same | `backend-10` |
| DRC, LVS | no class of error beyond a stock block's | intake clean; lane 2 rules with 3 markers, 26 LVS shorts (`clock-balance`; clean and 7 in `backend-10`); top 1 rule with 2 markers, 4 LVS shorts (`backend-10`) | lane as A in `backend-10` | `clock-balance`, `backend-10` |

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/erj.toml --only lock,design,bench,mutants,coverage`,
takes the lane partition through placement, runs `signoff run --early` on
every level, and holds the placed lane to the floorplan and scan targets
with `scripts/check_floorplan.py`, which must also reject the bad case in
`tests/cases/floorplan_bad`.

Other targets:

| Target | What it does |
|---|---|
| `make place-erj_lane` | one level through placement (also `synth-LEVEL`, `floorplan-LEVEL`) |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `views-LEVEL` | the back end of one level: clock tree, global route with repair, detailed route, Vt swaps for setup on the routed database, fill with extraction and GDS, and the views |
| `make place`, `route`, `final`, `views` | the same for every level; the top reads the partitions' views from their final databases |
| `make views` | the hand-off views of every level under `build/LEVEL/views/` (LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC per mode), and revision B's lane under `build/erj_lane_revb/views/` with `make revb-build`; `doc/integration.rst` lists them |
| `make signoff` | every level of revisions A and B to GDS and views, `signoff run --record` on all five configurations in two slots side by side (`--release` too on a pass), and the project's checks below; verdicts in `build/signoff/verdicts.txt`, checks in `build/signoff/checks.txt` |
| `make scan-LEVEL`, `scan-cases` | the scan shift simulation through every chain of a level, and its bad cases |
| `make four-state` | the Icarus four-state simulation of all levels' netlists, and its bad cases |
| `make flat-sta` | flat timing across the levels at SS and FF, and its bad cases |
| `make check-targets` | SLVT share, placed cells, the head-advance loop and the clock at the partitions' pins, on the routed databases, and its bad case |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make revb` | revision B: `revb-build` (the patched RTL and its synthesis, both changes as a metal-only ECO with spare cells on the lane's final database, the changed nets routed alone, GDS, views, and the lane's configuration with this build's changed nets, `build/erj_lane_revb/erj_lane_revb.toml`) and `revb-checks` (the stage's targets, a simulation against the patched RTL and the bad cases) |
| `make revb-top` | the top's GDS with revision B's lanes |
| `make compare-erj_lane`, `compare-erj` | revision B's GDS of one level (`build/LEVEL_revb/6_final.gds`, or the file that `REVB_GDS_LEVEL` names) against the level's final GDS on the kit's device layers, M1 and V0, run by `$PYTHON_EXE` (a Python with the `klayout` module), with a row per layer in `build/LEVEL/reports/compare_layers.rpt`. The top takes about three minutes. |
| `make compare-fails` | the layer comparison on the lane's final GDS against two copies, a cell moved by one site, an added M1 wire and two inputs it cannot read |
| `make model` | both Murphi models (`model-faults`, `model-test` and `model-reference` too) |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan check on the placed lane, and on the bad case |

Each stage writes its database under `build/LEVEL/` and is redone only when
the content of its inputs changes. Every stage runs on six threads
(`NUM_THREADS`), the partitions' detailed routes on twelve
(`ROUTE_THREADS`) and the top's on fourteen, and the count is among each
stage's inputs. The lane's placement repeats: three placements on four
threads wrote byte-identical databases (`runs/place-repeat.rst`), and so did
the lane's placement on six threads in run `backend-9` and in a clean CI
checkout. The partitions' detailed routes hold up to 22 and 28 GB, so
they take turns through a lock when levels build side by side. The release
run `backend-10` took about four and a half hours on 15 cores and 47 GB.

The intake has no revision B of its own: revision B's top streams revision
A's intake GDS, so the intake's sign-off of revision A stands for both, and
the top's comparison covers it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, and models of the kit's RAM and clock gate |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes of every level |
| `flow/` | the Tcl flow: synthesis, scan flops, floorplan, placement with spares and chains, clock tree, routing, finishing, views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface specification, the integration notes and the design review record |
| `eco/` | revision B as RTL patches, and its stage |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
