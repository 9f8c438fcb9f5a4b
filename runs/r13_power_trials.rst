Trials t17 to t27: a clock tree sized for power
===============================================

Release 1.0 (run r12) spends 17.9 mW of its 49.2 mW of standard-cell power in the clock buffers that run in every cycle, and every one
of them is a BUFx24 (``r12_power_baseline.rst``). These trials rebuilt the tree on run r12's placed database (``3_place.odb``) with
ORFS ``do-cts`` at four threads, about ten minutes each, and judged it there. Each trial database was then read by
``flow/scripts/check_clock.tcl`` at SS and FF in ``func`` (placement parasitics) and by ``flow/scripts/power_estimate.tcl`` at TT with
the workload's activity from r12's sign-off run. The tree's new buffers take the activity of the gate or port that drives their
branch, so a branch behind an open gate counts at its gate's rate and one behind a closed gate at almost nothing.

The estimate was first run on r12's routed database with sign-off's TT extraction. It gave 48.76 mW of standard cells against
sign-off's 49.21 mW (clock network 18.4 mW against 18.85 mW). On r12's tree database with placement parasitics it gives 49.42 mW.
Both builds have the same gates, so this compares the estimate with sign-off on one gating only. Run r13 gives the second
comparison (see ``r13_clean_run.rst``).

Why every buffer was a BUFx24
-----------------------------

The flow gave the builder ``-buf_list "BUFx12 BUFx16f BUFx24"`` and let it choose the tree and leaf buffers, and it chose the
strongest of the list at every level (we did not trace its selection rule in the source). A leaf drives about 17 registers
and a few microns of wire, about 20 fF, which a BUFx4f drives with a slew of about 25 ps. Most of a BUFx24's power is its own
internal power (13.1 mW of the 17.9 mW), so the load does not call for it.

The gate copies' trees are a second case. A copy of a lane's run gate has about 28 registers, too few for the builder's sink
clustering, so it builds a two-level H-tree, a root and two leaves, and puts its root buffer at both levels whatever the other
settings say. Trials t17 to t19 changed the builder's settings and left these 384 BUFx24 as they were (7.85 mW in t19).

Trials
------

All figures are at the tree, after the flow's repair at both corners, with placement parasitics. Power is the estimate at TT.
Skew and insertion are ``clk`` at SS. The port columns give the 130 registers behind ``grid_tdata``, ``grid_tvalid`` and
``grid_tlast``: their offset from the mean ``clk`` arrival at SS and FF, and their worst hold slack at FF in sign-off's own ``func``
mode. Trials t17 to t21 ran before the clock check printed port slacks.

=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================
trial  change                                      running  cells    insertion,    SRAM leads  hold    grid ports at SS,    hold at FF
                                                   (mW)     (mW)     skew (ps)     (ps)        bufs    at FF (ps)           (ps)
=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================
r12    release 1.0's tree, as built                18.46    49.42    414.8, 92.6   50.5-60.2   2,072   +9.6..+27.6,         10.3
                                                                                                       +12.6..+30.3
t17    BUFx4f leaves, tree buffer left to the      14.75    45.90    410.4, 85.4   52.0-64.9   2,181   +6.2..+41.7,         --
       builder                                                                                         +14.2..+45.8
t18    BUFx6f leaves, BUFx12f upper levels         14.90    46.02    378.9, 77.1   39.4-71.9   1,969   -16.1..+31.5,        --
                                                                                                       +1.1..+39.6
t19    BUFx4f leaves, BUFx12f upper levels         14.39    45.53    385.8, 77.5   35.3-67.4   2,285   -2.5..+33.0,         9.3
                                                                                                       +7.9..+39.4
t20    t19, BUFx4f below the gates                 8.96     39.76    385.8, 95.0   46.9-67.3   2,010   +8.0..+43.5,         3.1
                                                                                                       +15.7..+47.1
t21    t18, BUFx4f below the gates                 9.47     40.26    378.9, 91.6   54.9-70.4   1,676   -8.2..+39.4,         --
                                                                                                       +7.1..+45.6
t22    t19, BUFx3 below the gates                  8.73     39.49    385.8, 94.7   58.5-64.7   1,857   +7.9..+43.3,         3.4
                                                                                                       +15.5..+46.9
t23    t20 with the branch trim                    8.95     39.76    385.8, 87.8   46.9-67.3   2,005   +7.9..+43.3,         3.1
                                                                                                       +15.6..+47.0
t24    t22 with the branch trim                    8.73     39.49    385.8, 87.8   58.5-64.7   1,851   +7.7..+43.2,         3.3
                                                                                                       +15.4..+46.8
t25    t20, each gated root chosen to keep its     8.80     39.58    390.7, 84.4   56.6-65.0   1,736   -2.7..+32.7,         8.2
       branch's arrival                                                                                +10.7..+42.2
t26    t25 with the branch trim                    8.80     39.58    390.7, 84.4   56.6-65.0   1,736   as t25               8.2
t27    t25 on t18's tree                           9.33     40.10    380.1, 83.3   52.9-69.5   2,059   -16.9..+30.7,        6.9
                                                                                                       +3.4..+41.9
