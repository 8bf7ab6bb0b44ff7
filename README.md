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

The picture shows the routed block of the clean rebuild `rebuild-02`
after its ECO (`eco-05`): the eight bank macros (dark) upright on the south
edge in four mirrored pairs, flip-flops in blue and logic in green. The
outline is fixed at RTL freeze: a die of 395.28 x 98.82 um around a core of
378.0 x 94.5 um (4:1), 54.30% utilized at the floorplan by the frozen RTL.

## Targets and results

The block is **not signed off**. The RTL is frozen at commit `bc1ce06`.
`make signoff` ran from a clean checkout with an empty build folder on the
flow files of commit `e9d0cf3` (`rebuild-02`, `runs/rebuild_02.rst`), and its
whole sign-off run `signoff-05` with `--record` ended SIGNOFF FAIL (slack and clocks failed, mutants open). Hold misses
by 8.4 ps at FF on 12 scan inputs behind one clock gate, setup by 0.25 ps at
SS on one endpoint, the core_clk port skew by 1.0 ps, and the mutant score is
one short; hold at SS and TT is met. Every figure below is from `signoff-05` unless another run is named, and
every miss is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, 937.5 ps, 5% OCV, 28 ps uncertainty, every mode and corner | WNS >= 0 | -0.25 ps at SS on one endpoint; met at TT and FF | `signoff-05` |
| Hold, both modes, SS, TT and FF | >= 0 | -8.4 ps at FF on 12 scan inputs (TNS -15.7 ps); met at SS (+14.5 ps) and TT (+4.6 ps) | `signoff-05` |
| Input and output budgets: voxel, window, AXI4-Lite | 375, 420, 1,030 ps | constrained as specified (`sdc` passes), core_clk port skew 47.9 ps (limit 46.9 ps, pending) | `signoff-05` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | `signoff-05` |
| Clock slew at TT | <= 60 ps | 33.0 ps | `signoff-05` |
| Clock spread at SS, macro taps 10 to 40 ps ahead | 120 ps, 10 to 40 ps | spread 121.5 ps at SS (74.1 ps at FF); bank 0 50.6 ps ahead at SS, the other seven 17.0 to 32.2 ps; 11.8 to 32.2 ps at FF (pending) | `make check-clocks` on `rebuild-02` |
| SLVT share | <= 25% of cells | passed (`make check-slvt`) | `rebuild-02` |
| Static IR drop per rail at SS | <= 3% | 2.13% (13.4 mV) at 103.7 mW, fed at the M8 crossings | `signoff-05` |
| Slice registers in their slices, routed | all | passed (`make check-slices`) | `rebuild-02` |
| Routing, DRC, LVS | no marker | clean | `signoff-05` |
| Die area | <= 39,062 um2 | 39,061.6 um2 | `signoff-05` |
| Utilization at floorplan | 54% | 54.30%; 66.4% placed with repair and hold cells | `rebuild-02`, `signoff-05` |
| Forward and backprojection throughput | >= 0.9 voxel/cycle | 0.946 and 0.954 | `signoff-05` |
| Testbench on RTL and netlists | all runs pass | 16 of 16 bench items, gate level 24 of 24 | `signoff-05` |
| Line and branch coverage | >= 90% | 99.61% and 98.88% | `signoff-05` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (pending), control passed | `signoff-05` |
| Timing models against the block | within 10 ps | 0.0 ps on input checks, within 0.7 ps on clock to output, at SS and FF | `make check-views` on `rebuild-01` |

The runs are in `runs/README.rst`; `runs/rebuild_02.rst` and
`runs/signoff_05.rst` describe the rebuild and its sign-off run. The timing
model comparison is still that of `rebuild-01`; `make check-views` was not
run on `rebuild-02`.

## What is closed and what is open

Closed: the specification, interface and review documents, the bit-exact
reference model and its generated cases, the full RTL with the reworked
reset synchronizers, the self-checking testbench with the reset-edge cases,
coverage, constraints for both modes, the flow from an empty folder to GDS,
hand-off views and the sign-off run, CI, and these sign-off checks on the
clean rebuild: lock, design, bench, coverage, size, structure, equivalence,
RTL match, gate-level simulation, placement, macros, grid, routing, power, IR
drop, DRC, LVS, corners, parasitics, SDC, constraints, exceptions and goals,
and setup, slew and clock slew within the slack, electrical and clocks
groups. Crossings passed on the same database with the configuration of
`290d167`. The project's own checks on the final database passed: four-state reset, SLVT share, scan shift through all nine chains, floorplan and utilization, slices and feed points; the clock check failed at SS (below).

