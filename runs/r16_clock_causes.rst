Run r16: causes in the clock tree
=================================

The ``clk`` tree of run r16 has two parts that the builder made and the hooks in ``cts_pre.tcl`` and ``cts_post.tcl`` finished.
The register tree (nets ``clknet_*_clk_regs``) feeds the ungated registers and the spare flops. The gate tree (nets
``clknet_*_clk``) feeds the clock-gate copies and, through one ``sram_clock_buffer_<p>`` a pair, the SRAMs. The port net feeds the
gate tree through ``clkbuf_0_clk`` and the register tree through five BUFx24 in a row (``delaybuf_21`` to ``_24`` and
``clkbuf_regs_0``) ahead of its own H-tree. This record traces three figures of r16 to the hook that set them: the 1,059 hold
buffers in pair 2's channel, the 76.3 ps of skew at SS, and the late ingest and ``res_tready`` registers.

No build was made for it. Every figure comes from bare openroad sessions that load one corner's libraries, a database and its
parasitics as ``check_clock.tcl`` does, in ``func`` mode with ``::clock_tree_built`` set and propagated clocks. They read r16's
``6_final.odb`` with sign-off's extraction (``SS.spef`` at WC, ``FF.spef`` at BC), and r16's ``4_cts.odb`` with the placement
estimate of ``rc.tcl``, which is the view of the tree hooks. The flow times both corners in one session. Our WC session on
``4_cts.odb`` gives the SRAM arrivals and leads that ``cts_post.tcl`` printed in the flow's log to 0.1 ps, so the single-corner
view matches the flow's. The project's clock check was also run on the final database at both corners and gave r16's recorded
figures (insertion 378.6 ps, skew 76.3 ps, mean 335.6 ps at SS). The scripts of these sessions are scratch work and are not in the
repository. The what-if figures below come from editing ``4_cts.odb`` in memory and estimating again. Nothing was written back,
and they are estimates, not builds.

Pair 2's channel
----------------

We counted hold buffers (instances named ``hold<N>``) by cell centre in the box between each pair's two SRAMs, as the clock check
does. Each buffer was assigned to the endpoint with the worst hold slack in its fanout. Nearly all of them delay ``wd_in`` of the
pair's own SRAMs. The launch registers are the lane's write registers (``u_lane_<p>/wr_word``, below the clock gate ``u_gate_wr``)
and the ingest write registers (``u_ram/g_pair[<p>].ing_word_q``). Both are sliced within 2 um of the pins in every pair. Between
21 and 46 buffers a channel sit on scan-ins of the lane's and ``u_ram``'s own registers, and that number does not depend on the
pair.

======================================  ============  ============  ==============  ============
capture (final database, by endpoint)   pair 0        pair 1        pair 2          pair 3
======================================  ============  ============  ==============  ============
``wd_in`` from ``ing_word_q``           210           49            629             23
``wd_in`` from ``wr_word``              158           42            382             3
``addr_in``, ``we_in``, ``ce_in``       6             0             19              0
scan-in of lane or ``u_ram`` registers  46            21            29              27
in the channel, final (at the tree)     420 (414)     112 (80)      1,059 (863)     53 (37)
======================================  ============  ============  ==============  ============

The cause is where ``clock_attach_srams`` hung pair 2's SRAM clock. Its buffer (BUFx24 at x = 164 um) takes its input from
``delaynet_12_clk``, the net of ``delaybuf_12_clk`` in pair 1's channel (x = 112 um), 72.5 um away, which also feeds pair 1's SRAM
buffer. That tap lies below ``clkbuf_1_0_0_clk``, the west half of the gate tree. Lane 2's write gates and pair 2's ingest gates
lie below ``clkbuf_1_1_0_clk``, the east half. The launch and capture clocks of every pair 2 ``wd_in`` path therefore part after
the gate tree's first buffer, and clock reconvergence pessimism gives back only 5.6 ps at FF, against 15 to 17 ps in the other
pairs, whose taps lie in the same quarter as their launch registers. The long wire to the tap also scales less than cell delay
from SS to FF. The lead is set and reported at the slow corner only, because ``clock_late_arrival`` takes the latest arrival over
the loaded corners. Pair 2's lead of 51.5 to 53.0 ps at SS, inside the window, is 16.9 to 18.2 ps at FF, where its hold binds.

