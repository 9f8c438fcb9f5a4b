Run r16: release 1.2's build
============================

Run r16 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r16 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``3639b57``
beside the lock, with an empty build folder (a link to ``/var/cache/dulcimer_r16``) and no pending file, started at 07:23.
Against run r15 (``939d9f8``) it changes three things, each traced on r15's own build (``r15_clean_run.rst``): the long-net split
buffers of the tree take their input one level up, a leaf's far spare flops share a buffer at most four to one within 15 um,
and the spare lattice starts on the core's edges.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            07:29        6 min 18 s
floorplan            07:32
global placement     08:05        32 min 6 s; 146 spare groups, 1,752 cells (114 on the grid, 22 of them cover points, 32 in
                                  the channels)
detailed placement   08:08        spare cover 19.55 um worst (``buf``), every function cell within 20 um of each kind
clock tree           08:22        14 min 29 s; one long net split, 146 spare flops on the tree, 66 spare clock buffers;
                                  3,692 hold buffers, hold not repaired to its margin (-5.55 ps at the tree's end, flow mode)
global routing       08:35        12 min 51 s; 37 buffers removed for setup, 328 hold buffers added, hold again not repaired
                                  to its margin (+0.21 ps on ``u_ingest/port_data[20]``, flow mode)
detailed routing     10:21        1 h 45 min 46 s at ten threads, peak 39.3 GB, 0 violations, 588,579 um of wire,
                                  1,071,752 vias
fill and swap ECO    10:25        see below
final report, GDS    10:32
===================  ===========  ==========================================================================================

The tree
--------

At the tree stage (placement parasitics, SS, ``func``), ``clk`` read 411.2 ps of insertion and 70.1 ps of skew with the spare
flops, and 407.5 ps and 66.4 ps for the function registers alone (r15 at the same stage: 438.4/97.1 and 426.7/85.4 ps). The
130 ingest port registers sat +8.1 to +38.1 ps from the mean (r15: +9.4 to +28.7 ps), and that cost hold repair: the
registers of ``clkbuf_leaf_1`` and ``clkbuf_leaf_5``, at the west edge, arrived at 399 to 400 ps, because their fifth-level
net ``clknet_5_0__leaf_clk_regs`` (17 sinks) runs far and its worst sink slewed under ``clock_split_slew`` (100 ps), so it was not
split. At FF, ``u_ingest/port_data[27]`` was captured 88 ps after its port's reference register and already had eight hold
buffers; the repair ran out of room against setup at -5.6 ps (flow mode, with the port registers' 14 ps of hold
uncertainty), and added 3,692 hold buffers in all against r15's 2,560. On global routing's parasitics the same registers
arrive earlier, setup on the ingest paths read -6.0 ps in repair_timing's table, the repair removed 37 buffers and added
328, and hold ended at +0.21 ps in flow mode, whose 14 ps of hold uncertainty on the port registers is sign-off's 8 ps plus
6 ps, so about +6.2 ps in sign-off's terms.

The swap ECO
------------

On the routed database, in the flow's own mode with OpenRCX parasitics, the swap ECO read -16.64 ps of setup (three ingest port
registers below zero) and -1.50 ps of hold (``u_ingest/port_last``'s scan-in) before its swaps. It swapped one driver for slew
and 80 cells to a faster Vt for setup, none for hold, and read +13.39 ps and -1.50 ps after them. The scan-in of
``u_ingest/port_last`` is driven straight by ``u_lane_1/det_inc_q[14]``, about 77 um away across the block, and the flop sits
behind ``clock_far_buffer_0``, the far-register buffer of the tree; its path has no cell that a Vt swap could slow. In the
flow's mode the port registers carry 14 ps of hold uncertainty, so -1.50 ps there is +4.50 ps with sign-off's 8 ps.

Sign-off and the own checks
---------------------------

``make signoff`` ran the views, the own checks and ``signoff run ... --record`` after the GDS (10:33 to 11:18), then the clock
check and the spare check on sign-off's extraction; it ended at 11:29, 4 h 6 min after its start, with a non-zero status
because sign-off failed. Verdict: ``SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: goals; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The one failed item is ``hold_slack_ns: 0.004497 (at least 0.006)``.

=====================================================  ==================================================================
figure (sign-off on r16)                               value
=====================================================  ==================================================================
setup, ``func``, SS / TT / FF                          +16.7 / +126.8 / +180.8 ps (worst at SS ``u_ram/ce_q[0]``)
hold, both modes, FF / TT / SS                         +4.5 / +17.3 / +33.5 ps; worst at FF ``u_ingest/port_last`` SI,
                                                       then +8.76 ps on ``u_lane_3/x_i_neg_q[1]`` SI
clock-pin slew at TT (limit 60 ps)                     47.8 ps worst, passed
port skew, ``clk`` (limit 50 ps)                       33.9 ps at SS, 35.9 ps at FF (``u_result/res_tdata[3]``)
standard-cell power at TT (goal at most 41.8 mW)       40.30 mW: clock network 9.75, registers 12.03, combinational 18.53,
                                                       leakage 1.36 mW; total with the SRAMs 94.87 mW
IR drop, worst rail                                    0.93%
cells, area, wire                                      109,599 placed, 15,094 um2 of standard cells, 588,580 um of wire
mutants, coverage                                      90% and 90% (the same five survivors), 99.3% of lines, 98.7% of
                                                       branches
=====================================================  ==================================================================

Own checks, all passed: the floorplan, slices, cells (SLVT 22.6% of 109,599, utilization 55.49%), the scan flush (8 chains), the
spare check (146 groups whole, tied and clocked, none used, every function cell within 20 um of a free spare of each kind,
19.55 um worst; 1,752 cells, 208.6 um2, 6.2 uW of leakage at TT by Liberty, 69.6 fF of spare flop clock pins; sign-off puts
187.7 uW in the spare flops, all of it their clock pins, and 5.8 uW in the gates and ties) and the clock check on sign-off's
extraction in both modes:

=====================================================  ======================  ======================
figure (sign-off's extraction, ``func``)               SS                      FF
=====================================================  ======================  ======================
``clk`` insertion, every register (limit 400 ps)       378.6 ps                259.0 ps
``clk`` skew, every register (limit 80 ps)             76.3 ps                 70.8 ps
``clk`` insertion and skew, function registers         374.7 ps, 72.4 ps       256.0 ps, 67.8 ps
``clk`` mean register arrival                          335.6 ps                213.9 ps
SRAM leads (window 40 to 80 ps at SS)                  51.3 to 58.1 ps         --
``ring_clk`` insertion and skew                        234.7 ps, 33.2 ps       146.8 ps, 26.0 ps
ingest registers from the mean                         +7.3 to +26.4 ps        +16.0 to +37.7 ps
``grid_tready`` register from the mean                 -2.9 ps                 +8.3 ps
``res_tready`` registers from the mean                 +2.8 to +34.3 ps        +10.5 to +37.6 ps
hold buffers in the block                              3,983                   --
=====================================================  ======================  ======================

The latest register is a spare flop, ``spare_c23_r05_dff_1``, and the latest function register ``u_peak/tap_gain_i[36]`` at SS;
the earliest is ``u_lane_3/product_sum_q[121]`` at 302.3 ps. Against r15 the split buffer's leaves no longer set the tail.
The block holds 3,983 hold buffers (r15: 2,620; r14: 2,041), 3,929 of them BUFx2 RVT. Where they sit, counted on r16e2's final
database (the ECO adds none) by the last part of the name (``hold<N>``) and the cell's centre:

=====================================================  ======
region                                                 buffers
=====================================================  ======
SRAM row (y below 85 um), west of pair 0 (x < 44.3)    1,100
SRAM row, channel of pair 0 / 1 / 2 / 3                420 / 112 / 1,059 / 53
SRAM row, east of pair 3                               12
above the SRAM row, x < 70 / 70 to 139 / 139 to 210    249 / 421 / 356
above the SRAM row, x from 210 um                      201
=====================================================  ======

By the module in their names: 1,131 in ``u_ram`` (the SRAM inputs' 50 ps of hold), 335 in ``u_ingest``, 257 in ``u_lane_2``,
92 in ``u_seq``, 76, 61 and 2 in lanes 0, 1 and 3, 64 in ``u_prs_gen``, and 1,961 on nets of the top level, which the flat netlist
names without a module. The channel counts are the clock check's own (``check-clock``).

The hold goal and the rehearsal
-------------------------------

The miss is the scan-in of ``u_ingest/port_last``: its chain predecessor ``u_lane_1/det_inc_q[14]`` drives it straight over
about 77 um, and the flop's clock comes through ``clock_far_buffer_0``, late against the predecessor's. The rehearsal of the
metal-only ECO stage puts one spare buffer in front of that pin (``eco_metal_stage.rst``, variant r16e1). It meets the hold goal
there (+8.76 ps at FF on sign-off's figures), but sign-off's routing check fails it on three M3 corner-spacing markers of the
re-routed net. With the stage's router check added, variant r16e2 makes the same change clean in two rounds and passes every
item of sign-off; it is release 1.2 (``eco_metal_stage.rst``, README).

