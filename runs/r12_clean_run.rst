r12: one clean make signoff, SIGNOFF PASS
=========================================

Run r12 is one command in a fresh clone of commit d2d0d11, with ``build/`` a link to an empty cache folder::

    make signoff NUM_CORES=10 FLOW_VARIANT=r12 SIGNOFF_ARGS=--record

It ran from 05:34 to 08:49 on 26 December (3 h 15 min). Beside it ran trials t15 and t16 at four threads through its
placement and the tree (``r11_clock_trim.rst``), and nothing during its detailed route.

Against run r11 (commit 107784d) the flow has two changes:

- the far-register move after the tree (commit 782cc91, ``r11_clock_trim.rst``), which r11's clock-slew miss called for;
- 14 ps of hold uncertainty on the eight SRAM clock pins in the flow's own mode, against 8 ps on every other clock pin
  (commit d2d0d11, ``flow/sdc/dulcimer_sic.sdc``). Sign-off's ``func`` and ``shift`` modes do not read it.

The second change has this cause. The flow repairs hold on estimated wires, with one set of parasitics for both corners, to 10 ps of
margin. At sign-off's FF extraction the SRAM inputs then read as little as +3.1 ps in r11 and -0.4 ps in trial t14, where the flow had left
10 ps. The SRAM's 50 ps hold binds only at FF: at TT and SS every SRAM input had more than 28 ps in both. In r11, 382 of the 1,104 SRAM
input endpoints had less than 10 ps at FF, against 44 of 27,666 other endpoints. The 6 ps were expected to leave about 5 ps at sign-off.
A pin's own uncertainty replaces the clock's, so the setup uncertainty of those pins is set again to 30 ps.
A session on t14's routed database with sign-off's FF parasitics showed the pin uncertainty acting on the SRAM's hold check
(-0.43 ps read -6.43 ps with 14 ps) and showed that ``write_sdc`` carries it into the stage SDCs.

Stages
------

==============================  ======  ============================================================
stage                           ended   note
==============================  ======  ============================================================
synthesis                       05:39   started 05:34
floorplan                       05:41   core 276.588 x 172.800 um, utilization 53.99%
placement                       06:11   global placement 26 min 47 s (r11: 19 min 26 s, alone)
clock tree and repair           06:20   far-register move took ``u_prs_gen/select_q[15]`` from 425.4 to 370.7 ps; 2,072 hold buffers; setup -14.8 ps in flow mode
global route and repair         06:31   no overflow, 755,769 um; setup +3.7 ps, 301 more hold buffers
detailed route                  08:02   1 h 31 min at ten threads, 38.1 GB, 0 violations
swap ECO, fill, report, GDS     08:11   see below
views, own checks, sign-off     08:49   side by side; the sign-off run took 38 minutes
==============================  ======  ============================================================

Up to the tree the run equals r11, and its tree equals that of t14 before the trim: the far-register move took r11's latest arrival
(425.4 ps) away, and the clock check on ``4_1_cts.odb`` read 414.8 ps and 92.6 ps at SS (r11: 425.4 ps and 103.2 ps). Setup after
repair at the tree was -14.8 ps on the same clock-gate enable as in r11 (``u_lane_0/u_gate_run/u_icg_copy16/ENA``). The SRAM change shows in the hold buffers: 2,072 at the tree
against 1,628 in r11, and 2,373 in the end against 1,803. Setup after global routing read +3.7 ps in the flow's view against +11.4 ps in r11.

The swap ECO read the routed, extracted block in flow mode with both corners loaded: setup -2.7 ps on ``u_ram/read_q[0]``, hold -2.5 ps on
``scan_in[0]`` to ``u_ingest/skid_last``'s scan input, and slew over 320 ps on two pins in ``u_lane_3``. It swapped one driver for slew, four
cells for setup and two for hold, and then read +19.5 ps of setup and the same -2.5 ps of hold. That hold path is a scan-in path, which the
flow's own mode times with ``scan_en`` free; sign-off times it in the ``shift`` mode and in ``func`` with ``scan_en`` at 0, and read +1.4 ps at FF.

Sign-off
--------

``signoff run ... --record`` (signoff 1.6d) gave::

    SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==================  ==================  ==================================================================
mode        setup, SS           hold, worst corner  note
==========  ==================  ==================  ==================================================================
``func``    +24.3 ps            +1.4 ps at FF       setup on ``grid_tdata[113]``; hold on ``scan_in[0]`` to ``u_ingest/skid_last`` (SI)
``shift``   +583.6 ps           +1.4 ps at FF       setup on ``rst_n`` to its synchronizer; the same hold path
==========  ==================  ==================  ==================================================================

