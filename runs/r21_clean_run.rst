Run r21 and its ECO r21e1: release 1.4
=======================================

Run r21 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r21 SIGNOFF_ARGS=--record`` in a fresh clone of ``56c75e5`` with an
empty build folder (a link to ``/var/cache/dulcimer_r21``), 22:08 on 2026-12-28 to 01:14 on 2026-12-29. Against run r20 only
the spare script changed: a grid point with no room within 8 rows, such as the one in SRAM b1's halo, now finds its group up
to 40 rows away. ``signoff/pending`` held r20's spare miss (``check-spares``) during the run. Sign-off passed and so did the
spare check, but the own clock check failed on skew at SS. A metal-only ECO on r21's final database, variant r21e1, mended
that.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            22:12        3 min 13 s, 104,024 cells
global placement     22:41        27 min 6 s
detailed placement   22:43        spare check on ``3_place.odb``: 155 groups, every function cell covered
clock tree           23:02        18 min 59 s; spare check on ``4_cts.odb`` passed
global routing       23:12        9 min 46 s; 10 endpoints below their margin after the stage's repair, 5 after the three
                                  rounds, none after 6 swaps to slower cells; spare check on ``5_1_grt.odb`` passed
detailed routing     00:31        1 h 19 min at ten threads, peak 38.6 GB, 0 violations
fill and swap ECO    00:34        +7.89 ps of setup and +8.16 ps of hold in the flow's routed mode before the swaps; 4 setup
                                  swaps, +23.72 ps after them
sign-off and checks  01:14        ``make signoff`` ended with status 2, on the clock check alone
===================  ===========  ==========================================================================================

The spare checks at placement, tree and global routing were run by hand on the saved databases while the run went on.

Sign-off and the own checks
---------------------------

``signoff run signoff/dulcimer_sic.toml -D variant=r21 -j 10 --record`` gave::

    SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Floorplan, slices, cells, the scan check, scan flush, views and the spare check passed (155 groups, every function cell within
20 um of a spare of each kind). The clock check failed at SS in both modes::

    FAIL clk skew 92.7 ps between late arrivals at u_ram/pair_rvalid[3]$_SDFF_PP0_/CLK (293.1 ps) and u_lane_2/rd_word[15]$_DFF_P_/CLK, limit 80 ps

