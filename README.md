# Dulcimer-SIC

Dulcimer-SIC is the PRS successive interference canceller of an LTE/NR handset modem's positioning subsystem, built as one ASAP7 hard macro for 1.0 GHz.
It takes a positioning occasion's de-staggered PRS grid over a 128-bit AXI4-Stream port, correlates each candidate cell against 32 delay bins in four rotator-MAC lanes,
picks up to four taps per cell, cancels the strongest cells from the grid in turn, and returns each cell's ID, taps and power on a 64-bit stream.
Cell lists, windows and thresholds come in over a daisy-chained register ring. The residual buffer is eight 256x128 SRAMs in two ping-pong halves.

![routed layout of run r11](runs/images/r11_routed.png)

Routed layout of run r11 (signal and clock wires, supplies hidden): SRAM pairs along the south edge, the read (green), write and ingest (yellow, cyan) slices in the channels, accumulator and phase columns (magenta, red) above them.

**Status: not signed off.** Run r11 is one `make signoff NUM_CORES=10 FLOW_VARIANT=r11 SIGNOFF_ARGS=--record` from a fresh clone of commit `107784d` with an empty build folder:
synthesis to GDS, the views, the project's own checks and `signoff run` in both modes at all three corners, in 2 h 48 min (`runs/r11_clean_run.rst`).
The verdict is SIGNOFF FAIL with 27 checks passed and one failed, `clocks`: the tree builder hung one register (`u_prs_gen/select_q[15]`) 116 um from its leaf buffer, and its clock pin slews 64.8 ps at TT against sign-off's 60 ps.
Setup (+21.7 ps at SS), hold (+2.0 ps at FF), data slew, DRC, LVS, routing, IR, power, the RTL check, the gate-level bench and the rest pass. The project's clock check misses the skew (85.1 ps against 80 ps) and meets insertion (389.4 ps) and the SRAM clock leads.
Release 1.0 is r11's build of commit `107784d` and is not signed off: `signoff run signoff/dulcimer_sic.toml -D variant=r11 --release` from a second clone of that commit gave
`SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: clocks, record`. The record check failed because that commit's `runs/signoff.csv` still held run r09's figures (power 98.5 against 103.8 mW, setup -0.5 against +21.7 ps); the figures of r11 are committed since.

