# Erding-SFP

Erding-SFP is one projector slice of a cone-beam CT reconstruction
accelerator. For every voxel of a broadcast stream it computes the separable
footprint on its 32 x 64 detector window. In forward projection the weighted
voxel is added into the window, and in backprojection the weighted samples
are added to the voxel's running sum. The block, `erding_sfp`, is hardened
flat in ASAP7 at 937.5 ps with eight 128 x 64 two-port register-file macros.
Its one design is the RTL in `rtl/`. The status bit `STATUS.SATURATED` tells
software whether the last completed view clipped a result. The
[specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst) and [design review](doc/design_review.rst)
are in `doc/`.

![Routed layout of the release 1.3 build](runs/rebuild_11_layout.png)

The final database of release 1.3's build `freeze-04`, whose DEF is that of the clean build `rebuild-11`: bank macros
(dark) in mirrored pairs on the south edge, flip-flops in blue, logic in
green, the 64 spare cell groups outlined in red. The die is 395.28 x 98.82
um around a core of 378.0 x 94.5 um (4:1).

## Releases

A release is built at its commit from an empty build folder. Its final DEF
carries no date, and its SHA-256 identifies the release. To build an
earlier release, check out its commit into an empty folder and run its make
target there.

| Release | Commit | Build | Sign-off runs | Final DEF (SHA-256) |
|---|---|---|---|---|---|
| 1.0 | `faf37a4` | `make signoff` | `signoff-09` (`--record`), `signoff-10` (`--release`) | `cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9` |
| 1.1, saturation status ECO | `79151c9` | `make signoff` (release 1.0, then the ECO from it) | `signoff-14` (`--record`), `signoff-16` (`--release`) | `f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373` |
| 1.2, clock and hold recovery | `c9dc625` | `make signoff` | `signoff-20` (`--record`, on `rebuild-09`), `signoff-21` (`--release`) | `f1eb336a8004d6258ae300a9ffdb917f771dd354c73c20b543439f1dfb79cbb3` |

Release 1.1 adds 40 cells to a rebuilt release 1.0 database. Its patches
and ECO script are in `eco/saturation_status`, outside make and CI, and run
at its commit `79151c9`. Release 1.2's clean build `rebuild-09`
ran at `d2f7629`, whose design, flow and constraint files equal `c9dc625`'s;
that commit adds the recorded figures and records. Release 1.2 is built by the whole flow
from release 1.1's RTL, testbench and model, merged into `rtl/`, `tb/` and
`model/`. Release 1.0 and 1.1's figures and known weaknesses are in
[Releases 1.0 and 1.1](runs/releases.rst), the clean rebuilds in
[Clean rebuilds](runs/rebuilds.rst), and every run in [Runs](runs/README.rst).

## Targets and results

Limits are the specification's, goals are release 1.2's own (in its
sign-off configuration). Each figure names its run: `signoff-14` is release
1.1's recorded sign-off, `signoff-20` release 1.2's on `rebuild-09`, and the
project's checks ran in the same `make signoff`.

