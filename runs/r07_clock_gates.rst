r07: clock gate copies
======================

Run r05 found that each of the 126 clock gates grows a branch of up to 849 registers, four or five levels deep, and that the tree builder then
delays the ungated tree to match. We split each gate before the tree is built (``clock_clone_gates`` in ``flow/scripts/clock_tree.tcl``, called
from ``cts_pre.tcl``). The registers of a gate are halved along the longer side of their bounding box until no group holds more than
``CTS_GATE_REGISTERS``, and each group gets its own copy of the gate (same enable and test enable), placed at the group's centre.
Legalization after the tree moves the copies onto rows.

The trials below start from r04's placed database, build only the tree (``do-4_1_cts`` without the repair hook, four threads, one to three
minutes each) and are measured by ``flow/scripts/check_clock.tcl`` at the slow corner with placement parasitics, as in r05. r05c is the flow's
tree from r06 on, without copies.

=======  ==========================================  ======  =============  ========
trial    change over r05c                            copies  clk insertion  clk skew
=======  ==========================================  ======  =============  ========
r05c     none                                        0       563.1 ps       90.5 ps
k1       at most 48 registers a gate                 239     503.9 ps       74.0 ps
k2       k1, sink clusters of 40 and at most 60 um   239     506.9 ps       77.3 ps
k3       k1, ``-no_insertion_delay``                 239     567.8 ps       191.0 ps
k4       at most 24 registers a gate                 544     566.7 ps       98.1 ps
k5       at most 96 registers a gate                 107     568.4 ps       141.4 ps
=======  ==========================================  ======  =============  ========

The targets are 400 ps and 80 ps. At the fast corner k1 gave 303.1 ps and 57.5 ps, and ``ring_clk`` stayed at 288 to 297 ps in every trial.

k1's paths show where the rest of the insertion goes. The port and its driver take 41 ps, one delay buffer ahead of the register tree 60 ps,
and the register tree itself is a binary H-tree of BUFx24 cells, eight levels of 37 to 55 ps each, so that the ungated leaves are clocked at
about 460 ps and the latest gated ones at 504 ps::

    2   18.4   83.1   41.3   41.3 ^ clk (in)
    1    9.6   20.6   60.5  101.8 ^ delaybuf_13_clk/Y (BUFx24_ASAP7_75t_R)
    1    3.0   13.5   42.9  144.7 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_R)
    2   16.5   23.5   37.4  182.2 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_R)
   ...
    6   18.6   24.9   54.6  460.2 ^ clkbuf_leaf_48_clk_regs/Y (BUFx24_ASAP7_75t_R)

k2 tried to save one level of the H-tree with larger clusters, and k3 to drop the delay buffer. Neither helped: k2 moved a few sinks, and
without the delay buffers (k3) the skew rose to 191 ps. Smaller groups (k4) make the gates' own tree deeper,
and larger ones (k5) leave deep branches under some gates. The flow takes k1's 48 registers a gate from run r07 on. It meets the skew target
before routing and misses insertion by about 100 ps, which is the H-tree's depth at this size and not the gates.
