Run r20: the clean build of the sequencer's fix
===============================================

Run r20 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r20 SIGNOFF_ARGS=--record`` in a fresh clone of ``4b34023`` with an
empty build folder (a link to ``/var/cache/dulcimer_r20``) and no pending file, 17:20 to 20:43 on 2026-12-28. Against release
1.3 (run r19) only the RTL changed, in ``rtl/sic_seq.sv``, and the locked testbench was copied again.

Why the RTL changed
-------------------

During the first pass the sequencer prepares the next candidate's sequence into the free generator bank while the current one
is detected. Nothing was prepared during the last first-pass detection, so after the ranking the two banks held the last two
candidates detected. When the strongest candidate was another one, the first cancellation waited in ``S_FETCH`` for a whole
preparation, ``12 + NSYM x (27 + m0 / 32 + m0 mod 32)`` cycles (980 with NSYM = 8 and m0 = 2047). Beat 1's counters start at
the first residual read, so neither count showed the wait, and the testbench's pair figure, then the sum of the two counts,
read 36,875 while the workload case's first two reports came 37,282 cycles apart. On a grid whose strongest candidate is
detected first, with m0 = 2047, they came 37,954 cycles apart, against 37,000.

Now the sequencer takes the strongest candidate of the earlier first-pass detections as the one to prepare during the last
first-pass detection. The last candidate detected stays in the other bank, so the first cancellation finds its sequence
whichever candidate ranks first. The locked testbench now gives the pair figure as the time between two reports at the port.

======================================================  ===========  ===========
time between reports, 4,096 elements                    before       after
======================================================  ===========  ===========
workload case, largest (testbench, ``test=workload``)    37,282       36,971
case ``spacing``, reports 0 to 1 (``make report-spacing``)  37,954       36,971
case ``spacing``, reports 1 to 2                          36,971       36,971
======================================================  ===========  ===========

The "before" column of the workload case is the figure that the locked testbench's new pending row gave for the RTL before
the fix; the own bench measured 37,282 there too. The counts in beat 1 (32,791 for a detection, 4,084 for a cancellation) did
not change, and every record stayed bit-exact.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            17:24        3 min 49 s, 104,024 cells
global placement     17:51        24 min 35 s
clock tree           18:15        21 min 44 s; setup +13.3 ps and hold -12.4 ps in the flow's mode after its repair
global routing       18:31        15 min 47 s; 16 endpoints below their margin after the stage's repair, 8 after the three
                                  rounds, none after 9 swaps to slower cells
detailed routing     19:57        1 h 26 min 10 s at ten threads, peak 38.4 GB, 0 violations
fill and swap ECO    20:00        before the swaps -26.21 ps setup and +6.04 ps hold in the flow's routed mode; 3 slew,
                                  5 setup and 10 hold swaps; after them +16.21 ps and +8.76 ps
final report, GDS    20:05
sign-off and checks  20:43        ``make signoff`` ended with status 2, on the spare check alone
===================  ===========  ==========================================================================================

Sign-off and the own checks
---------------------------

``signoff run signoff/dulcimer_sic.toml -D variant=r20 -j 10 --record`` gave::

    SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed except the spare check: floorplan, slices, cells, the scan check (8 chains, 14,036 flops, no hop over 40
um), scan flush, views, and the clock check at SS and FF in both modes. The spare check failed::

    FAIL 142 function cells have no free spare of every function within 20.0 um, 0 of them lost it to used spares
         uncovered cells by 20.0 um square (x and y ranges in um):
         x  120.0 to  140.0  y   80.0 to  100.0    142 cells

