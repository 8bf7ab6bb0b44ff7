# Erding-SFP

Erding-SFP is one projector slice of a cone-beam CT reconstruction
accelerator. It owns a 32-column by 64-row detector window for one view and,
for every voxel of a broadcast voxel stream, computes the separable footprint
(a trapezoid across columns times a rectangle across rows). In forward
projection it adds the weighted voxel into the window; in backprojection it
adds the weighted window samples to the voxel's running sum. The block,
`erding_sfp`, is hardened flat in ASAP7 at 937.5 ps (core_clk) with eight
128 x 64 two-port register-file macros (`FOOTPRINT_COLUMNS` = 4). Release 1.1
adds a status bit, `STATUS.SATURATED`, that tells software whether the last
completed view clipped a result, as a functional ECO on the release 1.0
layout.

![Routed layout](runs/release_1_1_layout.png)

The picture shows the final database of release 1.1, the saturation status
ECO of the clean rebuild `rebuild-07` (`saturation-08`; the pictures of
`rebuild-05`'s and `rebuild-06`'s ECOs are the same file byte for byte): the eight bank
macros (dark) upright on the south edge in four mirrored pairs, flip-flops in
blue and logic in green. The ECO's 40 cells are too few to see at this scale.
The outline is fixed at RTL freeze: a die of 395.28 x 98.82 um around a core
of 378.0 x 94.5 um (4:1), 54.30% utilized at the floorplan by the frozen RTL.

## Releases

Each release is named by its commit. A release's figures come from the sign-off
runs in its row, and its final DEF, which carries no date, is identified by
its SHA-256 (the GDS carries its write time in its headers, so two streams of
one database differ).

| Release | Commit | RTL | Sign-off runs | Final DEF (SHA-256) |
|---|---|---|---|---|
| 1.0 | `faf37a4` | `rtl/` frozen at `bc1ce06`, flow files of `2718821` | `signoff-09` (recorded), `signoff-10` (release) | `cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9` |
| 1.1 | `79151c9` | release 1.0's with `eco/saturation_status/rtl.patch` applied to a copy | `signoff-14` (recorded, on `rebuild-07`), `signoff-16` (release); earlier `signoff-12` on `rebuild-06` (commit `6716542`, DEF `cf9e23e9...`) and `signoff-11` on `rebuild-05` (commit `f5a5ffb`, DEF `bca6e0d8...`) | `f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373` |

Release 1.0 is the block as first signed off. `make signoff` ran from a clean
checkout with an empty build folder (`rebuild-04`, `runs/rebuild_04.rst`),
and, after the Vt trim gained its clock spread step, again from the Vt trim
on in the same build folder. Its whole sign-off run `signoff-09`, with
`--record`, ended SIGNOFF PASS, and every check of the project that `make
signoff` runs after it passed (`runs/signoff_09.rst`). The release run
`signoff-10`, `signoff run signoff/erding_sfp.toml --release` on the same
database, ended SIGNOFF PASS with 29 checks passed, the record among them, and
frozen, antenna, rebuilt, levels and faults not applicable.

Release 1.1 adds `STATUS.SATURATED`, which tells whether the last completed
view clipped a result (Erding-SFP interface, section Saturation status). It is
a functional ECO on the release 1.0 database (`eco/saturation_status/README.rst`):
the release 1.0 RTL, testbench, constraints and flow are unchanged, so make
still builds release 1.0, and the ECO's script adds 40 cells to that
database with no start cell moved or removed. `make signoff` ran in a fresh
clone with an empty build folder (`rebuild-05`, `runs/rebuild_05.rst`): its
stages rebuilt release 1.0, and the ECO's sign-off run `signoff-11`, with
`--record`, ended SIGNOFF PASS with every project check passing after it. The
ECO stopped four times in that rebuild, and once its GDS step kept an old GDS,
and each was mended in between, so `make signoff` ran six times in that
clone, each from the ECO on. The rebuilt
release 1.0 database is not release 1.0's: its final DEF differs in one
mirrored cell and some wires (SHA-256 `df7d03bd...`, against `cf1defff...`),
because the release's timing ECO does not route exactly the same way twice.
The release 1.0 sign-off run of that rebuild was not run.

