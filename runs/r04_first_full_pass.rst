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