The uncovered cells sit in the dense band just above SRAM b1, whose halo reaches y = 85.62 um. The staggered grid has a point
at x = 133.08 um, y = 78.08 um, inside the halo. The spare script searches 8 rows (2.16 um) up and down from a point and gives
up, and the cover points are chosen against the grid points before any is placed, so nothing replaces it. The groups either
side (``spare_c10_r07`` and ``spare_c14_r07``, at y = 85.9 um) and those of the next row (y = 99.9 um) leave the cells 20.1
to 24.5 um from a spare of some kind. r19's database is gone with its machine and was not read for this; its spare check passed
at 19.55 um. After r20 the script was changed: a point that finds no room within 8 rows looks for it up to 40 rows away and
names its group where it lands, so that it takes no other point's name. ``make spares-again FLOW_VARIANT=r20`` removes the
spare groups from r20's saved global placement, places them again with the current script and runs the spare check on the
result. With the changed script it placed 155 groups instead of 148, among them ``spare_c12_r08`` (its flop at x = 133.1 um,
y = 86.1 um), and no cell of the square above SRAM b1 stayed uncovered. The check still failed on 52 cells in the SRAM row
(x = 80 to 200 um, y below 80 um), where global placement leaves cells that legalization moves out; with the script as r20 ran
it, the same check read 200 cells, 132 of them above SRAM b1. r20's routed database had no uncovered cell in the SRAM row.
Its effect on a routed build is not known until the next run.

==========================================  ==============================  ==========================================
figure                                      r20                             r19 (release 1.3)
==========================================  ==============================  ==========================================
setup, ``func``, SS / TT / FF               +15.6 / +101.7 / +151.7 ps      +25.9 / +106.8 / +153.7 ps
hold, both modes, SS / TT / FF              +23.5 / +18.3 / +11.4 ps        +29.5 / +21.3 / +10.1 ps
hold cells                                  2,102                           2,141
hold cells in pair channels 0 to 3          111 / 20 / 48 / 70              161 / 33 / 129 / 25
standard-cell power at TT                   40.07 mW                        40.24 mW
clock network / registers / logic / leak    9.63 / 12.00 / 18.44 / 1.36 mW  9.83 / 12.03 / 18.38 / 1.36 mW
total power at TT (SRAMs 54.57 mW)          94.64 mW                        94.81 mW
``clk`` insertion / skew at SS              382.9 / 67.3 ps                 368.6 / 65.6 ps
``clk`` insertion / skew at FF              259.6 / 70.8 ps                 255.3 / 68.6 ps
SRAM clock lead, SS / FF                    56.1 to 65.8 / 28.1 to 39.1 ps  55.4 to 62.3 / 28.0 to 35.3 ps
ingest registers from the mean, SS / FF     +5.1 to +25.3 / +18.7 to +30.7  -10.3 to +21.0 / +4.7 to +29.5 ps
``res_tready`` registers, SS / FF           +1.0 to +30.1 / +11.4 to +39.2  -0.2 to +13.0 / +6.4 to +19.4 ps
port skew, ``clk``                          37.5 ps                         28.0 ps
clock-pin slew at TT                        50.1 ps                         55.7 ps
worst slew                                  307.3 ps (SS)                   294.0 ps (FF)
placed cells                                107,354                         107,732
SLVT share                                  22.8%                           23.0%
routed utilization                          55.24%                          55.32%
spare groups, worst cover                   148, 24.54 um                   146, 19.55 um
wire, vias                                  580,513 um, 1,053,412           577,886 um, 1,056,857
static IR drop                              1.15%                           0.91%
==========================================  ==============================  ==========================================

The skew and insertion figures are the clock check's on sign-off's SS and FF extraction (sign-off's own skew figure is 67.4
ps). The layout picture is ``images/r20_routed.png`` (``make image FLOW_VARIANT=r20``).

The release run
---------------

``signoff run signoff/dulcimer_sic.toml -D variant=r20 --release -j 14``, from a clone of ``cdf3558`` (r20's record) with
r20's build folder, 20:45 to 21:17, gave ``SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record check passing 19 of 19 (excerpt ``r20_release_signoff.txt``). The release bars cover sign-off's
checks only, so this does not make r20 a release while its spare check fails.

Not done on r20
---------------

- The integration notes were not regenerated from r20's views, since r20 is not a release.
- The hold gap was not measured, and ``make grt-hold-check`` was not run on r20's global-routing database.
- No metal-only ECO was rehearsed.
