# Silene-GSR

Silene-GSR is the Gaussian-splatting training rasterizer of a headset 3D-capture
accelerator, built as an ASAP7 hard macro for 900 MHz. It renders one screen
tile of 16 rows by 8 pixels from a depth-sorted Gaussian stream in a forward
pass, and back-propagates the per-pixel loss gradient through the same tile in
a backward pass. Frozen Gaussian groups are cached in eight 256x128 SRAMs. The
top, `silene_gsr`, holds the four AXI4-Stream ports, the sequencer, the record
broadcast, the reduction tree, the group cache and the register port. Sixteen
copies of one hardened tile, `gsr_lane`, each own one pixel row.

![Routed lane tile](runs/gsr_lane.png)

**The design is not signed off.** The tile `gsr_lane` gives SIGNOFF PASS. The
top `silene_gsr` is routed to GDS, and its sign-off misses are listed in
`signoff/pending`.

## Targets and results

The table compares the requirements with the measured figures. Tile figures
come from the sign-off run of commit `71332fa` (`runs/gsr_lane-signoff.txt`);
top figures come from the runs named in `runs/README.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (tile) | 1.111 ns, slack >= 0 | +35.9 ps | tile sign-off |
| Hold at FF (tile) | slack >= 0 | +6.8 ps | tile sign-off |
| Setup and hold, top | met at SS and FF, both modes | open, see `signoff/pending` | top sign-off |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 | 746,733 after synthesis (16 x 45,108 + 25,005) | `runs/sizing.rst` |
| Tile cells | ceiling 52,000 | 45,108 synthesized, 49,969 placed logic | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | RTL assertion, `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.55% (58.73% routed) | `runs/gsr_lane-routed.rst` |
| Channels between tiles | at most 12 um | 12 um | top floorplan check |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 7.4%, RVT 68.2% (before: 16.9%, 57.6%) | `runs/gsr_lane-routed.rst` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | see `runs/README.rst` | top flow |
| Static IR drop, tile | 0.5% | 0.32% | tile sign-off |
| Static IR drop, top | 1.5% | open | top sign-off |
| Tile power, workload at SS period | reported | 18.7 mW | tile sign-off |

The SRAM has only one Liberty view, so every figure that includes the SRAM's
timing or power is an estimate.

## Status

Closed:
- Specification (`doc/specification.rst`), interface, integration notes and the
  design review table with its tests (`doc/design_review.rst`).
- Bit-exact reference model, with a floating-point comparison of its accuracy.
- RTL of both levels. The testbench passes all nine runs against the model at
  8 and 16 pixels; coverage is 100% of lines and over 99% of branches, and the
  mutant bars are met.
- Tile: synthesis, floorplan, scan, power grid, placement, clock tree, routing,
  threshold recovery, GDS, LEF and SS, TT and FF Liberty views; SIGNOFF PASS.
- Top: floorplan with the tile array, SRAM columns and pin order, power mesh on
  M8 and M9, H-tree, routing and GDS.

Open:
- Top sign-off misses, each with its figure in `signoff/pending`.
- RTL freeze is not declared yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks and the lane test, the sign-off command's function
checks (lock, design, bench and mutants) at both levels, the tile's flow
through placement with its floorplan, constraint, supply and equivalence
checks, and the early sign-off checks of both levels. It takes about 22
minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
checks (scan shift, Vt mix and leakage, clock network slew, cache latency,
flat timing). `make handoff` gathers the views for chip integration. Other
targets are listed at the head of the `Makefile`.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`. Verilator, OpenROAD, KLayout and Python 3 are also used.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model, accuracy check, table and case generators |
| `rtl/` | RTL of both levels and the wrappers |
| `tb/` | top-level testbench and simulation models of kit cells |
| `tests/` | generated cases, lane test, model comparison |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts by stage, pin-order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending list |
| `runs/` | run table, run records and report excerpts |
| `tools/` | tool command lines, synthesis script, hooks and versions |
