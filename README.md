# Erding-SFP

Erding-SFP is one projector slice of a cone-beam CT reconstruction
accelerator. For every voxel of a broadcast stream it computes the separable
footprint on its 32 x 64 detector window. In forward projection the weighted
voxel is added into the window, and in backprojection the weighted samples
are added to the voxel's running sum. The block, `erding_sfp`, is hardened
flat in ASAP7 at 937.5 ps with eight 128 x 64 two-port register-file macros.
Its one design is the RTL in `rtl/`. The status bit `STATUS.SATURATED` tells
software whether the last completed view clipped a result.

![Routed layout of release 1.1](runs/release_1_1_layout.png)

The picture shows release 1.1 (`saturation-08` on `rebuild-07`), with the
bank macros (dark) in mirrored pairs on the south edge, flip-flops in blue
and logic in green. The die is 395.28 x 98.82 um around a core of 378.0 x
94.5 um (4:1).

## Releases

A release is built at its commit from an empty build folder. Its final DEF
carries no date, and its SHA-256 identifies the release.

| Release | Commit | Build | Sign-off runs | Final DEF (SHA-256) |
|---|---|---|---|---|
| 1.0 | `faf37a4` | `make signoff` | `signoff-09` (`--record`), `signoff-10` (`--release`) | `cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9` |
| 1.1, saturation status ECO | `79151c9` | `make signoff` (release 1.0, then the ECO from it) | `signoff-14` (`--record`), `signoff-16` (`--release`) | `f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373` |
| 1.2, clock and hold recovery | head | `make signoff` | not signed off: `signoff-18` on the clean build `rebuild-08` failed on electrical and drc; `signoff-19`, restarted at the Vt trim, SIGNOFF OPEN on drc alone | none yet (`rebuild-08` restart: `57c624e7...`, not a release) |

Release 1.0's RTL was frozen at `bc1ce06` and its flow files are those of
`2718821`. Release 1.1 adds 40 cells to a rebuilt release 1.0 database and
moves none, and its patches and ECO script stay at its commit. At the head
its RTL, testbench and model are merged into `rtl/`, `tb/` and `model/`, and
release 1.2 is built from them by the whole flow. To build an earlier
release, check out its commit into an empty folder and run its make target
there. The rebuilds are described in [Clean rebuilds](runs/rebuilds.rst),
and every run is listed in [Runs](runs/README.rst).

## Targets and results

The figures come from `signoff-09` on `rebuild-04` and `signoff-14` on the
ECO of `rebuild-07`, with the checks that `make signoff` ran after each.

| Target | Limit | Release 1.0 (`signoff-09`) | Release 1.1 (`signoff-14`) |
|---|---|---|---|
| Setup at SS, both modes, 5% OCV | >= 0 | +9.7 ps | +10.7 ps |
| Hold at FF, both modes | >= 0 | +0.93 ps | +1.41 ps |
| Port budgets 375, 420, 1,030 ps | as specified | met | met |
| Port registers from clock mean, SS | 46.9 ps (core_clk), 93.8 ps (cfg_clk) | 28.5 ps, 7.5 ps | 28.2 ps (core_clk) |
| Clock-pin slew at TT | 60 ps | 43.8 ps | 43.6 ps |
| core_clk spread at SS | 120 ps | 112.7 ps | 113.1 ps |
| Macro taps ahead of slice registers, SS | 10 to 40 ps | 16.5 to 31.4 ps | 16.2 to 31.4 ps |
| Slew, capacitance, fanout, DRC, LVS, slices | clean | clean | clean |
| SLVT share | 25% | 4.09% | 4.09% |
| Static IR drop at SS | 3% | 2.13% at 103.7 mW | 2.13% at 103.7 mW |
| Die area | 39,062 um2 | 39,061.6 um2 | 39,061.6 um2 |
| Utilization at floorplan, placed | 54% | 54.30%, 66.43% | 54.30%, 66.45% |
| Throughput, forward and back | 0.9 voxel/cycle | 0.946, 0.954 | 0.946, 0.954 |
| Bench items, gate-level runs | all pass | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 |
| Line and branch coverage | 90% | 99.61%, 98.88% | 99.81%, 99.18% |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| ECO cells | 100 added, none moved | | 40 added, none moved |
| Timing models (`check-views`) | 10 ps | within 0.5 ps (`rebuild-04`) | within 0.5 ps |

### Release 1.2 so far

Release 1.2 is not signed off. Its targets stand beside release 1.1's
figures, and the measured column names the run. `rebuild-08` is the first
clean build of release 1.2 (`e7a7e8c`, empty build folder) and `signoff-18`
its whole sign-off run with `--record`, which failed on two checks (see
below). Figures of `dev-12` are from the development build.