=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================

The flow's own worst setup slack after the tree was +20.4 ps in t19, t20, t25 and t26 (r12: -14.8 ps, mended after global routing),
+8.4 ps in t17 and +13.3 ps in t18 and t27. Its hold slack was +9.4 to +9.9 ps in every trial. At the tree r12 itself reads
414.8 ps and 92.6 ps, and after routing it read 380.5 ps and 78.7 ps at sign-off, so these figures sit well above the routed ones.
In t19 two SRAM pairs fell below the 40 ps lead, and in t18 one, which the SRAM attach step then has to mend. No trial was routed.

What the trials showed
----------------------

Smaller leaves on the ungated tree (t17 to t19) saved 4 mW and shortened the tree, because the upper levels drive smaller inputs.
The gated branches gave the other 5.5 mW (t20), but they then arrived 17 ps earlier: a BUFx24 root loads its clock gate with a
large input and slows it. That pulled the mean ``clk`` arrival 8 ps earlier at FF, every port register moved 8 ps later against it,
and the port registers' hold at FF fell from 9.3 ps to 3.1 ps on the ingest and on ``res_tready``. A weaker buffer below the
gates (t22) did not bring the branches back, since the delay sits at the gate's output, and the branch trim (t23, t24) moved one
branch and left the skew at 87.8 ps.

Trial t25 therefore chooses each gated branch's root from BUFx4f, BUFx3, BUFx2 and the HB1xp67 to HB4xp67 delay buffers, the one
that brings the branch's mean arrival nearest to what the builder gave it. All 305 ``clk`` branches are tried with each root at
once, so the step takes about a minute. The branches ended between 14.3 ps early and 14.1 ps late of where they were, the mean
came back to 350.9 ps at SS (t19: 350.7 ps), and the ingest's hold at FF came back to 8.2 ps. The running branches draw 8.8 mW
against 18.5 mW in r12 at the tree, and the estimate for all standard cells is 39.6 mW against the goal of 41.8 mW.
The branch trim (t26) found no move, and t18's BUFx6f leaves (t27) cost 0.5 mW and 15 ps of the ingest's setup for 1 ps of skew.

t25's settings went into ``flow/config.mk`` (``CTS_ARGS``, ``CTS_GATED_BUFFER``, ``CTS_GATED_ROOTS``) and run r13 builds them
from a clean checkout. The skew of 84.4 ps at the tree is above the 80 ps target, and only the routed block will show whether it
closes as r12's did.

After run r13
-------------

Run r13 built t25's tree from a clean checkout and failed on one clock pin's slew, the skew and one port's hold
(``r13_clean_run.rst``). Three more trials on the same placement answered those causes:

=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================
trial  change                                      running  cells    insertion,    SRAM leads  hold    grid ports at SS,    hold at FF
                                                   (mW)     (mW)     skew (ps)     (ps)        bufs    at FF (ps)           (ps)
=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================
t28    t25, a buffer beside the far register       --       --       390.7, 84.4   56.6-65.0   1,673   -2.7..+20.8,         7.4
                                                                                                       +10.8..+30.7
t29    t28, early gated branches aimed at the      8.81     39.56    390.7, 61.4   57.7-65.1   1,474   -5.0..+18.5,         9.4
       mean arrival                                                                                    +9.5..+29.4
t30    t29, 14 ps of hold uncertainty on the       8.81     39.57    390.7, 61.4   57.7-65.1   1,558   -5.0..+18.5,         15.3
       port registers in the flow's mode                                                               +9.5..+29.4
=====  ==========================================  =======  =======  ============  ==========  ======  ===================  ==================

In t28 ``u_ingest/port_last`` got a BUFx4f beside it, and its clock pin reads 11.4 ps of slew at SS at the tree against 130 ps on the
fifth-level wire. In t29 the branches that the builder left early aim at the mean arrival instead of their own. The earliest
register moved from 306.2 ps to 329.3 ps, and the skew fell by 23 ps. In t30 the ingest's setup at SS fell from 54.9 ps to 47.3 ps
at the tree for the hold margin. Both were taken through global routing at eight threads. t30's hold repair inserted 208 buffers
and t29's 212, and the clock check then read -21.8 ps of ingest setup at SS on both (``grid_tvalid`` to ``u_ingest/port_valid``),
against +38.8 ps on run r13's database at the same stage. The port budgets count from the register nearest the mean arrival, which in
t29 sits behind an HB3xp67 root (75.3 ps and 93.5 ps of slew at SS), and six hold buffers sat on ``grid_tvalid``. The mean target
is off by default from then on (``CTS_GATED_TO_MEAN``), the far-register buffer stays, and t30's port uncertainty was reverted.
None of the three was routed in detail.

Trial t31 then took the flow's defaults of that commit (r13's tree with the far-register buffer, no mean target) through the tree
and global routing at twelve threads. It read 390.7 ps and 84.4 ps at the tree, as t25 did, and -16.1 ps of ingest setup after
global routing on the same ``grid_tvalid`` path with the same six hold buffers. Its hold repair started from -25.8 ps, t30's from
-29.0 ps, and run r13's, at ten threads in a whole ``make signoff``, from -0.5 ps. The ingest's setup loss is therefore not the mean
target's alone, and its cause is open.

