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

The picture shows the routed block (run `route-01`): the eight bank macros
(dark) upright on the south edge in four mirrored pairs, flip-flops in blue
and logic in green. The die is 395.28 x 98.82 um and the core 378.0 x
94.5 um (4:1), with 54.15% utilization at the floorplan.

## Targets and results

The block is **not signed off**. It has been routed and streamed, and the
whole sign-off run `signoff-01` (both modes, SS, TT and FF, every group
including DRC and LVS) ended in SIGNOFF FAIL on slack, clock slew, signal
slew and the missing run record. Every miss is listed in `signoff/pending`
with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 937.5 ps, 5% OCV, 28 ps uncertainty | WNS >= 0 | -126.1 ps on 616 endpoints, routed; -15.2 ps on 10 endpoints after the ECO (the flow's extraction, not yet signed) | `signoff-01`, `eco-01` |
| Hold at FF and SS, both modes | >= 0 | -46.5 ps at FF, -44.5 ps at SS; +2.1 ps at FF after the ECO (not yet signed) | `signoff-01`, `eco-01` |
| Input and output budgets: voxel, window, AXI4-Lite | 375, 420, 1,030 ps | constrained as specified (`sdc` passes), port skew 38.9 ps; hold from `scan_in[8]` is among the hold misses | `signoff-01` |
| Slew, capacitance | Liberty and SDC limits | 391 pins over 320 ps at SS (one tie cell, scan-enable branches) | `signoff-01` |
| Clock slew at TT | <= 60 ps | 94.8 ps on 13 pins | `signoff-01` |
| SLVT share | <= 25% of cells | 1.57% | `route-01`, `make check-slvt` |
| Static IR drop per rail at SS | <= 3% | 2.10% (13.2 mV) at 102.3 mW, fed at the M8 crossings | `signoff-01` |
| Slice registers in their slices, routed | all | 1,840 of 1,840 | `route-01`, `make check-slices` |
| Routing, DRC, LVS | no marker | clean (DRC on 80 of 400 windows) | `signoff-01` |
| Utilization at floorplan | 54% | 54.15%; 63.9% routed (160,238 cells and 8 macros over the core) | `place-03`, `signoff-01` |
| Forward and backprojection throughput | >= 0.9 voxel/cycle | 0.946 and 0.954 | `signoff-01`, bench `+test=workload` |
| Testbench on RTL and on both netlists | all runs pass | bench 16 of 16 items, gate-level 24 of 24 | `signoff-01` |
| Line and branch coverage | >= 90% | 99.6% and 98.9% | `signoff-01` |
| Mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (pending), control 90% | `signoff-01` |

The figures come from the runs listed in `runs/README.rst`: `signoff-01`
judged the final database of `route-01`, which was routed from `cts-01` by
the routing scripts of commit `e51dbb2` and signed at commit `1ff833f`;
`eco-01` ran the ECO script of commit `fa2a1db` on the same routed
database. The
RTL is frozen at commit `9348842`, and the outline (395.28 x 98.82 um die,
378.0 x 94.5 um core, pins on the north and west edges) is fixed with it.

## What is closed and what is open

Closed: the specification, interface and review documents, the bit-exact
reference model and its generated cases, the full RTL, the self-checking
testbench, coverage, constraints for both modes, the flow from synthesis to
GDS and hand-off views, CI, and these sign-off checks on the routed design:
design, bench, coverage, size, structure, equivalence, RTL match, crossings,
gate-level simulation, placement, macros, grid, routing, power, IR drop,
DRC, LVS, corners, parasitics, SDC, constraints and exceptions. The
project's own checks pass on the routed database: the slice check, the feed
points, the SLVT share, the floorplan and scan check, the scan shift
simulation through all nine chains of the routed netlist, and the
four-state reset simulation.

Open, listed in `signoff/pending`:

- Setup and hold after routing (`signoff-01`). The scripted ECO on the
  routed database (`flow/eco.tcl`, run `eco-01`) completed in its second
  attempt, with every net on a macro pin rerouted: no routing violation, SS
  setup -15.2 ps on 10 endpoints (TNS -0.17 ns) and FF hold +2.1 ps, on the
  flow's own extraction. Its database has not been through a whole sign-off
  run, and a second sizing round is the next step (`runs/eco_01.rst`).
- Signal slew from a single tie cell with 170 loads and slow scan-enable
  branches. Placement and the ECO now give each tie load its own tie cell
  and repair slew; the ECO's database has them, but no signed-off one.
- Clock slew at TT on one leaf net behind `window.load_output_gate`, and the
  project's clock limits on the routed `cts-01` trees: 149.4 ps of spread at
  SS (limit 120 ps) and three macro taps outside the 10 to 40 ps window. The
  clock script of `cts-02` balances the gated branches and keeps every tap
  inside the window on placement parasitics; it is globally routed
  (`route-02`) but not routed in detail.
- The run record `runs/signoff.csv`, written by the first whole run with
  `--record` on a database worth recording.
- Mutants: 25 of 30 over all modules against a bar of 26. The survivors are
  equivalent or unobservable (see `signoff/pending`).

Known weaknesses, not yet mended:

- `s_axil_rdata[31:24]` come from a register that always holds zero, not
  from a tie.
- Each clock domain uses the other domain's synchronized reset as a plain
  level, so a few flops of the other domain can go metastable at the instant
  a reset asserts.
- The `rtl` check rests 64 of 51,798 compare points on 20,000 random cycles
  rather than a proof.
- Hold repair in `cts-02` adds about three cells for each insertion it
  reports, and uses the HB delay cells that the platform's settings bar;
  whether sign-off accepts them has not been seen.
- Setup repair after routing sizes and swaps Vt only, since buffering made
  no progress at this size.

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and `signoff`, the
installed sign-off command, whose verdict SIGNOFF PASS is the only sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, regenerated cases compared with `tests/cases`, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its gate, the floorplan check, and `signoff --early` |
| `make place` | synthesis, floorplan, scan swap, bank slices, global placement, chain stitching, repair and detailed placement into `build/erding_sfp/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan plan |
| `make four-state`, `make check-slvt`, `make scan-shift` | four-state reset check in Icarus, SLVT share, scan shift through every chain |
| `make cts global-route route eco final` | clock trees, global routing with fill, detailed routing, the timing ECO, and the final database with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty at SS and FF (one corner a session), SDC for both modes |
| `make check-slices`, `make check-feeds`, `make check-clocks` | slice registers in their slices, feed points at the M8 crossings, clock spread and macro taps on the final database |
| `make signoff` | rebuilds through the views, runs `signoff run signoff/erding_sfp.toml` in full and every check above, and fails if any fails |
| `signoff run signoff/erding_sfp.toml --only bench` | the testbench on the RTL |
| `python3 model/generate_cases.py` | rewrites `tests/cases/` from the reference model |

Make `build/` a link to a folder with room for the databases (a routed run
needs about 2 GB). Every stage reruns when the content of its inputs
changes. Detailed routing takes up to 24 GB of memory, and a whole sign-off
run took 72 minutes with 4 jobs and up to 43 GB, so the two must not share
the machine. `make ci` took 65 minutes on 4 threads from an empty build folder, 31 of them
in global placement of the 143,000 cells.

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