| Target | Goal | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Hold cells, by `make hold-cells` | at most 7,800 | 15,787 (`baseline-1.1`) | 2,847 on `rebuild-08`'s final database (after `signoff-19`) |
| Cell area, sign-off's figure | at most 20,700 um2 | 21,350.7 um2 (`signoff-14`) | 19,967 um2 (`signoff-18`) |
| Power at SS on the workload | at most 101.6 mW | 103.67 mW (`signoff-14`) | 100.69 mW (`signoff-18`) |
| Setup and hold, SS, TT, FF, both modes | met | +10.7 ps, +1.41 ps (`signoff-14`) | slack check passed, 36 of 36: setup +8.4 ps at SS, hold +5.19 ps at FF (`signoff-18`) |
| Slew, DRC | clean | clean (`signoff-14`) | slew passed (`signoff-19`; seven pins 323.9 ps in `signoff-18`); DRC open: two V1.S.2 markers (`signoff-18`, `signoff-19`) |
| IR drop, LVS, equivalence, gate-level runs | as release 1.1 | passed (`signoff-14`) | passed: 2.09%; 16,683 of 16,683 registers; 24 of 24 (`signoff-18`) |
| Gated core_clk registers at SS, mean and spread | spread under 120 ps | 501.5 ps, 113.1 ps (`baseline-1.1`) | 440.5 ps, 77.9 ps; all registers 96.2 ps (`rebuild-08`, `make clock-branches`) |
| Clock check: spread, taps at SS and FF | 120 ps; 10 to 40 ps | 113.1 ps; 16.2 to 31.4 ps (`signoff-14`) | passed in `make signoff` (`rebuild-08`); sign-off's skew 84.4 ps, port skew 32.7 ps for core_clk (`signoff-18`) |
| Derate cost on the worst 20,000 setup paths | | 42.0 ps (`baseline-1.1`) | 21.5 ps (`dev-12`) |
| Post-route ECO's nets | only nets of changed cells | 128,262 (`rebuild-07`) | 111 of changed cells, no neighbour's net, no clock net, 0 router violations (`rebuild-08`) |
| ECO repeats from one routed database | equal databases | no (`eco-09`: `optimize_mirroring`) | yes at 14 threads: `eco-12` wrote `rebuild-08`'s `7_2_eco.odb` byte for byte |
| Throughput, coverage, mutants | release 1.1's or above | 0.946, 0.954; 99.81%, 99.18%; 26 of 30, 18 of 20 | 0.946, 0.954; 99.81%, 99.18%; 26 of 30, 18 of 20 (`signoff-18`) |

## What is closed and what is open

Release 1.0 passed every check of the sign-off command and of the project,
with nothing open against a limit. These weaknesses are known:

- `signoff-09` restarted `make signoff` at the Vt trim in the folder of `rebuild-04`, not from an empty one.
- Hold at FF is met by 0.93 ps, and a chip timing the block flat may read less.
- Because the timing ECO mirrors cells, it routes 128,262 nets again (23 minutes).
- It does not repeat at 14 threads (`eco-07` against `eco-08`), because `optimize_mirroring` flips a cell differently from run to run (`eco-09`).
- Setup repair after routing only sizes cells and swaps Vt.
- The Vt trim's spread step reads taps up to 44 ps with both corners loaded, where the clock check at SS reads under 40 ps and decides.
- The Vt trim checks signal nets for lost wires but not clock nets, which sign-off's routing and LVS checks cover.
- The timing models hold input OCV as one constant a pin, with no TT or shift-mode model.
- The bank macro has a typical view only, so every figure through a macro is an estimate.
- The `rtl` check proves 16,731 of 16,808 registers and rests 77 on 64 random runs of 20,000 cycles.
- Hold repair uses HB delay cells, which the platform bars for routability and sign-off allows.
- The floorplan and scan check would pass a `scan_out` with two drivers, which scan shift catches.
- Four of 30 mutants survive, argued equivalent at the ports but not proved.
- The drain-start check (84 cycles in `window_edges`) holds the RTL to a latency the specification does not state.
- `duplicates` lists 135 pairs of repeated line runs, not reviewed one by one.

Release 1.1 passed sign-off on three rebuilt starts (`signoff-11`, `-12`,
`-14`) and in its release run `signoff-16`, and `signoff-15` passed on the
release 1.0 start of `rebuild-07` with its record met. CI ended `ci: 14
passed, 0 failed` at `5267bea` (11 minutes) and `b13c1e7` (14 minutes) in
fresh clones with an empty `HOME`, and passed at `9cacaea` (28 minutes).
Open items and weaknesses:

