# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![routed layout of run r07](runs/images/r07_routed.png)

Routed layout of run r07 (signal and clock wires, supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: not signed off.** Run r07 took the RTL with its one post-freeze change, scan chains stitched by clock-gate group, clock gate copies and repair 15% under the electrical limits through routing and GDS,
and `signoff run` judged it in both modes at all three corners (`runs/r07_closure_run.rst`). The verdict is SIGNOFF FAIL with 25 checks passed; the RTL check and DRC, which failed in run r04, now pass.
Setup misses by 6.7 ps on six grid input registers, hold by 9.1 ps at FF on 22 SRAM write-data pins, three scan-in pins break the slew limit at SS,
the die is 84 um2 over the locked outline goal, and the project's clock check misses insertion, skew and the SRAM clock lead. Each miss is listed with its figure and cause in `signoff/pending`.
Run r07 is not the single clean `make signoff` that closure asks for: its route was restarted after a memory fault and its last steps ran side by side (see the record).
Release 1.0 has not been made. Figures below come from run r07 (built and judged at commits `01f4d05` to `9ee28a1`, see the record) unless a row names another run.

**RTL freeze.** The RTL was frozen at commit `c9dc33c`. One change followed, with its reason in the commit message: `d9822ce` declares the lane's tag pipeline as a packed array, because sign-off's RTL check could not pair the flops of the unpacked one (run r04).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload`, r07 |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload`, r07 |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload`, r07 |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench on RTL | all runs pass | 16 of 16 items | `signoff run`, r07 |
| line and branch coverage | 90% | passed | `signoff run`, r07 |
| placed cells | about 50,000 in the statement of work, about 100,000 as corrected (1.5 times allowed) | size check passed; 106,929 standard cells routed | `signoff run` and `check-cells`, r07 |
| starting utilization | 54% | 53.88% | `check-floorplan`, r07 |
| outline | about 1.6:1, die 48,700 to 48,780 um2 since RTL freeze | core 276.7 x 173.1 um (1.60:1), die 278.9 x 175.2 um, 48,864 um2 (open) | r07 |
| routed utilization | at most 70% | 55.75% | `check-cells`, r07 |
| setup, SS, `func` and `shift` | not negative | -6.7 ps in `func` on 6 endpoints (open); met in `shift` | `signoff run`, r07 |
| hold, SS and FF | not negative | met at SS and TT; -9.1 ps at FF on 22 endpoints in both modes (open) | `signoff run`, r07 |
| slew | Liberty's 320 ps | 3 pins over at SS, worst 337 ps; none at FF (open) | `signoff run`, r07 |
| SLVT share | at most 32% | 20.8% | `check-cells`, r07 |
| hold buffers | as few as timing allows | 3,510 (r04: 8,613) | `check-clock`, r07 |
| `clk` insertion delay at SS | at most 400 ps | 517.3 ps in `func` and `shift` (open) | `check-clock`, r07 |
| `clk` skew at SS | at most 80 ps | 118.9 ps (open) | `check-clock`, r07 |
| SRAM clock lead over the channel registers, SS | 40 to 80 ps | 14.9 to 98.0 ps (open) | `check-clock`, r07 |
| slice placement | 1 row or 2 um from the slot | passed | `check-slices`, r07 |
| scan chains | every chain flushes, `scan_en` rule held | 8 of 8 (1,873 or 1,874 flops on `clk`, 922 on `ring_clk`) | `scan-flush` on `6_final.v`, r07 |
| detailed routing | no violation | 0 violations, 0 antenna violations | router, r07 |
| LVS | clean | passed | `signoff run`, r07 |
| static IR drop | 3% per rail | 0.80% on VDD, 0.91% on VSS, fed only where the chip's M8 straps cross the M7 pins (21.6 um a rail, `doc/integration.rst`) | `signoff run`, r07 |
| DRC | clean | passed | `signoff run`, r07 |
| final netlist against the RTL | proved | passed | `signoff run`, r07 |
| gate-level bench on the final netlist | all pass | 24 of 24 items | `signoff run`, r07 |
| equivalence, final against synthesized | proved | passed | `signoff run`, r07 |
| power at the signed-off period | figure | 98.7 mW | `signoff run`, r07 |

## What is closed and what is open

Closed in run r07 (passed in sign-off or in the project's own checks): the testbench on RTL and on the final netlist, coverage, mutants (five survivors noted, see below),
size against the corrected plan, equivalence of the final and the synthesized netlist, structure, crossings, placement, macros, grid, routing, DRC, LVS, power, corners, parasitics,
clocks, constraints and exceptions, the final netlist against the RTL, and the project's checks of the floorplan, slices, cell mix, utilization and the scan chains (with the `scan_en` rule asserted).

Open, each with its figure and cause in `signoff/pending`:
- Setup at SS misses by 6.7 ps on six `grid_tdata` input registers, and hold at FF by 9.1 ps on 22 SRAM write-data pins. The SRAMs' clock lead left its window with the new tree (pair 3 leads by 98 ps, pairs 0 to 2 by 15 to 25 ps).
- Three scan-in pins in `u_seq` break the 320 ps slew limit at SS (worst 337 ps); only a buffer or a stronger flop fixes them, so they need a routing ECO.
- The routing ECO (`flow/scripts/eco.tcl`) routes every net again instead of the touched ones, so it is out of the flow. The swap-only ECO in its place crashed on r07; it is fixed but has not run on a full build.
- The clock tree misses insertion (517.3 ps against 400 ps) and skew (118.9 ps against 80 ps) at SS. Ten trees were tried; gate copies helped most, and the rest of the insertion is the depth of the tree builder's H-tree.
- Run r07's die is 48,864 um2, over the locked 48,700 to 48,780 um2: its floorplan still sized the core from the netlist. `FIXED_CORE_SIZE` holds r04's core from commit `caf5a7f` on.
- Run r07 was not one clean `make signoff`: its route was restarted after a memory fault caused by an ECO trial beside it, and its last steps ran side by side.
- Release 1.0 has not been made, and the integration notes quote run r07's figures only where its views and checks gave them.
- Placement fences for the lanes and strips (record r08) were tried and not adopted: this OpenROAD treats every region as a hard fence, and the guided placement had longer wires and emptier corners.
- Five mutants survive the testbench (noted by sign-off in `u_seq` and `u_lane_3`) and want better tests.

The SDC sets no slew limit on clock paths, so no clock-pin slew script is needed; the sign-off command checks the Liberty limits there.
The design is flat, so flat timing across a hierarchy does not apply.

## Using it

Tools: the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD with ORFS at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    python3 model/test_model.py                      # reference model self-tests
    python3 model/gen_cases.py                       # regenerate tests/cases
    signoff run signoff/dulcimer_sic.toml --only lock,design,bench   # testbench on RTL
    make xcheck                                      # four-state check in Icarus
    make place                                       # synthesis through placement into build/flow
    make check-floorplan                             # floorplan and scan targets on the placed design
    make check-slices                                # sliced registers against their slots
    make finish                                      # clock tree, routing, swap-only ECO, GDS
    make check-cells check-clock scan-flush          # cell mix, clock tree and scan chains on 6_final
    make views                                       # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode in build/views
    make signoff NUM_CORES=10                        # whole build to GDS, views, own checks and the sign-off command (about five hours)
    bash .ci/run                                     # what CI runs

`build/` is kept outside the checkout (a link to a cache folder is fine); every result is rebuilt from the committed files.
The flow's detailed route needs about 40 GB at ten threads, so run nothing large beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dulcimer_sic` |
| `tb/` | top-level testbench, four-state check, scan flush, cell model for our own simulations |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases (`MANIFEST.txt`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, slice placement, scan, clock tree, ECO and check scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table and records |
