# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes, picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream. Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

Release 1.4 is variant r21e1: run r21, one clean `make signoff` from `56c75e5`, with one metal-only ECO (`flow/eco/r21_skew.txt`) made outside `make signoff` that moves a single register's clock pin to a leaf net of the tree. The ECO configuration gave `SIGNOFF PASS dulcimer_sic_eco-r21e1: 29 passed` with `--record` (record `98dcbaf`), and `SIGNOFF PASS dulcimer_sic_eco-r21e1: 30 passed` with the release bars (`runs/r21e1_release_signoff.txt`), and every own check passed on r21e1. The block is not signed off: no single `make signoff` has passed every check. Run r23, one clean `make signoff` of `bdcc9fd` (the head's flow: later commits change only comments and documents), gives `SIGNOFF PASS dulcimer_sic: 28 passed`, but the own clock check fails at FF, where pair 0's SRAMs lead their registers by 23.2 and 21.7 ps against at least 25 ps; `signoff/pending` lists it under `check-clock` with that figure (`runs/r23_clean_run.rst`). `runs/r21_clean_run.rst` is release 1.4's run record and `runs/releases.rst` describes every release.

![routed layout of release 1.4](runs/images/r21e1_routed.png)

Routed layout of release 1.4 (supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

## Targets and results

Figures are release 1.4's, read on r21e1 by `signoff run` with `--record` and by the own checks of `make eco-signoff` at `a833280` and `98dcbaf` (`runs/r21_clean_run.rst`). Release 1.4 was built before the tree step's register move, so these figures are not of the current flow. A limit is a maximum unless stated. Release targets are goals that the project set for a release beyond the specification's limits.

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | 32,800 cycles | 32,791 | bench `test=workload` |
| four-tap cancellation | 4,200 cycles | 4,084 | bench `test=workload` |
| cancellation and next redetection, time between two reports | 37,000 cycles | 36,971 | bench `test=workload`; own bench `make report-spacing`: 36,971 |
| residual read to write-back | 6 cycles | 3 | lane pipeline, by construction |
| testbench on RTL | all runs pass | 16 of 16 | `signoff run` |
| quarter-wave table at the ports | every single-entry change of one LSB or one bit changes a report | 4,367 of 4,367 table changes in the model; the RTL passes | own case `tests/own_cases/table`, `make quarter-wave` |
| line and branch coverage | 90% | 99.3%, 98.7% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | `signoff run` |
| placed cells | about 100,000 (1.5 times allowed) | 107,594 routed | `signoff run`, `check-cells` |
| starting utilization | 54% | 54% | `check-floorplan` |
| outline | about 1.6:1, die 48,700 to 48,780 um2 | 1.60:1, 48,769.8 um2 | `check-floorplan`, `signoff run` |
| routed utilization | 70% | 55.30% | `check-cells` |
| setup at SS / TT / FF, `func` | not negative (release target: +15 ps at SS) | +2.6 / +98.2 / +147.1 ps | `signoff run` |
| hold at SS / TT / FF, both modes | at least 6 ps | +23.6 / +20.9 / +7.6 ps | `signoff run` |
| slew | 320 ps | 315.9 ps (SS) | `signoff run` |
| clock-pin slew at TT | 60 ps | 46.8 ps | `signoff run` |
| port skew, `clk` | 50 ps | 38.7 ps | `signoff run` |
| SLVT share | 32% | 22.8% | `check-cells` |
| hold cells | release target: 2,000 | 2,245 | `check-clock` |
| `clk` insertion at SS | 400 ps | 385.9 ps | `check-clock` on sign-off's SPEF |
| `clk` skew at SS | 80 ps (release target: 70 ps) | 78.8 ps | `check-clock` |
| SRAM clock lead | 40 to 80 ps at SS, at least 25 ps at FF | 51.8 to 61.1 ps, 27.4 to 31.8 ps | `check-clock` |
| port registers from the mean `clk` arrival, SS and FF | release target: 20 ps | ingest -14.5 to +25.4 ps, `res_tready` -2.1 to +31.2 ps | `check-clock` |
| slice placement | 1 row or 2 um | passed | `check-slices` |
| spare cells | about 90 groups, cover within 20 um | 155 groups, 18.93 um | `check-spares` |
| scan chains | every chain flushes | 8 of 8 | `scan-flush` on the final netlist |
| detailed routing | no violation | 0 | router and `signoff run` |
| LVS | clean | passed | `signoff run` |
| static IR drop | 3% per rail | 0.97% | `signoff run` |
| DRC | clean | passed | `signoff run` |
| final netlist against the RTL | proved | passed | `signoff run` |
| gate-level bench | all pass | 24 of 24 | `signoff run` |
| equivalence, final against synthesized | proved | passed | `signoff run` |
| metal-only ECO | base layers and masks from V5 up frozen, listed nets alone | frozen 11 of 11, 2 of 2 nets, no cell added, moved or resized | `signoff run` (ECO configuration) |
| power at TT | figure | 94.83 mW (SRAMs 54.57 mW, estimate) | `signoff run` |
| standard-cell power | 41.8 mW at TT (release target: 40.30 mW) | 40.26 mW | `signoff run` |
| `make signoff` | figure | 3 h 6 min at ten threads (r21), then 17 min for the ECO stage and 35 min for `make eco-signoff` | runs r21 and r21e1 |
| CI | aim 20 min | 725 s (last CI report); local run of `bdcc9fd` in a fresh clone with an empty home and environment, beside run r23: 8 of 8 in 802 s | CI report and a local run |

## Closed and open

Closed: release 1.4 (r21e1) gives SIGNOFF PASS with and without the release bars in the ECO configuration, and every own check passes on it: floorplan (on its base r21), slices, cells, the scan check, scan flush, views, spares and the clock check at SS and FF in both modes. On this RTL an occasion's reports come at most 36,971 cycles apart on a 4,096-element grid, measured at the port by the testbench's workload run and by the own bench `make report-spacing` on a grid whose strongest candidate is detected first. Run r23 of the head's flow passes sign-off with 28 passed: setup +24.8 ps at SS, hold +9.9 ps at FF, worst slew 285.6 ps at SS and 231.2 ps at FF against 320 ps, with placement repair capping signal nets at 40 loads (`flow/scripts/resize_pre.tcl`), and the clock check passes at SS (`clk` skew 57.3 ps). The quarter-wave table probe `make quarter-wave` (in CI) passes on the RTL: its case generator shows in the model that each of 4,367 single-entry table changes (one LSB either way, or one bit inverted) changes the reported record, and the bench was seen to fail with one entry one LSB low. The design is flat, so flat timing across a hierarchy does not apply. Open, or thin:
- Release targets missed on r21e1: setup at SS (+2.6 ps against +15 ps), hold cells (2,245 against 2,000), `clk` skew at SS (78.8 ps against 70 ps) and the port registers' offset from the mean (up to +25.4 ps for ingest and +31.2 ps for `res_tready`, both at FF, against 20 ps). The specification's limits are met.
- No clean `make signoff` passes every check. r23 misses the own clock check at FF in both modes, listed in `signoff/pending` with its figure: SRAM clock lead of pair 0 at 23.2 ps (`u_ram/u_sram_a0`) and 21.7 ps (`u_ram/u_sram_b0`) against at least 25 ps; the other six leads are 26.1 to 34.6 ps. The cause was not analysed, and it is not mended.
- Release targets missed on r23: hold cells (2,375 against 2,000), the ingest registers' offset from the mean (up to +23.3 ps at FF against 20 ps) and standard-cell power (40.50 mW against 40.30 mW). It meets the setup target at SS (+24.8 ps against +15 ps) and the skew target (57.3 ps against 70 ps).
- `flow/eco/r21_skew.txt` runs on r21 at `c20a3ea` (the release 1.4 commands below); it is outside the build and CI.
- The route stage's hold stop uses the tree's port references. References chosen again after global routing (`make grt-hold-check`) were last read on r19 (29 endpoints up to 3.02 ps short of their margin) and not on any later run.
- The hold margins come from trial t72's measured gap (`runs/t72_hold_gap.rst`). The gap of later runs was not measured.
- The ECO stage's router check reads only a box around each touched net. Its stops on router violations and on unrouted nets have not been seen to fail.
- The spare flops' clock pins draw 199.0 uW (sign-off's power on r21e1).
- No register is gated in the RTL for power, and operand holding was not tried (design review P3 and P5).
- No top timing was run, and `signoff help closing` reports hold 4 to 6 ps worse in a top's flat timing.
- The branch trim runs only with `CLOCK_TRIM=1` and was not taken through routing.
- Five mutants survive the testbench and the own bench together.
- 13 of 44,083 compare points of the RTL check rest on 20,000 random cycles.
- Placement fences for the lanes and strips (record r08) were not adopted.
- The scan stitcher caps hops at 40 um between flops. Port hops are not capped, and the longest on r21e1 is 147.1 um (chain 3's `scan_out`, from the scan check).

## Using it

Tools: the installed `signoff` command, the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD with ORFS at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    python3 model/test_model.py && python3 model/gen_cases.py   # model self-tests, regenerate tests/cases and tests/own_cases
    signoff run signoff/dulcimer_sic.toml --only lock,design,bench   # testbench on RTL
    make xcheck                       # four-state check in Icarus
    make report-spacing               # time between reports on a full grid, own bench in Verilator
    make quarter-wave                 # quarter-wave table probe, the same bench on the one-record table case
    make place                        # synthesis through placement into build/flow
    make check-floorplan check-slices   # floorplan, scan and slice targets
    make finish                       # clock tree, routing, swap-only ECO, GDS
    make check-cells check-spares scan-flush   # cell mix, spare cover, scan chains
    make spares-again FLOW_VARIANT=r20   # spare groups placed again on a saved global placement, then the spare check
    make check-clock                  # clock tree on sign-off's extraction, after signoff run
    make views                        # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make signoff NUM_CORES=10         # whole build and sign-off (2 h 54 min in r23)
    bash .ci/run                      # what CI runs

Release 1.4 is rebuilt from a clean checkout of `c20a3ea` (the head's tree step builds a different tree) in two steps. The first ends with status 2 on the clock check's skew, which the ECO mends:

    make signoff NUM_CORES=10 FLOW_VARIANT=r21 SIGNOFF_ARGS=--record
    make signoff-eco BASE=r21 FLOW_VARIANT=r21e1 ECO_CHANGES=flow/eco/r21_skew.txt ECO_NETS=2 NUM_CORES=12 SIGNOFF_ARGS=--record
    signoff run signoff/dulcimer_sic_eco.toml -D variant=r21e1 -D base=r21 -D eco_nets=2 --release -j 12 --out build/signoff/release-eco-r21e1

Release 1.2's metal-only ECO (`flow/eco/r16_hold.txt`) stays in the tree for the record, outside the build and CI. It runs at commit `7d12adf` on run r16's build of `3639b57`, and no later layout needs it:

    make eco-metal BASE=r16 FLOW_VARIANT=r16e2 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=4
    make eco-check FLOW_VARIANT=r16e2   # the ECO stage's router check alone
    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
        -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497   # the ECO's sign-off

`build/` is kept outside the checkout (a link to a cache folder is fine), and every result is rebuilt from the committed files. The detailed route took 38.6 GB at ten threads in r21, so run nothing large beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dulcimer_sic` |
| `tb/` | top-level testbench (locked), report-spacing bench (also plays the quarter-wave table case), four-state check, scan flush, cell model for our own simulations |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases (locked, `MANIFEST.txt`) |
| `tests/own_cases/` | generated cases of the own benches (`MANIFEST.txt`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, slice placement, scan, clock tree, ECO and check scripts |
| `signoff/` | sign-off configurations of the block and of its metal-only ECOs, locked limits, and `pending` while an item is open |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table, records, releases |
