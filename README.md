# Eldana-ERJ

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
Tagged headers of up to 128 bytes arrive out of order from four deparser
pipes, each is steered through a 4x4 crossbar to one of four rejoin lanes,
and each lane restores tag order, fetches the packet's payload cells from
the packet buffer and sends header and payload as one credit-based 512-bit
stream. The block is built on ASAP7 at 1.06 GHz in three levels: the top
`erj`, the intake partition `erj_intake`, and the lane partition `erj_lane`,
placed four times with eight `fakeram7_64x256` each.

![The routed top](runs/img/erj_final_9.png)

The routed top (run `backend-9`): lanes 0 and 1 in the north row, the
intake and the top region in the middle row, lanes 2 and 3 in the south
row, with the west edge's input pins and the east edge's stream pins.

## Status

The design has been through its first full pass at every level and is
**not signed off**. The RTL, testbench, protocol models, constraints and the
flow exist at full size for every level, with scan chains stitched, spare
cells placed and clock trees built, and revision A carries the hooks that
revision B needs. Open items are listed in `signoff/pending` with their
figures.

**RTL freeze.** The RTL was frozen at commit `8528b1b`. A later change to the
RTL needs a reason from a report, a review or a failing test, named in its
commit message. One such change followed: commit `27dcbf8` moves the lane's
64-way window read off the fetch engine's lookup tag, for the setup miss of
run `backend-8`, with the fetch engine's outputs unchanged cycle for cycle.

In run `backend-9` all three levels were built again from synthesis to GDS
and views, and `signoff run` ran whole in both modes on each. No level is
signed off. What changed, and what is closed and open:

- Clock gates are cloned for their groups of registers and stand in the
  partitions' trees as sinks. Hold buffers fell from 10,914 to 2,116 in the
  lane and from 11,337 to 7,896 in the intake, and placed cells from
  314,925 to 274,497 (about 117,000 planned).
- The fetch engine's lookup no longer misses. The lane misses setup at SS by
  173.4 ps on long wires from the cell buffer to the splicer, which the
  routed ECO cannot buffer, since it swaps Vt only; an ECO that buffers took
  the lane to -67.0 ps on its extracted wires but could not route its nets.
- Utilization after placement closes (lane 52.0%, intake 49.9%), the
  lane's placement repeats byte for byte on four and six threads, and the
  floorplan check reads the top's outline from the layout.
- The intake misses setup by 15.7 ps, and its route leaves 5 violations at
  its west edge's header pins. The lane's route leaves 43 violations at the
  cell buffer RAMs' pins.
- The top's global route still overflows (25,193, against 33,400), in the
  channel between the lane columns next to the die edges, and its detailed
  route left 1,208 violations, most over the intake's first row of area
  pins. Its hold, removal, clock spread at the port registers, IR drop and a
  net with two drivers at `scan_out[73]` are open.

