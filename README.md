# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes, picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream. Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

The current release, 1.2, is variant r16e2, run r16's build with one metal-only ECO. Its release run from `9b3f223` gave `SIGNOFF PASS dulcimer_sic_eco-r16e2: 30 passed`. `runs/releases.rst` describes every release and its open items.

![routed layout of run r16](runs/images/r16_routed.png)

Routed layout of run r16, release 1.2's base (supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

## Targets and results

Figures are release 1.2's, from r16e2 (the ECO at commit `7d12adf`, judged in sign-off's ECO configuration) and from run r16 (one clean `make signoff` at commit `3639b57`) where the ECO changed nothing. Checks are on r16e2 unless r16 is named. A limit is a maximum unless stated.

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | 32,800 cycles | 32,791 | bench `test=workload` |
| four-tap cancellation | 4,200 cycles | 4,084 | bench `test=workload` |
| cancellation and next redetection | 37,000 cycles | 36,875 | bench `test=workload` |
| residual read to write-back | 6 cycles | 3 | lane pipeline, by construction |
| testbench on RTL | all runs pass | 16 of 16 | `signoff run` |
| line and branch coverage | 90% | 99.3%, 98.7% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | `signoff run` |
| placed cells | about 100,000 (1.5 times allowed) | 109,599 routed | `signoff run` r16e2, `check-cells` r16 |
| starting utilization | 54% | 53.99% | `check-floorplan`, r16 |
| outline | about 1.6:1, die 48,700 to 48,780 um2 | 1.60:1, 48,769.8 um2 | `check-floorplan` r16, `signoff run` r16e2 |
| routed utilization | 70% | 55.49% | `check-cells`, r16 |
| setup at SS / TT / FF, `func` | not negative | +16.7 / +126.8 / +180.8 ps | `signoff run` |
| hold at SS / TT / FF, both modes | at least 6 ps | +33.5 / +17.3 / +8.8 ps | `signoff run` |
| slew | 320 ps | 319.5 ps | `signoff run` |
| clock-pin slew at TT | 60 ps | 47.8 ps | `signoff run` |
| port skew, `clk` | 50 ps | 35.9 ps (FF) | `signoff run` |
| SLVT share | 32% | 22.6% | `check-cells`, r16 |
| hold buffers | as few as timing allows | 3,983 | `runs/r16_clean_run.rst` |
| `clk` insertion at SS | 400 ps | 378.6 ps | `check-clock` on sign-off's SPEF |
| `clk` skew at SS | 80 ps | 76.3 ps | `check-clock` |
| SRAM clock lead, SS | 40 to 80 ps | 51.3 to 58.1 ps | `check-clock` |
| slice placement | 1 row or 2 um | passed | `check-slices`, r16 |
| spare cells | about 90 groups, cover within 20 um | 146 groups, 19.55 um (r16e2: 20.4 um) | `check-spares`, r16 and r16e2 |
| scan chains | every chain flushes | 8 of 8 | `scan-flush` on `6_final.v` |
| detailed routing | no violation | 0 | router, ECO stage and `signoff run` |
| LVS | clean | passed | `signoff run` |
| static IR drop | 3% per rail | 0.93% (VDD) | `signoff run` |
| DRC | clean | passed | `signoff run` |
| final netlist against the RTL | proved | passed | `signoff run` |
| gate-level bench | all pass | 24 of 24 | `signoff run` |
| equivalence, final against synthesized | proved | passed | `signoff run` |
| metal-only ECO | base layers frozen, listed nets alone | frozen 11 of 11, 3 of 3 nets | `signoff run` (ECO) |
| power at TT | figure | 94.87 mW (SRAMs 54.57 mW, estimate) | `signoff run` |
| standard-cell power | 41.8 mW at TT | 40.30 mW | `signoff run` |
| `make signoff` | figure | 4 h 6 min, ECO stage 31.1 min | runs r16 and r16e2 |
| CI | aim 20 min | 536 s (local run of `069f614`: 634 s) | CI report and a local run |

## Closed and open

