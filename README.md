# Eldana-ERJ

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
Tagged headers of up to 128 bytes arrive out of order from four deparser
pipes, each is steered through a 4x4 crossbar to one of four rejoin lanes,
and each lane restores tag order, fetches the packet's payload cells from
the packet buffer and sends header and payload as one credit-based 512-bit
stream. The block is built on ASAP7 at 1.06 GHz in three levels: the top
`erj`, the intake partition `erj_intake`, and the lane partition `erj_lane`,
placed four times with eight `fakeram7_64x256` each.

![The routed top](runs/img/erj_final_15.png)

The routed top of run `backend-15`: lanes 0 and 1 in the
north row, the intake and the top region in the middle row, lanes 2 and 3
in the south row, with the west edge's input pins and the east edge's
stream pins.

## Status

**No level is signed off.** Run `backend-14` (record `runs/backend-14.rst`)
built every level of revisions A and B by one `make signoff` in a clean
clone, with the flow of commit `21fbbdb`, its stages made across four
commits in the same folder. Run `backend-15` (`runs/backend-15.rst`) then
rebuilt the top alone on `backend-14`'s partitions, with the floorplan that
cuts the M7 straps over the intake's area pins and the routed ECO that now
repairs the top too (`runs/top-routed-eco.rst`). It is not a clean
`make signoff` either: the top's stages ran at commits `d0c1272` and
`c6dd000`, its two sign-off runs were started by hand, and the partitions'
runs, the scan simulations and revision B's checks were not run again.

| Configuration | Verdict | Open |
|---|---|---|
| `erj_lane` (A) | `backend-14`: SIGNOFF FAIL, 22 passed; routing, DRC and LVS failed only on pending rows that had nothing left to cover, now removed | setup -20.1 ps at SS on 5 endpoints, slew at 13 pins |
| `erj_intake` (A and B) | `backend-14`: SIGNOFF PASS, 26 passed; release run SIGNOFF PASS | none |
| `erj_lane_revb` (B) | `backend-14`: SIGNOFF FAIL, 24 passed, as the lane; frozen and goals pass | revision A's setup and slew |
| `erj` (A) | `backend-15`: SIGNOFF FAIL, 21 passed; routing and LVS failed only on pending rows that had nothing left to cover, now removed | setup -74.3 ps at SS into lane 1, output budget -30.6 ps at `fetch3_valid`, hold -15.9 ps at FF and -9.6 ps at SS on east stream scan paths, port register spread 130.0 ps, spare flop clock slew 167.0 ps, IR drop 1.78%, slew at 137 pins |
| `erj_revb` (B) | `backend-15`: SIGNOFF FAIL, 22 passed, as A's top; frozen passes | revision A's top's misses with revision B's lane views: setup -80.9 ps at SS, output budget -23.5 ps, hold -20.4 ps at FF and -9.6 ps at SS, slew at 139 pins, the lane's run |

Every open item stands in `signoff/pending` with its figure and cause.
Against run `backend-11`, the layout before the repairs of commit
`917e3b9`:

- Met: hold at SS on every path into and out of the control receiver's
  lane registers at both tops; revision B's comparison of device layers,
  M1 and V0 is empty at the lane and the top; the lane's and intake's
  route, DRC and LVS are clean, the lane meets hold at every corner, and
  its slew misses fell from 34 pins to 13; the top routes clean with no
  LVS short (57 violations and 4 shorts before), meets removal in shift
  mode (-47.2 ps before), and its setup, output budget, hold at FF, port
  register spread and slew (137 pins against 233) are better.
- Not met: the top's hold at SS (-9.6 ps against -1.4 ps, on east stream
  scan paths that the routed ECO's reroute of the clock nets moved), its
  spare flops' clock slew (167.0 ps against 160.0 ps), flat setup across
  the levels (-169.9 ps against -166.3 ps) and the top's IR drop (1.78%
  and 1.69% against 1.77% and 1.68%). The routed ECO's detailed route step
  now keeps the clock nets' wires; no run has used that yet.

**RTL freeze.** The RTL was frozen at commit `8528b1b`. A later change to the
RTL needs a reason from a report, a review or a failing test, named in its
commit message. Two such changes followed: commit `27dcbf8` moves the lane's
64-way window read off the fetch engine's lookup tag, for the setup miss of
run `backend-8`, with the fetch engine's outputs unchanged cycle for cycle;
commit `5a376d6` makes the lane's credit counter compare its counts for a
cycle with a return and one without, for the setup miss from
`credit_return` in run `clock-balance`, and Yosys proves the new counter
equal to the old one (`runs/lane-pins.rst`). Commit `917e3b9` mends four
faults that directed tests at the top's ports found against the interface
specification and the requirements, each with its test in the bench
(`runs/faults.rst`):