=====================================  ================  ================  ================  ================
SRAM clock                             pair 0            pair 1            pair 2            pair 3
=====================================  ================  ================  ================  ================
buffer                                 BUFx6f            BUFx12f           BUFx24            BUFx6f
tap (distance)                         leaf_75 (17 um)   delaybuf_12       delaybuf_12       leaf_64 (17 um)
                                                         (25 um)           (72.5 um)
half of the gate tree, SRAM / launch   west / west       west / west       west / east       east / east
lead at SS, sign-off (a / b)           54.9 / 53.1 ps    52.0 / 51.3 ps    53.0 / 51.5 ps    58.1 / 56.7 ps
lead at FF, sign-off                   30.0 / 28.3 ps    23.8 / 23.2 ps    18.2 / 16.9 ps    31.4 / 30.1 ps
lead at the tree, SS / FF              55.2 / 29.2 ps    56.8 / 26.9 ps    51.6 / 17.9 ps    62.2 / 34.1 ps
=====================================  ================  ================  ================  ================

The lead is taken over the mean of the channel's ``rd_word_q`` and ``wr_word_q`` registers, while only ``wr_word_q`` and
``ing_word_q`` launch into ``wd_in``. In lane 0 the read registers arrive 19.2 ps after the write registers at SS on sign-off's
extraction, so the lead over the launch registers is about 10 ps less than the one reported. In lane 3 the write registers arrive
17.6 ps after the read registers, which helps pair 3. Pairs 0 and 1 see the same clocks on their ``wd_in`` paths, though (see the
next table), so the difference between their counts lies in the data path.

For every ``wd_in`` pin we took the worst hold path at FF and subtracted the delay of the hold buffers on it. That gives an
estimate of the slack before repair, since the gate ahead of a removed buffer would drive a heavier load. The flow repairs to 20
ps in ``func`` terms (its 14 ps margin and 6 ps of extra uncertainty on SRAM clock pins).

=====================================  ==============  ==============  ==============  ==============
every ``wd_in`` pin, FF, worst path    pair 0          pair 1          pair 2          pair 3
=====================================  ==============  ==============  ==============  ==============
pins below 20 ps before repair, tree   162 of 256      57              256             21
slack before repair, tree (worst)      +11.0 (-3.5)    +22.7 (+6.1)    -13.3 (-20.6)   +29.7 (+14.0)
SRAM clock (capture), tree             196.6 ps        192.7 ps        202.2 ps        190.9 ps
launch register clock, tree            188.3 ps        187.0 ps        187.2 ps        193.7 ps
reconvergence credit, tree             17.8 ps         14.7 ps         6.2 ps          16.4 ps
data path without hold buffers, tree   59.3 ps         71.5 ps         53.5 ps         68.4 ps
slack before repair, sign-off          +11.2 (-3.6)    +20.7 (+1.2)    -11.6 (-22.0)   +28.3 (+16.9)
SRAM clock, sign-off                   179.9 ps        180.6 ps        192.6 ps        181.6 ps
launch register clock, sign-off        173.0 ps        173.0 ps        179.1 ps        184.6 ps
reconvergence credit, sign-off         16.8 ps         15.2 ps         5.6 ps          15.9 ps
capture less launch less credit, tree  -9.5 ps         -9.0 ps         +8.8 ps         -19.2 ps
the same, sign-off                     -9.9 ps         -7.6 ps         +7.9 ps         -18.9 ps
=====================================  ==============  ==============  ==============  ==============

