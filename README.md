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

Release 1.2 is commit `1f027b2` and its closing run below. **Both levels
give SIGNOFF PASS under the sign-off command's release bars, every own
check of `make signoff` passes, and `make handoff` writes and checks every
view.** Release 1.2 takes out most of the hold repair cells at their
causes: the scan chains are restitched by clock leaf with lockup latches at
both levels, hold is repaired once on the extracted wires and only where an
end misses its margin, and the tree of the top's registers is built to a
30 ps skew bound (`runs/hold-recovery.rst`). The previous release, 1.1, is
commit `a706e63`, which still builds its own layouts. A first closing run
of release 1.2 at `c3a6be5` built the same layouts, but one of its
standalone hand-off SDCs missed its source by 5.1 ps; the hand-off now
writes one SDC a level, mode and corner, as sign-off reads the layout, and
all twelve agree with their sources (`runs/release-1.2.rst`). The Liberty
views check, outside `make signoff`, fails at SS on one arc of 2,870 by
0.29 ps over its bound (`signoff/pending`). The RTL was frozen at commit
`4f8958c`, with one change after freeze in the stream slices
(specification, RTL freeze).

## Targets and results

The table compares the requirements with the measured figures. Every figure
comes from the closing run, `make release` from a clean checkout of commit
`1f027b2`: both levels' sign-off under the release bars (excerpts
`runs/gsr_lane-signoff.txt` and `runs/silene_gsr-signoff.txt`), the own
checks as named, and `make handoff` (`runs/release-1.2.rst`). Later commits
change no layout. The SRAM has a typical view only, so every figure that
includes its timing or power is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | slack >= 0 at 1.111 ns; +25 ps for release 1.2 | +41.6 ps | tile sign-off |
| Core clock, setup at SS, top | slack >= 0 at 1.111 ns; +25 ps for release 1.2 | +29.8 ps | top sign-off |
| Hold at FF, tile and top | slack >= 0; +5 ps for release 1.2 | +8.8 ps, +5.9 ps | sign-off runs |
| Flat timing across both levels | met at SS and FF, both modes; +20 ps setup and +5 ps hold for release 1.2 | func: setup +39.2 ps (SS), hold +5.4 ps (FF); shift: +911.6 ps, +5.4 ps | `checks-flat` |
| Hold repair cells | at most 600 a tile, 8,500 at the top | 453 a tile, 7,122 at the top | `checks-hold` |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 planned; about 750,000 at `PIXELS` 8 as corrected at the first synthesis (`runs/sizing.rst`) | 745,139 synthesized; 16 x 49,655 + 56,276 placed | sign-off runs |
| Tile cells | ceiling 52,000 | 45,108 synthesized, 49,655 placed | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.55% (59.38% routed) | `runs/gsr_lane-routed.rst`, tile sign-off |
| Channels between tiles | at most 12 um | 12 um | `checks-floorplan` |
| Outline, about 3:2 | fixed at freeze | top 685.368 x 476.280 um, tile 147.312 x 99.360 um | sign-off goals |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 7.1%, RVT 67.7% (before 16.5%, 56.5%) | `checks-vt` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | SLVT 1.2%, RVT 95.5% (before 3.8%, 90.7%) | `checks-vt` |
| TT leakage, tile and whole top | reported | 0.092 mW and 2.53 mW, estimate (before recovery 0.144 and 3.43 mW) | `checks-vt` |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% top | 0.28% and 1.49% | sign-off runs |
| Power, workload at the SS period | reported | tile 18.9 mW, top 356.9 mW with each SRAM at 3 mW, estimate | sign-off runs |
| Clock slew, own check, every clock pin | at most 60 ps at SS, TT and FF | tile 52.4 ps; top 54.4 / 45.0 / 42.8 ps, 0 pins over | `checks-clock` |
| Clock skew and insertion at SS | reported | tile 25.1 / 157.5 ps, top 142.7 / 1052.4 ps, flat 144.6 / 1042.9 ps | `checks-clock` |
| Clock skew and insertion at FF | reported | tile 16.5 / 102.0 ps, top 106.4 / 627.2 ps, flat 106.4 / 621.3 ps | `checks-clock` |
| Scan shift | every chain | 2 tile chains of 4,906 flops with 306 and 496 lockup latches, 9 top chains (8 of 21,111 cycles) | `checks-scan` |

Release 1.2 is compared with release 1.1 below, both from their closing
runs. Hold cells are counted by `scripts/hold_cells.py` (`checks-hold`),
power is sign-off's at the workload, and area is sign-off's cell area.

| Figure | Release 1.1 (`a706e63`) | Release 1.2 (`1f027b2`) |
|---|---|---|
| Hold cells, top | 21,334 | 7,122 |
| of them on scan inputs | 9,235 | 2,395 |
| on register data pins alone | 10,084 | 4,149 |
| on SRAM inputs | 1,008 | 376 |
| on tile inputs | 468 | 140 |
| on output ports | 539 | 62 |
| Hold cells, one tile | 1,838 | 453 |
| of them on scan inputs | 1,514 | 153 |
| on register data pins alone | 324 | 300 |
| Lockup latches, top and one tile | 0, 0 | 1,326, 802 |
| Placed cells, top and one tile | 70,474, 49,846 | 56,276, 49,655 |
| Cell area, top and one tile | 10,107, 8,201 um2 | 9,272, 8,306 um2 |
| Power at the workload, top and one tile | 351.2, 18.5 mW | 356.9, 18.9 mW |
| Setup at SS, top and tile sign-off | +34.9, +30.0 ps | +29.8, +41.6 ps |
| Hold at FF, top and tile sign-off | +11.9, +2.7 ps | +5.9, +8.8 ps |
| Flat setup at SS, flat hold at FF | +25.5, +10.6 ps | +39.2, +5.4 ps |
| Top skew and insertion, SS | 132.1, 1,083.9 ps | 142.7, 1,052.4 ps |
| Top skew and insertion, FF | 92.3, 646.1 ps | 106.4, 627.2 ps |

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
  21,334 to 7,122 at the top and from 1,838 to 453 a tile, with setup at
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
- The top's register skew at SS is 142.7 ps on sign-off's extraction
  against 132.1 ps in release 1.1, though the middle 80% of each module's
  registers lie closer (`runs/hold-recovery.rst`); the earliest and latest
  registers are in `u_cache` and `u_pixio`.
- The Liberty views check (`make views-compare`, run by hand after the
  hand-off) fails at SS on release 1.2: the views give the minimum
  clock-to-output of `m_grad_tdata[24]` 5.29 ps earlier than the routed top,
  over its 5 ps bound, on the pessimistic side for the neighbour; every
  other arc lies within 4.59 ps, and FF passes. The cause is the layout
  tool's reading of the stream slices' read multiplexer, as on release 1.1,
  which had 208 arcs over by up to 13.2 ps (`signoff/pending`,
  `runs/silene_gsr-views.rst`).
- The top's routed hold repair keeps a 22 ps margin on every end to cover
  the gap between the flow's and sign-off's extraction of the top's
  register tree, and so puts one cell on each of 2,389 scan hops within a
  clock leaf that the gap does not reach. The gap lies in the extraction
  itself: read into one session at each corner, at both or alone, the
  flow's SPEF gives the same hold, while sign-off's SPEF of the same layout
  reaches the capturing clock gate 27 ps later on the worst tile sum. A
  margin that follows the unshared clock path, or a correction of the
  flow's extraction, was not built.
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
