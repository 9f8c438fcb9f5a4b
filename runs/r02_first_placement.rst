r02: first placement
====================

The netlist of 21:04 (before the start-phase and multiplier changes of the lanes) was taken through the floorplan, power grid, slice placement,
scan stitching and timing-driven global placement. The floorplan script sized the core at 54% starting utilization and an aspect of 1.6.

========================  ==============================
figure                    value
========================  ==============================
die                       278.0 x 174.7 um
core                      275.8 x 172.5 um, 47,589 um2
utilization               54% (cells, taps and SRAMs)
instances                 108,039
global placement          42.7 min, 2 threads
WNS, TNS at SS            -78 ps, -1,366 ps
========================  ==============================

The worst paths ended in the lanes::

    u_lane_3/start_phase_q[13]   -78.0 ps   from u_prs_gen/row_restart[10], 25 gates of a carry chain
    u_lane_3/qs_low_q[23]        -39.5 ps   multiplier tree
    u_lane_3/prod_i_q[14]        -35.8 ps   second multiplier stage

The start phase ``8192 + k'f`` plus the restart term was one 16-bit three-operand add behind a mux in that netlist.
The fix (commits ``4156de4`` and ``2735d99``) registers the offset product in two halves and the restart term, gives each lane a local copy of the comb size,
and moves the multipliers to a carry-save tree. On synthesis with ideal clocks the lanes' worst slack went from +92 ps to +155 ps.
Run r03 places the fixed netlist.

The floorplan check passed on outline, SRAM orientation and position, blockages, taps (every point within 24.9 um of a tap), pin sides and order,
supply layers and connectivity, and the scan chains (seven of 1,796 or 1,797 flops on ``clk`` and one of 922 on ``ring_clk``).
It failed on the lanes: global placement centred lanes 0, 1 and 2 outside their SRAM pairs (lane 0 at x = 38.5 um against pair 0 at 44.0 to 91.5 um).
