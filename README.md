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

Release 1.1 is commit `a706e63` and its closing run below. **Both levels
give SIGNOFF PASS under the sign-off command's release bars, and every own
check of `make signoff` passes**, flat timing across both levels included.
One own check outside it still fails: the top's Liberty views differ from
the routed top by up to 13.2 ps on some minimum output arcs, on the
pessimistic side (`signoff/pending`, `runs/silene_gsr-views.rst`). The RTL
was frozen at commit `4f8958c`, with one change after freeze in the stream
slices (specification, RTL freeze).

## Targets and results

The table compares the requirements with the measured figures. Every figure
comes from the closing run, `make release` from a clean checkout of commit
`a706e63`: both levels' sign-off under the release bars (excerpts
`runs/gsr_lane-signoff.txt` and `runs/silene_gsr-signoff.txt`), the own
checks as named, and `make handoff` (`runs/release-1.1.rst`). Later commits
change no layout. The SRAM has a typical view only, so every figure that
includes its timing or power is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | slack >= 0 at 1.111 ns | +30.0 ps | tile sign-off |
| Core clock, setup at SS, top | slack >= 0 at 1.111 ns | +34.9 ps | top sign-off |
| Hold at FF, tile and top | slack >= 0 | +2.7 ps, +11.9 ps | sign-off runs |
| Flat timing across both levels | met at SS and FF, both modes | func: setup +25.5 ps (SS), hold +10.6 ps (FF); shift: +894.5 ps, +10.6 ps | `checks-flat` |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 planned; about 750,000 at `PIXELS` 8 as corrected at the first synthesis (`runs/sizing.rst`) | 745,139 synthesized; 16 x 49,846 + 70,474 placed | sign-off runs |
| Tile cells | ceiling 52,000 | 45,108 synthesized, 49,846 placed | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.55% (58.64% routed) | `runs/gsr_lane-routed.rst`, tile sign-off |
| Channels between tiles | at most 12 um | 12 um | `checks-floorplan` |
| Outline, about 3:2 | fixed at freeze | top 685.368 x 476.280 um, tile 147.312 x 99.360 um | sign-off goals |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 6.2%, RVT 68.5% (before 16.5%, 56.2%) | `checks-vt` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | SLVT 0.9%, RVT 98.2% (before 2.9%, 90.0%) | `checks-vt` |
| TT leakage, tile and whole top | reported | 0.087 mW and 2.45 mW, estimate (before recovery 0.144 and 3.40 mW) | `checks-vt` |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% top | 0.24% and 1.46% | sign-off runs |
| Power, workload at the SS period | reported | tile 18.5 mW, top 351.2 mW with each SRAM at 3 mW, estimate | sign-off runs |
| Clock slew, own check, every clock pin | at most 60 ps at SS, TT and FF | tile 52.3 ps; top 52.6 / 47.9 / 46.4 ps, 0 pins over | `checks-clock` |
| Clock skew and insertion at SS | reported | tile 23.7 / 156.6 ps, top 132.1 / 1083.9 ps, flat 132.1 / 1066.6 ps | `checks-clock` |
| Scan shift | every chain | 2 tile chains of 4,906 flops, 9 top chains (8 of 21,111 cycles) | `checks-scan` |
| Hold cells | reported by class | top 21,334 (9,235 scan, 10,084 data), tile 1,838 | `runs/silene_gsr-flat.rst` |

## Status

Closed:
- Specification (`doc/specification.rst`) with the RTL freeze and its one
  later change, interface, integration notes and the design review table.
- Bit-exact reference model, with a floating-point comparison of its accuracy.
- RTL of both levels. The testbench passes every run against the model at 8
  and 16 pixels, coverage and mutant bars are met (29 of 30 and 19 of 20
  caught at the top), and the stream slice changed after freeze is proved
  equal at its ports to the frozen one (`make formal-skid`).
- Both levels routed to GDS with SIGNOFF PASS in both modes at SS, TT and FF,
  under the release bars, from one clean checkout (`make release`).
- The top's clock network meets the 60 ps slew limit at every corner and
  mode (`runs/silene_gsr-clock.rst`); it had 417 pins over at the last
  release candidate.
- Every own check of `make signoff` on the routed layouts passes: scan
  shift, Vt mix and leakage, cache latency, clock networks with skew and
  insertion delay, the routed floorplan, and flat timing across both levels
  in both modes. Flat timing had missed by 22.3 ps of setup in release 1.0;
  its causes and fixes are in `runs/silene_gsr-flat.rst`.
- Hand-off views (`make handoff`): GDS of the top with the tiles, LEF, SS, TT
  and FF Liberty of both levels, netlists, SPEF of both levels at each
  corner, one standalone SDC per level and mode read back in a fresh timing
  session, the pin-order file and the Vt and leakage reports.

Open:
- The Liberty views check (`make views-compare`, run by hand after the
  hand-off): the top's views give the minimum clock-to-output of some output
  stream bits up to 13.2 ps (SS) and 5.9 ps (FF) earlier than the routed
  top, over its 5 ps bound, and the hold arc of `m_grad_tready` 6.3 ps
  larger, both on the pessimistic side for the neighbour (`signoff/pending`). The difference sits at the stream
  slices' read multiplexer cell, whose delay on the minimum path the layout
  tool's timer reads at 8.45 ps against 20.1 to 21.3 ps in its own delay
  report; the cause inside the tool was not found
  (`runs/silene_gsr-views.rst`).
- The top holds 21,334 hold cells. A scan restitch by clock leaf with lockup
  latches cut them to 8,263 in rebuilds, but sign-off read -19.2 ps of
  setup on its stream inputs, so the stage is in the flow but switched off
  (`runs/silene_gsr-hold.rst`).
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
network slew, skew and insertion delay, cache latency, flat timing and the
routed floorplan). `make handoff` gathers the views for chip integration,
and `make release` runs both under the sign-off command's release bars.
Other targets are listed at the head of the `Makefile`.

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
