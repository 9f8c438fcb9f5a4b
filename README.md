# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes, picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream. Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

The current RTL is built by run r20, one clean `make signoff` from `4b34023` with no ECO. Sign-off gave `SIGNOFF PASS dulcimer_sic: 28 passed`, and 29 passed with the release bars (`runs/r20_release_signoff.txt`), but the own spare check failed, so r20 is not signed off in full and is not a release. The last release, 1.3, is run r19. It was built from the RTL before the sequencer's fix, so on it the first cancellation of an occasion can wait for a sequence preparation and two reports can come up to 37,954 cycles apart. `runs/releases.rst` describes every release and its open items.

![routed layout of run r20](runs/images/r20_routed.png)

Routed layout of run r20 (supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

## Targets and results

Figures are run r20's: one clean `make signoff` from a fresh clone of `4b34023`, with no ECO (`runs/r20_clean_run.rst`). Its record is in `cdf3558`. Later commits change the documents, the own bench for the time between reports, CI and the spare script (`flow/scripts/spares.tcl`, not yet through a build), not the RTL. A limit is a maximum unless stated.

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | 32,800 cycles | 32,791 | bench `test=workload` |
| four-tap cancellation | 4,200 cycles | 4,084 | bench `test=workload` |
| cancellation and next redetection, time between two reports | 37,000 cycles | 36,971 | bench `test=workload`; own bench `make report-spacing`: 36,971 |
| residual read to write-back | 6 cycles | 3 | lane pipeline, by construction |
| testbench on RTL | all runs pass | 16 of 16 | `signoff run` |
| line and branch coverage | 90% | 99.3%, 98.7% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | `signoff run` |
| placed cells | about 100,000 (1.5 times allowed) | 107,354 routed | `signoff run`, `check-cells` |
| starting utilization | 54% | 54% | `check-floorplan` |
| outline | about 1.6:1, die 48,700 to 48,780 um2 | 1.60:1, 48,769.8 um2 | `check-floorplan`, `signoff run` |
| routed utilization | 70% | 55.24% | `check-cells` |
| setup at SS / TT / FF, `func` | not negative (release 1.3: +15 ps at SS) | +15.6 / +101.7 / +151.7 ps | `signoff run` |
| hold at SS / TT / FF, both modes | at least 6 ps | +23.5 / +18.3 / +11.4 ps | `signoff run` |
| slew | 320 ps | 307.3 ps (SS) | `signoff run` |
| clock-pin slew at TT | 60 ps | 50.1 ps | `signoff run` |
| port skew, `clk` | 50 ps | 37.5 ps | `signoff run` |
| SLVT share | 32% | 22.8% | `check-cells` |
| hold cells | release 1.3: 2,000 | 2,102 (r16: 3,983) | `check-clock` |
| `clk` insertion at SS | 400 ps | 382.9 ps | `check-clock` on sign-off's SPEF |
| `clk` skew at SS | 80 ps (release 1.3: 70 ps) | 67.3 ps | `check-clock` |
| SRAM clock lead, SS | 40 to 80 ps | 56.1 to 65.8 ps | `check-clock` |
| port registers from the mean `clk` arrival, SS and FF | release 1.3: 20 ps | ingest +5.1 to +30.7 ps, `res_tready` +1.0 to +39.2 ps | `check-clock` |
| slice placement | 1 row or 2 um | passed | `check-slices` |
| spare cells | about 90 groups, cover within 20 um | 148 groups, 24.54 um (missed: 142 cells) | `check-spares` |
| scan chains | every chain flushes | 8 of 8 | `scan-flush` on `6_final.v` |
| detailed routing | no violation | 0 | router and `signoff run` |
| LVS | clean | passed | `signoff run` |
| static IR drop | 3% per rail | 1.15% | `signoff run` |
| DRC | clean | passed | `signoff run` |
| final netlist against the RTL | proved | passed | `signoff run` |
| gate-level bench | all pass | 24 of 24 | `signoff run` |
| equivalence, final against synthesized | proved | passed | `signoff run` |
| metal-only ECO | base layers frozen, listed nets alone | release 1.2's r16e2: frozen 11 of 11, 3 of 3 nets; not rehearsed on r19 or r20 | `signoff run` (ECO) |
| power at TT | figure | 94.64 mW (SRAMs 54.57 mW, estimate) | `signoff run` |
| standard-cell power | 41.8 mW at TT (release 1.3: r16's 40.30 mW) | 40.07 mW | `signoff run` |
| `make signoff` | figure | 3 h 23 min at ten threads | run r20 |
| CI | aim 20 min | 687 s (last CI report); local run of `600143b` in a fresh clone with an empty home and environment: 7 of 7 in 652 s | CI report and a local run |

## Closed and open

Closed: run r20, one clean `make signoff` from `4b34023` with no ECO, gave `SIGNOFF PASS dulcimer_sic: 28 passed`. Its own checks passed except the spare check: floorplan, slices, cells, scan check, scan flush, views and the clock check at SS and FF in both modes. On the current RTL an occasion's reports come at most 36,971 cycles apart on a 4,096-element grid, measured at the port by the testbench's workload run and by the own bench on a grid whose strongest candidate is detected first (`make report-spacing`, which fails on the RTL before `4b34023` with 37,954 cycles). The design is flat, so flat timing across a hierarchy does not apply. Open, or thin:
- r20 is not signed off in full: its spare check failed. The locked pending list admits only its own row, so the miss is listed here and not in `signoff/pending`. 142 function cells just above SRAM b1, in the square from x = 120 to 140 um and y = 80 to 100 um, lie more than 20 um from the nearest spare of some kind, up to 24.54 um. The spare script drops the grid point at x = 133 um, y = 78 um, which lies in the SRAM's halo, because it searches only 8 rows (2.2 um) up and down from a point, and the cover points count that point as placed. The script now looks for such a point's group up to 40 rows away and names the group where it lands. That change was tried only on r20's global placement, where it placed the missing group, and it needs a new run, so release 1.3 (r19) stays the last release, with the first cancellation's wait.
- Release 1.3's targets missed on r20: hold cells 2,102 against 2,000, and the port registers at up to +30.7 ps (ingest, FF) and +39.2 ps (`res_tready`, FF) from the mean against 20 ps. On r19 the ingest registers missed the target after three attempts at their branch (`runs/release13_trials.rst`), and the `res_tready` registers met it.
- Port skew rose from r19's 28.0 ps to 37.5 ps (limit 50 ps), and setup at SS from +25.9 ps to +15.6 ps (release 1.3's target +15 ps).
- The stop after global routing cleared r20's ingest inputs by 9 swaps to slower cells, on the stage's own port references (the tree's written SDC). On r19's database, references chosen again after global routing (`make grt-hold-check`) read 29 endpoints up to 3.02 ps short of their margin; r20's was not read that way.
- The hold margins come from trial t72's measured gap (`runs/t72_hold_gap.rst`), as the plan's rule over every endpoint gave 25.8 to 101.7 ps on r16 (`runs/r16_hold_gap.rst`). The gaps of r19 and r20 were not measured.
- No metal-only ECO was rehearsed on r19 or r20; the ECO stage's router check reads only a box around each touched net, and its stops have not been seen to fail.
- The spare flops' clock pins drew 190.4 uW in r20.
- No register was gated in the RTL for power, and operand holding was not tried (design review P3 and P5).
- No top timing was run, and `signoff help closing` reports hold 4 to 6 ps worse in a top's flat timing.
- The branch trim runs only with `CLOCK_TRIM=1` (trials t14 and t15) and was not taken through routing.
- Five mutants survive the testbench and the own bench together (`signoff run --only coverage,mutants`).
- 12 of 44,083 compare points of the RTL check rest on 20,000 random cycles.
- Placement fences for the lanes and strips (record r08) were not adopted.
- The scan stitcher caps hops at 40 um, and its longest port hop is 177.0 um on r16's placement (`runs/r16_scan_hops.rst`).
- `hold_gap.py`'s check against sign-off's worst hold passes on t72 at every corner and mode once shift mode's `scan_en` case is held back while the constraints are read; r16's shift dumps were taken the old way and were not measured again.
- The integration notes' tables come from release 1.3's views (r19); r20's views were written but the notes were not regenerated from them.

## Using it

Tools: the installed `signoff` command, the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD with ORFS at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    python3 model/test_model.py && python3 model/gen_cases.py   # model self-tests, regenerate tests/cases and tests/own_cases
    signoff run signoff/dulcimer_sic.toml --only lock,design,bench   # testbench on RTL
    make xcheck                       # four-state check in Icarus
    make report-spacing               # time between reports on a full grid, own bench in Verilator
    make place                        # synthesis through placement into build/flow
    make check-floorplan check-slices   # floorplan, scan and slice targets
    make finish                       # clock tree, routing, swap-only ECO, GDS
    make check-cells check-spares scan-flush   # cell mix, spare cover, scan chains
    make spares-again FLOW_VARIANT=r20   # spare groups placed again on a saved global placement, then the spare check
    make check-clock                  # clock tree on sign-off's extraction, after signoff run
    make views                        # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make signoff NUM_CORES=10         # whole build and sign-off (3 h 17 min in r19)
    bash .ci/run                      # what CI runs

Release 1.2's metal-only ECO (`flow/eco/r16_hold.txt`) stays in the tree for the record, outside the build and CI. It runs at commit `7d12adf` on run r16's build of `3639b57`, and the current layout does not need it:

    make eco-metal BASE=r16 FLOW_VARIANT=r16e2 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=4
    make eco-check FLOW_VARIANT=r16e2   # the ECO stage's router check alone
    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
        -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497   # the ECO's sign-off

`build/` is kept outside the checkout (a link to a cache folder is fine), and every result is rebuilt from the committed files. The detailed route took 39 GB at ten threads in r16, so run nothing large beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dulcimer_sic` |
| `tb/` | top-level testbench (locked), report-spacing bench, four-state check, scan flush, cell model for our own simulations |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases (locked, `MANIFEST.txt`) |
| `tests/own_cases/` | generated cases of the own benches (`MANIFEST.txt`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, slice placement, scan, clock tree, ECO and check scripts |
| `signoff/` | sign-off configuration, locked limits, and `pending` while an item is open |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table, records, releases |
