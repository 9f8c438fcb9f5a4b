Trials beside run r09: clock tree, SRAM clocks, port references and the swap ECO
================================================================================

Run r09 is the clean ``make signoff`` from commit 5c5b18d. While it ran, we took the three misses that run r07 left in timing
and slew back to their causes, on r07's own databases, at four threads. The fixes are committed after 5c5b18d, so r09 does not
contain them.

SRAM clock lead (t1, t2)
------------------------

r07 missed hold at FF by up to 9.1 ps on 22 SRAM write-data pins of pairs 1 and 2 (``u_lane_2/wr_word[86]`` to
``u_sram_a2/wd_in[86]``). The SRAM clock came from one ``BUFx4`` a pair, which drove both clock pins (52 fF) with a 91 ps slew and
119 ps of delay at FF, so the SRAMs were clocked 40 ps after the gated write registers. At the tree the attach step had already
missed its target: it assumed 35 ps for the buffer, and the nearest taps were about 40 ps apart::

    clock_attach_srams: pair 0 target 426.8 ps, measured 468.3 ps
    clock_attach_srams: pair 3 target 451.6 ps, measured 374.8 ps

The step now measures each pair's delay from tap to SRAM pins for four strengths (``BUFx4``, ``BUFx6f``, ``BUFx12f``, ``BUFx24``),
chooses tap and strength together, corrects from the measured arrival for up to six passes and keeps the closest setting it saw.
A delay buffer goes ahead of the SRAM buffer only when the pair is early on its latest tap. t1 was a first version that kept the
last pass, which swung about the target. t2 is the committed one, on r07's placement:

=========================================  =============  ==============
at the tree, SS, estimated wires           r07            t2
=========================================  =============  ==============
SRAM lead over the channel registers       18.2 to 103.0  47.9 to 76.0
hold buffers from repair at the tree       3,355          2,865
worst setup / hold after that repair       +11.9 / +4.3   +9.8 / -3.7
=========================================  =============  ==============

t2's hold miss was on the grid inputs. t2 still had a 20 ps guard band on the port budgets, which t3 replaced (below).
The lead window is 40 to 80 ps. r07's leads at the tree matched its routed leads to within 5 ps, but t2's have not been
through routing.

Port references (p1, t3)
------------------------

r07's only setup miss was on the grid inputs: ``grid_tdata[124]`` to ``u_ingest/port_data[124]``, -6.7 ps at sign-off, while the
flow's session read +2.9 ps there and its hold repair had put five ``BUFx2`` on the input. Budgets count from a reference register
at the clock's mean arrival. Sign-off times one corner at a time and takes the register nearest that corner's mean, and the flow
times both corners in one session and took the register nearest both. p1 timed r07's routed database with both corners loaded
and the new flow mode, which takes the slow corner's register for setup and the fast corner's for hold:

=======================================  ==============  ===================  ==========
``grid_tdata[124]`` on r07's database    sign-off (r07)  flow session before  p1
=======================================  ==============  ===================  ==========
setup at SS                              -6.7 ps         +2.9 ps              -6.9 ps
hold at FF                               +42.5 ps        --                   +42.5 ps
=======================================  ==============  ===================  ==========

t3 is t2 with the new references and without the guard band. Repair at the tree ended at +10.3 ps of setup and +3.4 ps of hold,
with 2,873 hold buffers. Before repair the flow still read -93.1 ps of hold at ``u_ingest/port_data[56]`` (-104.5 ps in t2), so
the grid inputs keep most of their hold buffers. In r07 their registers hung on a leaf whose buffer added 52 ps at FF, later than the
reference register.

Swap ECO (e4 to e7)
-------------------

The ECO stage swaps threshold voltages on the routed database, so no wire changes. All four trials ran the stage on r07's
``5_route.odb`` with OpenRCX parasitics.

- e4 ran the stage as r07's flow had it. It swapped no slew driver, since the lookup by timing name missed every instance whose
  database name has escaped brackets, and all three slew pins are on flops. After the swaps the session read -945.6 ps of setup,
  while a new session on the written database read +2.9 ps.