| Fault | Mend | Test, failing on the RTL before `917e3b9` |
|---|---|---|
| After a core reset, a write to one lane's `CONTROL` or a flag clear enabled every lane whose `CONTROL` still read `ENABLE` = 1 | each control handshake marks the lanes written, and the `clk` side loads only those | `test=reset_enable`, `test=reset_flag_clear` |
| A `CONTROL` write queued behind a handshake, or made while `rst_n` was low, reached the lanes after the release | after a core reset the `clk` side sends a notice that makes the `hclk` side drop its unsent writes, and loads no handshake begun before the notice is answered | `test=reset_control` |
| A stray cell at the pins one cycle before a request's fetch, or in its cycle, was taken as that request's cell | cells are judged against a count that takes each request from the cycle after its fetch appears at the pins | `test=stray_cell` |
| Revision B's out-of-window flag was never set by a header waiting ahead of the window | the intake drives each lane's new `header_ahead` input while a header waits ahead of its window, which revision A leaves unread and revision B's flag reads | `test=flag_ahead` in revision B's bench |

The interface specification states the rules that follow, with bounds for
the control and status crossings, and revision B's top is timed with each
lane's `spare_out` and `header_ahead` live (`make revb-spare-timing`).

## Targets and results

Each figure names its run. Runs `backend-15`, `backend-14` and `backend-13` are of the
RTL at the head of this repository, and run `backend-11` (commit `2a911f1`)
of the RTL before commit `917e3b9`. Revision B's top is revision A's top
database streamed with revision B's lanes.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Lane throughput | 1000 words per 1000 cycles or more | 1000 | 1000 | bench `test=workload` in the partitions' sign-off runs of `backend-14` |
| West-to-east latency | 12 cycles or less | 11 | 11 | bench `test=workload`, `backend-14` |
| Core clock | 1.06 GHz at SS, setup | lane -20.1 ps, its fetch output budget met; intake +3.4 ps (`backend-14`); top -74.3 ps, its fetch output budget -30.6 ps; flat across the levels -169.9 ps (`backend-15`) | lane as A; top -80.9 ps, its fetch output budget -23.5 ps | `backend-14`, `backend-15` |
| Hold | met at FF | lane +2.6 ps, intake +2.5 ps (`backend-14`); top -15.9 ps on 13 endpoints, flat -15.9 ps (`backend-15`) | lane +2.4 ps; top -20.4 ps on 16 endpoints | `backend-14`, `backend-15` |
| Head-advance loop | met at SS with revision B's select | 64.3 ps on the routed lane (check-targets) | 63.7 ps with B's select, the select's hold 20.6 ps at FF | `backend-14` |
| Revision B gates | under 30 per change | | 1 and 12 spare cells in the lane, none at the top | `backend-14` |
| Revision B layers | device layers and M1 of A kept | | all 38 compared layers the same at the lane and the top, M1 with 1,680,401 shapes in each lane of A and B | `backend-14` |
| Lane cells | about 21,000 | 42,143 after synthesis; 53,627 standard cells routed | A's and B's spares | `backend-14` |
| Intake cells | about 24,000 | 30,177 after synthesis; 47,699 standard cells routed | A's | `backend-14` |
| Top cells (own logic) | about 9,000 | 26,682 standard cells routed | A's | `backend-15` |
| Placed cells, whole design | about 117,000 | 288,889 (4 x 53,627 + 47,699 + 26,682) | the same | `backend-15` |
| Outline | north-south 1.5 times east-west | 378.4 x 568.1 um, ratio 1.501 | the same | `backend-10`, `backend-11` |
| Die area | lane 38,000, intake 16,000, top 216,000 um2 at most | lane 37,910, intake 15,895, top 214,980 um2 | the same | `backend-14` |
| Channels | 12 um at most | 11.9 um | the same | `backend-10` |
| Top-level wires | 250 um at most unbuffered | 248 um as the crow flies after placement (`top-repeaters`); routed, 310 nets carry more than 250 um of wire, the longest 385.0 um | the same | `backend-11` |
| Lane utilization | 52% | 52.0% after placement | the same | `backend-11` |
| Intake utilization | 50% | 49.9% after placement | the same | `backend-9`, same placement since |
| SLVT share | 32% of cells at most | lane 14.7%, intake 4.0%, top 5.1% | the same | `backend-15` |
| Spare cells | 2 to 3% of cell area, within 25 um | lane 2.77%, worst 8.5 um (`backend-11`); intake 2.59%; top 2.51%; after placement (`backend-10`) | 13 of them used (`backend-14`) | `backend-11`, `backend-10` |
| Scan chains | 1,000 flops at most, one domain | 74 chains at the top; the shift simulation passes through all of them, 61,801 flops over 1,776 cycles | the flag's flop in lane chain 1 | `backend-14` |
| Clock at the partitions' pins | skew within 47 ps | 11.0 ps from the top's registers at worst, 18.0 ps between partitions, pin skew 35.7 ps | the same | `backend-15` |
| RTL coverage | 90% of lines and branches | 841 of 841 lines, 340 of 342 branches | lane 100% of lines and branches | commit `ac97f99` (`runs/faults.rst`), `backend-14` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 at the top (commit `ac97f99` and `backend-14`); intake 28 of 30, 17 of 20; lane 27 of 30, 20 of 20 (`backend-14`); the survivors are listed in `runs/faults.rst` and `runs/backend-12.rst` | lane 28 of 30, 20 of 20; top 28 of 30, 18 of 20 (`backend-14`) | the runs named |
| IR drop | 3% per rail, 1.5% per level | lane 0.50% and intake 0.26% pass (`backend-14`); the top's VDD 1.78%, VSS 1.69% (`backend-15`) | the same | `backend-14`, `backend-15` |
| DRC, LVS | no class of error beyond a stock block's | lane and intake clean (`backend-14`); the top no DRC marker on the deck's windows, no LVS short (`backend-15`) | B's lane clean; B's top as A's | `backend-14`, `backend-15` |

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It first holds the sign-off gate to its cases in `tests/cases/signoff_gate`.
Then it runs `signoff run signoff/erj.toml --only lock,design,bench,mutants,coverage`,
takes the lane partition through placement, runs `signoff run --early` on
every level, and holds the placed lane to the floorplan and scan targets
with `scripts/check_floorplan.py`, which must also reject the bad case in
`tests/cases/floorplan_bad`. Last, it times each lane's `spare_out` into the
top's status snapshot on the synthesized netlists of revision B.

