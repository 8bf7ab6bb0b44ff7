# Erding-SFP

Erding-SFP is one projector slice of a cone-beam CT reconstruction
accelerator. It owns a 32-column by 64-row detector window for one view and,
for every voxel of a broadcast voxel stream, computes the separable footprint
(a trapezoid across columns times a rectangle across rows). In forward
projection it adds the weighted voxel into the window; in backprojection it
adds the weighted window samples to the voxel's running sum. The block,
`erding_sfp`, is hardened flat in ASAP7 at 937.5 ps (core_clk) with eight
128 x 64 two-port register-file macros (`FOOTPRINT_COLUMNS` = 4).

![Routed layout](runs/routed_layout.png)

The picture shows the final database of the clean rebuild `rebuild-04` after
its ECO and Vt trim: the eight bank macros (dark) upright on the south edge in
four mirrored pairs, flip-flops in blue and logic in green. The outline is
fixed at RTL freeze: a die of 395.28 x 98.82 um around a core of 378.0 x
94.5 um (4:1), 54.30% utilized at the floorplan by the frozen RTL.

## Release 1.0

Release 1.0 is commit `faf37a4` (tag `release-1.0`). The RTL is frozen at commit `bc1ce06`,
and the flow files of the release are those of commit `2718821`. `make signoff`
ran from a clean checkout with an empty build folder (`rebuild-04`,
`runs/rebuild_04.rst`), and, after the Vt trim gained its clock spread step,
again from the Vt trim on in the same build folder. Its whole sign-off run
`signoff-09`, with `--record`, ended SIGNOFF PASS, and every check of the
project that `make signoff` runs after it passed (`runs/signoff_09.rst`). The
release run `signoff-10`, `signoff run signoff/erding_sfp.toml --release` on
the same database at commit `faf37a4`, ended SIGNOFF PASS with 29 checks
passed, the record among them, and frozen, antenna, rebuilt, levels and
faults not applicable. The figures below come from `signoff-09`, whose row
`runs/signoff.csv` holds at commit `faf37a4`, and the release run repeated
them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, 937.5 ps, 5% OCV, 28 ps uncertainty, both modes, SS, TT and FF | WNS >= 0 | +9.7 ps at SS, +171.7 ps at TT, +246.9 ps at FF | `signoff-09` |
| Hold, both modes, SS, TT and FF | >= 0 | +0.93 ps at FF, +9.3 ps at TT, +15.4 ps at SS | `signoff-09` |
| Input and output budgets: voxel, window, AXI4-Lite | 375, 420, 1,030 ps | constrained as specified (`sdc` and `constrained` pass); output setup +116.8 ps and output hold +11.3 ps at worst | `signoff-09` |
| Port registers within 5% of the period of their clock's mean | 46.9 ps | core_clk 28.5 ps at SS, cfg_clk 7.5 ps | `signoff-09` |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 289 ps against 320 ps | `signoff-09` |
| Clock-pin slew at TT | <= 60 ps | 43.8 ps | `signoff-09` |
| Clock spread at SS, macro taps 10 to 40 ps ahead of their slice registers | 120 ps, 10 to 40 ps | spread 112.7 ps at SS, 86.6 ps at FF; taps 16.5 to 31.4 ps at SS, 11.3 to 24.6 ps at FF | `make check-clocks` in `signoff-09` |
| SLVT share | <= 25% of cells | 4.09% (6,843 cells, `make check-slvt`) | `signoff-09` |
| Static IR drop per rail at SS | <= 3% | 2.13% (13.4 mV) on VSS, 1.84% on VDD, at 103.7 mW, fed at the M8 crossings | `signoff-09` |
| Slice registers in their slices, routed | all | passed (`make check-slices`) | `signoff-09` |
| Routing, DRC, LVS | no marker | clean | `signoff-09` |
| Die area | <= 39,062 um2 | 39,061.6 um2 | `signoff-09` |
| Utilization at floorplan | 54% | 54.30%; 66.4% placed with repair and hold cells | `rebuild-04`, `signoff-09` |
| Forward and backprojection throughput | >= 0.9 voxel/cycle | 0.946 and 0.954 | `signoff-09` |
| Testbench on RTL and netlists | all runs pass | 16 of 16 bench items, gate level 24 of 24 | `signoff-09` |
| Line and branch coverage | >= 90% | 99.61% and 98.88% | `signoff-09` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control | `signoff-09` |
| Timing models against the block | within 10 ps | input setup and hold equal, clock to output 0.3 to 0.5 ps under the block, at SS and FF | `make check-views` on `rebuild-04` |

The runs are in `runs/README.rst`. `runs/rebuild_04.rst` describes the
rebuild, its first sign-off run `signoff-08` (SIGNOFF PASS, clock spread
128.4 ps) and the clock spread step, and `runs/signoff_09.rst` the recorded
run and the release run.

## What is closed and what is open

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
  hold, and `eco-08` at -0.54 ps and +0.93 ps, with the same edits.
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

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and `signoff`, the
installed sign-off command, whose verdict SIGNOFF PASS is the only sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, regenerated cases compared with `tests/cases`, `signoff` lock, design, bench, coverage and mutants, the four-state check, the flow through global placement with its gate, the floorplan, SLVT and scan shift checks, and `signoff --early`, side by side, ending with the count of steps passed and failed |
| `make place` | synthesis, floorplan, scan swap, bank slices, global placement, chain stitching, repair and detailed placement into `build/erding_sfp/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan plan |
| `make four-state`, `make check-slvt`, `make scan-shift` | four-state reset check in Icarus, SLVT share, scan shift through every chain |
| `make cts global-route route eco vt-trim final` | clock trees, global routing with fill, detailed routing, the timing ECO, Vt swaps for setup and for the clock spread on the routed ECO, and the final database with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty at SS and FF (one corner a session), SDC for both modes |
| `make check-slices`, `make check-feeds`, `make check-clocks` | slice registers in their slices, feed points at the M8 crossings, clock spread and macro taps on the final database |
| `make chip-slices` | the slice script on a chip database that holds the block as one instance (see the integration notes, section Slices in the chip) |
| `make signoff` | rebuilds through the views, runs `signoff run signoff/erding_sfp.toml` in full and every check above, and fails if any fails |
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
the checks after it 6 minutes. `.ci/run`, with an empty `HOME` in a fresh clone
of commit `faf37a4`, ran `make ci THREADS=8` in 12 minutes beside a whole
sign-off run, 9 of them in synthesis through global placement, and ended
`ci: 10 passed, 0 failed`.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and the layout picture |