| Target | Limit or goal | Release 1.1 | Release 1.2 | Release 1.3 build (`freeze-04`) |
|---|---|---|---|---|
| Setup at SS, both modes, 5% OCV | >= 0 | +10.7 ps | +6.2 ps (`signoff-20`) | +5.9 ps |
| Hold at FF, both modes | >= 0 | +1.41 ps | +5.33 ps (`signoff-20`) | +3.73 ps |
| Port budgets 375, 420, 1,030 ps | as specified | met | met (`signoff-20`) | met |
| Port registers from clock mean, SS | 46.9 ps (core_clk) | 28.2 ps | 33.7 ps (`signoff-20`) | 35.2 ps |
| Clock-pin slew at TT | 60 ps | 43.6 ps | 37.6 ps (`signoff-20`) | 39.3 ps |
| core_clk spread at SS | 120 ps | 113.1 ps | 96.6 ps (`rebuild-09`, clock check) | 82.9 ps (clock check) |
| Macro taps ahead of slice registers, SS and FF | 10 to 40 ps | 16.2 to 31.4 ps (SS) | 18.3 to 34.7 ps, 12.8 to 25.0 ps (`rebuild-09`) | 19.0 to 31.4 ps, 15.8 to 25.4 ps |
| Slew, capacitance, fanout, DRC, LVS, slices, feed points | clean | clean | clean (`signoff-20`, `rebuild-09`) | clean |
| SLVT share | 25% | 4.09% | 2.74% (`rebuild-09`) | 2.85% |
| Static IR drop at SS, the block's own | 3% | 2.13% at 103.7 mW | 2.09% at 100.7 mW (`signoff-20`) | 2.09% at 101.1 mW |
| Die area; utilization at floorplan, placed | 39,062 um2; 54% | 39,061.6 um2; 54.30%, 66.45% | 39,061.6 um2; 54.15%, 62.57% (`rebuild-09`, `signoff-20`) | 39,061.6 um2; 54.19%, 62.32% |
| Throughput, forward and back | 0.9 voxel/cycle | 0.946, 0.954 | 0.946, 0.954 (`signoff-20`) | 0.946, 0.954 |
| Bench items, gate-level runs | all pass | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (`signoff-20`) | 16 of 16, 24 of 24 |
| Line and branch coverage | 90% | 99.81%, 99.18% | 99.81%, 99.18% (`signoff-20`) | 99.81%, 99.2% |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 (`signoff-20`) | 26 of 30, 18 of 20 |
| Scan shift (nine chains), four-state reset, floorplan and scan | pass | pass | pass (`rebuild-09`) | pass |
| Timing models against the block (`check-views`) | 10 ps | within 0.5 ps | within 0.8 ps; LEF pins equal release 1.1's (`rebuild-09`) | within 0.9 ps; LEF pins equal release 1.1's |
| Cell area, sign-off's figure | goal: at most 20,700 um2 | 21,350.7 um2 | 19,966.6 um2 (`signoff-20`) | 19,875.9 um2 |
| Power at SS on the workload | goal: at most 101.6 mW | 103.67 mW | 100.71 mW (`signoff-20`) | 101.14 mW |
| Hold cells, by `make hold-cells` | goal: at most 7,800 | 15,787 (`baseline-1.1`) | 2,849 (`rebuild-09`) | 2,307 |
| Gated core_clk registers at SS, mean and spread | spread well under 120 ps | 501.5 ps, 113.1 ps (`baseline-1.1`) | 441.8 ps, 78.9 ps; all registers 96.6 ps (`rebuild-09`) | 403.9 ps, 77.1 ps; all registers 82.9 ps |
| Post-route ECO's nets | only nets of changed cells | 128,262 (`rebuild-07`) | 111, all of changed cells, no neighbour's, no clock net (`rebuild-09`) | 72, all of changed cells, no neighbour's, no clock net |
| ECO repeats from one routed database | equal databases | no (`eco-09`) | yes at 14 threads (`eco-12`, on `rebuild-08`) | yes at 14 threads (`eco-13`, on `freeze-04`) |
| Spare plan: 64 groups of 16, reach, ties, chains | 30 um, 24 loads | none | none | met: 24.19 um, 12 to 17 loads |
| Clock nets changed after the trim, by shape | none | not measured | 48 of 2,326 (`rebuild-09`) | none of 2,306 |
| `scan_en` to SE pins and clock gate test enables in shift, 3 ns budget | >= 0 at SS and FF | not timed | not timed | setup +6.19 ns at SS, 0.52 ns from the pin to the worst path's load; hold met (the mode's worst hold, +3.73 ps, is on another port) |

The figures of release 1.1 come from `signoff-14` unless a run is named.
The last column is release 1.3's build `freeze-04` and its recorded
sign-off run `signoff-25` (SIGNOFF PASS), with the project's checks in the
same `make signoff`. `freeze-04` ran the stages from clock routing on at
`2e7a678` in the build folder of the clean build `rebuild-11`, whose
earlier stages it kept by content, and wrote `rebuild-11`'s final DEF byte
for byte; the hold cell, power breakdown, spare, clock branch and view
figures are `make` reports on that final database after `signoff-25`, and
equal those on `rebuild-11`'s. It is not a release.
The insertion delays of both releases, for a chip that balances its tree
to the block, are in the integration notes, section Release 1.2.

## What is closed and what is open

Releases 1.0 and 1.1 are signed off; their known weaknesses stay listed in
[Releases 1.0 and 1.1](runs/releases.rst).

Release 1.3 is signed off by the command with every project check passing,
but not released. It adds 64 groups of spare cells
to the base layers, so that a later functional fix can be made in the metal
and via layers alone, drops a voxel beat that carries `vin_tlast` but that
no header announced without ending the view, times `scan_en` in scan
shift, and keeps every clock net's wires from the trim to the final
database (integration notes, section Release 1.3; [spare cells](runs/spares.rst);
[clock freeze](runs/clock_freeze.rst)). The clock routing stage routes the
signal nets once around the clock wires and sets them aside, so that clock
wires give way at signal pins before the trim, and the routing stage gives
them back. `make final views THREADS=14` at `2e7a678` from the clock routing
stage on, in the build folder of the clean build `rebuild-11`
(`freeze-04`, [record](runs/freeze_04.rst)), and then `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` there ended SIGNOFF PASS in `signoff-25`
(27 checks), with all eight project checks passing; its figures are in
`runs/signoff.csv`. Every target above is met. The ECO, run a second
time at 14 threads on `freeze-04`'s routed database with step checksums
(`eco-13`, [record](runs/eco_repeat.rst)), wrote the same database byte for
byte; it was not run at another thread count. CI ended `ci: 11 passed, 0 failed` at
`0283420` in a fresh clone with an empty `HOME` (747 s). Open for release 1.3:

