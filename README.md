# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![routed layout of run r09](runs/images/r09_routed.png)

Routed layout of run r09 (signal and clock wires, supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: not signed off.** Run r09 is one `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` from a fresh clone of commit `5c5b18d` with an empty build folder:
synthesis to GDS, the views, the project's own checks and `signoff run` in both modes at all three corners, in 5 h 40 min (`runs/r09_clean_run.rst`).
The verdict is SIGNOFF FAIL with 22 checks passed (failed: routing, drc, lvs, electrical, goals; open: slack). Hold, slew and the die area now pass, and setup misses by 0.5 ps on one grid input register at SS.
DRC, LVS and the routing rules failed, all from one fault found in the run: the swap ECO extracted parasitics in the session that wrote the final database,
the extractor rewrote the routed wires, and the router's 179,013 patch shapes were lost. The ECO now extracts in a session of its own (trial e8 keeps every patch).
Two pending rows written for run r07 had become stale (sign-off fails such a row), and the project's clock check misses insertion, skew and the SRAM clock lead. Release 1.0 is this build of commit `5c5b18d` and is not signed off. `signoff run signoff/dulcimer_sic.toml --release` ran on it beside the recorded run and had failed lvs, electrical, slack and routing when the session landed. It was stopped there, before drc, mutants, rtl and its verdict line, so release 1.0 has no verdict of its own yet.
Figures below come from run r09, built and judged at commit `5c5b18d`, unless a row names another run.

After run r09 the flow took four changes that were tried on run r07's databases but have not been through a full build (`runs/r09_flow_trials.rst`):
the clock tree and SRAM clock buffers in SLVT, with each SRAM pair's buffer chosen by strength and tap (trial t8: 413.6 ps of insertion, 105.6 ps of skew
and SRAM leads of 54.5 to 63.1 ps at the tree, 1,834 hold buffers through global routing), port references per corner in the flow's own mode, and setup swaps in the swap ECO.