Every open item is listed in `signoff/pending` with its figure and cause,
and `runs/backend-9.rst` has the record. Revision B is a stage of its own,
`make revb`, on the routed lane: on the lane of `backend-8` it took one spare
cell and nine, kept 48.0 ps on the head-advance loop at SS, and routed the
changed nets alone, leaving every other wire of revision A as it was and no
violation of its own (run `revb-stage`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | bench `test=workload`, `bench-1`; again in the sign-off runs of `backend-9` |
| West-to-east latency | 12 cycles or less | 11 | bench `test=workload`, `bench-1`; again in the sign-off runs of `backend-9` |
| Core clock | 1.06 GHz at SS, setup | sign-off on the routed lane -173.4 ps, intake -15.7 ps, top -122.6 ps; flat across the levels -202.7 ps | `backend-9` |
| Head-advance loop | met at SS with revision B's select | 52.7 ps on the routed lane with extracted wires | `backend-9` |
| Hold | met at FF | sign-off on the routed lane -16.5 ps at FF on 26 endpoints, intake -0.05 ps on one, top -84.9 ps on 285; flat -84.9 ps | `backend-9` |
| Lane cells | about 21,000 | 41,867 after synthesis, 49,668 placed and 53,071 after the clock tree with taps and ties; 51,463 standard cells routed | `backend-9` |
| Intake cells | about 24,000 | 38,316 placed with taps and ties; 47,096 standard cells routed | `backend-9` |
| Top cells (own logic) | about 9,000 | 7,385 after synthesis; 21,549 standard cells routed, most of them port buffers and repeaters | `backend-9` |
| Placed cells, whole design | about 117,000 | 274,497 standard cells without taps and fill (4 x 51,463 + 47,096 + 21,549) on the routed databases | `backend-9` |
| Outline | north-south 1.5 times east-west | 378.4 x 568.1 um, ratio 1.501 | `backend-9` |
| Die area | lane 38,000, intake 16,000, top 216,000 um2 at most | lane 37,874, intake 15,858, top 214,978 um2 | `backend-9` |
| Channels | 12 um at most | 11.9 um | `backend-9` |
| Top-level wires | 250 um at most unbuffered | 248 um | `top-repeaters` |
| Lane utilization | 52% | 52.0% after placement, 53.8% at global route | `backend-9` |
| Intake utilization | 50% | 49.9% after placement, 57.8% at global route | `backend-9` |
| SLVT share | 32% of cells at most | lane 16.7%, intake 3.0%, top 13.1%, routed after Vt swaps | `backend-9` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.77%, worst 8.5 um; intake 2.55%, worst 6.8 um; top 2.49%, worst 20.8 um; after placement | `backend-9` |
| Scan chains | 1,000 flops at most, one domain | lane 12 of 878 to 879, intake 20 of 807 to 808, top 4 + 2 and 68 through the partitions; the shift simulation passes through all 74 chains of the top's final netlist | `backend-9` |
| Clock at the partitions' pins | skew within 47 ps | partition registers 34.4 ps from the top's at worst, 48.5 ps between partitions | `backend-9` |
| RTL coverage | 90% of lines and branches | 801 of 801 lines, 327 of 329 branches | `27dcbf8`, again in `backend-9` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; the survivors are listed in `runs/bench-1.rst`, `runs/backend-7.rst` and `runs/backend-9.rst` | `27dcbf8`, again in `backend-9` |
| Revision B gates | under 30 per change | 1 and 9 spare cells in the lane by metal-only ECO on its routed database, none at the top; the loop with revision B's select keeps 48.0 ps at SS and the flag 23.7 ps of hold at FF; the changed nets' route leaves no violation, and every other wire is revision A's | `revb-stage` |
| IR drop | 3% per rail, 1.5% per level | lane and intake pass; the top's VDD drops 1.69% and its VSS 1.61% | `backend-9` |
| DRC, LVS | no class of error beyond a stock block's | lane DRC clean with 6 LVS shorts; intake DRC clean with 2 LVS shorts; top 6 rules with 523 markers and 51 LVS shorts, all at the detailed route's leftover violations | `backend-9` |

Runs are recorded in `runs/`, and each names its commit.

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
| `make signoff` | every level to its GDS and views, then `signoff run` on each |
| `make scan-LEVEL`, `scan-cases` | the scan shift simulation through every chain of a level, and its bad cases |
| `make four-state` | the Icarus four-state simulation of all levels' netlists, and its bad cases |
| `make flat-sta` | flat timing across the levels at SS and FF, and its bad cases |
| `make check-targets` | SLVT share, placed cells, the head-advance loop and the clock at the partitions' pins, on the routed databases, and its bad case |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make revb` | revision B: the patched RTL and its synthesis, both changes as a metal-only ECO with spare cells on the lane's final database, the changed nets routed alone, GDS and views, with a simulation against the patched RTL and the bad cases |
| `make revb-top` | the top's GDS with revision B's lanes |
| `make compare-LEVEL` | revision B's GDS of one level (`build/LEVEL_revb/6_final.gds`, or the file that `REVB_GDS_LEVEL` names) against the level's final GDS on the kit's device layers, M1 and V0, run by `$PYTHON_EXE` (a Python with the `klayout` module), with a row per layer in `build/LEVEL/reports/compare_layers.rpt`. The top takes about three minutes. |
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
checkout. The partitions' detailed routes hold up to 20 and 27 GB, so
they run one after the other.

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
