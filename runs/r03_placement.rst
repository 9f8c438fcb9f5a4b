r03: placement of the fixed lanes
=================================

Commit ``2735d99`` (the lanes with the carry-save multipliers, the registered offset product and the local comb copy) was synthesized and taken
through the floorplan, power grid, slice placement, scan stitching, timing-driven global placement, repair_design and detailed placement
with four threads. Global placement took about 30 minutes.

===============================  ====================================================
figure                           value
===============================  ====================================================
die, core                        278.7 x 175.0 um, 276.6 x 172.8 um (aspect 1.601)
starting utilization             53.94% (cells, taps and SRAMs over the core)
standard cells                   100,375 without taps, 14,095 um2, 21.9% SLVT, 6.9% LVT
scan                             14,036 flops in seven chains of 1,873 or 1,874 on ``clk`` and one of 922 on ``ring_clk``
WNS, TNS at SS                   -15.8 ps, -31 ps (two endpoints below zero)
slice check                      every sliced register within 0.027 um of its slot
floorplan check                  pass
===============================  ====================================================

The two failing endpoints are SRAM chip-enable registers fed by the sequencer's element counter::

    u_ram/ce_q[4]    -15.8 ps
    u_ram/ce_q[0]    -15.6 ps
    u_ram/read_q[0]  +16.5 ps
    grid_tready      +50.9 ps (output, 650 ps budget outside)

Against r02 the worst slack moved from -78 ps to -15.8 ps, inside the -50 ps aim for placement, before any timing repair.
Timing repair after the clock tree and an extra register on the enable path are the next steps.

Global placement still centres lanes 1 and 2 over the neighbouring pairs (lane 1 at x = 79 um over pair 0, lane 2 at x = 193 um over pair 3).
The slices hold their slots, so the read and write registers stay at the SRAM pins, but the lane arithmetic above them is spread.
The floorplan check prints the lane centres as a figure. Region constraints for the lanes have not been tried.

The picture ``images/r03_placed.png`` shows the SRAM pairs along the south edge, the read registers (green) and the write and ingest registers
(yellow, cyan) in the channels, and the accumulator and phase columns (magenta, red) above each channel.

The project's own checks were each seen to fail once on a damaged copy of a placed database:
the floorplan check on a copy with SRAM ``u_sram_b1`` turned to R0 ("not MX", and its blockage reported missing),
the slice check on a copy with one sliced register moved ("SLICES FAIL: 1 misses"),
and the scan check on a copy with two scan inputs swapped. The four-state check fails with ``+inject_x``.