**RTL freeze.** The RTL was frozen at commit `c9dc33c`. One change followed, with its reason in the commit message: `d9822ce` declares the lane's tag pipeline as a packed array, because sign-off's RTL check could not pair the flops of the unpacked one (run r04).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload`, r09 |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload`, r09 |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload`, r09 |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench on RTL | all runs pass | 16 of 16 items | `signoff run`, r09 |
| line and branch coverage | 90% | passed | `signoff run`, r09 |
| placed cells | about 50,000 in the statement of work, about 100,000 as corrected (1.5 times allowed) | size check passed; 106,048 standard cells routed | `signoff run` and `check-cells`, r09 |
| starting utilization | 54% | 53.99% | `check-floorplan`, r09 |
| outline | about 1.6:1, die 48,700 to 48,780 um2 since RTL freeze | core 276.588 x 172.800 um (1.60:1), die 278.748 x 174.960 um, 48,769.8 um2 | `check-floorplan` and LEF, r09 |
| routed utilization | at most 70% | 55.71% | `check-cells`, r09 |
| setup, SS, `func` and `shift` | not negative | -0.5 ps in `func` on 1 endpoint (open); met in `shift` | `signoff run`, r09 |
| hold, SS, TT and FF | not negative | met in both modes at every corner | `signoff run`, r09 |
| slew | Liberty's 320 ps | no pin over the limit | `signoff run`, r09 |
| SLVT share | at most 32% | 21.0% | `check-cells`, r09 |
| hold buffers | as few as timing allows | 2,641 (r07: 3,510; r04: 8,613) | `check-clock`, r09 |
| `clk` insertion delay at SS | at most 400 ps | 495.7 ps in `func` and `shift` (open) | `check-clock`, r09 |
| `clk` skew at SS | at most 80 ps | 81.4 ps (open) | `check-clock`, r09 |
| SRAM clock lead over the channel registers, SS | 40 to 80 ps | 20.0 to 91.0 ps, pair 2 inside (open) | `check-clock`, r09 |
| slice placement | 1 row or 2 um from the slot | passed | `check-slices`, r09 |
| scan chains | every chain flushes, `scan_en` rule held | 8 of 8 (1,873 or 1,874 flops on `clk`, 922 on `ring_clk`) | `scan-flush` on `6_final.v`, r09 |
| detailed routing | no violation | 0 violations from the router after 3 h 1 min at ten threads, 38.7 GB; 7,876 markers in the final database's rule check (open, lost patch shapes) | router and `signoff run`, r09 |
| LVS | clean | 10 M2 wire pieces missing from the GDS (open, lost patch shapes) | `signoff run`, r09 |
| static IR drop | 3% per rail | 0.83% on VDD, 0.98% on VSS at TT, fed only where the chip's M8 straps cross the M7 pins (21.6 um a rail, `doc/integration.rst`) | `signoff run`, r09 |
| DRC | clean | 34,051 markers in four rules on 101 of 504 windows, and the 10 missing pieces (open, lost patch shapes; r07 passed) | `signoff run`, r09 |
| final netlist against the RTL | proved | passed (7 of 7) | `signoff run`, r09 |
| gate-level bench on the final netlist | all pass | 24 of 24 items | `signoff run`, r09 |
| equivalence, final against synthesized | proved | passed | `signoff run`, r09 |
| power at the signed-off period | figure | 98.5 mW | `signoff run`, r09 |

## What is closed and what is open

Closed in run r09 (passed in sign-off or in the project's own checks): the testbench on RTL and on the final netlist, coverage, mutants (five survivors, see below),
size against the corrected plan, equivalence of the final and the synthesized netlist, the final netlist against the RTL, structure, crossings, placement, macros, grid,
power, IR, corners, parasitics, clocks, constraints and exceptions, hold at every corner, slew, the die area, and the project's checks of the floorplan, slices,
cell mix, utilization and the scan chains (with the `scan_en` rule asserted). The electrical and goals checks failed only on the stale pending rows.

Open, each with its figure, cause and attempts in `signoff/pending`:
- Setup at SS misses by 0.5 ps on `grid_tdata[114]` to its input register. The flow read the grid inputs about 10 ps looser than sign-off does, because its two-corner session picked its port reference register against both corners. The flow now takes one register per corner (trial p1 reproduces sign-off's figures on run r07's database), and the swap ECO now mends setup too; neither has been through a full build.
- DRC, LVS and the routing rules: the swap ECO ran OpenRCX in the session that wrote `6_1_fill.odb`, the extractor rewrote the routed wires, and the final database kept 8 of the router's 179,013 patch shapes. The GDS then lacked 10 short M2 pieces, and vias lost their end caps (31,899 V1.M2.EN.2 markers). The ECO now extracts in a session of its own, and on run r07's routed database its output keeps all 180,058 patches (trial e8); not yet through a full build.
- The clock tree misses insertion (495.7 ps against 400 ps), skew (81.4 ps against 80 ps) and the SRAM clock lead (20.0 to 91.0 ps against 40 to 80 ps) at SS. The SLVT tree and the new SRAM attach after run r09 gave 413.6 ps, 105.6 ps and 54.5 to 63.1 ps at the tree on run r07's placement, not yet through routing.
- Run r09's sign-off read the pending rows of commit `5c5b18d`, whose rows for slew and the die area had been written for run r07. Both items passed in r09, and sign-off fails a row under which nothing fails. The rows are removed now.
- The rerouting ECO (`flow/scripts/eco.tcl`) routes every net again instead of the touched ones, so it is out of the flow. The swap-only ECO ran in r09 and had nothing to swap, because the flow's view of r09 had no miss.
- Five mutants survive the testbench. Four leave every port trace unchanged in all 12 bench runs, and one only moves record timing that the specification leaves free (`runs/r09_mutant_survivors.rst`). No test was added.
- Placement fences for the lanes and strips (record r08) were tried and not adopted.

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
    make signoff NUM_CORES=10                        # whole build to GDS, then views, own checks and the sign-off command side by side (about 5 h 40 min)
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
