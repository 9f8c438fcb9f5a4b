# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![routed layout of run r04](runs/images/r04_routed.png)

Routed layout of run r04 (signal and clock wires, supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: not signed off.** Run r04 took the frozen RTL through synthesis, placement, the clock tree, routing and GDS, and `signoff run` judged it in both modes at both corners (verdict in `runs/signoff.csv` and `runs/r04_first_full_pass.rst`).
The verdict is SIGNOFF FAIL with 23 checks passed. Setup is met everywhere, hold misses by 4.3 ps on two scan-in endpoints at FF, 33 pins break the 320 ps slew limit,
58 port-pin shapes break a width rule, the RTL check finds unproved registers, the netlist is twice the planned size, and the clock tree misses its own insertion and skew targets.
Each miss is listed with its figure in `signoff/pending`; all but the size were added to it after the run started, so that run counted them as failures.
Figures below come from run r04 (RTL of `2735d99`, flow of `621763b`) unless a row names another run or commit; `runs/` has the records.

**RTL freeze.** The RTL is frozen at commit `c9dc33c`; the files in `rtl/` are those of `2735d99`. From here on an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload` |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload` |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload` |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench on RTL | all runs pass | 16 of 16 items | `signoff run`, r04 |
| line and branch coverage | 90% | passed | `signoff run`, r04 |
| placed cells | about 50,000 | 97,032 synthesized cells without buffers and ties; 112,598 standard cells routed (open) | `signoff run` and `check-cells`, r04 |
| starting utilization | 54% | 53.94% | r03 and r04 (bit-identical placement) |
| outline | about 1.6:1 | core 276.6 x 172.8 um (1.60:1), die 278.7 x 175.0 um (48,770 um2) | r04 |
| routed utilization | at most 70% | 55.89% | `check-cells`, r04 |
| setup, SS, `func` and `shift` | not negative | +13.7 ps and +415 ps | `signoff run`, r04 |
| hold, SS and FF | not negative | +11.1 ps at SS, -4.3 ps at FF on 2 endpoints (open) | `signoff run`, r04 |
| slew | Liberty's 320 ps | 33 pins over at SS, worst 390 ps (open) | `signoff run`, r04 |
| SLVT share | at most 32% | 19.7% | `check-cells`, r04 |
| `clk` insertion delay at SS | at most 400 ps | 583.7 ps (open) | `check-clock`, r04 |
| `clk` skew at SS | at most 80 ps | 154.1 ps (open) | `check-clock`, r04 |
| SRAM clock lead over the channel registers, SS | 40 to 80 ps | 44.0 to 69.2 ps | `check-clock`, r04 |
| slice placement | 1 row or 2 um from the slot | 0.027 um after the tree, repair and routing | `check-slices`, r04 |
| scan chains | every chain flushes | 8 of 8 (1,873 or 1,874 flops on `clk`, 922 on `ring_clk`) | `scan-flush` on `6_final.v`, r04 |
| detailed routing | no violation | 0 violations, 0 antenna violations | router, r04 |
| LVS | clean | passed | `signoff run`, r04 |
| static IR drop | 3% per rail | 0.42% on VDD, 0.50% on VSS, fed at every M7 pin shape | `signoff run`, r04 |
| DRC | clean | 58 width errors at port pins (open) | `signoff run`, r04 |
| final netlist against the RTL | proved | 2,407 of 13,999 registers differ in the proof (open, not diagnosed) | `signoff run`, r04 |
| gate-level bench on the final netlist | all pass | 24 of 24 items | `signoff run`, r04 |
| equivalence, final against synthesized | proved | passed | `signoff run`, r04 |
| power at the signed-off period | figure | 95.4 mW | `signoff run`, r04 |

## What is closed and what is open

Closed (passed in run r04's sign-off or the project's own checks): the testbench on RTL and on the final netlist, coverage, mutants, equivalence of the final and the synthesized netlist,
structure, crossings, placement, macros, grid, routing, LVS, IR drop, power, corners, parasitics, clocks, constraints and exceptions, setup in both modes at both corners,
and the project's own checks of slices, cell mix, utilization, the SRAM clock schedule and the scan chains on the final layout.

Open, each with its figure in `signoff/pending`:
- The netlist has about 97,000 cells, twice the statement of work's 50,000. Four lanes are the only count that meets the cycle bounds, so the outline follows the measured area. The locked `cells = 100000` is twice the statement of work's figure; our configuration tightens `size_ratio` so that the size check holds the netlist to 1.5 x 50,000, and that check fails.
- The RTL check proves 11,592 of 13,999 registers of the final netlist against the RTL. It finds 195 RTL registers and 120 netlist registers without a partner (the first of them in the two-dimensional `tag_q` arrays, RTL `u_lane_0.tag_q[8][9]` against netlist `u_lane_0.tag_q[0][11]`), and 2,407 registers whose next states differ. Equivalence with the synthesized netlist and the gate-level bench both pass, which points at the index order of those arrays between the two readings of the RTL, but this has not been diagnosed.
- DRC finds 58 width errors (M4.W.3 on the east edge, M5.W.3 on the north edge): `flow/scripts/floorplan.tcl` drew port pins 0.048 um wide, an even multiple of the minimum width. It now draws them at the minimum width (0.024 um), which has not yet been through a build to GDS.
- The IR analysis feeds each net at all of its M7 pin shapes; the chip's real feed points are not given to it, so the 0.5% is optimistic.
- Hold at FF misses by 4.3 ps on two scan-in endpoints (`u_ingest/skid_last` to `u_lane_0/tag_q[3][9]`), and 33 pins break the 320 ps slew limit (worst 390 ps at SS). Both want an ECO on the routed database, which has not been written yet.
- The clock tree misses its insertion and skew targets at the slow corner (583.7 ps and 154.1 ps against 400 ps and 80 ps). Four other trees did no better than 563.1 ps and 90.5 ps before routing (run r05); run r06 carries the best of them and has reached global routing (no overflow, +10.7 ps setup).
- Hold repair added 8,613 buffers, most of them on scan-in paths between neighbouring flops.
- The hand-off Liberty views are written from an SDC that keeps `set_driving_cell`, which adds the driver's delay to the clock arcs.
- Global placement spreads lanes 1 and 2 over the neighbouring SRAM pairs; the slices hold their slots, but the lane arithmetic is spread.
- CI takes about 40 minutes against an aim of 20, most of it synthesis and placement; it places without the timing-driven mode to stay that short.

The SDC sets no slew limit on clock paths, so no clock-pin slew script is needed; the sign-off command checks the Liberty limits there.
The design is flat, so flat timing across a hierarchy does not apply.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD with ORFS at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    python3 model/test_model.py                      # reference model self-tests
    python3 model/gen_cases.py                       # regenerate tests/cases
    signoff run signoff/dulcimer_sic.toml --only lock,design,bench   # testbench on RTL
    make xcheck                                      # four-state check in Icarus
    make place                                       # synthesis through placement into build/flow
    make check-floorplan                             # floorplan and scan targets on the placed design
    make check-slices                                # sliced registers against their slots
    make check-cells check-clock scan-flush          # cell mix, clock tree and scan chains on 6_final
    make views                                       # GDS, LEF, Liberty per corner, netlist, SPEF, SDC in build/views
    make signoff                                     # whole build to GDS, own checks and the sign-off command (hours)
    bash .ci/run                                     # what CI runs

`build/` is kept outside the checkout (a link to a cache folder is fine); every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dulcimer_sic` |
| `tb/` | top-level testbench, four-state check, cell model for our own simulations |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases (`MANIFEST.txt`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, slice placement, scan and check scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table and records |