Hold at TT and SS is +8.5 ps and +21.5 ps. The worst SRAM input reads +7.7 ps at FF (r11: +3.1 ps, t14: -0.4 ps), and no SRAM input is
under 5 ps; three other endpoints are. The worst clock pin slews 48.6 ps at TT (``u_ingest/port_last``, 97 um from its leaf buffer,
which the far-register move leaves because no near leaf switches within 25 ps). No data pin is over the slew or capacitance limits
(worst slew 301.5 ps at SS). DRC passed with 0 violations on 101 of 504 windows, and LVS, routing (0 router violations) and the RTL
check (7 of 7, 12 compare points on random cycles as before) passed. Static IR, fed only at the chip's M8 crossings (21.6 um a rail), is
1.16% on ``VDD`` and 1.25% on ``VSS`` at TT; power is 103.8 mW. Wire length is 582,351 um. ``runs/signoff.csv`` was recorded from this run
and committed in a81aa25.

=================================  ==============================  ==============================
figure                             r11                             r12
=================================  ==============================  ==============================
verdict                            FAIL, 27 passed (clocks)        PASS, 28 passed
setup at SS, ``func``              +21.7 ps                        +24.3 ps
hold, worst corner                 +2.0 ps (FF)                    +1.4 ps (FF)
worst SRAM input hold, FF          +3.1 ps                         +7.7 ps
worst clock-pin slew at TT         64.8 ps (failed)                48.6 ps
hold buffers                       1,803                           2,373
``clk`` insertion and skew, SS     389.4 ps, 85.1 ps               380.5 ps, 78.7 ps
``clk`` insertion and skew, FF     277.1 ps, 76.0 ps               269.2 ps, 70.2 ps
SRAM clock leads, SS               46.9 to 53.0 ps                 49.2 to 56.2 ps
SRAM clock leads, FF               18.7 to 25.8 ps                 19.7 to 27.7 ps
standard cells, SLVT share         105,189, 22.8%                  105,759, 22.7%
utilization                        55.58%                          55.67%
IR, ``VDD`` and ``VSS``            1.14%, 1.23%                    1.16%, 1.25%
power                              103.8 mW                        103.8 mW
detailed route, ten threads        1 h 18 min, 37.9 GB            1 h 31 min, 38.1 GB
whole command                      2 h 48 min                      3 h 15 min
=================================  ==============================  ==============================

Own checks
----------

Every check of ``make signoff`` passed: the floorplan (utilization 53.99%, eight chains), the slices, the cells (105,759 cells, SLVT 22.7%,
utilization 55.67%), the scan flush on ``6_final.v`` (eight chains, ``scan_en`` rule asserted, 585 s), and the clock check in both modes at
both corners. The clock check's ``func`` and ``shift`` figures are the same:

======================================  ============  ============
figure (r12, extracted)                 SS            FF
======================================  ============  ============
``clk`` insertion                       380.5 ps      269.2 ps
``clk`` skew                            78.7 ps       70.2 ps
``clk`` mean register arrival           343.5 ps      231.4 ps
``ring_clk`` insertion and skew         220.9, 20.5   147.1, 22.4
SRAM clock leads                        49.2 to 56.2  19.7 to 27.7
hold buffers                            2,373
======================================  ============  ============

The skew meets the block's 80 ps target by 1.3 ps. The latest register at SS is now ``u_ram/addr_q[57]`` beside pair 3 (the late group
that trials t15 and t16 could not move), and the earliest ``u_lane_0/product_sum_q[27]``. With the far register moved, extraction took the
tree from 414.8 ps and 92.6 ps at the tree to 380.5 ps and 78.7 ps, as it took r11's from 425.4 ps and 103.2 ps to 389.4 ps and 85.1 ps.

Release bars
------------

``signoff run signoff/dulcimer_sic.toml -D variant=r12 --release -j 10`` ran on this build from a clone of a81aa25, the commit that holds
this run's record, from 08:49 to 09:25 with nothing beside it::

    SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the recorded run passed again, and the record check passed (18 of 18). This build is release 1.0.

Not checked
-----------

The views were built (all nine) and the integration notes read their figures, but no top has used them. Hold at FF has +1.4 ps on a
scan-in path; the notes on a top's flat timing in ``signoff help closing`` (4 to 6 ps worse than the block alone at 160,000 cells)
were read, and no top timing was run.