- e5 read the parasitics again after each round, and e6 swapped through the timer's ``replace_cell``. Both crashed (signal 11)
  in ``getProperty`` after the first swap, where the path reader asked the timer whether a pin is a clock pin.
- e7 looks the instance up through the pin, reads only the data part of a path (it stops at the launching register's clock pin,
  by the net's type in the database), and adds setup swaps up to a target of 15 ps where hold keeps 15 ps.

======================================  ==============  =========================================
r07's routed database                   before          e7, judged in a new session
======================================  ==============  =========================================
pins over 320 ps slew                   3               0 (one ``SDFHx1`` driver to LVT)
setup, flow mode                        +2.9 ps         +35.1 ps (112 cells to a faster Vt)
hold, flow mode                         -9.1 ps         -6.3 ps (36 cells to a slower Vt)
======================================  ==============  =========================================

e7's setup target sat 20 ps above the budget because of the guard band in force then. The hold that is left is on scan-in steps
between ``wr_word`` registers, whose path is RVT already. The ECO session itself still reports nonsense setup after the swaps
(-1,331.4 ps in e7) that no group report shows. The final report stage times the written database again, and that is the figure
we use.

Clock tree threshold voltage (t4 to t8)
---------------------------------------

Every tree so far was built of RVT buffers, the first Vt the flow names. Each of its ten levels took 35 to 43 ps at SS in t3, and
the tree builder's balancing left the skew where the levels add up. t4 and t6 built the same tree in LVT, t7 and t8 in SLVT.
While reading t3's paths we also found that the new SRAM attach had hung a pair's buffer, with its wire, on a level-1 net of the
H-tree (fanout 3, 25.6 fF against 9.0 fF in r07), which delayed half of the registers by 9 ps. From t6 on, a tap may feed at most
1,000 loads. t8 also builds the SRAM buffers in SLVT and chooses once more for a pair that the other pairs' settings moved.

All figures are from the project's clock check at SS in ``func`` on the database after repair at the tree, with estimated wires.
On r07, those figures were 556.3 ps and 120.7 ps at the tree and 517.3 ps and 118.9 ps after routing.

=====  =========================  ==============  =========  ==============  ============  ==============
trial  tree buffers, SRAM taps    insertion (ps)  skew (ps)  SRAM leads      hold buffers  setup / hold
=====  =========================  ==============  =========  ==============  ============  ==============
r07    RVT, any tap               556.3           120.7      18.2 to 103.0   3,355         +11.9 / +4.3
t3     RVT, any tap               566.5           151.9      47.9 to 76.0    2,873         +10.3 / +3.4
t4     LVT, any tap               454.4           110.4      47.5 to 62.7    1,764         +20.0 / +9.9
t6     LVT, upper levels barred   449.0           97.5       52.5 to 58.9    1,787         +12.2 / +9.9
t7     SLVT, upper levels barred  413.6           98.9       48.6 to 94.2    1,598         +13.1 / +9.8
t8     SLVT, SLVT SRAM buffers    413.6           105.6      54.5 to 63.1    1,685         +30.7 / +9.7
=====  =========================  ==============  =========  ==============  ============  ==============

t8 is the committed setting. Its late end is the same register in every trial (``u_seq/read_pipe_q[0][68]``) and its early end
``u_lane_3/product_sum_q[123]``, so the skew is set by the builder's balance between those branches and not by the buffers.
Insertion still misses the 400 ps plan by 14 ps at the tree. At FF, t8 reads 290.7 ps and 91.4 ps.
t8's database after repair at the tree has 22.9% SLVT cells (limit 32%; r07 routed: 20.8%).

t8 then went through global routing and its repair: no overflow, 754,357 um of wire, setup +17.2 ps and hold +10.0 ps in flow mode,
and 149 more hold buffers, 1,834 in all against 3,522 in r07 and 2,676 in r09 at the same point.

Not checked
-----------

None of the three fixes has been through detailed routing. t3's gain in hold buffers is small, and the grid-input hold buffers
remain. The SRAM buffer strength moves the clock pins' slew, which was not checked against the 320 ps limit at SS.
