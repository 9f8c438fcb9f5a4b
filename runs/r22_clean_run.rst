Run r22: the tree step's register move, one clean build
=======================================================

Run r22 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r22 SIGNOFF_ARGS=--record`` in a fresh clone of ``75b9c7a`` with an
empty build folder (a link to ``/var/cache/dulcimer_r22``), 04:58 to 08:21 on 2026-12-29 (3 h 23 min). Against run r21 only
the tree step changed: ``clock_lower_registers`` moves every register off tree nets that drive tree buffers. It ended with
status 2: sign-off failed on slew, and the own clock check failed on skew. The block is not signed off, and no release was
made from r22.

Trial t80, before the run
-------------------------

Synthesis and placement at ten threads from a clone of ``9eda0ad`` gave the same ``3_place.odb`` as r22 (equal MD5), and the
tree step then repeated r21's split message for ``clknet_5_21_0_clk_regs`` word for word. On that tree database, with placement
parasitics, the clock check at SS failed before the change and passed after it::

    before: FAIL clk skew 92.3 ps between late arrivals at u_ram/pair_rvalid[3]$_SDFF_PP0_/CLK (314.3 ps) and u_lane_2/rd_word[15]$_DFF_P_/CLK, limit 80 ps
    after:  ok   clk skew 79.3 ps between late arrivals at spare_c19_r05_dff_1/CLK (327.3 ps) and u_lane_2/rd_word[15]$_DFF_P_/CLK, limit 80 ps

The step moved two registers in t80 and in r22 alike: ``u_ram/pair_rvalid[3]`` from ``clknet_5_21_0_clk_regs`` to
``clknet_leaf_430_clk_regs`` (the leaf that r21's ECO chose) and ``u_ingest/port_data[50]`` from the split net
``clock_split_11``, which also drives tree buffers, to ``clknet_leaf_23_clk_regs``. Its second pass, after the port registers,
found no register above the leaf level.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            05:03        4 min 34 s, 104,024 cells
global placement     05:32        26 min 25 s
clock tree           05:50        16 min 10 s; 2 registers moved off nets above the leaf level
global routing       06:01        11 min 9 s; 10 endpoints below their hold margin after the stage's repair, 3 after the
                                  three rounds, none after 3 swaps to slower cells
detailed routing     07:40        1 h 39 min at ten threads, peak 38.4 GB, 0 violations
fill and swap ECO    07:43        1 driver swapped for slew, 4 cells for setup; 20 pins still over the slew limit
sign-off and checks  08:21        ``make signoff`` ended with status 2
===================  ===========  ==========================================================================================

Sign-off
--------

::

    SIGNOFF FAIL dulcimer_sic (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 20 pins over; worst u_lane_1/u_table/_1502_/A 0.3341 ns (at most 0.32), u_lane_1/u_table/_1913_/A1 0.334 ns (at most 0.32)

The 20 pins are loads of one net, ``u_lane_1/u_table/net5728``: 89 loads of lane 1's phase table at the west edge (x 2 to 26
um, y 119 to 129 um), driven by one BUFx10 that placement's repair put at (24.3, 119.3) um. At FF on sign-off's extraction
the driver's output slews 20.2 ps and its loads 47 to 334 ps, so the wire's resistance sets the slew. The route stage's repair
saw no violation on it with its 15% margin on the global-routing estimate. The flow's swap ECO found the violations at
336.3 ps, swapped the one driver it could to SLVT and left 334.1 ps. No flow step can add a buffer after detailed routing.

The lock item was not applicable because the clone stood where ``signoff`` found no locked copy to compare. The record item
is not applicable on a failing run.

Own checks
----------

Floorplan, slices, cells, the scan check, scan flush, views and the spare check passed. The clock check failed at SS in both
modes, and passed at FF::

    ok   clk insertion 393.9 ps at u_lane_2/rd_word[15]$_DFF_P_/CLK (13269 registers, mean 338.7 ps), limit 400 ps
    FAIL clk skew 90.0 ps between late arrivals at spare_c19_r05_dff_1/CLK (303.9 ps) and u_lane_2/rd_word[15]$_DFF_P_/CLK, limit 80 ps

No register hangs above the leaf level now, so r21's cause is gone, but the spread is still too wide. A dump of every ``clk``
register arrival at SS on sign-off's extraction shows that the earliest function register, ``u_lane_0/product_carry_q[112]``,
arrives at 311.3 ps, so the function registers alone span 82.6 ps. Spare flops behind their own buffers arrive from 303.9 ps.
The latest registers are lane 2's read registers behind their gate copies, at 393.8 to 393.9 ps, 8 ps later than in r21e1.

Figures
-------

==========================================  ==============================
figure (sign-off, ``--record``)             r22
==========================================  ==============================
setup, ``func``, SS / TT / FF               +11.1 / +97.9 / +145.2 ps
hold, both modes, SS / TT / FF              +24.4 / +22.0 / +8.7 ps
standard-cell power at TT                   40.24 mW
total power at TT (SRAMs 54.57 mW)          94.81 mW
sign-off's own ``clk`` skew figure          78.9 ps
port skew, ``clk``                          46.3 ps
clock-pin slew at TT                        47.1 ps
placed cells                                107,600
routed utilization                          55.30%
wire, vias                                  580,239 um, 1,055,650
static IR drop                              0.95%
==========================================  ==============================

The layout picture is ``images/r22_routed.png`` (``make image FLOW_VARIANT=r22``).

Not done
--------

- No release run, no ECO and no second clean build: the session's time ran out after the run.
- The hold gap and ``make grt-hold-check`` were not run on r22.
- The slew fix (a buffer tree or higher layers for the table's high-fanout nets, before detailed routing) and the skew fix
  (lane 2's late read registers and the spare flops' early buffers) are not made. Each needs a new clean build.
