r11: one clean make signoff
===========================

Run r11 is one command in a fresh clone of commit 107784d, with ``build/`` a link to an empty cache folder::

    make signoff NUM_CORES=10 FLOW_VARIANT=r11 SIGNOFF_ARGS=--record

Against r09 it has the SLVT clock tree and the SRAM attach by tap and strength, port references per corner in the flow's own mode,
setup swaps in the swap ECO, and the ECO's extraction in a session of its own (``r09_flow_trials.rst``). Commit 107784d changes only
CI against dd1ddc1, from which run r10 started.

Run r10
-------

Run r10 was the same command from commit dd1ddc1, started at 20:47 on 25 December. The machine was replaced during its detailed
route, and the run and its logs were lost. Its figures through global routing, as read in that session, equal r11's to the last
digit: -14.8 ps of flow setup at the tree on a clock-gate enable, 1,628 hold buffers at the tree, then +11.4 ps of setup, +10.0 ps of
hold and 175 more hold buffers after global routing. The flow repeats exactly at ten threads.

Stages
------

==============================  ======  ============================================================
stage                           ended   note
==============================  ======  ============================================================
synthesis                       23:45   started 23:41 on 25 December
floorplan                       23:47   core 276.588 x 172.800 um, die 278.748 x 174.960 um, utilization 53.99%
placement                       00:08   global placement 19 min 26 s
clock tree and repair           00:15   1,628 hold buffers; setup -14.8 ps in flow mode on ``u_lane_0/u_gate_run/u_icg_copy16/ENA``
global route and repair         00:23   no overflow, 755,132 um; setup +11.4 ps, hold +10.0 ps, 175 more hold buffers
detailed route                  01:41   1 h 18 min at ten threads, 37.9 GB, 0 violations after the stubborn-tile passes
swap ECO, fill, report, GDS     01:50   see below
views, own checks, sign-off     02:29   side by side; the sign-off run took 38 minutes
==============================  ======  ============================================================

The whole command took 2 h 48 min, against 5 h 39 min for r09. Global placement took 19 minutes against 37, and detailed routing
1 h 18 min against 3 h 1 min. The first routing pass left 24,963 violations (r09: 25,640). Both ran at ten threads with at most
four-thread trials beside them (here t12 and t13, through this run's global route and the start of its detailed route). Why this
route took less than half the time was not studied.

The swap ECO read the routed, extracted block in flow mode with both corners loaded: setup +12.4 ps, hold -2.3 ps on
``grid_tdata[122]`` to ``u_ingest/port_data[122]``, no slew miss. It swapped one cell to a faster Vt for setup and two to a slower Vt
for hold, and then read +18.6 ps and +0.4 ps.

Sign-off
--------

``signoff run ... --record`` gave SIGNOFF FAIL with 27 checks passed and one failed::

    SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 1219 s
            fail slew/func/TT: 64.77 ps (at most 60), u_prs_gen/select_q[15]$_DFF_P_/CLK; 1 of 14036 pins over
            fail slew/shift/TT: 64.77 ps (at most 60), u_prs_gen/select_q[15]$_DFF_P_/CLK; 1 of 14036 pins over

Every other check passed: the bench (16 of 16), coverage (99.3% of lines, 98.7% of branches), mutants (90% and 90%, five survivors
as in r09), gatesim (24 of 24), size, equiv, rtl (7 of 7), structure, crossings, placement, macros, grid, routing, power, ir, drc
(0 violations), lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions and goals. ``runs/signoff.csv`` was
recorded from this run.

==========  ==================  ==================  ==================
mode        setup, SS           hold, worst corner  note
==========  ==================  ==================  ==================
``func``    +21.7 ps            +2.0 ps at FF       setup on ``u_seq/read_pipe_q[0][68]`` to ``u_ram/ce_q[0]``; hold on ``grid_tdata[112]``
``shift``   +582.9 ps           +2.0 ps at FF       the same hold path
==========  ==================  ==================  ==================

Hold at SS and TT is +19.9 ps and +11.4 ps (``scan_in[5]`` to a scan-in pin in ``u_prs_gen``). Static IR, fed only at the chip's M8
crossings (21.6 um a rail), is 1.14% on ``VDD`` and 1.23% on ``VSS`` at TT, and power 103.8 mW. Wire length is 581,865 um.

=================================  ==============================  ==============================
figure                             r09                             r11
=================================  ==============================  ==============================
verdict                            FAIL, 22 passed                 FAIL, 27 passed
setup at SS, ``func``              -0.5 ps on 1 endpoint           +21.7 ps
hold, worst corner                 +0.5 ps                         +2.0 ps (FF)
DRC, LVS, routing                  failed (lost patch shapes)      passed
clock-pin slew at TT               passed                          64.8 ps on 1 pin against 60 ps
hold buffers                       2,641                           1,803
``clk`` insertion and skew, SS     495.7 ps, 81.4 ps               389.4 ps, 85.1 ps
SRAM clock leads, SS               20.0 to 91.0 ps                 46.9 to 53.0 ps
IR, ``VDD`` and ``VSS``            0.83%, 0.98%                    1.14%, 1.23%
power                              98.5 mW                         103.8 mW
=================================  ==============================  ==============================

The clock-slew miss is one register. The tree builder's sink clustering hung ``u_prs_gen/select_q[15]`` at (142.0, 86.4) um on
``clkbuf_leaf_218_clk_regs`` at (204.8, 32.9) um, 116 um away, together with two SRAM channel registers near (213, 6) um.
It was the farthest register from its clock driver in the block. The next were ``u_ingest/port_last`` at 97 um and a clock-gate
copy at 76 um, and 17 registers and clock gates lie more than 40 um from theirs (counted on r11's ``5_1_grt.odb``). The register also set the tree's latest arrival (389.4 ps), so it set the skew.
The flow now moves such registers to a near leaf after the tree (``clock_rehang_far``). Trial t14 takes that change through routing
(``r11_clock_trim.rst``).

The IR drop is higher than r09's at the same feed points. Power rose by 5.3 mW on the same workload, and the worst points are
``clk`` leaf buffers (``clkbuf_leaf_73_clk`` for ``VDD`` and ``clkbuf_leaf_5_clk`` for ``VSS``), which are SLVT in r11 and were RVT in r09.

Own checks
----------

The floorplan, slice and cell checks passed (105,189 cells, SLVT 22.8%, utilization 55.58%). The scan flush on ``6_final.v`` passed
on all eight chains with the ``scan_en`` rule asserted (592 s with the simulator built). The clock check failed at SS on skew alone:

======================================  ============  ============
figure (r11, extracted)                 SS            FF
======================================  ============  ============
``clk`` insertion                       389.4 ps      277.1 ps
``clk`` skew                            85.1 ps       76.0 ps
``clk`` mean register arrival           343.6 ps      231.5 ps
``ring_clk`` insertion and skew         220.5, 20.2   146.8, 22.1
SRAM clock leads                        46.9 to 53.0  18.7 to 25.8
hold buffers                            1,803
======================================  ============  ============

Insertion and the SRAM leads now meet their targets at SS. At the tree, with estimated wires, the same tree read 425.4 ps and 103.2 ps
(``r11_clock_trim.rst``), so extraction took 36 ps off the insertion and 18 ps off the skew.

Release bars
------------

``signoff run signoff/dulcimer_sic.toml -D variant=r11 --release`` ran on the same build from a second clone of 107784d, beside the
recorded run, at four threads.

Not checked
-----------

The views were built (all nine), and the integration notes read their figures, but no top has used them.
