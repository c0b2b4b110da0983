# Eldana-ERJ

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
Tagged headers of up to 128 bytes arrive out of order from four deparser
pipes, each is steered through a 4x4 crossbar to one of four rejoin lanes,
and each lane restores tag order, fetches the packet's payload cells from
the packet buffer and sends header and payload as one credit-based 512-bit
stream. The block is built on ASAP7 at 1.06 GHz in three levels: the top
`erj`, the intake partition `erj_intake`, and the lane partition `erj_lane`,
placed four times with eight `fakeram7_64x256` each.

![Lane partition after placement](runs/img/erj_lane_place.png)

The lane partition after placement (run `place-1`): the cell buffer SRAMs on
the west in MY, the reorder store on the east in R0, and the logic between
them.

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
Revision B's trial ran on the lane of `backend-7` (one spare cell and
nine), not yet on this one.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | bench `test=workload`, `bench-1`; again at `b7bdae1` |
| West-to-east latency | 12 cycles or less | 11 | bench `test=workload`, `bench-1`; again at `b7bdae1` |
| Core clock | 1.06 GHz at SS, setup | sign-off on the routed lane -174.1 ps and on the routed top -198.3 ps (`backend-7`), on the routed intake -86.1 ps (`backend-6`) | `backend-6`, `backend-7` |
| Head-advance loop | met at SS with revision B's select | 61.1 ps after placement, 35.6 ps at global route, 80.9 ps routed after Vt swaps, in the lane's stage reports | `backend-7` |
| Hold | met at FF | sign-off on the routed lane -76.1 ps at FF on 399 endpoints and on the routed top -66.2 ps (`backend-7`), on the routed intake -10.6 ps on 13 (`backend-6`) | `backend-6`, `backend-7` |
| Lane cells | about 21,000 | 60,754 after the clock tree and 62,064 routed, with taps and ties (`backend-7`); 41,856 after synthesis (`backend-6`) | `backend-6`, `backend-7` |
| Intake cells | about 24,000 | 38,331 placed and 53,786 routed, with taps and ties | `backend-6` |
| Top cells (own logic) | about 9,000 | 7,380 after synthesis; 36,980 with taps and ties after the clock tree and routed, on the partitions' views of `backend-6`, most of them repeaters | `backend-7` |
| Placed cells, whole design | about 117,000 | 319,514 standard cells (4 x 60,548 + 52,327 + 24,995) on the routed databases | `backend-4`, `backend-5` |
| Outline | north-south 1.5 times east-west | 365.5 x 548.6 um, ratio 1.501 | `place-7` |
| Channels | 12 um at most | 11.7 um | `place-7` |
| Top-level wires | 250 um at most unbuffered | 248 um | `top-repeaters` |
| Lane utilization | 52% | 53.8% after placement, 56.8% after the clock tree, 57.2% routed | `backend-6` |
| Intake utilization | 50% | 54.3% after placement, 64.9% routed | `backend-6` |
| SLVT share | 32% of cells at most | lane 15.0% and intake 3.6% routed after Vt swaps, top 2.6% after the clock tree | `backend-4` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.63% after placement, worst 8.6 um; top 2.47%, worst 21.2 um after the clock tree on early views | `backend-3`, `top-backend` |
| Scan chains | 1,000 flops at most, one domain | lane 12 of 870 to 871, intake 20 of 808 to 809, top 4 + 2; shift simulation passes through every chain of both partitions' final netlists | `backend-4`, `place-5` |
| RTL coverage | 90% of lines and branches | 763 of 763 lines, 316 of 318 branches | `backend-7` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the new survivor is in revision B's select, which no run at the top's pins can see while `skip_select` is tied low | `backend-7` |
| Revision B gates | under 30 per change | 1 and 9 spare cells in the lane by metal-only ECO on its routed database, none at the top; the loop with revision B's select keeps 80.9 ps at SS and the flag 35.8 ps of hold at FF | `backend-7` |
| IR drop, DRC, LVS, antennas | see the specification | IR drop and power pass in both partitions, the top's VSS drops 1.87% against its 1.5%; DRC 2 markers in the intake and 1 in the lane, markers of 19 rules at the top, on the windows checked; LVS 9, 7 and 128 shorts; no antenna rules in the kit | `backend-6`, `backend-7` |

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
| `make check-targets` | SLVT share, placed cells, the head-advance loop and the clock at the partitions' pins |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make revb-trial` | revision B's two changes as a metal-only ECO with spare cells on the lane's final database, with a simulation against the patched RTL and the bad cases |
| `eco/revb_bench.sh` | the bench through `signoff` on a copy with both revision B changes |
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
| `eco/` | revision B as RTL patches |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