The cause is one register. ``u_ram/pair_rvalid[3]`` (the read-valid flag that enables lane 3's read clock gates) sits in
pair 2's channel at (167.6, 35.1) um and is a direct sink of the fifth-level net ``clknet_5_21_0_clk_regs``. The tree step's
long-net split found that net's sinks up to 95.5 um from its buffer and moved the buffer from (168.5, 94.8) to (168.1, 35.2) um,
next to this register::

    clock_split_far: clknet_5_21_0_clk_regs (worst sink slew 144.6 ps, 99.6 um of half-perimeter, sinks up to 95.5 um away) moves clkbuf_5_21_0_clk_regs from (168.5, 94.8) to (168.1, 35.2)

The register was then clocked 14 ps before every other register (the next are a spare flop at 307.1 ps and lane 3's product
registers from 309.6 ps). The latest registers, lane 2's read registers behind their gate copies, arrive at 385.9 ps, so
without this one register the skew is 78.8 ps.

The ECO, variant r21e1
----------------------

The change list ``flow/eco/r21_skew.txt`` moves the register's clock pin to ``clknet_leaf_430_clk_regs``, the ungated leaf net
of its neighbours (nine registers at 320 to 336 ps, the nearest 10.3 um away). Its paths have room for the later edge: +69.6
ps of hold at D and +51.4 ps at SI at FF, and +521 ps of setup at SS into lane 3's clock gates. It was made with::

    make eco-metal BASE=r21 FLOW_VARIANT=r21e1 ECO_CHANGES=flow/eco/r21_skew.txt NUM_CORES=8

in r21's clone (with the change list copied in; its content is that of ``a833280``). The stage took 17.4 minutes. No cell
was added, moved or resized, no spare was used, and the two touched nets were routed again on M1 to M5 in two rounds (round 1
left two corner-spacing markers, one on each net, which round 2 routed around). 106,172 nets were held.

=============================================  ============  ============
figure (flow's extraction)                     r21           r21e1
=============================================  ============  ============
worst setup, SS                                +5.6 ps       +2.6 ps
setup at ``pair_rvalid[3]``/D, SS              +240.0 ps     +263.7 ps
worst hold, FF                                 +7.8 ps       +7.6 ps
hold at ``pair_rvalid[3]``/D, FF               +69.6 ps      +52.3 ps
``clk`` skew at SS (clock check)               92.7 ps       78.8 ps
=============================================  ============  ============

The worst setup endpoint, an ingest input (``grid_tdata``), lost 3 ps. That was not traced. The ECO routed the fifth-level net
again, which can move the arrivals of the leaves below it.

Sign-off of r21e1
-----------------

``make eco-signoff BASE=r21 FLOW_VARIANT=r21e1 ECO_NETS=2 NUM_CORES=12 SIGNOFF_ARGS=--record``, in a fresh clone of ``a833280``
with r21's build folder, 01:45 to 02:19, gave::

    SIGNOFF PASS dulcimer_sic_eco-r21e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed 11 of 11 against r21 (base layers, pins, outline and every mask from V5 up), with no cell added, moved,
resized or removed and 2 nets re-routed, the two of the change list. Sign-off's own skew figure went from 82.1 to 69.4 ps. The
own checks passed: slices, cells, the scan check, scan flush, the spare check (155 groups, worst 18.93 um) and the clock check at
SS and FF in both modes::

    ok   clk skew 78.8 ps between late arrivals at spare_c19_r05_dff_1/CLK (307.1 ps) and u_lane_2/rd_word[15]$_DFF_P_/CLK, limit 80 ps

The floorplan check failed there, because it looked for the variant's own floorplan and placement databases, which an ECO
variant does not have. ``98dcbaf`` makes it read the base's, since the frozen check holds the variant's cells and pins to the
base's. ``make eco-signoff-checks BASE=r21 FLOW_VARIANT=r21e1`` in a clone of ``98dcbaf`` then passed, 02:21 to 02:30: the floorplan check on r21, and slices, cells, the scan check and scan flush on r21e1 again.

Figures
-------

==========================================  ==============================  ==========================================
figure                                      r21e1 (release 1.4)             r19 (release 1.3)
==========================================  ==============================  ==========================================
setup, ``func``, SS / TT / FF               +2.6 / +98.2 / +147.1 ps        +25.9 / +106.8 / +153.7 ps
hold, both modes, SS / TT / FF              +23.6 / +20.9 / +7.6 ps         +29.5 / +21.3 / +10.1 ps
hold cells                                  2,245                           2,141
hold cells in pair channels 0 to 3          168 / 34 / 224 / 34             161 / 33 / 129 / 25
standard-cell power at TT                   40.26 mW                        40.24 mW
clock network / registers / logic / leak    9.80 / 12.02 / 18.44 / 1.36 mW  9.83 / 12.03 / 18.38 / 1.36 mW
total power at TT (SRAMs 54.57 mW)          94.83 mW                        94.81 mW
``clk`` insertion / skew at SS              385.9 / 78.8 ps                 368.6 / 65.6 ps
``clk`` insertion / skew at FF              247.9 / 61.3 ps                 255.3 / 68.6 ps
SRAM clock lead, SS / FF                    51.8 to 61.1 / 27.4 to 31.8 ps  55.4 to 62.3 / 28.0 to 35.3 ps
ingest registers from the mean, SS / FF     -14.5 to +15.7 / -0.2 to +25.4  -10.3 to +21.0 / +4.7 to +29.5 ps
``res_tready`` registers, SS / FF           -2.1 to +17.7 / +12.5 to +31.2  -0.2 to +13.0 / +6.4 to +19.4 ps
port skew, ``clk``                          38.7 ps                         28.0 ps
clock-pin slew at TT                        46.8 ps                         55.7 ps
worst slew                                  315.9 ps (SS)                   294.0 ps (FF)
placed cells                                107,594                         107,732
SLVT share                                  22.8%                           23.0%
routed utilization                          55.30%                          55.32%
spare groups, worst cover                   155, 18.93 um                   146, 19.55 um
wire, vias                                  580,443 um, 1,056,187           577,886 um, 1,056,857
static IR drop                              0.97%                           0.91%
==========================================  ==============================  ==========================================

Setup at SS is r21's +5.6 ps less 3 ps from the ECO, and well under release 1.3's. Its worst endpoints are ingest inputs
(``grid_tdata``), whose registers sit up to 15.7 ps after the mean at SS. The layout picture is ``images/r21e1_routed.png``
(``make image FLOW_VARIANT=r21e1``).

The release run
---------------

``signoff run signoff/dulcimer_sic_eco.toml -D variant=r21e1 -D base=r21 -D eco_nets=2 --release -j 12 --out
build/signoff/release-eco-r21e1``, from a clone of ``98dcbaf`` with r21's build folder, 02:19 to 02:47, gave ``SIGNOFF PASS dulcimer_sic_eco-r21e1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check passing 20 of 20 (excerpt
``r21e1_release_signoff.txt``).

Not done
--------

- The hold gap was not measured, and ``make grt-hold-check`` was not run on r21's global-routing database.
- No block-configuration release run (``signoff/dulcimer_sic.toml --release``) was made on r21e1. The ECO configuration
  holds every check and limit of the block's.
