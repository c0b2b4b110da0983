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

The design is at the trial netlist stage and is **not signed off**. The RTL,
testbench, protocol models, constraints and the flow exist at full size for
every level, with scan chains stitched and spare cells placed, and revision A
carries the hooks that revision B needs.

Both partitions have been taken through detailed routing, the routed
ECO, fill, GDS and views, and `signoff run` has run whole on each with
`--record`, which writes `runs/signoff.csv` (run `backend-4`). The intake
routes with 945 violations left, misses setup at SS by 53.5 ps on one
input to a clock gate's enable, and hold by under 1 ps on two endpoints.
The lane now has an SLVT clock tree with small leaves and a 20 ps minimum
delay on its payload inputs, which took 4,131 cells out of it after the
clock tree and the overflow at its north edge out of its global route.
Its global route still overflows by 86 beside the west RAM column, its
detailed route, stopped after two passes, leaves 16,794 violations, and it
misses setup at SS by 215.5 ps in the head tracker and hold at FF by
49.2 ps. Both partitions' gate-level runs, scan port buffers, IR drop and
scan shift simulations pass.

The top now routes against copies of the partitions' abstracts whose M5
obstruction is a band along their edges, with the rest of M5 closed by
blockages, since the global router halved M6 above the whole-area
obstruction. On the partitions' views of `backend-4` its global route
leaves 56,826 overflows against 395,803, and its detailed route 5,182
violations after four passes, most of them beside the south lanes' packed
outer pins. Routed and extracted, the top misses setup at SS by 184.7 ps
after Vt swaps and hold at FF by 76.6 ps (`backend-5`). The lane's edge
pins are now spread over its centre column, which took its global route
from 74 overflows to 31 in a run to detailed routing that had not ended
(`backend-5`). The top has its GDS and views, and `signoff run` has run on
it: sign-off's timing misses setup at SS by 194.3 ps on a payload input
into lane 1 and hold at FF by 76.6 ps, and IR drop could not run because
the top's 21 clock delay buffers had no supply, which the flow now
connects. The partitions' registers stand within 43.9 ps of the top's
clock on the extracted wires. Flat timing could not run, since the lane's
SPEF of `backend-4` joins two of its ports through a routing short. The
lane's routing violations lie in its centre column, whose logic fills
most of the room beside the RAMs. Revision B's trial ECO has run on the lane's
global route (run `revb-trial`), and its edits on the lane's final database
of `backend-3`, whose detailed route did not finish. The RTL is not frozen. Open items are listed in
`signoff/pending` with their figures.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | bench `test=workload`, `bench-1`; again at `b7bdae1` |
| West-to-east latency | 12 cycles or less | 11 | bench `test=workload`, `bench-1`; again at `b7bdae1` |
| Core clock | 1.06 GHz at SS, setup | sign-off on the routed partitions: intake -53.5 ps, lane -215.5 ps (`backend-4`); the routed top on its extracted wires -184.7 ps (`backend-5`) | `backend-4`, `backend-5` |
| Head-advance loop | 300 ps of setup slack at SS | 300.7 ps after placement, 300.1 ps after the clock tree, 276.3 ps at global route, 270.3 ps routed (`backend-3`); 301.2 ps after the SLVT tree, 274.7 ps at global route, 267.9 ps routed (`backend-4`); 159.9 ps with revision B's long step | `backend-3`, `backend-4`, `revb-trial` |
| Hold | met at FF | sign-off on the routed partitions: intake -0.8 ps at SS and -0.4 ps at FF on 2 endpoints, lane -49.2 ps at FF (`backend-4`); the routed top -76.6 ps at FF on its extracted wires (`backend-5`) | `backend-4`, `backend-5` |
| Lane cells | about 21,000 | 49,180 placed (`backend-3`); 61,574 after the clock tree and 63,486 routed on the SLVT tree | `backend-3`, `backend-4` |
| Intake cells | about 24,000 | 38,320 placed, 53,643 after the clock tree, 53,928 routed | `backend-4` |
| Top cells (own logic) | about 9,000 | 7,367 after synthesis; 37,889 with taps and ties after the clock tree on the partitions' views of `backend-4`, most of them repeaters | `backend-5` |
| Placed cells, whole design | about 117,000 | 319,514 standard cells (4 x 60,548 + 52,327 + 24,995) on the routed databases | `backend-4`, `backend-5` |
| Outline | north-south 1.5 times east-west | 365.5 x 548.6 um, ratio 1.501 | `place-7` |
| Channels | 12 um at most | 11.7 um | `place-7` |
| Top-level wires | 250 um at most unbuffered | 248 um | `top-repeaters` |
| Lane utilization | 52% | 53.7% after placement (`backend-3`), 56.6% after the clock tree, 57.1% at global route | `backend-3`, `backend-4` |
| Intake utilization | 50% | 54.3% after placement, 64.9% routed | `backend-4` |
| SLVT share | 32% of cells at most | lane 15.0% and intake 3.6% routed after Vt swaps, top 2.6% after the clock tree | `backend-4` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.63% after placement, worst 8.6 um; top 2.47%, worst 21.2 um after the clock tree on early views | `backend-3`, `top-backend` |
| Scan chains | 1,000 flops at most, one domain | lane 12 of 870 to 871, intake 20 of 808 to 809, top 4 + 2; shift simulation passes through every chain of both partitions' final netlists | `backend-4`, `place-5` |
| RTL coverage | 90% of lines and branches | 748 of 748 lines, 316 of 318 branches | `9ca6545` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `9ca6545` |
| Revision B gates | under 30 per change | 16 and 7 spare cells in the lane by metal-only ECO, on its global route and again on its final database, none at the top | `revb-trial`, `backend-3` |
| IR drop, DRC, LVS, antennas | see the specification | IR drop and power pass in both partitions; DRC 40 markers in the intake and 1,107 in the lane on the windows checked; LVS 9 and 922 shorts; no antenna rules in the kit; the top's detailed route leaves 5,182 violations | `backend-4`, `backend-5` |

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
| `doc/` | the plan, the interface specification and the design review record |
| `eco/` | revision B as RTL patches |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
