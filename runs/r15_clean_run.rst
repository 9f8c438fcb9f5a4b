Run r15: the first build with spares, and why it is not release 1.2
===================================================================

Run r15 is the first full build with spare cells, the 14 ps hold repair, the 10 ps hold target of the swap ECO and the
clock check after sign-off. It is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r15 SIGNOFF_ARGS=--record`` in a fresh clone
beside the lock, with an empty build folder (a link to ``/var/cache/dulcimer_r15``) and no pending file. It started at
02:57 from commit ``0d9e85a``. At 03:28, during global placement, the clone was fast-forwarded to ``939d9f8``, which
changes only ``clock_tree.tcl`` and ``cts_post.tcl`` (how the spare flops are clocked, trial t42). No stage before the tree
reads those files, so the build is the one that ``939d9f8`` gives.

Two earlier starts did not count. The first, from ``43fbe8a`` at 01:43, was stopped at 02:05 for the spare flops' clock.
The second, from ``23045bd``, stopped in global placement at 02:51: the spare script's ``global`` line failed inside the
flow's procedure, where ``scan_stitch.tcl`` had left a local ``block``. Our own tests had sourced the script at the top
level. ``0d9e85a`` runs it at the global level, and CI's flow branch passed with it.

Stages
------

===================  ===========  =====================================================================
stage                ended        figures
===================  ===========  =====================================================================
synthesis            03:03
floorplan            03:05
global placement     03:37        31 min 42 s; 145 spare groups, 1,740 cells (113 on the grid, 32 in
                                  the channels), 25 grid points over the SRAMs dropped
detailed placement   03:41        spare cover 19.55 um worst (``buf``), every function within 20 um
clock tree           03:56        145 spare flops on the tree, 35 buffers beside leaves;
                                  2,560 hold buffers at 14 ps
global routing       04:07        86 more hold buffers
detailed routing     05:59        1 h 51 min 57 s at ten threads, peak 37.7 GB, 0 violations,
                                  585,644 um of wire, 1,061,387 vias
fill and swap ECO    06:04        see below
===================  ===========  =====================================================================

The clock check on the tree database (placement parasitics, SS, ``func``) read ``clk`` at 438.4 ps of insertion and
97.1 ps of skew with the spare flops, and 426.7 ps and 85.4 ps for the function registers alone, the same as trial t42.
Run r14's tree database reads 400.5 ps and 71.2 ps the same way, and 363.1 ps and 65.4 ps once routed. Against r14 the
tree builder put four delay buffers at the root of ``clk`` instead of three, which makes every register about 21 ps later,
and the latest registers sit at the bottom of the third SRAM channel, behind ``clock_split_buffer_0``.

The swap ECO on the routed database, in the flow's own mode with OpenRCX parasitics, read -9.84 ps of setup and +6.93 ps of
hold before its swaps. It swapped 2 drivers for slew, 12 cells to a faster Vt for setup and 10 to a slower Vt for hold,
and read +16.48 ps and +7.15 ps after them. Its summary now reads a fresh search (``runs/eco_swap_view.rst``).

Where the run stood at the landing
----------------------------------

The project's spare check on the final database (run by hand at 06:08, the same command as ``make check-spares``) found
every group whole, tied and clocked, no group used, and one function cell without cover: ``hold10425``, a hold buffer
that the repair put at (2.1, 2.0) um in the south-west corner, 20.1 um from the nearest AOI22 and 20.7 um from the nearest
spare flop. Every other cell of 106,447 has a free spare of each function within 20 um (worst 19.09 to 19.82 um for the
other functions). The cell check passed: 108,187 standard cells, SLVT 22.9%, utilization 55.27%. The spares are 1,740
cells, 207.2 um2, 6.2 uW of leakage at TT by Liberty, and their flops put 69.1 fF of clock pins on the tree.

The session's six hours ended before ``make signoff`` had run its views, its own checks and ``signoff run`` to the end,
so the landing stopped it. Run r15 therefore has no sign-off verdict, no record in
``runs/signoff.csv``, no release run and no ECO rehearsal. Its flow results through ``6_final.odb`` stay in its build
folder. The next step is the sign-off part of the same ``make signoff`` on that build, then the release run from the
commit that holds its record, then the rehearsal through ``make eco-metal``.

Sign-off had written its extraction (``parasitics/SS.spef`` and ``FF.spef``, 06:14) when the landing came, so the clock
check was run by hand on it in ``func`` (the same script and inputs as ``make check-clock``; ``shift`` was not run):