Open, listed in `signoff/pending`:

- Hold at FF on 12 scan inputs behind one clock gate (`signoff-05`). The
  ECO's clock step buffered that gate's clock input, and the repairs after it
  timed the new net without its routed wire; the reroute made the branch
  about 28 ps later (`runs/rebuild_02.rst`). The 20 ps scan-input margin of
  `eco-05` took the misses from 46 to 12 and met hold at SS and TT. Next: an
  ECO without the clock-gate step, or with the changed nets estimated before
  the repairs.
- Setup at SS, -0.25 ps on one endpoint, and the core_clk port skew,
  47.9 ps against 46.9 ps (`signoff-05`).
- Clock spread (121.5 ps against 120 ps) and bank 0's tap (50.6 ps ahead,
  window 10 to 40 ps) at SS on `rebuild-02` (`make check-clocks`); FF meets
  both. Bank 0 sits beside the second clock-gate net that the ECO buffered.
- Mutants: 25 of 30 over all modules against a bar of 26. Each survivor was
  examined for a difference at the ports, and none was found.
- A whole sign-off run on the current configuration, and `--release`.

Known weaknesses, not yet mended:

- The ECO routes nearly the whole block again (43 minutes), because of the
  mirroring above.
- The ECO buffers clock-gate inputs whose slew reads over 75 ps at SS (36 in
  `eco-03`, on the tree builder's delay nets); sign-off does not judge them,
  and their effect on the gated branches' balance is left to the ECO's own
  repairs.
- The timing models carry the block's OCV on input checks as one constant
  per pin, found with an ideal edge at the port.
- The `rtl` check rests 63 of 51,793 compare points on 20,000 random cycles
  rather than a proof.
- Hold repair uses the HB delay cells that the platform's settings bar for
  routability; sign-off has no rule against them.
- The floorplan and scan check would pass a `scan_out` net with two
  drivers; the scan shift simulation catches it.
- Setup repair after routing sizes and swaps Vt only.
- The core_clk port skew (46.1 ps) sits within 1 ps of its limit.
- The checks that `make signoff` runs after the sign-off command are makes of
  their own, which rebuild a stale stage rather than inherit `-o`; in
  `rebuild-01` one began the ECO again and was stopped.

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
| `make cts global-route route eco vt-trim final` | clock trees, global routing with fill, detailed routing, the timing ECO, Vt swaps for setup on the routed ECO, and the final database with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty at SS and FF (one corner a session), SDC for both modes |
| `make check-slices`, `make check-feeds`, `make check-clocks` | slice registers in their slices, feed points at the M8 crossings, clock spread and macro taps on the final database |
| `make chip-slices` | the slice script on a chip database that holds the block as one instance (see the integration notes, section Slices in the chip) |
| `make signoff` | rebuilds through the views, runs `signoff run signoff/erding_sfp.toml` in full and every check above, and fails if any fails |
| `make check-views` | holds the LEF to the die, pin edges and layers of the final database, and the SS and FF timing models within 10 ps of the block's own timing on its SPEF at a few ports; `make check-views-test` gives it bad views that must fail |
| `signoff run signoff/erding_sfp.toml --only bench` | the testbench on the RTL |
| `python3 model/generate_cases.py` | rewrites `tests/cases/` from the reference model |

Make `build/` a link to a folder with room for the databases (a routed run
needs about 2 GB). Every stage reruns when the content of its inputs
changes. Detailed routing takes up to 24 GB of memory, and a whole sign-off
run took 72 to 85 minutes with 4 jobs and up to 43 GB, so the two must not
share the machine. The recorded rebuild ran `make signoff THREADS=14
SIGNOFF_FLAGS=--record` (the flow's results repeat exactly only at the same
thread count; `SIGNOFF_JOBS` sets the sign-off run's jobs, 4 by default), and
its stages from an empty folder to the views took 3 hours 4 minutes. `make ci` took 27 minutes on 4 threads from an empty build
folder at commit `fd75b68`, beside a detailed routing run, 22 of them in
synthesis through global placement; it ended `ci: 10 passed, 0 failed`.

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
