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

Release 1.2 is commit `e3a7d7e` and its closing run below. **Both levels
give SIGNOFF PASS under the sign-off command's release bars, every own
check of `make signoff` passes, and `make handoff` writes and checks every
view.** Main still builds release 1.2's design. The history of its closing
runs is in `runs/release-1.2.rst`, and the previous release, 1.1, is commit
`a706e63`.

Work on release 1.3, which cuts the workload power, is open and has not
replaced release 1.2 (`runs/power-recovery.rst`). A clock gate over the
lane's backward-only stages and scan chains stitched in the order of the
clock tree take the tile from 18.87 to 12.16 mW and from 802 to 55 lockup
latches, and the block from 356.8 to 249.3 mW (an estimate, with the
SRAM's typical-only model and the tiles counted at their own run), on
layouts that pass
sign-off's slack checks at both levels. That top fails the project's flat
hold check at FF by 8.0 ps at a stream counter and is 95 um2 over its area
target, and no release run was made. The Liberty views check of release
1.2, outside `make signoff`, fails at SS on three arcs of 2,870
(`signoff/pending`).

## Targets and results

The table compares the requirements with the measured figures. Every figure
comes from the closing run, `make release` from a clean checkout of commit
`e3a7d7e`: both levels' sign-off under the release bars (excerpts
`runs/gsr_lane-signoff.txt` and `runs/silene_gsr-signoff.txt`), the own
checks as named, and `make handoff` (`runs/release-1.2.rst`). Later commits
change no layout. The SRAM has a typical view only, so every figure that
includes its timing or power is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | slack >= 0 at 1.111 ns; +25 ps for release 1.2 | +41.6 ps | tile sign-off |
| Core clock, setup at SS, top | slack >= 0 at 1.111 ns; +25 ps for release 1.2 | +53.8 ps | top sign-off |
| Hold at FF, tile and top | slack >= 0; +5 ps for release 1.2 | +8.8 ps, +9.2 ps | sign-off runs |
| Flat timing across both levels | met at SS and FF, both modes; +20 ps setup and +5 ps hold for release 1.2 | func: setup +39.2 ps (SS), hold +8.7 ps (FF); shift: +911.7 ps, +8.7 ps | `checks-flat` |
| Hold repair cells | at most 600 a tile, 8,500 at the top | 453 a tile, 4,744 at the top | `checks-hold` |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 planned; about 750,000 at `PIXELS` 8 as corrected at the first synthesis (`runs/sizing.rst`) | 745,131 synthesized; 16 x 49,655 + 53,898 placed | sign-off runs |
| Tile cells | ceiling 52,000 | 45,108 synthesized, 49,655 placed | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.55% (59.38% routed) | `runs/gsr_lane-routed.rst`, tile sign-off |
| Channels between tiles | at most 12 um | 12 um | `checks-floorplan` |
| Outline, about 3:2 | fixed at freeze | top 685.368 x 476.280 um, tile 147.312 x 99.360 um | sign-off goals |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 7.1%, RVT 67.7% (before 16.5%, 56.5%) | `checks-vt` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | SLVT 0.8%, RVT 97.1% (before 3.9%, 90.3%) | `checks-vt` |
| TT leakage, tile and whole top | reported | 0.092 mW and 2.52 mW, estimate (before recovery 0.144 and 3.43 mW) | `checks-vt` |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% top | 0.28% and 1.49% | sign-off runs |
| Power, workload at the SS period | reported | tile 18.9 mW, top 356.8 mW with each SRAM at 3 mW, estimate | sign-off runs |
| Clock slew, own check, every clock pin | at most 60 ps at SS, TT and FF | tile 52.4 ps; top 54.4 / 45.1 / 42.9 ps, 0 pins over | `checks-clock` |
| Clock skew and insertion at SS | reported | tile 25.1 / 157.5 ps, top 142.4 / 1052.4 ps, flat 145.4 / 1042.6 ps | `checks-clock` |
| Clock skew and insertion at FF | reported | tile 16.5 / 102.0 ps, top 106.2 / 627.2 ps, flat 106.2 / 621.1 ps | `checks-clock` |
| Scan shift | every chain | 2 tile chains of 4,906 flops with 306 and 496 lockup latches, 9 top chains (8 of 21,111 cycles) | `checks-scan` |

Release 1.2 is compared with release 1.1 below, both from their closing
runs, and with the closing run of `1f027b2`, whose top kept a uniform
routed hold margin of 22 ps. Hold cells are counted by
`scripts/hold_cells.py` (`checks-hold`), power is sign-off's at the
workload, and area is sign-off's cell area.

