# Eldana-ERJ

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
Tagged headers of up to 128 bytes arrive out of order from four deparser
pipes, each is steered through a 4x4 crossbar to one of four rejoin lanes,
and each lane restores tag order, fetches the packet's payload cells from
the packet buffer and sends header and payload as one credit-based 512-bit
stream. The block is built on ASAP7 at 1.06 GHz in three levels: the top
`erj`, the intake partition `erj_intake`, and the lane partition `erj_lane`,
placed four times with eight `fakeram7_64x256` each.

![The routed top](runs/img/erj_final_8.png)

The routed top (run `backend-8`): lanes 0 and 1 in the north row, the
intake and the top region in the middle row, lanes 2 and 3 in the south
row, with the west edge's input pins and the east edge's stream pins.

## Status

The design has been through its first full pass at every level and is
**not signed off**. The RTL, testbench, protocol models, constraints and the
flow exist at full size for every level, with scan chains stitched, spare
cells placed and clock trees built, and revision A carries the hooks that
revision B needs. Open items are listed in `signoff/pending` with their
figures.

**RTL freeze.** The RTL is frozen as it stands at commit `8528b1b`, the last
commit that changed `rtl/`. A later change to the RTL needs a reason from a
report, a review or a failing test, named in its commit message.

In run `backend-8` all three levels were built from synthesis to GDS and
views on one flow, and `signoff run` ran whole in both modes on each. The
intake now routes without a violation and misses only a few paths (setup
-67.7 ps on 10 endpoints, hold -1.0 ps on one) and 12 slew pins. The lane
misses setup at SS by 189.7 ps in the fetch engine's lookup and hold at FF
by 39.1 ps, and its route leaves 51 violations at the cell buffer RAMs'
pins. The top's detailed route left 261 violations, where the previous run
left 3,101, after its clock, reset and test ports moved from the south edge
to the east edge and its grid vias were changed to meet the DRC deck. Flat
timing across the levels, the scan shift simulation of every level, the
four-state simulation and the target check have run on these databases.
Revision B is a stage of its own, `make revb`, on the routed lane: one spare
cell and nine, 48.0 ps on the head-advance loop at SS, and a route of the
changed nets alone that leaves every other wire of revision A as it was and
no violation of its own (run `revb-stage`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | bench `test=workload`, `bench-1`; again in the sign-off runs of `backend-8` |
| West-to-east latency | 12 cycles or less | 11 | bench `test=workload`, `bench-1`; again in the sign-off runs of `backend-8` |
| Core clock | 1.06 GHz at SS, setup | sign-off on the routed lane -189.7 ps, intake -67.7 ps, top -164.5 ps; flat across the levels -207.8 ps | `backend-8` |
| Head-advance loop | met at SS with revision B's select | 47.8 ps on the routed lane with extracted wires | `backend-8` |
| Hold | met at FF | sign-off on the routed lane -39.1 ps at FF on 416 endpoints, intake -1.0 ps at SS on one (FF passes), top -46.9 ps at FF on 27; flat -46.9 ps | `backend-8` |
| Lane cells | about 21,000 | 41,843 after synthesis, 61,056 after the clock tree and 62,730 routed with taps and ties; 59,792 standard cells routed | `backend-8` |
| Intake cells | about 24,000 | 38,317 placed and 54,675 routed with taps and ties; 53,074 standard cells routed | `backend-8` |
| Top cells (own logic) | about 9,000 | 7,380 after synthesis; 35,577 routed with taps and ties, most of them repeaters and port buffers | `backend-8` |
| Placed cells, whole design | about 117,000 | 314,925 standard cells without taps and fill (4 x 59,792 + 53,074 + 22,683) on the routed databases | `backend-8` |
| Outline | north-south 1.5 times east-west | 365.5 x 548.6 um, ratio 1.501 | `place-7`, again in `backend-8` |
| Channels | 12 um at most | 11.7 um | `place-7`, again in `backend-8` |
| Top-level wires | 250 um at most unbuffered | 248 um | `top-repeaters` |
| Lane utilization | 52% | 53.8% after placement, 56.6% after the clock tree, 57.1% routed | `backend-8` |
| Intake utilization | 50% | 54.3% after placement, 65.4% routed | `backend-8` |
| SLVT share | 32% of cells at most | lane 13.9%, intake 3.4%, top 13.9%, routed after Vt swaps | `backend-8` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.64%, worst 8.6 um; intake 2.78%, worst 5.8 um; top 2.35%, worst 21.0 um; after placement | `backend-8` |
| Scan chains | 1,000 flops at most, one domain | lane 12 of 871 to 872, intake 20 of 808 to 809, top 4 + 2 and 68 through the partitions; the shift simulation passes through all 74 chains of the top's final netlist | `backend-8` |
| Clock at the partitions' pins | skew within 47 ps | partition registers 17.8 ps from the top's at worst | `backend-8` |
| RTL coverage | 90% of lines and branches | 763 of 763 lines, 316 of 318 branches | `backend-8` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the survivors are listed in `runs/bench-1.rst` and `runs/backend-7.rst` | `backend-8` |
| Revision B gates | under 30 per change | 1 and 9 spare cells in the lane by metal-only ECO on its routed database, none at the top; the loop with revision B's select keeps 48.0 ps at SS and the flag 23.7 ps of hold at FF; the changed nets' route leaves no violation, and every other wire is revision A's | `revb-stage` |
| IR drop | 3% per rail, 1.5% per level | lane and intake pass; the top's VSS drops 1.87% and its VDD 1.50% | `backend-8` |
| DRC, LVS | no class of error beyond a stock block's | intake clean; lane DRC clean with 9 LVS shorts; top 7 rules with 67 markers and 24 LVS shorts, all at the detailed route's leftover violations; on the windows checked | `backend-8` |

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
| `make model` | both Murphi models (`model-faults`, `model-test` and `model-reference` too) |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan check on the placed lane, and on the bad case |

Each stage writes its database under `build/LEVEL/` and is redone only when
the content of its inputs changes. Every stage runs on six threads
(`NUM_THREADS`), the partitions' detailed routes on twelve
(`ROUTE_THREADS`) and the top's on fourteen, and the count is among each
stage's inputs. Even so, the lane's placement does not
repeat exactly: three placements from the same floorplan database differed
by a few cells. The partitions' detailed routes hold up to 20 and 27 GB, so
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
