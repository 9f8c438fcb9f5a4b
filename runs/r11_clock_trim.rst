Clock branch trim (trials t12 and t13)
======================================

The SLVT tree of run r11 misses the clock check's targets at SS already at the tree: ``clk`` insertion 425.4 ps and skew
103.2 ps against 400 ps and 80 ps, with estimated wires. The spread is not spread evenly. Most registers arrive between 320 ps and
400 ps, and a few branches sit outside that band:

- the latest registers hang on leaf buffers that lie far from their tap (``clkbuf_leaf_218_clk_regs`` and
  ``clkbuf_leaf_219_clk_regs``, 3 and 12 registers, at 398.4 to 425.4 ps);
- the earliest are whole clock-gate copies that the builder hung on an upper level of the tree (for example
  ``u_lane_0/u_gate_run/u_icg_copy16``, 27 registers at 322.2 ps).

The builder balances gated against ungated branches only coarsely (``signoff help closing``, clock gates), so these branches
come out of every tree we built. The same pattern was read on trial t8's tree on run r07's placement in the session before r11.

Method
------

``clock_trim`` (``flow/scripts/clock_tree.tcl``) runs in ``cts_post.tcl`` after the tree and ahead of the SRAM attach. It takes
each register's branch root, which is the clock gate's ``CLK`` pin or, on the ungated tree, the leaf buffer's input. Then, for at most 16 steps, it
takes the branch that sets the latest or the earliest arrival and lies farther from the mean. It ranks the taps of the ungated tree
within 60 um by predicted arrival against the middle of the allowed band, and tries the best six. After each try it estimates the two
touched nets again and reads every register's arrival. The move that lowers the excess most is kept. The excess is the latest
arrival over 390 ps plus the spread over 70 ps, which is the clock check's 400 ps and 80 ps less 10 ps each. A kept move that
reads worse once made than in its try is undone. That happened once in t12, where the tries of one step drifted by up to 2.6 ps
from their restored state. Estimating two nets took 0.2 s where estimating the whole block took 30 s, with the same arrivals
(measured on t8's tree in the session before r11).

Earlier versions ran in the session before r11 on trial t8's tree. Their logs were lost with that machine, and the figures are
the ones written down then: standalone on t8's ``4_1_cts.odb``, 413.6 ps and 105.6 ps went to 389.2 ps and 69.3 ps in five moves.
In the flow (trial t11), whole-block estimates after every try took about 6 minutes a step, and branches once moved were never taken again.
After six steps t11 read 311.6 to 389.2 ps and it was stopped.

Trials
------

Both trials start from run r11's own placed database (``3_place.odb``, commit 107784d) at four threads, beside r11's detailed
route, so the only difference from r11 is the trim. Trial t12 ran the version without the undo step through global routing. Trial t13 ran
the committed version, with ``CLOCK_TRIM=1``, through the tree. The figures come from the project's clock check on each ``4_1_cts.odb``
(``func``, estimated wires), the flow logs for slack and hold buffers, and for r11 from the same check on r11's ``4_1_cts.odb``.

======================================  ==================  ==================  ==================
figure                                  r11 (no trim)       t12                 t13
======================================  ==================  ==================  ==================
branches moved                          --                  6 of 538            4 of 538
``clk`` insertion, SS                   425.4 ps            396.4 ps            392.2 ps
``clk`` skew, SS                        103.2 ps            74.4 ps             70.2 ps
``clk`` insertion and skew, FF          301.7 ps, 92.4 ps   269.7 ps, 59.0 ps   269.7 ps, 60.3 ps
SRAM clock leads, SS                    50.5 to 60.2 ps     52.6 to 60.7 ps     50.5 to 59.6 ps
clock check at the tree                 CLOCK FAIL          CLOCK PASS          CLOCK PASS
setup after repair at the tree          -14.8 ps            -12.6 ps            -14.8 ps
hold buffers at the tree                1,628               1,486               1,608
setup and hold after global routing     +11.4 ps, +10.0 ps  +10.1 ps, +10.0 ps  not run
hold buffers at global routing          175                 142                 not run
wire at global routing                  755,132 um          754,808 um          not run
the tree step at four threads           --                  11 min 4 s          12 min 34 s
======================================  ==================  ==================  ==================

The setup figure at the tree is one clock-gate enable (``u_lane_0/u_gate_run/u_icg_copy16/ENA``) in all three. Repair after global
routing mends it, as in r10 and r11. The SS leads stay inside the 40 to 80 ps window, since the SRAM attach measures the channel
registers after the trim. At FF the leads read 23.5 to 43.1 ps in t12 and t13, as in r11, where the window does not bind.

Trial t14: far registers and the trim through routing
-----------------------------------------------------

Run r11 failed sign-off on one clock pin's slew at TT (``r11_clean_run.rst``): the builder hung ``u_prs_gen/select_q[15]`` on a leaf
buffer 116 um away. ``clock_rehang_far`` now runs first in ``cts_post.tcl``. It moves each register of the ungated tree that lies
more than 60 um from its leaf driver to the leaf net whose driver is within 30 um and switches within 25 ps of the present driver.
Its first version had no arrival bound and moved ``u_ingest/port_last``, a port register, to a trunk net whose driver switched 112 ps
earlier (388.9 to 255.9 ps at the register). That try was stopped in its tree step, and the bound was added. With the bound, ``select_q[15]``
went to ``clknet_leaf_80_clk_regs`` (16.1 um; 425.4 to 370.7 ps), and ``port_last`` (97.3 um) stayed, since no leaf within 30 um
switches within 25 ps of its driver.

Trial t14 ran this change and the trim (``CLOCK_TRIM=1``, the default at commit 782cc91) on r11's placement: the tree and global route at four
threads, then detailed route, the swap ECO, fill and GDS at ten threads, then the clock check and ``signoff run`` on its final database.

In t14 the trim did worse than in t13. Its first move took ``clkbuf_leaf_219_clk_regs`` (12 registers) from 414.4 ps to 294.7 ps
(307.9 ps predicted), far below the band where most registers arrive. That lowered the excess (47.4 to 42.0 ps), because the latest
arrival fell more than the spread grew.
The branch then became the early end, and no tap helped it. The remaining steps each took 1 to 2 ps off the late end, and the tree
ended at 296.2 to 391.1 ps. The excess alone is a weak acceptance rule: a move should also not widen the spread, or a branch
that overshoots should be tried again. This is listed for the next change to the trim.

=================================  ==============================  ==============================
figure (routed, extracted)         r11                             t14
=================================  ==============================  ==============================
worst clock-pin slew at TT         64.8 ps (``select_q[15]``)      51.0 ps (``port_last``)
sign-off ``clocks``                failed (slew)                   passed (16 of 16)
setup at SS, ``func``              +21.7 ps                        +21.8 ps
hold, worst                        +2.0 ps at FF                   -0.4 ps at FF, 2 SRAM inputs
``clk`` insertion and skew, SS     389.4 ps, 85.1 ps               370.3 ps, 99.8 ps
``clk`` insertion and skew, FF     277.1 ps, 76.0 ps               263.3 ps, 74.5 ps
SRAM clock leads, SS               46.9 to 53.0 ps                 46.7 to 53.4 ps
SRAM clock leads, FF               18.7 to 25.8 ps                 16.2 to 25.0 ps
hold buffers                       1,803                           1,781
detailed route, ten threads        1 h 18 min, 37.9 GB            1 h 30 min, 37.7 GB
=================================  ==============================  ==============================

In t14 the flow's view after global routing read setup +10.8 ps and hold +10.0 ps. The swap ECO read setup +22.1 ps, hold -4.0 ps
on grid inputs, and three slew misses in ``u_seq``. It swapped one driver for slew and three cells for hold, and then read -2.2 ps of hold
(``u_ingest/skid_last``). After the swaps it also printed a setup figure of -1,149.6 ps, as e7 and e8 did; no group report shows it.
Sign-off then found every data slew and the grid inputs met, and hold missed only at ``u_sram_b3``: -0.43 ps on ``ce_in`` from
``u_ram/ce_q[7]`` and -0.09 ps on ``addr_in[5]``, the same in both modes. Pair 3's SRAMs lead their channel registers by 16.2 to 16.5 ps
at FF, 2.5 ps less than in r11. The SRAM attach sets the lead at SS only, and the 50 ps SRAM hold binds at FF.

Sign-off of t14 gave ``SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: slack``. Everything else passed, as in r11: DRC,
LVS, routing, the RTL check (7 of 7), the gate-level bench (24 of 24), mutants, IR (1.13% on ``VDD``, 1.23% on ``VSS``) and power
(103.8 mW). Its recorded figures were setup +21.8 ps, hold -0.4 ps, 581,888 um of wire and 15,136.6 um2 of cells; ``runs/signoff.csv``
keeps r11's.

Verdict
-------

The far-register move mends the one clock pin that failed sign-off in r11, and it stays on. The trim met the clock check's targets at
the tree in t13, but in t14 one overshooting move left the routed block at 99.8 ps of skew, against 85.1 ps in r11 without the trim.
It is therefore off by default (``CLOCK_TRIM=1`` turns it on), until its acceptance rule also bars a move that widens the spread.
The far-register move without the trim has been judged only at the tree: 322.2 to 414.8 ps in t14 before the trim ran, against 322.2
to 425.4 ps in r11. The next ``make signoff`` from an empty build folder judges it on a routed block.

Trials t15 and t16: the spread bar and single late registers, at the tree
-------------------------------------------------------------------------

Both start again from run r11's placed database at four threads, beside run r12's placement, and stop after the tree and the clock
check. Both carry the flow-mode SRAM hold uncertainty of commit d2d0d11, which adds hold buffers at the tree but does not move the
clock.

- Trial t15 (commit 2c824c6, ``CLOCK_TRIM=1``): the trim's acceptance rule now also bars a move that widens the spread of all
  arrivals, in its try and once made. t14's first move was therefore refused: every tap within reach put
  ``clkbuf_leaf_219_clk_regs`` (12 registers at 414.4 ps) either near 295 ps or above 424 ps. Three clock-gate copies at the
  early end moved up, and the trim stopped with 326.6 to 414.8 ps.
- Trial t16 (``CLOCK_TRIM=1 CLOCK_LATE=1``, from a clone of a commit whose change is on main as 3bdfa69; that commit's message wrongly calls it a revert): a late-register move ran ahead of the trim. Each register of the ungated
  tree later than 390 ps moved alone to a leaf within 30 um that made it earlier, but no earlier than the earliest register. It
  moved 13 of 153 such registers (ten ``u_lane_3/tag_q`` flops from 395.8 ps to 358.8 to 363.3 ps, and five ``u_ram/addr_q``
  flops from 414.8 ps to 394.7 to 396.8 ps). The latest ones, ``u_ram`` address, enable and write flops beside pair 3, had no
  earlier leaf within 30 um, so the late end stayed at 413.7 ps.

=================================  ==================  ==================  ==================
figure (tree, estimated wires)     r11 (no trim)       t15                 t16
=================================  ==================  ==================  ==================
``clk`` insertion, SS              425.4 ps            414.8 ps            413.7 ps
``clk`` skew, SS                   103.2 ps            89.4 ps             88.3 ps
``clk`` insertion and skew, FF     301.7 ps, 92.4 ps   290.1 ps, 78.6 ps   289.2 ps, 77.7 ps
SRAM clock leads, SS               50.5 to 60.2 ps     50.5 to 60.2 ps     50.5 to 60.2 ps
clock check at the tree            CLOCK FAIL          CLOCK FAIL          CLOCK FAIL
setup and hold after repair        -14.8 ps, --        +7.9 ps, +9.7 ps    +7.9 ps, +9.7 ps
hold buffers at the tree           1,628               1,987               1,992
=================================  ==================  ==================  ==================

Both are within 1.1 ps of each other and of the far-register move alone (322.2 to 414.8 ps before t14's trim). The late end is a
group of ``u_ram`` registers beside pair 3 whose nearest leaves all switch late; neither a branch move nor a register move within
reach fixes it. The late-register move was removed again (commit 3f52179). The spread bar stays in the trim, which stays off by default.