Against pair 3 at the tree, pair 2 loses 43 ps before repair. The clock accounts for 28 ps of it (capture 11.3 ps later, launch
6.5 ps earlier, 10.2 ps less credit). The data path accounts for 15 ps. Part of that is the repair itself, since a hold buffer at
the pin takes the SRAM pin's load off the mux gate (at the tree, ``OA21x2`` driving 0.8 fF in pair 2 against ``AO21x1`` driving
5.6 fF in pair 3). On pins that got no buffer, the path from ``ing_word_q`` takes about 75 ps and the one from ``wr_word`` 65 to
68 ps in pairs 0, 1 and 3. At the tree every ingest path of pair 0 got a buffer, and those read 56 ps. Pair 0's higher count
against pair 1 (414 against 80 at the tree) therefore comes from shorter data paths, most of all the ingest ones. We did not find
out whether that is gate sizing in the mux or the repair's own effect. At SS the same paths hold 58 to 112 ps before repair, so SS
does not bind. The capture side at FF on sign-off's extraction reads as follows (``u_ram/u_sram_b2/u_mem/wd_in[77]``, launched by
``u_lane_2/wr_word[77]``, which is clocked through ``clkbuf_1_1_0_clk``)::

     2   10.7    9.4   16.4   57.7 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     3   18.4   28.2   33.4  126.2 ^ clkbuf_leaf_73_clk/Y (BUFx4f_ASAP7_75t_SL)
     4   21.8   12.8   20.7  146.9 ^ delaybuf_12_clk/Y (BUFx24_ASAP7_75t_SL)
     2   52.2   28.1   39.7  186.5 ^ sram_clock_buffer_2/Y (BUFx24_ASAP7_75t_SL)
                25.2    6.8  193.3 ^ u_ram/u_sram_b2/u_mem/clk (fakeram_256x128)
                       -5.6  195.8   clock reconvergence pessimism
                              39.1   slack (MET)

As a what-if on ``4_cts.odb``, we moved only pair 2's SRAM buffer input to ``delaynet_5_clk``. That net is the east-half net 23 um
away that clocks lane 2's write gate. The leads became 71.8 / 73.7 ps at SS and 33.5 / 35.1 ps at FF. The reconvergence credit on
the sample path rose from 6.2 to 19.6 ps, and the worst pair 2 ``wd_in`` hold slack at FF, with r16's hold buffers still in place,
rose from 20.0 to 42.3 ps. On ``clknet_leaf_67_clk`` the leads were 65.5 / 67.3 ps at SS and 28.3 / 30.0 ps at FF, and the slack
rose to 36.5 ps. Pair 1's lead at FF rose from 27 to 33 ps in both cases, because ``delaybuf_12_clk`` lost a load. The new hold
buffer count was not estimated.

The fix belongs in ``clock_attach_srams`` and ``clock_tap_choices`` (``clock_tree.tcl``). A pair's tap must lie below the same
level-2 buffer of the gate tree (``clkbuf_2_*``) as the pair's ``wr_word`` and ``ing_word_q`` clock gates, and
``sram_clock_reach`` should come down from 120 um to about 40 um. The lead should be measured over those launch registers only,
not over the channel's read registers. It should also be measured at each loaded corner, and a tap and strength should be chosen
only if the lead at the fast corner is at least 25 ps and the lead at SS stays in the 40 to 80 ps window. The clock check prints
the fast-corner leads already. It could fail on a fast-corner lead below that floor, with the floor written in the specification
first.

The spread at SS
----------------

On sign-off's extraction at SS, the 13,260 ``clk`` registers (146 of them spare flops) arrive between 302.3 and 378.6 ps, with a
mean of 335.6 ps. The function registers alone span 302.3 to 374.7 ps (72.4 ps). The latest 20 all lie below one fifth-level net,
``clknet_5_28__leaf_clk_regs``. The earliest 20 all lie below one clock-gate copy of lane 3.

