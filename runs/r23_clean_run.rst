Run r23: the fanout cap, one clean build
========================================

Run r23 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r23 SIGNOFF_ARGS=--record`` in a fresh clone of ``bdcc9fd`` with an
empty build folder (a link to ``/var/cache/dulcimer_r23``), 01:45 to 04:39 on 2026-12-30 (2 h 54 min). Against run r22 the
flow changed in one place: the electrical repair after global placement caps signal nets at 40 loads (``resize_pre.tcl``,
section Fanout cap of the implementation notes). ``signoff run`` gave SIGNOFF PASS with 28 passed. ``make signoff`` ended
with status 2, since the own clock check failed at FF on the SRAM clock lead of pair 0. The block is not signed off, and no
release was made from r23.

Trials t81 and t82, before the run
----------------------------------

t81 rebuilt ``0ea8d8b``'s flow to global routing at ten threads; its placement equals r22's, with ``u_lane_1/u_table/net5728``
at 89 loads over 23.9 by 9.5 um. t82 ran the placement repair again on t81's global placement with the cap, at four threads,
and went on to global routing. The slew figures are the worst estimated input slew at FF after the route stage's repair, on
the global-routing parasitics:

==========================================  ==============================  ==============================
figure at global routing                    t81 (no cap)                    t82 (cap of 40 loads)
==========================================  ==============================  ==============================
placement repair                            10 buffers                      660 buffers in 454 nets (447
                                                                            fanout violations), 144 resized
worst estimated slew at FF                  259.8 ps, loads of net5728      230.4 ps, scan-enable pins in
                                                                            ``u_peak/g_part[1].square_digit``
pins over 150 ps at FF                      2,084                           835
setup after the tree (flow mode)            +12.06 ps                       +9.47 ps
route stage's setup repair, final WNS       +10.2 ps                        +10.4 ps
==========================================  ==============================  ==============================

r23's placement repair found the same 447 fanout and 8 slew violations and inserted the same 660 buffers in 454 nets as t82,
and its route-stage setup repair ended at the same +10.409 ps.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            01:49        4 min 4 s, 104,024 cells
global placement     02:14        22 min 57 s; the repair after it inserted 660 buffers in 454 nets
clock tree           02:32        15 min 47 s; 1 register (``u_ram/pair_rvalid[3]``) moved off a net above the leaf level
global routing       02:40        7 min 55 s; setup repair final WNS +10.4 ps; 2 endpoints below their hold margin after
                                  the stage's repair, none after one round (2 buffers)
detailed routing     03:54        1 h 14 min at ten threads, peak 39.3 GB, 0 violations
fill and swap ECO    03:56        no driver swapped for slew, none for setup, 3 cells for hold
sign-off and checks  04:39        ``make signoff`` ended with status 2
===================  ===========  ==========================================================================================

Sign-off
--------

::

    SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slew/func/FF: 0 pins over; worst u_lane_0/_23609_/A 0.2312 ns (at most 0.32)
    slew/func/SS: 0 pins over; worst u_lane_2/_24653_/A2 0.2856 ns (at most 0.32)

The worst slew at FF on sign-off's extraction is 231.2 ps, against r22's 334.1 ps on the loads of lane 1's table net. The
record item writes the 17 recorded figures to ``runs/signoff.csv`` and compares nothing on a ``--record`` run.

Own checks
----------

Floorplan, slices, cells (SLVT 22.6% of 108,656 cells, utilization 55.69%), the scan check, scan flush, views and the spare
check passed. The clock check passed at SS in both modes and failed at FF in both modes, on the two SRAMs of pair 0::

    ok   clk skew 57.3 ps between late arrivals at u_lane_3/x_i_neg_q[9]$_DFF_P_/CLK (309.0 ps) and u_lane_0/res_i[21]$_DFF_P_/CLK, limit 80 ps
    FAIL u_ram/u_sram_a0/u_mem/clk at 183.9 ps, lead 23.2 ps over the mean of pair 0's wr_word_q and ing_word_q (207.0 ps), at least 25 ps at BC
    FAIL u_ram/u_sram_b0/u_mem/clk at 185.3 ps, lead 21.7 ps over the mean of pair 0's wr_word_q and ing_word_q (207.0 ps), at least 25 ps at BC

At SS every SRAM lead lies inside the 40 to 80 ps window (47.5 to 59.5 ps), and at FF the other six leads are 26.1 to 34.6
ps. ``clk`` insertion at SS is 366.3 ps. The block has 2,375 hold buffers, 331 of them in pair 0's channel. The skew at SS
fell from r22's 90.0 ps to 57.3 ps; the cause of that change was not analysed beyond the arrivals above (spare flops no
longer set the earliest arrival, and lane 2's read registers no longer the latest). Nor was the cause of pair 0's short lead
at FF analysed.

Figures
-------

==========================================  ==============================
figure (sign-off, ``--record``)             r23
==========================================  ==============================
setup, ``func``, SS / TT / FF               +24.8 / +124.9 / +168.4 ps
hold, both modes, SS / TT / FF              +13.1 / +12.8 / +9.9 ps
standard-cell power at TT                   40.50 mW
total power at TT (SRAMs 54.57 mW)          95.07 mW
sign-off's own ``clk`` skew figure          61.2 ps
port skew, ``clk``                          22.5 ps
clock-pin slew at TT                        55.1 ps
placed cells                                108,656
routed utilization                          55.69%
wire, vias                                  586,759 um, 1,065,896
static IR drop                              1.30%
==========================================  ==============================

The layout picture is ``images/r23_routed.png`` (``make image FLOW_VARIANT=r23``).

Not done
--------

- No release run and no ECO: the clock check fails, and the release needs every own check to pass.
- The hold gap and ``make grt-hold-check`` were not run on r23.
- The SRAM lead of pair 0 at FF is not mended.
