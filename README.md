# Silene-GSR

Silene-GSR is the Gaussian-splatting training rasterizer of a headset 3D-capture
accelerator, built as an ASAP7 hard macro for 900 MHz. It renders one screen
tile of 16 rows by 8 pixels from a depth-sorted Gaussian stream in a forward
pass, and back-propagates the per-pixel loss gradient through the same tile in
a backward pass. Frozen Gaussian groups are cached in eight 256x128 SRAMs. The
top, `silene_gsr`, holds the four AXI4-Stream ports, the sequencer, the record
broadcast, the reduction tree, the group cache and the register port. Sixteen
copies of one hardened tile, `gsr_lane`, each own one pixel row.

![Routed top, silene_gsr](runs/silene_gsr.png)

**Both levels give SIGNOFF PASS, but the design is not yet signed off**,
because one of the project's own checks fails: 417 pins of the top's clock
network are over the 60 ps slew limit that the check holds at SS (see
`signoff/pending`). The RTL is frozen at commit `4f8958c`.

## Targets and results

The table compares the requirements with the measured figures. Tile figures
come from the sign-off run of commit `99b69a1` (`runs/gsr_lane-signoff.txt`),
top figures from the sign-off run of commit `ad7ac4b`
(`runs/silene_gsr-signoff.txt`), and the own checks' figures from
`make checks` on the same layouts (`runs/silene_gsr-signoff.rst`). The SRAM
has a typical view only, so every figure that includes its timing or power
is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | slack >= 0 at 1.111 ns | +35.9 ps | tile sign-off |
| Core clock, setup at SS, top | slack >= 0 at 1.111 ns | +47.1 ps | top sign-off |
| Hold at FF, tile and top | slack >= 0 | +6.8 ps, +7.1 ps | sign-off runs |
| Flat timing across both levels | met at SS and FF, both modes | setup +29.9 ps (SS), hold +7.0 ps (FF) | `checks-flat` |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 | 745,525 synthesized; 16 x 49,969 + 61,929 placed | sign-off runs |
| Tile cells | ceiling 52,000 | 45,108 synthesized, 49,969 placed | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.55% (58.73% routed) | `runs/gsr_lane-routed.rst` |
| Channels between tiles | at most 12 um | 12 um | `checks-floorplan` |
| Outline, about 3:2 | fixed at freeze | top 685.368 x 476.280 um, tile 147.312 x 99.360 um | routed layouts |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 7.4%, RVT 68.2% (before 16.9%, 57.6%) | `checks-vt` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | SLVT 3.0%, RVT 91.2% (before 3.6%, 89.6%) | `checks-vt` |
| TT leakage, tile and whole top | reported | 0.178 mW and 4.09 mW (before recovery 0.287 and 5.89 mW) | `checks-vt` |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% top | 0.32% and 1.47% | sign-off runs |
| Power, workload at the SS period | reported | tile 18.7 mW, top 350.6 mW with each SRAM at 3 mW | sign-off runs |
| Clock slew, own check at SS | at most 60 ps on every clock pin | tile 47.8 ps; top 152.2 ps, 417 pins over | `checks-clock` |
| Scan shift | every chain | 2 tile chains of 4,906 flops, 9 top chains | `checks-scan` |

## Status

Closed:
- Specification (`doc/specification.rst`) with the RTL freeze, interface,
  integration notes and the design review table with its tests.
- Bit-exact reference model, with a floating-point comparison of its accuracy.
- RTL of both levels, frozen at `4f8958c`. The testbench passes all nine runs
  against the model at 8 and 16 pixels. Coverage and mutant bars are met
  (29 of 30 and 19 of 20 caught at the top).
- Both levels routed to GDS with SIGNOFF PASS in both modes at SS, TT and FF:
  tile at `99b69a1`, top at `ad7ac4b`, with the tile's passing run on the GDS
  that the top merges.
- Own checks on the routed layouts: scan shift, Vt mix and leakage, cache
  latency, flat timing and floorplan pass.
- `make signoff` from a clean checkout (commit `7a23f1c`) rebuilt both levels
  to the same routed layouts and gave SIGNOFF PASS at both.
- Hand-off views: GDS, LEF and SS, TT and FF Liberty of both levels, the
  pin-order file `flow/silene_gsr/pin_order.txt` and both modes' SDC
  (`make handoff`).

Open:
- The own clock network check of the top (`signoff/pending`). The
  hand-placed H-tree leaves and SRAM branch and the tree builder's gated
  subtrees have long wires at SS. Four attempts missed and were not kept
  (`runs/silene_gsr-signoff.rst`). The last two brought the slew within
  2 pins of the limit but cost the stream port paths their setup margin
  (sign-off setup -3.6 ps on the last). Hand-off goes on
  from the layouts above, and the design is not signed off until this check
  passes.
- Two mutants survive at the top: a padding bit of the stored loss word and
  the one-cycle-late capture of a lane's group flag. Neither shows at the
  ports in functional mode, as argued in `runs/silene_gsr-signoff.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks and the lane test, the sign-off command's function
checks (lock, design, bench and coverage at both levels, mutants at the top),
the tile's flow through placement with its floorplan, constraint, supply and
equivalence checks, and the early sign-off checks of both levels. It takes about 20
minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
checks (scan shift, Vt mix and leakage before and after recovery, clock
network slew, cache latency, flat timing and the routed floorplan). `make handoff` gathers the views for chip integration. Other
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