=================================================  =======  ======  ===================================================
latest 20 (SS, sign-off)                           ps       offset  leaf (every one below ``clkbuf_5_28__f_clk_regs``)
=================================================  =======  ======  ===================================================
``spare_c23_r05_dff_1``                            378.6    +43.0   ``clock_spare_buffer_63``
``spare_c25_r05_dff_1``                            375.8    +40.2   ``clock_spare_buffer_49``
``u_peak/tap_gain_i[36]``                          374.7    +39.1   ``clkbuf_leaf_366_clk_regs``
``u_peak/g_tap[0].next_gain_i[3]``                 374.7    +39.1   ``clkbuf_leaf_394_clk_regs``
``u_seq/canc_gain_q[9]``                           374.6    +39.1   ``clkbuf_leaf_394_clk_regs``
``u_seq/canc_gain_i[10]``                          374.6    +39.1   ``clkbuf_leaf_394_clk_regs``
``u_peak/tap_gain_i[52]``                          374.6    +39.1   ``clkbuf_leaf_366_clk_regs``
``u_peak/tap_gain_i[19]``                          374.6    +39.1   ``clkbuf_leaf_366_clk_regs``
``u_peak/g_tap[0].next_gain_i[8]``                 374.6    +39.1   ``clkbuf_leaf_366_clk_regs``
``u_seq/canc_gain_i[0]``                           374.6    +39.1   ``clkbuf_leaf_394_clk_regs``
``u_peak/tap_gain_i[4]``                           374.6    +39.1   ``clkbuf_leaf_394_clk_regs``
``u_peak/tap_gain_i[23]``                          374.6    +39.0   ``clkbuf_leaf_366_clk_regs``
``u_peak/tap_gain_i[7]``                           374.6    +39.0   ``clkbuf_leaf_366_clk_regs``
``u_peak/g_tap[0].next_gain_i[7]``                 374.6    +39.0   ``clkbuf_leaf_367_clk_regs``
``u_seq/canc_gain_i[3]``                           374.6    +39.0   ``clkbuf_leaf_367_clk_regs``
``spare_c20_r11_dff_1``                            374.6    +39.0   ``clkbuf_leaf_367_clk_regs``
``u_seq/det_count_q[6]``                           374.5    +39.0   ``clkbuf_leaf_367_clk_regs``
``u_seq/canc_gain_i[5]``                           374.5    +39.0   ``clkbuf_leaf_367_clk_regs``
``u_peak/tap_gain_i[39]``                          374.5    +38.9   ``clkbuf_leaf_366_clk_regs``
``u_peak/g_tap[0].next_gain_i[9]``                 374.5    +38.9   ``clkbuf_leaf_366_clk_regs``
=================================================  =======  ======  ===================================================

All 20 are ungated. Their path from the port, as ``buffer (master, net fanout, routed length of its output net)``, is
``delaybuf_21`` to ``delaybuf_24`` (BUFx24, 1, 18 to 19 um each) and ``clkbuf_regs_0`` (BUFx24, 1, 1 um), ``clkbuf_0_clk_regs``
(BUFx24, 2, 72 um), ``clkbuf_1_1_0``, ``clkbuf_2_3_0`` and ``clkbuf_3_7_0`` (BUFx12f, 2, 34 to 40 um), ``clkbuf_4_14_0_clk_regs``
(BUFx12f, 3, 181 um), ``clkbuf_5_28__f_clk_regs`` (BUFx24, 26, 162 um) and the leaf (BUFx4f, 10 to 13, 11 to 17 um). The spares
take ``clock_spare_buffer_63`` or ``_49`` (BUFx4f, 1, 64 and 56 um) in place of the leaf. Two nets make this branch late:

- ``clknet_4_14_0_clk_regs`` feeds ``clock_split_buffer_0``, which ``clock_split_far`` placed at (209.5, 6.3) in pair 3's channel
  and fed one level up, 154 um from ``clkbuf_4_14_0_clk_regs`` at (238.3, 131.9). That net's worst sink slew is 122.4 ps at SS on
  sign-off's extraction (136.2 ps at the tree). Nothing checks a feed net after a split, so its two other sinks (``clkbuf_5_28``
  and ``clkbuf_5_29``, 24 and 34 um away) see their input 11 to 13 ps after the driver's output. On the sibling net
  ``clknet_4_15_0``, which feeds ``clkbuf_5_31``, that takes 4.5 ps.
- ``clknet_5_28__leaf_clk_regs`` carries 14 leaves and 11 spare buffers over a 63 by 36 um box, so its worst sink slew is 65.7 ps.
  Its leaf inputs switch 11 to 17 ps after the driver's output, against 1 to 9 ps on ``clknet_5_29`` and ``clknet_5_31``.

On ``4_cts.odb``, feeding the split buffer from ``clknet_3_7_0_clk_regs`` instead (a what-if that also skips a level for its own
sinks) took ``clknet_4_14_0``'s slew from 136.2 to 24.2 ps, and the ``res_tready`` registers from 366.5 to 399.0 ps to 375.8 to
389.3 ps at SS (240.6 to 267.5 ps to 246.6 to 258.4 ps at FF).