| Figure | Release 1.1 (`a706e63`) | `1f027b2` | Release 1.2 (`e3a7d7e`) |
|---|---|---|---|
| Hold cells, top | 21,334 | 7,122 | 4,744 |
| of them on scan inputs | 9,235 | 2,395 | 6 |
| on register data pins alone | 10,084 | 4,149 | 4,222 |
| on SRAM inputs | 1,008 | 376 | 366 |
| on tile inputs | 468 | 140 | 92 |
| on output ports | 539 | 62 | 58 |
| Hold cells, one tile | 1,838 | 453 | 453 |
| of them on scan inputs | 1,514 | 153 | 153 |
| on register data pins alone | 324 | 300 | 300 |
| Lockup latches, top and one tile | 0, 0 | 1,326, 802 | 1,326, 802 |
| Placed cells, top and one tile | 70,474, 49,846 | 56,276, 49,655 | 53,898, 49,655 |
| Cell area, top and one tile | 10,107, 8,201 um2 | 9,272, 8,306 um2 | 9,101, 8,306 um2 |
| Power at the workload, top and one tile | 351.2, 18.5 mW | 356.9, 18.9 mW | 356.8, 18.9 mW |
| Setup at SS, top and tile sign-off | +34.9, +30.0 ps | +29.8, +41.6 ps | +53.8, +41.6 ps |
| Hold at FF, top and tile sign-off | +11.9, +2.7 ps | +5.9, +8.8 ps | +9.2, +8.8 ps |
| Flat setup at SS, flat hold at FF | +25.5, +10.6 ps | +39.2, +5.4 ps | +39.2, +8.7 ps |
| Top skew and insertion, SS | 132.1, 1,083.9 ps | 142.7, 1,052.4 ps | 142.4, 1,052.4 ps |
| Top skew and insertion, FF | 92.3, 646.1 ps | 106.4, 627.2 ps | 106.2, 627.2 ps |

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
- Hold repair cells at both levels within the specification's limits, from
  21,334 to 4,744 at the top and from 1,838 to 453 a tile, with setup at
  SS and hold at FF above +25 and +5 ps at sign-off and above +20 and +5 ps
  flat (`runs/hold-recovery.rst`). The stream input path that held the
  restitched top of release 1.1's records was traced to sign-off taking a
  lockup latch as the port budgets' reference register on a layout whose
  hold cells had been sized on the estimates.
- The clock networks of both levels meet the 60 ps slew limit at every
  corner and mode (`runs/silene_gsr-clock.rst`).
- Every own check of `make signoff` on the routed layouts passes: scan
  shift through every chain and its lockup latches, Vt mix and leakage,
  cache latency, clock networks with skew and insertion delay, the routed
  floorplans and chains of both levels, flat timing across both levels in
  both modes, and the hold cell counts.
- Hand-off views (`make handoff`): GDS of the top with the tiles, LEF, SS, TT
  and FF Liberty of both levels, netlists, SPEF of both levels at each
  corner, one standalone SDC per level, mode and corner, the pin-order file,
  the Vt and leakage reports and the checksums. Each SDC, read in a fresh
  timing session, times its level as its source does to 0.0 ps, within the
  check's 0.5 ps bound.

Open:
- Release 1.3, the power job (`runs/power-recovery.rst`). The scan
  restitch in the order of the clock tree and the tile's fixed outline are
  on main as settings, with release 1.2 keeping the band order (both levels
  rebuild to release 1.2's final DEFs). The candidate layouts, built with
  the RTL change on the branch `power-rtl` and not on main, meet the power,
  latch and tile area targets (block 249.3 mW, estimate, against 333; tile 12.16 mW
  against 17.3, 55 latches a tile, tile area 8,139 um2) and pass sign-off's
  slack checks at both levels, but the top's flat hold at FF reads -8.0 ps
  at `u_pixio.port_left`, whose clock comes late and whose setup slack
  bounds the hold cells, and the top's cell area is 9,196 um2 against
  9,101, from about 2,000 more hold cells on the tiles' outputs, whose
  cause was not traced. Four fixes of that counter's hold were tried. No
  release run was made.
- The top's register skew at SS is 142.4 ps on sign-off's extraction
  against 132.1 ps in release 1.1, though the middle 80% of each module's
  registers lie closer (`runs/hold-recovery.rst`); the earliest and latest
  registers are in `u_cache` and `u_pixio`.
- The Liberty views check (`make views-compare`, run by hand after the
  hand-off) fails at SS on release 1.2: the views give the minimum
  clock-to-output of `m_grad_tdata[24]` 5.16 ps earlier than the routed top
  and ask 8.18 ps more hold on `m_grad_tready`, over its 5 ps bound, both
  on the pessimistic side for the neighbour; every other arc lies within
  4.59 ps, and FF passes. The output arc's cause is the layout tool's
  reading of the stream slices' read multiplexer, as on release 1.1, which
  had 209 arcs over by up to 13.2 ps; the input's was not traced
  (`signoff/pending`, `runs/silene_gsr-views.rst`).
- The top's routed hold repair stands in for the gap between the flow's
  extraction and sign-off's with a late clock derate of 1.075 and a 12 ps
  margin, found on four runs judged on an extraction made as sign-off's;
  the extractions themselves still differ (sign-off's reaches the top's
  register tree about 5% later), and a correction of the flow's
  extraction was not built.
- Sign-off's port budget helper counts lockup latches among the registers
  and may take one as the reference of a port budget: on the release 1.2
  top it takes latches of chain 8 for `cfg_clk` at TT and FF. The hand-off
  SDCs keep the pin that sign-off takes at each corner.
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
network slew, skew and insertion delay, cache latency, flat timing, the
routed floorplans and the hold repair cells). `make handoff` gathers the views for chip integration,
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