Then one `make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record` ran in a fresh
clone of `6ba1f21` with an empty build folder, with nothing mended or
restarted (`rebuild-06`, `runs/rebuild_06.rst`). It rebuilt release 1.0 into
a third final database (DEF `9160eb9a...`, its timing ECO ending as `eco-07`
did), the ECO routed with no violation, and the ECO's sign-off run
`signoff-12`, with `--record`, ended SIGNOFF PASS with 29 passed; its
figures replace `signoff-11`'s in `runs/signoff.csv`, and release 1.1 is now
this database. The release 1.0 sign-off run of that rebuild (`signoff-13`)
was still running when the session that ran it ended, and has no verdict.

Then `make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record` ran in a fresh
clone of `9cacaea` with an empty build folder (`rebuild-07`,
`runs/rebuild_07.rst`), once more on a new machine, after a first start with
`--record --release`, which the sign-off command refuses, was stopped before
any stage ran again. Every stage through detailed routing wrote the same
database as in `rebuild-06`; the timing ECO, from the same routed database,
wrote a fourth final database (DEF `82d23058...`). The ECO routed with no
violation, and its sign-off run `signoff-14`, with `--record`, ended SIGNOFF
PASS with every project check passing; then release 1.0's sign-off run on
the rebuilt start, `signoff-15`, ended SIGNOFF PASS with its record check
meeting `signoff-09`'s figures, and every project check on it passed, so
that `make signoff` ended with exit 0. Release 1.1 is now this ECO
database. Its release run `signoff-16`, `signoff run
signoff/erding_sfp_saturation.toml --release` at commit `79151c9` on the same
databases, ended SIGNOFF PASS with 30 checks passed, the record among them
(18 of 18 against `signoff-14`'s row), and antenna, rebuilt, levels and faults
not applicable.

## Targets and results

The release 1.0 figures come from `signoff-09` on `rebuild-04`, and the release
1.1 figures from `signoff-14` on the ECO of `rebuild-07`, with the project's
checks that `make signoff` runs after each and the view check on the same
database.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Setup, 937.5 ps, 5% OCV, 28 ps uncertainty, both modes, SS, TT and FF | WNS >= 0 | +9.7 ps at SS, +171.7 ps at TT, +246.9 ps at FF | +10.7 ps at SS, +172.2 ps at TT, +246.3 ps at FF |
| Hold, both modes, SS, TT and FF | >= 0 | +0.93 ps at FF, +9.3 ps at TT, +15.4 ps at SS | +1.41 ps at FF, +9.9 ps at TT, +15.8 ps at SS |
| Input and output budgets: voxel, window, AXI4-Lite | 375, 420, 1,030 ps | constrained as specified (`sdc` and `constrained` pass); output setup +116.8 ps and output hold +11.3 ps at worst | constrained as specified (`sdc` and `constrained` pass) |
| Port registers within 5% of the period of their clock's mean | 46.9 ps | core_clk 28.5 ps at SS, cfg_clk 7.5 ps | core_clk 28.2 ps at SS |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 289 ps against 320 ps | met (`electrical` passes) |
| Clock-pin slew at TT | <= 60 ps | 43.8 ps | 43.6 ps |
| Clock spread at SS, macro taps 10 to 40 ps ahead of their slice registers | 120 ps, 10 to 40 ps | spread 112.7 ps at SS, 86.6 ps at FF; taps 16.5 to 31.4 ps at SS, 11.3 to 24.6 ps at FF | spread 113.1 ps at SS, 86.9 ps at FF; taps 16.2 to 31.4 ps at SS, 11.2 to 24.7 ps at FF |
| SLVT share | <= 25% of cells | 4.09% (6,843 cells) | 4.09% (6,843 cells) |
| Static IR drop per rail at SS | <= 3% | 2.13% (13.4 mV) on VSS, 1.84% on VDD, at 103.7 mW, fed at the M8 crossings | 2.13% (13.4 mV) at worst, at 103.7 mW |
| Slice registers in their slices, routed | all | passed | passed |
| Routing, DRC, LVS | no marker | clean | clean |
| Die area | <= 39,062 um2 | 39,061.6 um2 | 39,061.6 um2 |
| Utilization at floorplan | 54% | 54.30%; 66.43% placed with repair and hold cells | 54.30% (release 1.0's floorplan); 66.45% placed |
| Forward and backprojection throughput | >= 0.9 voxel/cycle | 0.946 and 0.954 | 0.946 and 0.954 |
| Testbench on RTL and netlists | all runs pass | 16 of 16 bench items, gate level 24 of 24 | 16 of 16 bench items (with the status scenarios), gate level 24 of 24 |
| Line and branch coverage | >= 90% | 99.61% and 98.88% | 99.81% and 99.18% |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control | 26 of 30 (86.7%), 18 of 20 in control |
| ECO cells (release 1.1 goals) | at most 100 added, none moved or removed | | 40 added, 0 moved, 0 removed, 0 resized; 258 nets rerouted (259 in `signoff-12`, 272 in `signoff-11`) |
| Timing models against the block | within 10 ps | input setup and hold equal, clock to output 0.3 to 0.5 ps under the block, at SS and FF (`make check-views` on `rebuild-04`) | input setup and hold equal, clock to output 0.2 to 0.5 ps under the block, at SS and FF; LEF equal to its start's (`make check-views` on the ECO of `rebuild-07`) |

The runs are in `runs/README.rst`. `runs/rebuild_04.rst` and
`runs/signoff_09.rst` describe release 1.0's rebuild and sign-off runs, and
`runs/rebuild_05.rst`, `runs/rebuild_06.rst` and `runs/rebuild_07.rst`
release 1.1's.

## What is closed and what is open

### Release 1.0

Closed: the specification, interface, review and integration documents, the
bit-exact reference model and its generated cases, the full RTL, the
self-checking testbench, coverage and mutants, constraints for both modes, the
flow from an empty folder to GDS and the hand-off views, CI, every check of
the sign-off command, and the project's own checks on the final database:
four-state reset, SLVT share, scan shift through all nine chains, floorplan and
utilization, slices, feed points, and clock spread and taps. `signoff/pending`
lists nothing.

Nothing is open against a limit. The weaknesses below are known and not
mended:

- The recorded run `signoff-09` restarted `make signoff` at the Vt trim in
  the build folder of the clean rebuild, once the trim's script had changed,
  rather than from a second empty folder. Make's checksums kept only stages
  whose inputs were unchanged.
- Hold at FF is met by 0.93 ps. A chip that times the block flat may read
  hold inside it a few picoseconds worse than the block alone.
- The ECO routes nearly the whole block again (128,262 nets, 23 minutes),
  because it mirrors cells to shorten wires.
- The ECO's detailed routing at 14 threads does not repeat exactly: on the
  same database and scripts, `eco-07` ended at -0.05 ps setup and +1.4 ps FF
  hold, and `eco-08` at -0.54 ps and +0.93 ps, with the same edits. In
  `rebuild-06` and `rebuild-07` the routed database that the timing ECO
  reads was the same file, and the ECO wrote two different databases from
  it; which of its steps does not repeat has not been found
  (`runs/rebuild_07.rst`).
- Setup repair after routing sizes and swaps Vt only.
- The clock spread step of the Vt trim bounds the macro taps with both
  corners loaded, where the late leads read up to 44 ps while the clock
  check, at SS alone, reads under 40 ps. The clock check judges the result.
- The Vt trim stops if a signal net of a swapped cell has lost its wire
  (`make check-vt-trim-test` gives it such a database, and it stopped on
  `rebuild-04`). It does not look at clock nets, so the nets of the clock
  cells that the spread step swaps are left to sign-off's routing and LVS
  checks, which passed in `signoff-09`.
- The timing models carry the block's OCV on input checks as one constant
  per pin, found with an ideal edge at the port. There is no model for TT or
  for the shift mode.
- The bank macro has a typical view only, so every figure through a macro is
  an estimate.
- The `rtl` check proves 16,731 of 16,808 registers' next states equal to the
  RTL and rests the other 77 on 64 random runs of 20,000 cycles.
- Hold repair uses the HB delay cells that the platform's settings bar for
  routability; sign-off has no rule against them.
- The floorplan and scan check would pass a `scan_out` net with two drivers;
  the scan shift simulation catches it.
- Four of 30 mutants survive (26 caught, bar 85%). Each was argued
  equivalent at the ports by reading the RTL, but none of the four is
  proved equivalent.
- The bench's drain-start check (`MISS_DRAIN_CYCLES` = 84 in the
  `window_edges` case) holds the RTL to its own latency, which the
  specification does not state.
- `duplicates` lists 135 pairs of repeated line runs in the repository, most
  of them in the RTL and the testbench; they have not been reviewed one by
  one.

### Release 1.1

Closed: `STATUS.SATURATED` in the specification, the interface document and
the design review (E1 to E4); the RTL, model and bench patches, 16 generated
status cases, and the twelve bench runs with the status scenarios (every run
passes on the patched RTL, and 11 of the 12 fail on release 1.0's RTL); line
and branch coverage and mutants on the patched design; the ECO script on the
release 1.0 database with its net finder and route repair; the ECO's sign-off
configuration with its frozen table and goals, and its whole sign-off runs,
`signoff-11` on `rebuild-05`, `signoff-12` on `rebuild-06` and `signoff-14`
on `rebuild-07` (each of the last two one `make signoff` from a fresh clone
and an empty build folder), each SIGNOFF PASS with every project check on
the ECO's database passing; release 1.0's sign-off run on the rebuilt
start of `rebuild-07` (`signoff-15`, SIGNOFF PASS, record check met against
`signoff-09`), so that one `make signoff` from a clean checkout passed for
both releases; the release run `signoff-16` (SIGNOFF PASS at `79151c9`);
the hand-off views of the ECO's
database (`make check-views` passed on `rebuild-07`'s, and the LEF equals
its start's by `diff`), and each bank's loop endpoints against its start
and release 1.0 (`make bank-report`); and CI on the patched copy
(`ci: 14 passed, 0 failed` at commit `5267bea`, in 11 minutes; `.ci/run`
passed again at `9cacaea`, in 28 minutes, and at `b13c1e7`, in a fresh clone
with an empty `HOME`, `ci: 14 passed, 0 failed` in 14 minutes).

Open, and weaknesses:

- The rebuilt release 1.0 database is not release 1.0's: of four clean
  rebuilds after release 1.0's, one (of `d9d99fe`) repeated its final DEF
  `cf1defff...` and three gave one each of their own (`df7d03bd...` in
  `rebuild-05`, `9160eb9a...` in `rebuild-06`, `82d23058...` in
  `rebuild-07`), so release 1.1 is an ECO on a database that
  differs from the shipped one in the timing ECO's placement and routing. In
  `rebuild-07` the routed database repeated `rebuild-06`'s byte for byte,
  and the timing ECO stage wrote a different database from it
  (`runs/rebuild_07.rst`). The ECOs on the rebuilt starts of `rebuild-05`
  to `-07` passed sign-off, and so did the one rebuilt start whose sign-off
  run ended (`signoff-15`).
- The ECO's router stopped on a pin without access point in `rebuild-05`,
  and its second attempt left 27 violations, which the route repair stage
  cleared; in `rebuild-06` and `rebuild-07` it routed clean at the first
  attempt. The script routes again after such a stop by reading the pin from
  its own log.
- The ECO routes 292 nets again by its own count (258 by sign-off's in
  `signoff-14`), more than the 117 whose pins changed, because it also strips
  the nets of the 64 start cells beside the new cells.
- Hold at FF is met by 1.41 ps in `signoff-14` and `signoff-12` (0.83 ps in
  `signoff-11`). These figures follow from the database that the release 1.0
  flow rebuilds.
- The ECO's nets are found by random simulation of the release netlist;
  sign-off's equivalence check is what proves the result.
- Five delay cells were added before routing on placement estimates, with a
  25 ps margin taken from the first run's differences between estimates and
  routed hold; four of them are on scan hops that may have met hold without
  them.
- The status bench cannot see the running flag's clear by a core reset, puts
  resets after a clip where the clip is seen at a port (a few cycles after
  it), and does not check that `VIEW_BUSY` is low for exactly one cycle
  between held views (`eco/saturation_status/README.rst`, section Limits of
  the tests).

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and `signoff`, the
installed sign-off command, whose verdict SIGNOFF PASS is the only sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, regenerated cases compared with `tests/cases`, `signoff` lock, design, bench, coverage and mutants, the four-state check, the flow through global placement with its gate, the floorplan, SLVT and scan shift checks, and `signoff --early`, then the same model, cases, function and four-state checks on the patched copy of release 1.1, side by side, ending with the count of steps passed and failed |
| `make place` | synthesis, floorplan, scan swap, bank slices, global placement, chain stitching, repair and detailed placement into `build/erding_sfp/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan plan |
| `make four-state`, `make check-slvt`, `make scan-shift` | four-state reset check in Icarus, SLVT share, scan shift through every chain |
| `make cts global-route route eco vt-trim final` | clock trees, global routing with fill, detailed routing, the timing ECO, Vt swaps for setup and for the clock spread on the routed ECO, and the final database with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty at SS and FF (one corner a session), SDC for both modes |
| `make check-slices`, `make check-feeds`, `make check-clocks` | slice registers in their slices, feed points at the M8 crossings, clock spread and macro taps on the final database |
| `make chip-slices` | the slice script on a chip database that holds the block as one instance (see the integration notes, section Slices in the chip) |
| `make signoff` | builds release 1.0 through its views and the ECO of release 1.1 from it, runs `signoff run` in full on `signoff/erding_sfp_saturation.toml` and then on `signoff/erding_sfp.toml`, runs every check above on both final databases, and fails if any fails |
| `make signoff-saturation`, `make signoff-release` | the same for one release alone |
| `make eco-source eco-synth eco-final eco-views` | the patched copy in `build/erding_sfp_saturation/src`, its synthesis for equivalence, the ECO on the release 1.0 final database with its GDS and picture, and its views (`eco/saturation_status/README.rst`) |
| `make check-vt-trim-test` | gives the Vt trim the ECO database without the wires of the cells that the last trim swapped, and passes only if the trim stops on the open net |
| `make check-views` | holds the LEF to the die, pin edges and layers of the final database, and the SS and FF timing models within 10 ps of the block's own timing on its SPEF at a few ports; `make check-views-test` gives it bad views that must fail |
| `signoff run signoff/erding_sfp.toml --only bench` | the testbench on the RTL |
| `python3 model/generate_cases.py` | rewrites `tests/cases/` from the reference model |

Make `build/` a link to a folder with room for the databases (a routed run
needs about 2 GB). Every stage reruns when the content of its inputs
changes. Detailed routing takes up to 24 GB of memory, and a whole sign-off
run has taken up to 43 GB with 4 jobs, so the two must not share the
machine. The recorded rebuild ran `make signoff THREADS=14
SIGNOFF_FLAGS=--record` on 15 cores (the flow's results repeat only at the
same thread count, and the ECO's detailed routing not exactly even then;
`SIGNOFF_JOBS` sets the sign-off run's jobs, 4 by default). Its stages from
an empty folder to the views took 90 minutes, the sign-off run 40 minutes and
the checks after it 6 minutes. For release 1.1, `make signoff THREADS=14
ECO_SIGNOFF_FLAGS=--record` records the ECO's run and not release 1.0's (the
sign-off command refuses `--record` and `--release` together, so the release
run is a run of its own after the record); in
`rebuild-05` the ECO took 27 minutes, its route repair 12, its final database
and views 10, and its sign-off run 40. On the slower machine of `rebuild-06`
the whole `make signoff` took 2 h 50 min to release 1.0's views, 1 h 4 min for
the ECO through its views and 94 min for the ECO's sign-off run; on the
machine of `rebuild-07` the same took 1 h 45 min, 33 min and 49 min, and
release 1.0's sign-off run 45 min, 4 h 12 min in all. `.ci/run`, with an empty
`HOME` in a fresh clone of commit `5267bea`, ran `make ci THREADS=8` in 11
minutes on an otherwise idle machine and ended `ci: 14 passed, 0 failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and its run list |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases and the project's macro model |
| `constraints/` | SDC for functional and shift modes, and for the flow's repair |
| `flow/` | Tcl flow on OpenROAD with Yosys synthesis |
| `signoff/` | sign-off configurations of both releases, their shared settings, locked limits and open items |
| `eco/` | the saturation status ECO of release 1.1: patches, net finder and ECO script |
| `runs/` | run table, run records, report excerpts and the layout picture |