The spare flops are late because of how ``clock_attach_spares`` hangs them. It chooses the ungated leaf whose nearest register is
nearest. A spare more than 8 um from that register shares a BUFx4f that is placed at the leaf buffer and fed from the leaf's input
net. The 15 um span limits the distance between the spares that share a buffer, but nothing limits the wire from the buffer to its
spares. The 66 spare buffers drive nets of 32 um half-perimeter on average and up to 85 um (30 of them over 30 um).
``clock_spare_buffer_63`` drives 64 um of routed wire to ``spare_c23_r05_dff_1``, whose clock pin arrives 12 ps after the buffer's
output. The 81 spares behind buffers average 351.7 ps, against 344.5 ps for the 65 on leaves, and 7 spares lie more than 35 ps
after the mean. On ``4_cts.odb``, moving ``clock_spare_buffer_63`` beside its flop took that flop from 411.2 to 395.7 ps at SS and
from 276.4 to 266.3 ps at FF, but it raised ``clknet_5_28``'s slew from 62.0 to 71.5 ps, because the long wire then hangs on the
fifth-level net.

=================================================  =======  ======  ===================================================
earliest 20 (SS, sign-off)                         ps       offset  leaf (every one below ``u_lane_3/u_gate_run/u_icg_copy17``)
=================================================  =======  ======  ===================================================
``u_lane_3/product_sum_q[121]``                    302.3    -33.2   ``clkbuf_1_1__f_u_lane_3/run_clk_copy17``
``u_lane_3/x_i_neg_q[7]``                          302.3    -33.2   ``clkbuf_1_1__f``
``u_lane_3/x_i_neg_q[12]``                         302.4    -33.2   ``clkbuf_1_1__f``
``u_lane_3/product_sum_q[118]``                    305.3    -30.3   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[118]``                  305.9    -29.7   ``clkbuf_1_1__f``
``u_lane_3/x_i_neg_q[2]``                          306.4    -29.1   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[117]``                  307.0    -28.6   ``clkbuf_1_1__f``
``u_lane_3/product_sum_q[116]``                    307.2    -28.4   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[124]``                  307.5    -28.1   ``clkbuf_1_0__f``
``u_lane_3/product_carry_q[123]``                  307.5    -28.1   ``clkbuf_1_0__f``
``u_lane_3/product_sum_q[115]``                    307.6    -28.0   ``clkbuf_1_1__f``
``u_lane_3/product_sum_q[122]``                    307.6    -27.9   ``clkbuf_1_0__f``
``u_lane_3/product_carry_q[122]``                  307.7    -27.9   ``clkbuf_1_0__f``
``u_lane_3/product_carry_q[116]``                  307.7    -27.9   ``clkbuf_1_1__f``
``u_lane_3/x_i_neg_q[9]``                          307.8    -27.8   ``clkbuf_1_0__f``
``u_lane_3/product_sum_q[114]``                    308.0    -27.6   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[115]``                  308.1    -27.4   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[114]``                  308.3    -27.2   ``clkbuf_1_1__f``
``u_lane_3/product_carry_q[113]``                  308.4    -27.2   ``clkbuf_1_1__f``
``u_lane_3/product_sum_q[113]``                    308.4    -27.2   ``clkbuf_1_1__f``
=================================================  =======  ======  ===================================================

All 20 are gated. Their path is ``clkbuf_0_clk`` (BUFx24, 2, 71 um), ``clkbuf_1_1_0_clk`` and ``clkbuf_2_2_0_clk`` (BUFx12f, 2, 40
and 42 um), ``delaybuf_8_clk`` (BUFx24, 1, 16 um), ``clkbuf_3_5_0_clk`` (BUFx12f, 6, 145 um), ``clkbuf_leaf_63_clk`` (BUFx4f, 4
gate copies, 71 um), ``u_icg_copy17`` (ICGx1), its root ``clkbuf_0_u_lane_3/run_clk_copy17`` (BUFx2, 2, 16 um) and one of its two
leaves (BUFx4f, 16 and 13 registers, 40 and 72 um). Lane 3's 32 run-gate copies see their clock pins anywhere from 201 to 254 ps
at SS. The late copies (5, 6, 7 and 24 to 27, for example) hang on ``clkbuf_leaf_51``, ``_60`` and ``_65``, which are fed by
``delaybuf_4_clk``, a BUFx24 below ``clkbuf_3_5_0_clk`` with 127 um of wire. Copies 16, 17 and 20 on ``clkbuf_leaf_63_clk``, and
copy 18 on ``clkbuf_leaf_59_clk``, hang on leaves fed straight from ``clkbuf_3_5_0_clk``. They miss that level and its 45 ps.
``clock_size_gated`` made up part of the difference with delay-cell roots (HB1 or HB2 on copies 16, 18 and 20), but it gave copy
17 a BUFx2, the strongest root that the branch got. At the tree the branch read 15.8 ps ahead of the mean. At sign-off it reads
27.7 ps ahead, because the estimate put ``clkbuf_leaf_63_clk``'s slew at 60.3 ps where the routed net has 45.7 ps. On
``4_cts.odb``, an HB1 or HB2 root moved copy 17's registers by only +5.2 or +7.8 ps at SS. Moving copies 17 and 18 onto
``clkbuf_leaf_60_clk`` overshot by +46.5 ps, with a new latest register at 432.3 ps.

