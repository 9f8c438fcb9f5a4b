# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![placed layout of run r03](runs/images/r03_placed.png)

Placed layout of run r03: SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: not signed off.** Run r04 takes the frozen RTL through the clock tree and routing; its detailed routing, GDS and the whole sign-off are in progress.
Figures below come from the runs and commits named in each row (placement: run r03 on RTL commit `2735d99`, clock tree and global route: run r04); `runs/` has the records.

**RTL freeze.** The RTL is frozen at commit `c9dc33c`; the files in `rtl/` are those of `2735d99`. From here on an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload`, `2735d99` |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload`, `2735d99` |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload`, `2735d99` |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench runs on RTL | all pass | 12 of 12 | `signoff --only bench`, `2735d99` |
| line and branch coverage | 90% | passed | `signoff --only coverage`, `707cc6c` |
| mutants caught | 85% of 30, 70% of 20 | 93% of 30, 90% of 20 | `signoff --only bench,mutants`, `7dc4dec` |
| placed cells | about 50,000 | 100,375 standard cells (open) | r03 |
| starting utilization | 54% | 53.94% | r03 |
| outline | about 1.6:1 | core 276.6 x 172.8 um (1.60:1), die 278.7 x 175.0 um | r03 |
| placed WNS at SS, before timing repair | no worse than -50 ps | -15.8 ps (TNS -31 ps) | r03 |
| setup and hold at SS and FF, global route | 0 | +11.4 ps setup, +3.4 ps hold (flow mode, estimates) | r04 |
| setup and hold at SS and FF, routed | 0 | not run yet | |
| SLVT share | at most 32% | 19.9% after the tree | r04 |
| `clk` insertion delay at SS | at most 400 ps | 615.9 ps (open) | r04, `check-clock` |
| `clk` skew at SS | at most 80 ps | 159.1 ps (open) | r04, `check-clock` |
| SRAM clock lead over the channel registers | 40 to 80 ps | 38.9 to 67.9 ps (pair 1 open by 1.1 ps) | r04, `check-clock` |
| static IR drop | 3% per rail | not run | |
| slice placement | 1 row or 2 um from the slot | 0.027 um after the tree and repair | r04 |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the full RTL at four lanes, the twelve-run testbench (all passing on RTL, 19.6 s of simulation),
the four-state check, coverage, mutants (28 of 30 and 18 of 20 caught), the constraints of both modes (the early sign-off passes on the placed database), synthesis, the floorplan, power grid, slice placement and scan stitching through detailed placement.

Open (the size miss has its figure in `signoff/pending`; the rest are not run yet or are weaknesses):
- The netlist has about 104,000 cells, twice the statement of work's 50,000. Four lanes are the only count that meets the cycle bounds, so the outline follows the measured area. The locked `cells = 100000` is twice the statement of work's figure; our configuration tightens `size_ratio` so that the size check holds the netlist to 1.5 x 50,000, and that check fails.
- Detailed routing, GDS, the hand-off views and the whole sign-off of run r04 are in progress; their figures are not in yet.
- The clock tree misses its insertion and skew targets at the slow corner (r04: 615.9 ps and 159.1 ps against 400 ps and 80 ps). Four other trees did no better than 563.1 ps and 90.5 ps (run r05). Pair 1's SRAM clocks lead their channel registers by 38.9 ps, 1.1 ps short of the 40 ps floor. These are listed in `signoff/pending` under `check-clock`.
- Hold repair added 8,404 buffers, most of them on scan-in paths between neighbouring flops.
- The SDC sets no slew limit on clock paths, so no clock-pin slew script is needed; the sign-off command checks the Liberty limits.
- Global placement spreads lanes 1 and 2 over the neighbouring SRAM pairs; the slices hold their slots, but the lane arithmetic is spread (run r03).
- CI takes about 40 minutes against an aim of 20, most of it synthesis and placement; it places without the timing-driven mode to stay that short.
- The design is flat, so flat timing across a hierarchy does not apply.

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
