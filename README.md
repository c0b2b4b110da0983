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
testbench, protocol models, constraints and the flow through placement exist
at full size for every level. Clock trees, routing, scan stitching, spare
cells, GDS and a whole sign-off run have not been done yet. Open items are
listed in `signoff/pending` with their figures.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | bench `test=workload`, `bench-1` |
| West-to-east latency | 12 cycles or less | 11 | bench `test=workload`, `bench-1` |
| Core clock | 1.06 GHz at SS, setup | after placement: lane WNS -39 ps, intake -1 ps, top -1060 ps | `place-2` |
| Head-advance loop | 300 ps of setup slack at SS | 172 ps from `head_valid` | `place-1` |
| Lane cells | about 21,000 | 40,159 after synthesis | `place-1` |
| Intake cells | about 24,000 | 30,025 after synthesis | `place-1` |
| Top cells (own logic) | about 9,000 | 7,266 after synthesis | `place-1` |
| Outline | north-south 1.5 times east-west | 362.0 x 544.3 um, ratio 1.504 | `place-2` |
| Channels | 12 um at most | 11.7 um | `place-2` |
| Lane utilization | 52% | 53.2% after placement | `place-1` |
| Intake utilization | 50% | 53.1% after placement | `place-1` |
| SLVT share | 32% of cells at most | lane 6.5%, intake 3.2%, top 4.6% after placement | `place-1` |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | `bench-1` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `bench-2` in `runs/bench-1.rst` |
| Hold, IR drop, spares, DRC, LVS | see the specification | not run yet | |

Runs are recorded in `runs/`, and each names its commit.

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/erj.toml --only lock,design,bench,mutants`,
takes the lane partition through placement, runs `signoff run --early` on
every level, and holds the placed lane to the floorplan and scan targets
with `scripts/check_floorplan.py`, which must also reject the bad case in
`tests/cases/floorplan_bad`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan and placement of every level |
| `make place-erj_lane` | one level (also `synth-LEVEL`, `floorplan-LEVEL`) |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make model` | both Murphi models (`model-faults`, `model-test` and `model-reference` too) |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan check on the placed lane, and on the bad case |

Each stage writes its database under `build/LEVEL/` and is redone only when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, and models of the kit's RAM and clock gate |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes of every level |
| `flow/` | the Tcl flow: synthesis, scan flop swap, floorplan, placement |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface specification and the design review record |
| `eco/` | revision B as RTL patches |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