- No clean build of `2e7a678` from an empty build folder was run: `freeze-04` took the stages through global routing from `rebuild-11` (a fresh clone of `a5b0f11` with an empty folder, whose design, constraint and flow files for those stages equal `2e7a678`'s), by content checksum.
- The `--release` run is not done, so release 1.3 has no row in the release table.
- Hold at FF is met by 3.73 ps, on the port path from `wload_tdata[32]`, less than release 1.2's 5.33 ps.
- Where the trim changes a cell, the routing stage routes that cell's signal nets beside clock wires that did not give way to them, which no build has exercised; `make check-clock-freeze` would show a clock net that then moved.

Release 1.2 is signed off: `make signoff THREADS=14 SIGNOFF_FLAGS=--record`
from a clean checkout with an empty build folder (`rebuild-09`) ended
SIGNOFF PASS in `signoff-20` with every project check passing, and the release run `signoff-21` (`--release`) on the same database
ended SIGNOFF PASS with 28 checks passed, its recorded figures equal.
Every target above is met. At release 1.2 nothing stood in `tb/pending`
beyond the lock's row `*`. CI ended `ci: 10 passed, 0 failed` at `5fa4e8a` in a fresh clone with an
empty `HOME` (713 s). These weaknesses are known:

- Clock nets are routed first, and the taps and port-register drivers are trimmed on those routes, but they are not frozen: by shape, signal routing changed the wires of 46 of the 2,326 clock nets in `rebuild-09` and the ECO two more (the routing log's count of 2,326 compared pointers, not lengths). The closing guide's method (held nets made special in a DEF session, the changed nets copied back) was tried in `freeze-01`, where the router was left with 32 shorts at signal pins under held clock wires. The final taps (18.3 to 34.7 ps) stay inside 10 to 40 ps.
- Sign-off's drc samples windows of the die. The V1.S.2 repair (V1 obstructions in the cell masters at the clock routing stage) was also checked on the whole of `rebuild-09`'s GDS by a diagnostic run of the deck's V1 rules alone (`v1-diag-02`: no V1.S.2 marker); the deck's other rules were not run on the whole die.
- Routed setup in `rebuild-09` started at -35.5 ps against -8.4 ps in `rebuild-08`, and the ECO closed it. `trace-01` and `trace-02` traced the loss to the routing stage's second global route, which sends bank 3's write-data nets round the macro instead of over it on M6 (-36.9 ps on its own guides); the fix is not made ([route trace](runs/route_trace.rst)).
- The ECO wrote the same database twice at 14 threads on `rebuild-08`'s routed database (`eco-12`); the test was not repeated on `rebuild-09`'s, nor at another thread count.
- Hold at FF is met by 5.33 ps. On release 1.2 the global-route estimate's 1% points for macro inputs and functional paths (14.9 and 16.6 ps) lie above their margins (9 and 12 ps), although only one endpoint fell below zero after routing (`hold-corr-02`); the ECO's own margins are not measured.
- The Vt recovery took its 50 ps round back whole, as four paths fell under its margin.
- All core_clk registers spread over 96.6 ps at SS, under 120 ps but not well under it; the ungated registers come about 15 ps early.
- A voxel beat that carries `vin_tlast` but that no header announced closes `vin_`, and the view never completes until a core reset. Release 1.3's RTL drops such a beat and goes on (integration notes, section Release 1.3).
- `scan_en` is not timed in scan shift, since the shift constraints hold it at 1. Placement's fanout repair strings its loads on chains of buffers, which in `rebuild-10`, the same flow on release 1.3's RTL, reached the last SE pin 10 ns after the pin at SS, 3.1 ns beyond the shift budget. Release 1.3 builds the `scan_en` tree by location at global routing, and its shift timing passes (`signoff-24`).
- The timing models hold input OCV as one constant a pin, with no TT or shift-mode model, and the bank macro has a typical view only.
- Four of 30 mutants survive, argued equivalent at the ports but not proved.
- `duplicates` lists repeated line runs that are not reviewed one by one.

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
| `make check-vt-trim-test`, `make check-floorplan-test`, `make bank-report` | Vt trim on an open net, floorplan check on misplaced or miswired spare cells, bank loop endpoints |
| `make hold-cells power-breakdown clock-branches spares` | hold cells by role, power by group from a sign-off run, core_clk insertion by branch kind, spare cells by kind and group with their area, reach, tie loads and power |
| `make correlate-hold`, `make correlate-rc` | hold and setup estimates of the stages against the routed extraction |
| `make route-trace`, `make check-clock-freeze`, `make check-clock-freeze-test` | setup lost from global to detailed routing, path by path; clock wire shapes against the trim database, and that check on a moved clock wire |
| `signoff run signoff/erding_sfp.toml --only bench` | the testbench on the RTL |
| `python3 model/generate_cases.py` | rewrites `tests/cases/` from the reference model |

Make `build/` a link to a folder with about 2 GB free. Detailed routing
takes up to 24 GB and a sign-off run with 4 jobs up to 43 GB, and the two
must not share a machine. Use `THREADS=14` to repeat the recorded runs, since
results repeat only at the same thread count. `SIGNOFF_FLAGS=--record`
records the figures, and the `--release` run follows as a run of its own.