- Of four clean rebuilds after release 1.0 only one repeated its final DEF, and release 1.1 therefore sits on a start that differs from the shipped database.
- In `rebuild-05` the ECO's router stopped on a pin without access point and left 27 violations for route repair. The script now routes again after such a stop.
- The ECO routes 292 nets again (258 by sign-off), not only the 117 with changed pins, because it strips the nets of 64 neighbouring cells as well.
- Hold at FF is met by 1.41 ps (0.83 ps in `signoff-11`), as the rebuilt start sets it.
- The ECO's nets are found by random simulation, and equivalence proves the result.
- Four of the five delay cells added on placement estimates (25 ps margin) sit on scan hops that may not need them.
- The status bench cannot see a core reset clear the running flag, resets only once a clip reaches a port, and does not check the one-cycle `VIEW_BUSY` gap (Saturation status ECO, section Limits of the tests, at `79151c9`).

Release 1.2 is not signed off. Its RTL, bench, model and cases are release
1.1's, merged at the head, and the bench, coverage, mutants and four-state
checks pass on them. CI ended `ci: 10 passed, 0 failed` at `a97552f` in a
fresh clone with an empty `HOME` (751 s). Its layout flow is in development, and these items are
open:

- `rebuild-08` ran `make signoff` from a clean checkout with an empty build folder, and its sign-off run `signoff-18` ended SIGNOFF FAIL. Electrical: seven clock gate enables read 323.9 ps of slew at SS against 320 ps, after the Vt recovery had raised their driver from SLVT to RVT; the recovery now takes back such swaps (`91857db`), and `signoff-19`, restarted at the Vt trim in the same folder, passed electrical and ended SIGNOFF OPEN on drc alone. DRC: two V1.S.2 markers at pin-access vias of clock branch nets drawn by the clock-only routing, which the router does not see; no step repairs them yet, and the deck ran on 80 of 400 windows. The drc item stands in `tb/pending`. There is no release run and no release DEF checksum.
- `dev-12`'s ECO router left 64 violations; the route repair now in the routing stage and the ECO cleared them in one round on that database (`eco-11`), and `rebuild-08`'s routers left none.
- Signal routing changed the wires of every clock net, so clock nets are routed first but not yet frozen, and the taps and port registers were trimmed on clock-only routes.
- The hold margins per class come from release 1.1's databases (`hold-corr-01`) and are not yet measured again on release 1.2; `rebuild-08` is the first build with them. The post-route ECO's margins are not measured.
- The Vt recovery raised 10,355 cells one flavour in `dev-12` with timing unchanged, and took its third round back whole; its margin of 8 ps rests on release 1.1's correlation.
- All core_clk registers spread over 96.2 ps at SS in `rebuild-08` (99.8 ps in `dev-12`), under the 120 ps bound but not well under it, since the ungated registers come 15 ps early.
- Open items of the sign-off command stand in `tb/pending` below the lock's row `*`: the drc markers of `signoff-18` and `signoff-19`, with their figure and cause.

## Tools and use

You need OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with
NumPy, and `signoff`, the installed sign-off command, whose SIGNOFF PASS is
the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` with `THREADS=8`: model, cases, `signoff` lock, design, bench, coverage and mutants, four-state, the flow through global placement with its checks, `signoff --early` |
| `make place`, `make final`, `make views` | placement, the final database through `cts`, `global-route`, `clock-route`, `clock-trim`, `route`, `eco` and `vt-trim`, the hand-off views |
| `make signoff` | the whole flow, `signoff run`, and the project's checks |
| `make check-floorplan check-slvt scan-shift four-state` | floorplan, SLVT share, scan shift, four-state reset |
| `make check-slices check-feeds check-clocks check-views` | slices, feed points, clock spread and taps, views |
| `make chip-slices` | the slice script on a chip database |
| `make check-vt-trim-test`, `make bank-report` | Vt trim on an open net, bank loop endpoints |
| `make hold-cells power-breakdown clock-branches` | hold cells by role, power by group from a sign-off run, core_clk insertion by branch kind |
| `make correlate-hold`, `make correlate-rc` | hold and setup estimates of the stages against the routed extraction |
| `signoff run signoff/erding_sfp.toml --only bench` | the testbench on the RTL |
| `python3 model/generate_cases.py` | rewrites `tests/cases/` from the reference model |

Make `build/` a link to a folder with about 2 GB free. Detailed routing
takes up to 24 GB and a sign-off run with 4 jobs up to 43 GB, and the two
must not share a machine. Use `THREADS=14` to repeat the recorded runs, since
results repeat only at the same thread count. `SIGNOFF_FLAGS=--record`
records the figures, and the `--release` run follows as a run of its own.