The long fifth-level nets
-------------------------

The cause is one clock net. ``clknet_5_2__leaf_clk_regs``, driven by a fifth-level BUFx24 at (62, 40), reaches
``u_ingest/port_last`` at (6, 107) and the leaf buffers ``clkbuf_leaf_40`` at (56, 100) and ``clkbuf_leaf_23`` at (3, 53); on the
tree's database its sinks slew 134 ps at SS on placement estimates. Read with the parasitics of global routing at FF
(``estimate_parasitics -global_routing`` on each ``5_1_grt.odb``), its worst sink slewed 94 ps in r13 and 192 ps in t31, where
``clkbuf_leaf_40``'s input switched at 276 ps against 238 ps in r13. The registers below that leaf include ``u_ingest/port_valid``
and ``u_lane_0/tag_q[29]``, the endpoint where t31's hold repair started at -25.8 ps; ``u_ingest/port_data[105]`` and ``[107]`` sit
below ``clkbuf_leaf_23``. Two more nets of the same level (``5_21`` and ``5_28``, 104 and 122 ps) are long the same way. The
far-register buffer of t28 sits beside ``port_last`` and leaves the long wire on the net, and the global router's choice for that
net decides the rest; r13's global route happened to be the kind one.

``clock_split_far`` (``flow/scripts/clock_tree.tcl``, commit fb9126b) now gives the far sinks of every ungated tree net whose worst
sink slews over 100 ps to a new BUFx12f: sinks more than 60 um from the driver, grouped around the farthest, one buffer a group.
Each trial below took r12's placed database through the tree at six threads (t34 at three) and global routing, and was read by the
clock check on the database after global routing (placement estimates, as at the tree); the hold-repair start is the flow's own
report after global routing.

=====  ==========================================  ============  =============  ======  =================  ============  =========
trial  change                                      insertion,    ingest from    hold    ingest setup SS,   repair start  estimate
                                                   skew SS (ps)  mean, SS (ps)  bufs    hold FF (ps)       after GR      (mW)
=====  ==========================================  ============  =============  ======  =================  ============  =========
r13    run r13's database at that stage            390.7, 84.4   -2.7..+32.7    1,863   +38.8, --          -0.5          --
t32    split, buffer at the far group's centre     401.2, 95.0   -2.7..+48.7    1,770   +22.1, +8.3        -0.8          --
t33    t32, 14 ps of hold uncertainty on the       401.2, 95.0   -2.7..+48.7    1,841   +17.4, +14.4       +4.1          --
       port registers (as t30)
t34    t33, early gated branches to the mean       401.2, 71.9   -5.1..+46.3    1,693   +19.2, +15.5       +2.9          --
t35    t33, buffer at the group's box corner       400.5, 94.2   -2.6..+37.8    1,799   +39.3, +13.3       +3.2          --
       nearest the driver
t36    t35, early gated branches to the mean       400.5, 71.2   -5.2..+35.2    2,041   +33.3, +15.7       +3.1          39.60
=====  ==========================================  ============  =============  ======  =================  ============  =========

With the split, every trial's hold repair after global routing starts near zero, as r13's did, and none loses the ingest's setup. At
the group's centre (t32 to t34) the buffer stood off the driver's path: the wire ran from the driver past ``clkbuf_leaf_40`` to the
centre and back, and the ingest registers below the two leaves came up to 48.7 ps after the mean at SS, against sign-off's 50 ps
port skew. At the corner of the group's box nearest the driver (t35, t36) they come 37.8 and 35.2 ps after it. ``port_last`` is then
103 um from the split buffer, so the far-register step gives it its own BUFx4f as in t28. The port registers' hold uncertainty adds
6 ps of ingest hold at FF for 5 ps of ingest setup (t32 against t33), so the revert of 60569e3 was undone (commit 30c7721). The mean
target takes 23 ps off the skew (t35 against t36) with the ingest still 33 ps inside setup, so it is on by default (commit be5a7e4).
The latest register, ``u_ram/addr_q[57]``, sits below the split buffer of ``5_28`` and reads 400.5 ps, 10 ps later than r13's latest
at this stage; r13's latest went from 390.7 ps here to 364.8 ps on the routed, extracted block. t36 needs 2,041 hold buffers, 178
more than r13, of which 1,904 at the tree against t34's 1,554; where the extra ones sit was not counted. Its estimate at the tree,
with r12's activity, is 39.60 mW of standard cells, against t25's 39.58 mW. t36 is the flow of commit be5a7e4, and run r14 builds
it.

Not done
--------

- No register was gated in the RTL. The tree alone brought the estimate under the goal, and each new enable would add mutants
  that the locked testbench cannot answer.
- The dummy loads (78 BUFx8 in t25, 0.45 mW) and the 27 BUFx24 delay buffers on the trunk (0.63 mW) were left to the builder.
