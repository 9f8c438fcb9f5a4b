r05: clock tree trials
======================

Run r04's tree misses both of its targets, so four more trees were built on the same placed database (``3_place.odb`` of r03 and r04, which are
bit-identical) with the SRAM clock pins detached, and measured before timing repair by ``flow/scripts/check_clock.tcl`` at the slow corner with
placement parasitics. Only the tree builder's arguments changed. Each build took two to three minutes on two threads.

=======  =====================================================================  =============  ========
trial    tree builder arguments beyond the flow's                               clk insertion  clk skew
=======  =====================================================================  =============  ========
r04      buffers BUFx4, BUFx8, BUFx12 (the flow's setting)                      615.9 ps       159.1 ps
r05a     as r04, with ``-balance_levels``                                       615.9 ps       159.1 ps
r05b     as r04, sink clusters of 40 and at most 80 um                          592.7 ps       128.7 ps
r05c     buffers BUFx12, BUFx16f, BUFx24, root buffer BUFx24                    563.1 ps       90.5 ps
r05d     r05b and r05c together                                                 597.5 ps       148.8 ps
=======  =====================================================================  =============  ========

The targets are 400 ps and 80 ps. ``ring_clk`` stayed at 295 to 296 ps and 16 to 23 ps in every trial.

The clock paths of r04 show where the time goes. The tree builder treats the 66 clock gates as sinks of a separate tree and
the 4,321 ungated registers as another, then balances the two. The gates sit four levels below the port (about 267 ps), and each gated branch of up to
849 registers adds four or five levels more. To match the slowest of them, the builder puts four delay buffers (about 150 ps) ahead of the ungated tree,
whose own eight levels then reach about 576 ps. The gated branches differ in depth: lane 2's ``run_clk`` registers are clocked at 457 to 501 ps, while the
ungated registers of lane 3 reach 616 ps, and these two ends set the skew.

None of the trials meets either target, and r05c, the best, still misses skew by 10 ps. Stronger buffers shorten every level, so they help both figures,
while larger clusters alone or combined change the depth of some branches and not others. The flow takes r05c's buffers from run r06 on.
Building the gated branches and the ungated tree to the same depth by hand (clock gates at one level of a common trunk, and
``clock_tree_synthesis -clk_nets`` on the branches) is the next step for the targets, and has not been tried.
