# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![routed layout of run r12](runs/images/r12_routed.png)

Routed layout of run r12 (signal and clock wires, supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: signed off.** Run r12 is one `make signoff NUM_CORES=10 FLOW_VARIANT=r12 SIGNOFF_ARGS=--record` from a fresh clone of commit `d2d0d11` with an empty build folder:
synthesis to GDS, the views, the project's own checks and `signoff run` in both modes at all three corners, in 3 h 15 min (`runs/r12_clean_run.rst`).
Its verdict is `SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every own check of `make signoff` passed, the clock check included.
Setup is +24.3 ps at SS and hold +1.4 ps at FF; DRC, LVS, routing, IR, power, the RTL check and the gate-level bench pass.
**Release 1.0** is r12's build, released from commit `a81aa25`, the commit that holds r12's record: `signoff run signoff/dulcimer_sic.toml -D variant=r12 --release` from a clone of `a81aa25`
on r12's build folder gave `SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record check passed, 18 of 18), in 36 minutes at ten threads.

**Release 1.1: not signed off yet.** Release 1.1 is to keep release 1.0's function, outline and frequency with at most 41.8 mW of standard-cell power at TT on the workload, 15% under release 1.0's 49.21 mW; `signoff/dulcimer_sic.toml` holds that goal.
The lever is the clock tree, whose buffers were all BUFx24 and drew 17.9 mW in the branches that run every cycle (`runs/r12_power_baseline.rst`). The flow now builds small leaves and resizes the buffers below the clock gates (`runs/r13_power_trials.rst`).
Run r13, one clean `make signoff` of that flow from commit `7192256`, met the goal with 39.49 mW, but gave `SIGNOFF FAIL dulcimer_sic: 26 passed; failed: slack, clocks`: hold -0.08 ps at FF on one ingest input and 70.3 ps of slew at TT on one clock pin, and the project's clock check read 89.6 ps of skew against 80 ps (`runs/r13_clean_run.rst`).
After r13 the flow gives a far register a buffer of its own (commit `a9535ca`), which mends the slew at the tree. Aiming the early gated branches at the mean arrival took the skew to 61.4 ps at the tree (trial t29), but through global routing the ingest read -21.8 ps of setup, so that step was switched off by default; more hold margin on the port registers was reverted with it (`60569e3`). Trial t31, with neither, read -16.1 ps on the same path at the same stage, where r13 read +38.8 ps, so the trials' global routing does not reproduce r13's and the cause of that loss is open. The skew and hold misses have no fix that has held, the three misses stand in `signoff/pending`, and release 1.0 stays the release.