After r11 the flow moves a register that the builder hangs more than 60 um from its leaf buffer to a near leaf (commit `782cc91`). Trial t14 took r11's placement through that tree, with the branch trim on, and then global and detailed routing, the swap ECO and GDS. Its `signoff run ... --record` followed, from a clone of `35aedb2` (`runs/r11_clock_trim.rst`).
The clock-pin slew is mended: the worst pin reads 51.0 ps at TT, and the clocks check passed (16 of 16). But hold misses by 0.4 ps at FF on two inputs of SRAM `u_sram_b3`, where r11 met it, so t14 is not signed off either. Its verdict: `SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: slack`; DRC, LVS, routing, the RTL check, IR (1.13% and 1.23%) and power (103.8 mW) pass as in r11.
The trim made the routed skew worse (99.8 ps against r11's 85.1 ps), so it is now off by default (`CLOCK_TRIM=1` turns it on), and the far-register move stays on. That combination has been judged only at the tree (322.2 to 414.8 ps before the trim in t14); the next `make signoff` from an empty build folder judges it.
`runs/signoff.csv` holds the figures of r11, the clean run; t14's recorded figures stay in its record (`runs/r11_clock_trim.rst`).

**RTL freeze.** The RTL was frozen at commit `c9dc33c`. One change followed, with its reason in the commit message: `d9822ce` declares the lane's tag pipeline as a packed array, because sign-off's RTL check could not pair the flops of the unpacked one (run r04).

## Targets and results

Figures come from run r11 (one clean `make signoff` at commit `107784d`, `runs/r11_clean_run.rst`) unless a row names run t14 (r11's placement with the far-register move and the branch trim from the tree on, `runs/r11_clock_trim.rst`).

| target | limit | measured | source |
|---|---|---|---|
| detection, 4,096 elements | at most 32,800 cycles | 32,791 | bench `test=workload`, r11 |
| four-tap cancellation | at most 4,200 cycles | 4,084 | bench `test=workload`, r11 |
| cancellation and next redetection | at most 37,000 cycles | 36,875 | bench `test=workload`, r11 |
| residual read to write-back | at most 6 cycles | 3 | by construction of the lane pipeline, not measured at the ports |
| testbench on RTL | all runs pass | 16 of 16 items | `signoff run`, r11 |
| line and branch coverage | 90% | 99.3% of lines, 98.7% of branches | `signoff run`, r11 |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% (five survivors) | `signoff run`, r11 |
| placed cells | about 50,000 in the statement of work, about 100,000 as corrected (1.5 times allowed) | 97,428 logic cells synthesized; 105,189 standard cells routed | `signoff run` and `check-cells`, r11 |
| starting utilization | 54% | 53.99% | `check-floorplan`, r11 |
| outline | about 1.6:1, die 48,700 to 48,780 um2 since RTL freeze | core 276.588 x 172.800 um (1.60:1), die 278.748 x 174.960 um, 48,769.8 um2 | `check-floorplan` and LEF, r11 |
| routed utilization | at most 70% | 55.58% | `check-cells`, r11 |
| setup, SS, `func` and `shift` | not negative | +21.7 ps in `func`, +582.9 ps in `shift`; t14: +21.8 ps in `func` | `signoff run`, r11 and t14 |
| hold, SS, TT and FF | not negative | +2.0 ps at FF (worst, both modes), +11.4 ps at TT, +19.9 ps at SS; t14: -0.4 ps at FF on two SRAM inputs (open) | `signoff run`, r11 and t14 |
| slew | Liberty's 320 ps | no pin over the limit | `signoff run`, r11 |
| clock-pin slew at TT | sign-off's 60 ps for ASAP7 | 64.8 ps on 1 of 14,036 pins in r11 (failed); 51.0 ps worst in t14 | `signoff run`, r11 and t14 |
| SLVT share | at most 32% | 22.8% | `check-cells`, r11 |
| hold buffers | as few as timing allows | 1,803 (r09: 2,641; r04: 8,613); t14: 1,781 | `check-clock`, r11 and t14 |
| `clk` insertion delay at SS | at most 400 ps | 389.4 ps in `func` and `shift`; t14: 370.3 ps | `check-clock`, r11 and t14 |
| `clk` skew at SS | at most 80 ps | 85.1 ps (open); t14: 99.8 ps | `check-clock`, r11 and t14 |
| SRAM clock lead over the channel registers, SS | 40 to 80 ps | 46.9 to 53.0 ps, every SRAM inside; t14: 46.7 to 53.4 ps | `check-clock`, r11 and t14 |
| slice placement | 1 row or 2 um from the slot | passed | `check-slices`, r11 |
| scan chains | every chain flushes, `scan_en` rule held | 8 of 8 (1,873 or 1,874 flops on `clk`, 922 on `ring_clk`) | `scan-flush` on `6_final.v`, r11 |
| detailed routing | no violation | 0 violations after 1 h 18 min at ten threads, 37.9 GB; routing check passed | router and `signoff run`, r11 |
| LVS | clean | passed (7 of 7) | `signoff run`, r11 |
| static IR drop | 3% per rail | 1.14% on VDD, 1.23% on VSS at TT, fed only where the chip's M8 straps cross the M7 pins (21.6 um a rail, `doc/integration.rst`) | `signoff run`, r11 |
| DRC | clean | passed, 0 violations on 101 of 504 windows | `signoff run`, r11 |
| final netlist against the RTL | proved | passed (7 of 7; 12 of 44,083 compare points rest on random cycles) | `signoff run`, r11 |
| gate-level bench on the final netlist | all pass | 24 of 24 items | `signoff run`, r11 |
| equivalence, final against synthesized | proved | passed | `signoff run`, r11 |
| power at the signed-off period | figure | 103.8 mW at TT | `signoff run`, r11 |
| `make signoff`, whole build | figure | 2 h 48 min at ten threads (r09: 5 h 39 min) | run r11 |
| CI | aim 20 min | 849 s for a full `.ci/run` on this machine at nice 19 (session before r11); the landing's own CI time is in its report | trial c1 |

## What is closed and what is open

Closed in run r11 (passed in sign-off or in the project's own checks): the testbench on RTL and on the final netlist, coverage, mutants (five survivors, see below),
size against the corrected plan, equivalence of the final and the synthesized netlist, the final netlist against the RTL, structure, crossings, placement, macros, grid,
routing, DRC, LVS, power, IR, corners, parasitics, setup and hold in both modes at every corner, data slew, capacitance and fanout, constraints and exceptions, the die area,
and the project's checks of the floorplan, slices, cell mix, utilization and the scan chains (with the `scan_en` rule asserted). The clock tree now meets its insertion target
and the SRAM clock lead window at SS, and hold repair needs 1,803 buffers (r04: 8,613).

Open:
- `clocks` in sign-off: one clock pin slews 64.8 ps at TT against 60 ps in r11. With the far-register move (trial t14) the worst clock pin slews 51.0 ps at TT, and sign-off's clocks check passed (16 of 16) there.
- Hold in trial t14: -0.4 ps at FF on two SRAM inputs of pair 3 (`u_ram/ce_q[7]` to `u_sram_b3` `ce_in`, and `addr_in[5]`), in both modes. Pair 3's SRAM clock leads by 16.2 to 16.5 ps at FF against 18.7 to 19.3 ps in r11, and the SRAM's 50 ps hold binds at FF, where the lead has no window. The swap ECO's own view, with both corners loaded, did not show those paths as misses, so it did not touch them. r11 met hold there (+2.0 ps worst).
- `check-clock`: `clk` skew at SS is 85.1 ps against 80 ps in r11. The far register above set the latest arrival. Its row in `signoff/pending` gives the figures, the cause and the attempts.
- The branch trim lowers the skew at the tree (t13: 70.2 ps against r11's 103.2 ps), but in t14 a move overshot and left the spread at 95.0 ps: its acceptance rule takes a move that lowers the latest arrival while the spread grows (`runs/r11_clock_trim.rst`).
- The rerouting ECO (`flow/scripts/eco.tcl`) routes every net again instead of the touched ones, so it is out of the flow. The swap-only ECO ran in r11 and mended the flow's last hold miss (two grid inputs at -2.3 ps) by Vt swaps.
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
    make signoff NUM_CORES=10                        # whole build to GDS, then views, own checks and the sign-off command side by side (2 h 48 min in r11)
    bash .ci/run                                     # what CI runs

`build/` is kept outside the checkout (a link to a cache folder is fine); every result is rebuilt from the committed files.
The flow's detailed route needs about 38 GB at ten threads, so run nothing large beside it. The clock branch trim runs only with `CLOCK_TRIM=1` (trial t14).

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