Other targets:

| Target | What it does |
|---|---|
| `make place-erj_lane` | one level through placement (also `synth-LEVEL`, `floorplan-LEVEL`) |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `views-LEVEL` | the back end of one level: clock tree, global route with repair, detailed route, the routed ECO (a repair with buffers and sizes on the extracted wires, on the top also of hold in the shift mode, a detailed route of the changed nets, on the top of every net but the clock's from a new global route, then Vt swaps for setup and hold), fill with extraction and GDS, and the views |
| `make place`, `route`, `final`, `views` | the same for every level; the top reads the partitions' views from their final databases |
| `make views` | the hand-off views of every level under `build/LEVEL/views/` (LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC per mode), and revision B's lane under `build/erj_lane_revb/views/` with `make revb-build`; `doc/integration.rst` lists them |
| `make signoff` | every level of revisions A and B to GDS and views, `signoff run --record` on all five configurations in two slots side by side (`--release` too on a pass), and the project's checks below; verdicts in `build/signoff/verdicts.txt`, checks in `build/signoff/checks.txt`. It passes only with exactly one SIGNOFF PASS verdict and one passing release verdict for each configuration and one pass for each check (`scripts/signoff_gate.py`), so a configuration or check that never ran fails it. |
| `make signoff-gate-cases` | the sign-off gate on a good case and on bad ones: a configuration and checks that never ran, a missing check, duplicated lines, failing verdicts and checks, a failing release run, unparsed lines and a missing file |
| `make scan-LEVEL`, `scan-cases` | the scan shift simulation through every chain of a level, and its bad cases |
| `make four-state` | the Icarus four-state simulation of all levels' netlists, and its bad cases |
| `make flat-sta` | flat timing across the levels at SS and FF, and its bad cases |
| `make check-targets` | SLVT share, placed cells, the head-advance loop and the clock at the partitions' pins, on the routed databases, and its bad case |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make revb` | revision B: `revb-build` (the patched RTL and its synthesis, both changes as a metal-only ECO with spare cells on the lane's final database, the changed nets routed alone, GDS, views, and the lane's configuration with this build's changed nets, `build/erj_lane_revb/erj_lane_revb.toml`) and `revb-checks` (the stage's targets, a simulation against the patched RTL and the bad cases) |
| `make revb-top` | the top's GDS with revision B's lanes, and its SDC per mode under `build/erj_revb/views/` |
| `make revb-spare-timing` | each lane's `spare_out` into the top's status snapshot in OpenSTA at SS, on the synthesized top, intake and revision B's lane with revision B's constraints, and its bad cases: revision A's constraints, revision A's lane, `clk` at 100 ps and a missing netlist |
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
they take turns through a lock when levels build side by side. The full
run `backend-11` took about five and a quarter hours on 15 cores and 47 GB.

The intake has no revision B of its own: revision B's top streams revision
A's intake GDS, so the intake's sign-off of revision A stands for both, and
the top's comparison covers it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, and models of the kit's RAM and clock gate |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes of every level; revision B's top takes the top's files without the case analysis on the lanes' `spare_out` (`scripts/revb_top_sdc.sh`) |
| `flow/` | the Tcl flow: synthesis, scan flops, floorplan, placement with spares and chains, clock tree, routing, finishing with landings for a metal-only revision, views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface specification, the integration notes and the design review record |
| `eco/` | revision B as RTL patches, and its stage |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