Two changes took r11's failing build to r12. The flow moves a register that the tree builder hangs more than 60 um from its leaf buffer to a near leaf (commit `782cc91`);
r11 had one at 116 um, whose clock pin slewed 64.8 ps at TT against sign-off's 60 ps, and r12's worst clock pin reads 48.6 ps.
The flow's own mode gives the SRAM clock pins 6 ps more hold uncertainty than the other clock pins (commit `d2d0d11`), because hold repair on estimated wires left the SRAM inputs +3.1 ps at FF in r11
and -0.4 ps in trial t14; r12 reads +7.7 ps there. Commits after `d2d0d11` change only documents, comments, the record and code that the flow does not run by default (the trim's acceptance rule, and a late-register move added in `3bdfa69` and removed in `3f52179`).

**RTL freeze.** The RTL was frozen at commit `c9dc33c`. One change followed, with its reason in the commit message: `d9822ce` declares the lane's tag pipeline as a packed array, because sign-off's RTL check could not pair the flops of the unpacked one (run r04).

## Targets and results

Figures come from run r12 (one clean `make signoff` at commit `d2d0d11`, `runs/r12_clean_run.rst`) unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload`, r12 |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload`, r12 |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload`, r12 |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench on RTL | all runs pass | 16 of 16 items | `signoff run`, r12 |
| line and branch coverage | 90% | 99.3% of lines, 98.7% of branches | `signoff run`, r12 |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% (five survivors) | `signoff run`, r12 |
| placed cells | about 50,000 in the statement of work, about 100,000 as corrected (1.5 times allowed) | 97,428 logic cells synthesized; 105,759 standard cells routed | `signoff run` and `check-cells`, r12 |
| starting utilization | 54% | 53.99% | `check-floorplan`, r12 |
| outline | about 1.6:1, die 48,700 to 48,780 um2 since RTL freeze | core 276.588 x 172.800 um (1.60:1), die 278.748 x 174.960 um, 48,769.8 um2 | `check-floorplan` and LEF, r12 |
| routed utilization | at most 70% | 55.67% | `check-cells`, r12 |
| setup, SS, `func` and `shift` | not negative | +24.3 ps in `func`, +583.6 ps in `shift` | `signoff run`, r12 |
| hold, SS, TT and FF | not negative | +1.4 ps at FF (worst, both modes), +8.5 ps at TT, +21.5 ps at SS; SRAM inputs +7.7 ps at FF | `signoff run`, r12 |
| slew | Liberty's 320 ps | no pin over the limit (worst 301.5 ps at SS) | `signoff run`, r12 |
| clock-pin slew at TT | sign-off's 60 ps for ASAP7 | 48.6 ps worst of 14,036 pins (r11: 64.8 ps, failed) | `signoff run`, r12 |
| SLVT share | at most 32% | 22.7% | `check-cells`, r12 |
| hold buffers | as few as timing allows | 2,373 (r11: 1,803; r04: 8,613) | `check-clock`, r12 |
| `clk` insertion delay at SS | at most 400 ps | 380.5 ps in `func` and `shift` | `check-clock`, r12 |
| `clk` skew at SS | at most 80 ps | 78.7 ps in `func` and `shift` (r11: 85.1 ps) | `check-clock`, r12 |
| SRAM clock lead over the channel registers, SS | 40 to 80 ps | 49.2 to 56.2 ps, every SRAM inside | `check-clock`, r12 |
| slice placement | 1 row or 2 um from the slot | passed | `check-slices`, r12 |
| scan chains | every chain flushes, `scan_en` rule held | 8 of 8 (1,873 or 1,874 flops on `clk`, 922 on `ring_clk`) | `scan-flush` on `6_final.v`, r12 |
| detailed routing | no violation | 0 violations after 1 h 31 min at ten threads, 38.1 GB; routing check passed | router and `signoff run`, r12 |
| LVS | clean | passed (7 of 7) | `signoff run`, r12 |
| static IR drop | 3% per rail | 1.16% on VDD, 1.25% on VSS at TT, fed only where the chip's M8 straps cross the M7 pins (21.6 um a rail, `doc/integration.rst`) | `signoff run`, r12 |
| DRC | clean | passed, 0 violations on 101 of 504 windows | `signoff run`, r12 |
| final netlist against the RTL | proved | passed (7 of 7; 12 of 44,083 compare points rest on random cycles) | `signoff run`, r12 |
| gate-level bench on the final netlist | all pass | 24 of 24 items | `signoff run`, r12 |
| equivalence, final against synthesized | proved | passed (6 of 6) | `signoff run`, r12 |
| power at the signed-off period | figure | 103.78 mW at TT: SRAMs 54.57 mW (6.82 mW each, estimate), standard cells 49.21 mW (clock network 18.85, registers 11.90, combinational 18.46), leakage 1.47 mW | `signoff run`, r12; `runs/r12_power_baseline.rst` |
| standard-cell power, release 1.1 goal | at most 41.8 mW at TT | 49.21 mW in release 1.0 (r12); 39.49 mW in r13, which is not signed off | `signoff run`, r12 and r13 |
| `make signoff`, whole build | figure | 3 h 15 min at ten threads (r11: 2 h 48 min) | run r12 |
| CI | aim 20 min | 591 s for the last landing (stop 13); `.ci/run` in a fresh clone with an empty build folder and home passed 6 of 6 steps in 579 s at `bd72ef0` (at nice 19 beside run r13) and in 661 s at `7f60e33` (beside a trial at eight threads), whose constraint change was reverted since | CI report and local runs |

## Release 1.0 and the first release 1.1 build

Both columns come from `signoff run` and the project's checks in one clean `make signoff` each. Run r13 is not signed off.

| figure | release 1.0 (r12, `d2d0d11`) | release 1.1 attempt (r13, `7192256`) |
|---|---|---|
| verdict | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 26 passed (slack, clocks) |
| total power, TT, workload | 103.78 mW | 94.06 mW |
| SRAMs (estimate: 2.82 mW Liberty and 4.0 mW access charge each) | 54.57 mW | 54.57 mW |
| standard cells (goal at most 41.8 mW) | 49.21 mW | 39.49 mW |
| clock network | 18.85 mW | 9.22 mW |
| registers | 11.90 mW | 11.84 mW |
| combinational logic | 18.46 mW | 18.43 mW |
| leakage | 1.47 mW | 1.35 mW |
| setup at SS, `func` | +24.3 ps | +25.3 ps |
| hold at FF / TT / SS | +1.4 / +8.5 / +21.5 ps | -0.08 / +11.9 / +17.8 ps |
| worst clock-pin slew at TT | 48.6 ps | 70.3 ps (limit 60) |
| `clk` insertion and skew at SS | 380.5 ps, 78.7 ps | 364.8 ps, 89.6 ps (limit 80) |
| `clk` insertion and skew at FF | 269.2 ps, 70.2 ps | 257.1 ps, 87.8 ps |
| ingest port registers from the mean `clk` arrival, SS / FF (clock check, flow's extraction) | +0.7 to +18.9 / +5.7 to +22.6 ps | -15.5 to +10.4 / +6.3 to +21.1 ps |
| hold buffers | 2,373 | 1,863 |
| SLVT share | 22.7% | 23.0% |
| IR, worst rail | 1.25% | 1.00% |
| mutants | 90% and 90%, five survivors | 90% and 90%, the same five |
| `make signoff` | 3 h 15 min | 3 h 07 min |

## What is closed and what is open

Closed in run r12 (passed in sign-off and in the project's own checks): the testbench on RTL and on the final netlist, coverage, mutants (five survivors, see below),
size against the corrected plan, equivalence of the final and the synthesized netlist, the final netlist against the RTL, structure, crossings, placement, macros, grid,
routing, DRC, LVS, power, IR, corners, parasitics, setup and hold in both modes at every corner, data slew, capacitance and fanout, clock-pin slew and port skew,
constraints and exceptions, the die area, and the project's checks of the floorplan, slices, cell mix, utilization, the clock tree (insertion, skew and SRAM leads at SS)
and the scan chains (with the `scan_en` rule asserted). Nothing was pending for release 1.0; the rows now in `signoff/pending` are run r13's misses.

Open, or thin:
- Release 1.1 is not signed off. Run r13 met the power goal and missed hold by 0.08 ps at FF, one clock pin's slew and the clock check's skew (`signoff/pending`). The slew fix is judged at the tree only; the skew and hold misses have no fix that held through global routing (`runs/r13_clean_run.rst`).
- Commit `60569e3` reverts the port registers' hold margin with a wrong reason: it blames that change for the ingest's setup loss in trial t30, but trial t29 without it lost the same, so the loss comes from the mean-target tree.
- Probe after r13: the project's clock check reads the flow's own extraction (`6_final.spef`). Read with sign-off's SS extraction instead, release 1.0's tree gives 82.5 ps of skew, not 78.7 ps, so its 80 ps target is met only with the flow's extraction (r13: 99.0 ps against 89.6 ps). The check has not been changed to read sign-off's extraction.
- No register was gated in the RTL for power, and operand holding in the lanes was not tried (design review P3 and P5).
- Margins are small: hold +1.4 ps at FF on `scan_in[0]` into the ingest's scan chain, and `clk` skew 1.3 ps inside the 80 ps target. `signoff help closing` reports that hold inside a block read 4 to 6 ps worse in a top's flat timing than alone; no top timing was run here.
- Hold repair needs 2,373 buffers against r11's 1,803 (2,072 against 1,628 at the tree), the cost of the SRAM inputs' 6 ps of extra flow margin; how many of them sit on SRAM input paths was not counted.
- The branch trim (`CLOCK_TRIM=1`, off by default) now refuses moves that widen the spread of arrivals. At the tree it gained 3 ps of skew on r11's placement (trial t15), and it was not taken through routing. A late-register move (trial t16) gained 1 ps and was removed. The latest registers, `u_ram` flops beside pair 3, have no earlier leaf within reach (`runs/r11_clock_trim.rst`).
- The rerouting ECO (`flow/scripts/eco.tcl`) routes every net again instead of the touched ones, so it is out of the flow. The swap-only ECO runs in the flow; in r12 it mended setup (-2.7 to +19.5 ps in its view) and one slew driver.
- The swap ECO's own view prints a setup figure of -1,149.6 ps after its swaps in some runs (t14, e7, e8; not in r12), which no group report shows and sign-off does not see. Its cause is not known.
- Five mutants survive the testbench. Four leave every port trace unchanged in all 12 bench runs, and one only moves record timing that the specification leaves free (`runs/r09_mutant_survivors.rst`). No test was added.
- The RTL check proves 44,071 of 44,083 compare points; 12 (`restart_term_q` of the lanes) rest on 20,000 random cycles.
- Placement fences for the lanes and strips (record r08) were tried and not adopted.
- The views have not been used at a top (`doc/integration.rst`).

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
    make signoff NUM_CORES=10                        # whole build to GDS, then views, own checks and the sign-off command side by side (3 h 15 min in r12)
    bash .ci/run                                     # what CI runs

`build/` is kept outside the checkout (a link to a cache folder is fine); every result is rebuilt from the committed files.
The flow's detailed route needs about 38 GB at ten threads, so run nothing large beside it. The clock branch trim runs only with `CLOCK_TRIM=1` (trials t14 and t15).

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
| `runs/` | run table and records |
