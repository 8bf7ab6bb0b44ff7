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

The picture shows the routed block of run `route-03` (the frozen RTL,
before the ECO): the eight bank macros (dark) upright on the south edge in
four mirrored pairs, flip-flops in blue and logic in green. The outline is
fixed at RTL freeze: a die of 395.28 x 98.82 um around a core of 378.0 x
94.5 um (4:1), 54.30% utilized at the floorplan by the frozen RTL.

## Targets and results

The block is **not signed off**. The RTL is frozen at commit `bc1ce06`
(reset domain crossing reworked, `s_axil_rdata[31:24]` tied). On that RTL
the flow has run through placement, clock trees, repaired global routes and
detailed routing with no violation (`route-03`); its ECO has not run to the
end, and no database of it has been through sign-off yet. The signed figures below come from the RTL before the reset
change: the whole run `signoff-01` on `route-01`, and `signoff-02` (slack,
electrical and clock groups) on the routed ECO `eco-01`. Every miss is
listed in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 937.5 ps, 5% OCV, 28 ps uncertainty | WNS >= 0 | -16.5 ps on 44 endpoints after the ECO (-126.1 ps before it); new RTL routed, before its ECO: -16.9 ps on 2 endpoints on the flow's extraction | `signoff-02`, `signoff-01`, `route-03` |
| Hold, both modes, SS, TT and FF | >= 0 | met, worst +2.1 ps at FF after the ECO; new RTL routed, before its ECO: -11.9 ps at FF (TNS -0.25 ns) on the flow's extraction | `signoff-02`, `route-03` |
| Input and output budgets: voxel, window, AXI4-Lite | 375, 420, 1,030 ps | constrained as specified (`sdc` passes), port skew 38.1 ps; the worst setup path runs from `wdrain_tready` into a clock gate enable | `signoff-02` |
| Slew, capacitance, fanout | Liberty and SDC limits | 36 pins over 320 ps at SS, worst 344.6 ps; capacitance and fanout met | `signoff-02` |
| Clock slew at TT | <= 60 ps | 90.7 ps on 13 pins of one leaf net; the split leaves of the new clock script give 48.3 ps at TT on placement parasitics | `signoff-02`, `cts-03` |
| Clock spread at SS, macro taps 10 to 40 ps ahead | 120 ps, 10 to 40 ps | new RTL: 80.0 ps, taps 18.6 to 38.1 ps at SS and 11.6 to 21.0 ps at FF, on placement parasitics | `cts-04` |
| SLVT share | <= 25% of cells | 1.74% after the ECO; new RTL 2.7% placed | `eco-01`, `place-06` |
| Static IR drop per rail at SS | <= 3% | 2.10% (13.2 mV) at 102.3 mW, fed at the M8 crossings | `signoff-01` |
| Slice registers in their slices, routed | all | 1,840 of 1,840 | `route-01`, `make check-slices` |
| Routing, DRC, LVS | no marker | clean (DRC on 80 of 400 windows) | `signoff-01` |
| Die area | <= 39,062 um2 | 39,061.6 um2 | outline |
| Utilization at floorplan | 54% | 54.30%; 52.76% as synthesized after placement | `place-06`, `make check-floorplan` |
| Forward and backprojection throughput | >= 0.9 voxel/cycle | 0.946 and 0.954 on the new RTL | bench `+test=workload` |
| Testbench on RTL | all runs pass | 12 of 12 runs on the new RTL; gate level 24 of 24 on the RTL before the change | bench, `signoff-01` |
| Line and branch coverage | >= 90% | 99.61% and 98.88% on the new RTL | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (pending), 18 of 20 in control, on the new RTL | mutants |

The figures of the new RTL come from runs of commits `bc1ce06` to `fd75b68`,
the bench figures from the RTL and bench of `bc1ce06`; `signoff-02` ran with
the configuration of commit `e003bd6` on the database of `eco-01` (ECO
script of `fa2a1db` on `route-01`); `signoff-01` ran at `1ff833f`. The runs are in `runs/README.rst`.

## What is closed and what is open

Closed: the specification, interface and review documents, the bit-exact
reference model and its generated cases, the full RTL with the reworked
reset synchronizers, the self-checking testbench with the reset-edge cases,
coverage, constraints for both modes, the flow from synthesis to GDS and
hand-off views, CI, and these sign-off checks on the routed design of the
RTL before the reset change: design, bench, coverage, size, structure,
equivalence, RTL match, crossings, gate-level simulation, placement, macros,
grid, routing, power, IR drop, DRC, LVS, corners, parasitics, SDC,
constraints and exceptions. Hold in every mode and corner passed sign-off
after the ECO (`signoff-02`).

Open, listed in `signoff/pending`:

- The new RTL is routed with no violation but not yet through the ECO or
  sign-off. Its flow now closes placement with positive slack, builds trees
  that meet the project's clock figures on placement parasitics, repairs the
  global routes to +0.2 ps of setup and +3.9 ps of hold, and the routed
  database reads -16.9 ps of setup on 2 endpoints and -11.9 ps of hold on
  the flow's extraction (`runs/route_03.rst`).
- Setup at SS on the last signed database: -16.5 ps on 44 endpoints
  (`signoff-02`).
- Signal slew at SS: 36 pins up to 344.6 ps (`signoff-02`).
- Clock slew at TT on the leaf net behind `window.load_output_gate`
  (`signoff-02`); the clock script now splits such leaves (`cts-03`).
- The run record `runs/signoff.csv`, written by the first whole run with
  `--record` on a database worth recording, and one `make signoff` from a
  clean checkout.
- Mutants: 25 of 30 over all modules against a bar of 26. Each survivor was
  examined for a difference at the ports, and none was found (see
  `signoff/pending`).

Known weaknesses, not yet mended:

- The placement estimate of the accumulation nets, which detour around the
  macros (routed 1.26 times their Steiner length), still reads optimistic:
  the global routes of `cts-04` were 63 ps worse than its estimate.
- The `rtl` check rests 64 of 51,798 compare points on 20,000 random cycles
  rather than a proof.
- Hold repair uses the HB delay cells that the platform's settings bar for
  routability; sign-off has no rule against them, and their pin access in
  detailed routing has not been seen yet.
- The floorplan and scan check would pass a `scan_out` net with two
  drivers; the scan shift simulation catches it.
- Setup repair after routing sizes and swaps Vt only.
- In `route-03`, hold delay buffers share names with their nets, so reading
  its SPEF leaves a few nets unannotated (STA-1652); the clock script now
  names them apart, which takes effect from the next clock tree run.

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
| `make cts global-route route eco final` | clock trees, global routing with fill, detailed routing, the timing ECO, and the final database with its GDS and picture |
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
run took 72 minutes with 4 jobs and up to 43 GB, so the two must not share
the machine. `make ci` took 27 minutes on 4 threads from an empty build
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
