r04: first full pass
====================

The design at commit ``b4bd956`` (RTL unchanged since ``2735d99``) was built from an empty folder through synthesis and placement with eight threads,
then taken through the clock tree, global and detailed routing with the flow of commit ``621763b`` onwards, whose changes touch only the
clock-tree stage and later ones. Synthesis and placement gave a database bit-identical to r03's (same ``3_place.odb`` checksum with four threads there
and eight here), so r03's placement figures hold for r04.

Clock tree
----------

The first two attempts stopped in the clock-tree hooks, on a proc that split hierarchical buffer names at the slash
(``invalid command name "NULL"``) and on ``[ERROR EST-0104] inconsistent parasitics state`` in repair, because ``global_connect`` came after the last
parasitics estimate. Both were fixed in the scripts. The stage then took 11 minutes, of which repair took 4.

In the flow's own mode ``scan_en`` was first timed at the core period with half a period of input delay, which made its 14,000-flop fan-out the worst
path at -723 ps and would have sent repair after it. That mode now gives ``scan_en`` ten core periods, since it only changes with the clocks at the
shift period. Sign-off's modes hold it by case analysis and are unchanged.

==========================================  =====================================================
figure                                      value
==========================================  =====================================================
setup WNS before repair, ``func``, SS       -87 ps (lane offset registers and SRAM enables)
setup and hold WNS after repair, flow mode  +12.8 ps and +8.8 ps at the worst of SS and FF
hold buffers                                7,772, most on scan-in paths
SRAM clock lead, slow corner                38.9 to 67.9 ps (pair 0 needed the second buffer)
``clk`` insertion and skew, slow corner     615.9 ps and 159.1 ps (targets 400 ps and 80 ps)
``ring_clk`` insertion and skew             296.1 ps and 22.8 ps
slice check                                 every sliced register within 0.027 um of its slot
cells, SLVT, utilization                    111,746 standard cells without taps, 19.9% SLVT, 55.8%
==========================================  =====================================================

The tree misses both of its targets. Run r05 tried four other trees on this placement.

Global route
------------

Global routing found no overflow on any layer (M2 35% used, M3 25%, M4 19%, M6 12%, M5 4%, M7 under 1%) and 743 mm of wire.
Repair with global-route parasitics started from -11.1 ps of setup (``u_ram/ce_q[0]``) and ended at +11.4 ps, resizing 14 cells and inserting
11 buffers for slew and 632 hold buffers. The antenna check found no violation. The stage took 23 minutes, 10 of them in pin access.

Detailed route and finish
-------------------------

Detailed routing on ten threads took 2 hours 29 minutes and 40.5 GB at its peak. The first pass left 29,098 violations, 19,700 of them on M2
(end-of-line keep-out, shorts and spacing where pin access crowds), then 3,339, 2,071 and finally 0 after the stubborn-tile passes.
The router and the antenna check report no violation. The routed block has 570 mm of wire and 1,091,138 vias.
The final report's own static IR analysis, with the flow's default sources and activity, read 4.13% on ``VDD`` and 4.00% on ``VSS``;
sign-off's figures with the block's sources and workload are below.
The GDS merge and both abstract views (``make views`` writes them one corner a session) followed without error.

The picture ``images/r04_routed.png`` shows the routed block (signal and clock wires, supplies hidden) with the slices highlighted as in r03.

Sign-off
--------

``signoff run signoff/dulcimer_sic.toml -D variant=r04 --record`` ran every check in 40 minutes on ten jobs. The verdict was SIGNOFF FAIL,
with 23 checks passed, ``size`` open, and ``rtl``, ``drc``, ``slack`` and ``electrical`` failed. Those four were listed in ``signoff/pending``
after the run had started. ``runs/signoff.csv`` holds its figures.

=========================  =====================================================================================
check                      result
=========================  =====================================================================================
slack                      setup +13.7 ps (``func``, SS) and +415 ps (``shift``, SS); hold +11.1 ps at SS, -4.3 ps at FF on 2 of 28,439 endpoints
electrical                 slew over 320 ps on 33 pins at SS (worst 390 ps) and 16 at FF (worst 333 ps)
drc                        30 of M4.W.3 on the east edge and 28 of M5.W.3 on the north edge, at the port pins
rtl                        2,407 of 13,999 registers differ from the RTL; 195 and 120 registers without a partner
size                       97,032 cells without buffers and ties, against 75,000
gatesim, equiv, lvs        pass (24, 6 and 7 items)
ir                         0.42% on VDD and 0.50% on VSS, fed at every M7 pin shape
power                      95.4 mW at 1.0 GHz on the workload
=========================  =====================================================================================

The two hold misses are scan-in paths (``u_ingest/skid_last`` to ``u_lane_0/tag_q[3][9]``). The port pins are drawn 0.048 um wide by
``flow/scripts/floorplan.tcl``, which on M4 and M5 is an even multiple of the minimum width that the deck forbids.
The hold, slew and pin-width misses want a scripted ECO on the routed database (or, for the pins, a new floorplan), and none has been written.
The RTL check's unpartnered registers start in the two-dimensional ``tag_q`` arrays, while equivalence against the synthesized netlist passes,
so the index order of those arrays is the first thing to examine. It has not been diagnosed.

Own checks on the final database, with the final report's extracted parasitics:

======================  ==============================================================================
check                   result
======================  ==============================================================================
``check-slices``        pass, every sliced register within 0.027 um of its slot
``check-cells``         pass, 112,598 cells, SLVT 19.7%, utilization 55.89%
``check-floorplan``     pass
``check-clock``         fail, ``clk`` insertion 583.7 ps and skew 154.1 ps at SS; SRAM leads 44.0 to 69.2 ps; 8,613 hold buffers
``scan-flush``          pass, eight chains of 1,873 or 1,874 flops on ``clk`` and 922 on ``ring_clk``, 142 s
======================  ==============================================================================