The ``res_tready`` registers (73, +2.8 to +34.3 ps at SS and +10.5 to +37.6 ps at FF) sit below three fifth-level nets:

======================================  =========  ==================  ==================  =========================================
fifth-level net                         registers  offset at SS        offset at FF        net at SS, sign-off
======================================  =========  ==================  ==================  =========================================
``clknet_5_28__leaf_clk_regs``          7          +32.8 to +34.3 ps   +35.9 to +37.6 ps   26 sinks (11 spare buffers), 162 um, 65.7 ps
``clknet_5_29__leaf_clk_regs``          27         +14.1 to +17.9 ps   +19.8 to +23.7 ps   22 sinks, 40 um box, 33.4 ps
``clknet_5_31__leaf_clk_regs``          39         +2.8 to +11.5 ps    +10.5 to +19.1 ps   29 sinks, 47 um box, 43.4 ps
======================================  =========  ==================  ==================  =========================================

The seven on ``clkbuf_leaf_387``, ``_389`` and ``_390`` are late for the same two reasons as the latest registers. The 27 on
``clknet_5_29`` are late because ``clknet_4_14_0``, which also feeds them, carries the split buffer's wire. With the 11 spare
buffers disconnected, ``clknet_5_28``'s leaves moved only 4 ps earlier at the tree, so the split's feed matters more than the
spare load.

The ingest net
--------------

Of the 130 ingest port registers, 87 sit on the nine register leaves of ``clknet_5_0__leaf_clk_regs``. At SS they are +15.6 to
+26.4 ps from the mean, with ``clkbuf_leaf_5`` (10 registers, +26.1 to +26.4 ps) and ``clkbuf_leaf_1`` (12, +24.4 to +25.4 ps) the
latest. The other 43 are on ``clknet_5_1`` (+7.3 to +8.3 ps), ``clknet_5_2`` (+22.7 to +24.1 ps) and ``clknet_5_3`` (+8.3 to +14.3
ps).

======================================================  ==========================================================
``clknet_5_0__leaf_clk_regs``                           figure
======================================================  ==========================================================
driver                                                  ``clkbuf_5_0__f_clk_regs``, BUFx24, at (63.2, 63.0), level 5
                                                        of the register tree, fed by ``clknet_4_0_0_clk_regs``
sinks                                                   17: ``clkbuf_leaf_0`` to ``_3``, ``_5`` and ``_20`` to ``_24``
                                                        (BUFx4f), ``clock_spare_buffer_25``, ``_29``, ``_30``, ``_31``,
                                                        ``_32``, ``_50`` and ``_59`` (BUFx4f)
bounding box, HPWL                                      (3.2, 31.2) to (63.2, 63.0), 91.8 um, driver at its north-east
                                                        corner
routed length                                           117.2 um
sink distance from the driver (Manhattan)               69.3 to 78.4 um, every sink beyond ``clock_split_reach`` (60 um)
worst sink slew at the tree (placement estimate)        126.8 ps at SS, 132.4 ps at FF (``clkbuf_leaf_0/A``)
worst sink slew at the tree without the spare buffers   98.8 ps at SS, 100.7 ps at FF
worst sink slew at sign-off                             94.5 ps at SS, 99.0 ps at FF
======================================================  ==========================================================