Closed: every item of sign-off on r16e2 in the ECO configuration, every own check on r16 and r16e2 but `check-spares` on r16e2, and release 1.1 (run r14). The design is flat, so flat timing across a hierarchy does not apply. Open, or thin:
- `check-spares` fails on r16e2, as design review row E5 expects, since `hold11173` lost its buffer cover to the ECO.
- Run r16's own verdict is SIGNOFF FAIL on the hold goal alone (+4.50 ps at FF). No clean build with spares has met every item by itself.
- The ECO stage's router check reads only a box around each touched net, and its stops have not been seen to fail.
- Hold repair took 3,983 buffers in r16 (r14: 2,041), 3,692 at the tree, where the long ingest net `clknet_5_0__leaf_clk_regs` was not split (causes in `runs/r16_clock_causes.rst`).
- The spare flops' clock pins draw 187.7 uW, and the clock network drew 9.75 mW in r16 against 9.25 mW in r14.
- No register was gated in the RTL for power, and operand holding was not tried (design review P3 and P5).
- No top timing was run, and `signoff help closing` reports hold 4 to 6 ps worse in a top's flat timing.
- The swap ECO's view once printed about -1,100 ps of stale setup. It now invalidates arrivals first.
- The branch trim runs only with `CLOCK_TRIM=1` (trials t14 and t15) and was not taken through routing.
- Five mutants survive, and the locked bench got no new test.
- 12 of 44,083 compare points of the RTL check rest on 20,000 random cycles.
- Placement fences for the lanes and strips (record r08) were not adopted.
- Release 1.3 (hold repair at its cause, one clean build that signs off by itself) is in progress: release 1.2 stays the release. Run r19, a `make signoff` from a fresh clone, was under way when this README was written; its checkout moved from `f81602c` to `9c8ee8b` (a change to the stop after global routing alone) during placement, before that stage read it.
- Routed trial t72, on r16's placement stitched again, with every fix of the flow and HB4xp67 cells for hold, got `SIGNOFF FAIL` on the hold goal alone (+3.14 ps at FF on chain 4's first scan-in), with 1,772 hold cells, +13.2 ps of setup at SS, 60.2 ps of skew and 361.2 ps of insertion at SS, 26.7 ps of port skew and 40.31 mW (`runs/release13_trials.rst`).
- The hold margins now come from t72's measured gap (`runs/t72_hold_gap.rst`), and no build has used them yet. They use endpoints under 30 ps of sign-off slack, as the plan's rule over every endpoint gave 25.8 to 101.7 ps on r16 (`runs/r16_hold_gap.rst`).
- The port target (ingest and `res_tready` registers within 20 ps of the mean at SS and FF) is missed after three attempts: the port pass, whole-branch moves (t74, t75) and one tap for the ingest leaves (t76, t77) (`runs/release13_trials.rst`). On t72's sign-off extraction the ingest registers read -22.1 to +19.4 ps at SS and -2.2 to +28.2 ps at FF (`check-clock`); the `res_tready` registers +7.1 to +15.9 ps at FF.
- With t72's margins the stop after global routing held trial t73 on 25 ingest inputs. The hold rounds there now keep no setup margin, and buffers on a remaining hold path take slower cells (t78, t79). The stage keeps the tree's port references; with references chosen again after global routing (`make grt-hold-check`) t79's ingest inputs read up to 3.02 ps short of their margin.
- Setup at SS (+15 ps target) and standard-cell power (r16's 40.30 mW) were missed in t72 by 1.8 ps and 0.01 mW.
- The scan stitcher caps hops at 40 um, and its longest port hop is 177.0 um on r16's placement (`runs/r16_scan_hops.rst`).
- `hold_gap.py`'s check against sign-off's worst hold passes on t72 at every corner and mode once shift mode's `scan_en` case is held back while the constraints are read; r16's shift dumps were taken the old way and were not measured again.

## Using it

Tools: the installed `signoff` command, the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD with ORFS at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    python3 model/test_model.py && python3 model/gen_cases.py   # model self-tests, regenerate tests/cases
    signoff run signoff/dulcimer_sic.toml --only lock,design,bench   # testbench on RTL
    make xcheck                       # four-state check in Icarus
    make place                        # synthesis through placement into build/flow
    make check-floorplan check-slices   # floorplan, scan and slice targets
    make finish                       # clock tree, routing, swap-only ECO, GDS
    make check-cells check-spares scan-flush   # cell mix, spare cover, scan chains
    make check-clock                  # clock tree on sign-off's extraction, after signoff run
    make views                        # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make signoff NUM_CORES=10         # whole build and sign-off (4 h 6 min in r16)
    make eco-metal BASE=r16 FLOW_VARIANT=r16e2 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=4
    make eco-check FLOW_VARIANT=r16e2   # the ECO stage's router check alone
    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
        -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497   # the ECO's sign-off
    bash .ci/run                      # what CI runs

`build/` is kept outside the checkout (a link to a cache folder is fine), and every result is rebuilt from the committed files. The detailed route took 39 GB at ten threads in r16, so run nothing large beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dulcimer_sic` |
| `tb/` | top-level testbench, four-state check, scan flush, cell model for our own simulations |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases (`MANIFEST.txt`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, slice placement, scan, clock tree, ECO and check scripts |
| `signoff/` | sign-off configuration, locked limits, and `pending` while an item is open |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table, records, releases |