=======================================================  ======================  ======================
figure (sign-off's extraction)                           SS                      FF
=======================================================  ======================  ======================
``clk`` insertion, every register (limit 400 ps at SS)   401.7 ps, failed        279.2 ps
``clk`` skew, every register (limit 80 ps at SS)         98.7 ps, failed         98.5 ps
``clk`` insertion and skew, function registers           396.5 ps, 93.5 ps       274.5 ps, 93.8 ps
``clk`` mean register arrival                            336.7 ps                214.2 ps
SRAM leads (window 40 to 80 ps at SS)                    50.3 to 66.0 ps         --
``ring_clk`` insertion and skew                          235.0 ps, 39.3 ps       --
ingest registers from the mean                           +1.9 to +20.7 ps        +13.6 to +29.8 ps
``res_tready`` registers from the mean                   -0.2 to +12.2 ps        +9.1 to +18.4 ps
hold buffers in the block                                2,620 (r14: 2,041)
=======================================================  ======================  ======================

The latest register is the spare flop ``spare_c19_r02_dff_1`` behind a shared spare buffer, and the latest function
register ``u_ram/addr_q[56]`` at the bottom of the third channel; the earliest is ``u_lane_3/product_sum_q[120]`` at
303.0 ps. So release 1.2's tree misses the clock check's skew, with or without the spares, and its insertion by 1.7 ps
with them.

Sign-off on r15's build, the next session
-----------------------------------------

The next session ran ``signoff run signoff/dulcimer_sic.toml -D variant=r15 -j 6 --out build/signoff/dulcimer_sic-r15``
from the same clone (``939d9f8``) on r15's build, 06:35 to 07:42 (1 h 7 min at six threads, beside trials), without
``--record``. It is a resume of the stopped ``make signoff``, not the clean build that a release needs, and the views and
own checks were not run again. Verdict: ``SIGNOFF FAIL dulcimer_sic (not signed off): 28 passed; failed: clocks``.

=====================================================  ==================================================================
figure (sign-off on r15)                               value
=====================================================  ==================================================================
setup, ``func``, SS / TT / FF                          +13.2 / +118.9 / +177.9 ps (worst at SS: ``grid_tdata[120]`` to
                                                       ``u_ingest/port_data[120]``; the next 28 endpoints are ingest port
                                                       registers up to +23.9 ps)
hold, both modes, FF / TT / SS                         +8.7 / +21.7 / +24.3 ps (goal at least 6 ps: met); worst at FF
                                                       ``u_lane_0/regen_q_q[3][0]`` SI, then +8.9 and +9.8 ps on two more
                                                       scan-in pins and +10.2 ps on ``u_ingest/wr_data[96]``
clock-pin slew at TT (limit 60 ps)                     68.98 ps on ``spare_c00_r11_dff_1/CLK``, five spare flops over: failed
port skew, ``clk``                                     28.4 ps
standard-cell power at TT (goal at most 41.8 mW)       40.00 mW (r14: 39.51 mW): clock network 9.45, registers 12.03,
                                                       combinational 18.51, leakage 1.36 mW; total with the SRAMs 94.57 mW
IR drop, worst rail                                    0.94%
DRC, LVS, routing, equivalence, RTL, gate-level bench  passed
=====================================================  ==================================================================

Causes, read on r15's final database and sign-off's extraction:

- The five slow clock pins are all on one net. ``clock_attach_spares`` had given each register leaf one BUFx4f for all its
  spare flops further than 8 um, and leaf ``clknet_5_3__leaf_clk_regs`` got eleven, spread from (12, 78) to (56, 133) um:
  ``clock_spare_17`` runs to every one of them from the buffer at (55.6, 101.0).
- The late tail of ``clk``: of 13,541 clock pins of ``clk`` (ICGs included), 181 arrive after 360 ps at SS, against 78 in
  r14. 113 of them hang on the 12 leaves behind the two split buffers of ``clock_split_far``, 32 on one gated branch of
  the third SRAM pair's ingest clock, 21 on spare clock buffers and 15 on two other leaves. The split
  buffer took its input from the long fifth-level net itself and so added a level: ``u_ram/addr_q[56]`` reaches its
  fifth-level buffer at 306.1 ps and its register at 396.5 ps, 89 ps later (r14: 288.8 ps and 362.2 ps). The fourth root
  delay buffer adds 24 ps to every register of the ungated tree, but the mean rose only 7.6 ps against r14.

Fixes for the next build (commit ``3639b57``):

- ``clock_split_far`` feeds each split buffer from the net that feeds the long net's driver, one level up.
- ``clock_attach_spares`` gives a leaf's far spares one BUFx4f for at most four within 15 um of the first.
- The spare lattice's first node is the core's lower-left corner, so that cover points reach the die's corners. With the
  spares made again by the new script on r15's global placement (the old ones removed), every function cell of r15's final
  database had each spare kind within 19.5 um (``buf`` and ``oai22`` worst); 146 groups, 1,752 cells.

Trials on r15's placed database (tree and global routing at four threads, clock check on placement parasitics, SS, ``func``):

=====================  =========================  =========================  ==========  ======  =========  ============
trial                  ``clk`` with spares        function registers         spare       setup   hold       hold buffers
                       (insertion, skew)          (insertion, skew)          clock bufs  (tree)  (tree)     (tree; GRT)
=====================  =========================  =========================  ==========  ======  =========  ============
r15 (as built)         438.4 ps, 97.1 ps          426.7 ps, 85.4 ps          35          --      --         2,560; 2,646
t43 (split fix only)   420.1 ps, 76.7 ps          397.4 ps, 54.0 ps          35          --      --         --
t44 (both fixes)       406.8 ps, 63.5 ps          399.6 ps, 56.2 ps          63          +10.9   +6.6       2,670; 2,706
=====================  =========================  =========================  ==========  ======  =========  ============

On this measure r15 read 37 ps more insertion than sign-off's extraction later gave (438.4 against 401.7 ps), and about the
same skew. t43 was stopped after the tree, when t44 had its tree too. In t44 the latest pin is still a spare flop
(``spare_c22_r04_dff_1``, 406.8 ps) and the latest function register ``u_ram/addr_q[25]``.