The net was under the 100 ps bar when ``clock_split_far`` looked at it, because ``cts_post.tcl`` runs the split before
``clock_attach_spares``. The seven spare buffers then took its slew at the tree to 126.8 ps and made ``clkbuf_leaf_1`` and
``clkbuf_leaf_5`` 11 ps later at both corners (387.7 and 389.2 ps to 398.5 and 400.0 ps at SS). ``clknet_5_2`` follows the same
pattern. Its driver stands at (46.9, 90.0), its 13 sinks lie 61 to 83 um away, and its worst sink slew was 92.5 ps at the tree. As
a what-if, moving ``clkbuf_5_0__f_clk_regs`` to the corner of its sinks' box nearest its input, (21.6, 53.3), took the net's slew
at the tree to 50.0 ps and the latest ingest register from 400.4 to 390.5 ps at SS (277.2 to 267.7 ps at FF), without moving the
mean.

Register arrivals at SS
-----------------------

On sign-off's extraction at SS the standard deviation of the 13,260 arrivals is 9.8 ps. 55 registers lie more than 35 ps after the
mean (7 spares, 23 in ``u_seq``, 17 in ``u_peak`` and 8 in ``u_result``), and none lie more than 35 ps before it. The earliest is
33.3 ps early. Beyond 30 ps there are 155 late and 4 early, and beyond 20 ps 678 late and 125 early. At FF, 237 lie more than 35
ps late, 85 of them in ``u_ingest``.

============  =========  ======
arrival (ps)  registers  spares
============  =========  ======
300 to 305    3          0
305 to 310    30         0
310 to 315    76         0
315 to 320    87         0
320 to 325    1,074      2
325 to 330    2,751      2
330 to 335    2,907      12
335 to 340    3,075      25
340 to 345    1,337      30
345 to 350    673        18
350 to 355    541        16
355 to 360    483        10
360 to 365    66         13
365 to 370    99         10
370 to 375    56         6
375 to 380    2          2
============  =========  ======

Fixes in the tree hooks
-----------------------

These are proposals. None of them has been built.

- ``clock_attach_srams`` takes taps only below the level-2 gate-tree buffer of the pair's write and ingest gates, within about 40
  um. It measures the lead over the ``wr_word_q`` and ``ing_word_q`` registers alone, at each corner, and keeps at least 25 ps at
  the fast corner with the 40 to 80 ps window at SS.
- ``clock_split_far`` also splits a net whose sinks all lie beyond ``clock_split_reach``. In that case it moves the driver to the
  corner of the sinks' box nearest its input rather than adding a buffer that would take every sink. A new split buffer is fed
  from a copy of the feed net's driver (same master, fed from the feed's own input), so that the level count stays and the feed
  net keeps its short wires. The feed net's slew is checked again after the split.
- ``cts_post.tcl`` attaches the spare flops before the split, so the split sees their load.
- ``clock_attach_spares`` chooses a spare's leaf by the distance to the leaf's nearest sink pin. It places a shared buffer at the
  corner of its spares' box nearest the leaf driver, and it caps the wire from the buffer to its farthest spare at
  ``clock_spare_span``.
- ``clock_size_gated`` gives a branch that is still more than 10 ps ahead of the mean after the best root a later tap for its
  clock-gate copy. It moves one copy at a time and uses ``clock_trim``'s predicted arrival with the 25 ps window of
  ``clock_rehang_far``. The leaf that copies 17 and 18 were moved to in the what-if overshot by 46 ps, so a tap between the two
  leaves is needed.
- The seven ``res_tready`` registers on ``clknet_5_28``'s leaves can move to leaves of ``clknet_5_31`` with a port-register pass
  in ``clock_rehang_far`` that aims at the mean. Fixing the split's feed should come first.

What was not checked
--------------------

No flow run tried any of these fixes, so the hold buffer counts after a fix are not known. The what-if figures rest on the
placement estimate of a database that had already been repaired, and a real run would place the hold repair again. Setup on the
``wd_in`` paths with pair 2's SRAM clock 20 ps earlier at SS was not timed. The shift mode, TT and the ``ring_clk`` tree were not
read. Sign-off's three extractions (``SS.spef``, ``TT.spef`` and ``FF.spef``) are byte-identical files, so every corner times one
set of parasitics. The slack before repair is an estimate that omits the load the removed buffers took off their drivers. All
figures rest on the SRAM's typical-only model (its 50 ps hold at every corner), so they are estimates where the SRAM pins are
involved.
