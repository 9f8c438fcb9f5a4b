Release 1.3 trials: hold repair at its cause
=============================================

Run r16 took 3,983 hold buffers, 3,692 of them at the tree, and reached sign-off 1.5 ps short of the hold goal. The causes
were read on r16's databases (``r16_hold_gap.rst``, ``r16_scan_hops.rst``, ``r16_clock_causes.rst``) and each fix was
judged on trials that start from r16's saved placement, run the tree and the global-routing stages, and stop there. No
trial below is a release build, and none went through sign-off except where it says so.

Trials
------

Every trial uses today's hold margins (``flow/sdc/hold_margins.tcl``) unless noted. "r16 placement" means r16's
``3_place.odb`` with r16's own chains; "new stitch" means r16's ``3_3_place_gp.odb`` stitched again by
``make scan-restitch`` with the 40 um hop cap (the first version of the stitcher, before port hops were weighed), then
legalized by the flow. Hold cells are counted by instance name (``hold*``) on the stage's database, since the resizer's
own count (RSZ-0032) covers only the last pass when delay cells are in use.

=====  =======================================================  =====  =====  ======  ====================
trial  start and changes                                        tree   route  hold    stop after global
                                                                cells  cells  (ps)    routing
=====  =======================================================  =====  =====  ======  ====================
t45    r16 placement and hooks, new margins (ingest 28.4 ps)    3,736  3,963  -27.95  115 below margin
t46    new stitch, r16 hooks, margins as t45                    3,179  3,434  -15.13  65 below margin
t47    new stitch, r16 hooks, final margins, reference again    3,058  3,245  -1.08   passed, 2 more rounds
t51    r16 placement, tree hooks in progress (first version)    2,790         -5.57
t54    r16 placement, tree hooks in progress                    2,737         -3.13
t62    r16 placement, tree hooks in progress                    2,635         -4.47
t71    new stitch, every fix, stock buffers                     2,591  2,713  -0.26   passed, 1 more round
t70    as t71, HB1xp67 to HB4xp67 for hold repair, one pass     1,581  1,663  -22.34  59 below margin
t72    as t70, the stock buffers after the delay cells          1,667  1,772  -0.26   passed
=====  =======================================================  =====  =====  ======  ====================

"Tree cells" and "route cells" are the hold cells on the tree's and the global-routing stage's databases, "hold" the
worst hold at the tree in the flow's mode, and "reference again" the constraints read again before the tree's repair.
Trials t51 to t62 stopped after the tree.

The hold cells by place, on each trial's global-routing database (by cell centre; the SRAM row's pairs by the pairs' x
span, the band west of pair 0 below the SRAM row's top):

=====================  =====  =====  =====  =====  =====
region                 t45    t47    t71    t70    t72
=====================  =====  =====  =====  =====  =====
west of pair 0         1,211  848    859    274    354
pair 0                 203    508    117    84     84
pair 1                 25     68     22     16     16
pair 2                 842    42     48     36     36
pair 3                 35     37     33     24     24
east of pair 3         19     12     12     11     11
above the SRAM row     1,628  1,730  1,622  1,218  1,247
=====================  =====  =====  =====  =====  =====

What each step gave
-------------------

The margins alone (t45) moved little: the ingest class then took 28.4 ps from r16's 77 um scan hop, and the ingest port
registers, behind late leaves, could not be repaired without breaking their setup (RSZ-0066, -27.8 ps). Stitching with
the hop cap took 557 cells off at the tree (t46). Reading the constraints again before repair, so that the input ports'
hold reference is taken on the edited tree, and the ingest margin without the long hop (19.5 ps) brought the tree's worst
hold from -15.1 to -1.1 ps (t47).

The tree fixes, tried while both sets were being written, took the tree's count from 3,736 to between 2,635 and 2,790 on
r16's own chains (t51 to t62). Pair 2's channel fell
from 747 to 33 at the tree once its SRAM clock tapped the east half of the gate tree below its launch registers' shared
buffer. With every fix on the new stitch, t71 ended at 2,713 cells after global routing, 859 of them still in the band west
of pair 0, where the ingest registers remain up to +30 ps late at FF on the estimate.

Freed for hold repair, the resizer put HB4xp67 on every endpoint it took and passed over those without setup room for the
cell's delay, so t70 left the ingest inputs at -22.3 ps and the route stage stopped on 59 endpoints. With the stock buffers
after the delay cells (t72), 1,575 HB4xp67 and 92 BUFx2 at the tree and 23 BUFx2 more at global routing met every margin.
Worst setup after the route stage's repair read +10.8 ps in t72 against +20.9 ps in t71, in the flow's mode with its 10 ps
setup margin. Global routing had no overflow in either.

The clock check on t71's global-routing database (placement estimate) read 390.2 ps of insertion and 66.2 ps of skew at
WC, and SRAM leads of 57.2 to 62.3 ps at WC and 27.4 to 35.2 ps at BC. The hold cells in the SRAM channels by the check's
own count were 117, 22, 48 and 33 for pairs 0 to 3 (r16: 420, 112, 1,059 and 53 on its final database).

Routed trial t72 and the delay cells
------------------------------------

Trial t72 went on from its global-routing database through detailed routing (68 min at ten threads, 37.9 GB, no
violation after the last iteration), the swap ECO and the GDS, and then through ``signoff run`` at twelve threads
(26 min). Before sign-off its final database had nine nets renamed by script: the tree hooks had given the nets of a port
delay cell and of the eight split feed copies their cells' names, and sign-off's netlist reader stopped on them. The hooks
now name those nets apart (``clock_port_delayed_N``, ``clock_split_fed_N``).

Sign-off read ``SIGNOFF FAIL dulcimer_sic (not signed off): 28 passed; failed: goals``, on the hold goal alone: +3.14 ps
at FF from ``scan_in[4]`` to the scan-in of ``u_lane_3/tag_q[2]``, the first flop of chain 4, whose clock arrives 37.6 ps
after the register that sign-off takes as the port's reference. The flow's global-routing estimate had given that
endpoint 20.6 ps in sign-off's terms, so its gap was 17.4 ps against the ingest class's 10.9 ps of allowance. Console lines
are in ``t72_signoff.txt``.

==========================================  ==============================  =====================
figure                                      t72 (sign-off)                  r16 (sign-off)
==========================================  ==============================  =====================
hold at SS / TT / FF, both modes            +17.5 / +13.3 / +3.1 ps         +33.5 / +17.3 / +4.5
setup at SS / TT / FF, ``func``             +13.2 / +116.0 / +160.3 ps      +16.7 / +126.8 / +180.8
hold cells on the final database            1,772 (1,649 HB4xp67)           3,983
standard-cell power at TT                   40.31 mW                        40.30 mW
clock network, registers, logic, leakage    9.92, 12.02, 18.37, 1.36 mW     9.75, 12.03, 18.53, 1.36
port skew, ``clk``                          26.7 ps                         35.9 ps
worst clock-pin slew at TT                  47.4 ps                         47.8 ps
placed cells                                107,355                         109,599
DRC, routing, LVS, IR drop                  clean, clean, clean, 0.88%      clean, clean, clean, 0.93%
==========================================  ==============================  =====================

The delay cells are adopted (``HOLD_REPAIR_CELLS``): the trial routed clean, and sign-off found no DRC, slew, clock-pin
slew or port-skew fault, with port skew lower than r16's. The trial's hold miss is a margin matter, not one of the cells:
the new tree moved the gap between the flow's estimates and sign-off beyond the margins measured on r16.

Trial t73 with the margins from t72
-----------------------------------

Trial t73 took t72's margins (``t72_hold_gap.rst``) and the final stitcher on r16's placement, at eight threads. The tree put in
2,013 hold cells (1,806 HB4xp67 and 207 BUFx2) and ended at -7.5 ps in the flow's mode, with +4.6 ps of setup. After global
routing and three more rounds of hold repair the stop held the run on 25 endpoints below their margin, every one a
``u_ingest/port_data`` D pin, the worst at -8.39 ps::

    grt_post: hold   -8.39 ps at u_ingest/port_data[39]$_DFF_P_/D
    Error: global_route.tcl, 121 grt_post: 25 hold endpoints below their margin after global routing

The resizer found no delay it could add there without breaking setup. These inputs carry 650 ps of input delay, and their
registers still sit up to 30 ps after the mean at FF, so the 21.8 ps ingest margin asks for more hold than the path has setup
to give. The port pass's shortfall, not the margin, is what has to be mended next.

Second attempt at the ingest branch (trials t74 to t77)
------------------------------------------------------

Each of these trials started from r16's ``3_3_place_gp.odb`` stitched again by the final stitcher, the same start as t73,
and was stopped by hand in the tree stage once its port pass had been read, since none beat t73's pass. Figures are the
tree stage's own estimates (flow's mode, both corners loaded), from the ``clock_port_registers`` lines of each trial's log.
The code of these attempts is not in the flow.

- On t73's tree the ingest registers sit in a box of some 10 by 25 um at the west edge, and hang on leaves of the fifth-level
  nets ``clknet_5_0__leaf_clk_regs``, ``clknet_5_2__leaf_clk_regs`` and ``clknet_5_3__leaf_clk_regs`` and of two split nets,
  whose drivers (BUFx24 and the split feed copies) stand near x = 63 um, 55 um from the leaves. After global routing
  (``estimate_parasitics -global_routing``) they read +3.0 to +30.6 ps from the mean at FF (median +24.3) and -11.4 to
  +20.2 ps at SS.
- t74 and t75: whole branches first. A tree net whose sinks were mostly leaves of port registers moved as one, its driver
  to an earlier tap within 80 um. At a share of one half (t74) only ``clock_split_9`` qualified (+38.7 to +31.0 ps); at a
  quarter (t75) ``clknet_5_2__leaf_clk_regs`` went to ``clknet_3_0_0_clk_regs`` (+34.3 to +26.5 ps, predicted +11.3) and
  ``clknet_5_0__leaf_clk_regs`` through a BUFx2 to the root's delay chain (+44.1 to +16.3 ps), but the split branches beside
  them came out later (``clock_split_9`` +52.3 ps), and the port pass ended at -13.3 to +47.1 ps at SS and +2.7 to +46.5 ps
  at FF, against t73's -4.1 to +29.8 and +8.0 to +34.6 ps.
- t76 and t77: one new BUFx12f at the centre of the 15 ingest leaves (128 ingest registers), fed from the best tap within
  140 um. Every fourth-level tap gave +25 to +28 ps and broke the 5 ps bar on its own sinks' delay; the one tap within the
  bars (``clock_split_fed_5``) gave +33.9 ps, against +35.8 ps before. A tap one level up lies 65 um or more away, so the
  wire to it costs what the skipped level gains.

Three attempts at the port target have now missed it (the pass of release 1.3's first version, the branch moves and the
ingest tap), so the target goes to the README's open list. The ingest inputs are bound by setup at SS as well as by hold at
FF: on t72 the worst setup at sign-off was +13.2 ps on ``u_ingest/port_data[12]``, and the worst hold on the grid inputs
+10.6 ps at FF.

The stop after global routing, with the stage's setup margin
------------------------------------------------------------

In t73 the three rounds of hold repair after global routing kept ``SETUP_SLACK_MARGIN`` (10 ps): the 25 ingest inputs at
up to -8.39 ps of hold read +38.2 ps of setup at SS, and one BUFx2 costs some 30 ps at SS and 12 ps at FF, so the resizer
added nothing (RSZ-0066). Those rounds now keep no setup margin, since setup is not judged at the stop and sign-off judges it
at zero. Trials t78 and t79 ran t73's tree database (``4_cts.odb``) through the global-routing stage again, at four and eight
threads:

- t78, the rounds without setup margin: round 1 took the worst from -8.39 to -2.45 ps with 8 buffers, and rounds 2 and 3 added
  nothing, leaving 12 ingest inputs (-2.45 to -0.36 ps) and ``u_seq/pend_q[406]$_DFF_P_/SI`` at "0.00". On
  ``u_ingest/port_data[122]`` setup at SS read +27.3 ps, less than a BUFx2 costs there.
- t79, with the slower cells after the rounds: 15 swaps (13 BUFx2 to HB1xp67 or HB2xp67, one BUFx2 from LVT to RVT, one
  input buffer to HB1xp67) cleared all 12 ingest inputs, and the stop then held the run on the scan-in alone, whose slack
  was +0.0005 ps: the timer's ``-slack_max 0`` returns slacks a hair above zero. The stop now counts negative slack only. Run
  with that, the stop passes on t79's database; r16's global-routing database still fails it (349 endpoints below their
  margin, ``make grt-hold-check FLOW_VARIANT=r16``).

The stage keeps the tree's port references (its constraints are the tree's written SDC), while the gap behind the margins
was read with the references chosen again on each database. ``make grt-hold-check`` reads the constraints again, and on t79's
database it reports 29 endpoints below their margin, the worst ``u_ingest/port_data[62]`` at -3.02 ps: on the route stage's
own references the ingest inputs clear, on references chosen after global routing they are up to 3 ps short. Choosing the
references again inside the stage would replace input delays that carry a reference pin, and the port-budget helper that
the constraints source notes that OpenSTA crashes some time after such a delay is deleted; it was not tried in a build.

Not done
--------

- No trial stitched with the final stitcher, which also weighs the port hops and repairs hops over the cap; the clean build
  will.
- The routed trial misses two of release 1.3's targets as well as the hold goal: setup at SS (+13.2 ps against +15 ps) and
  standard-cell power (40.31 mW against r16's 40.30 mW).
- The port target (every ingest and ``res_tready`` register within 20 ps of the mean at SS and FF) was missed at the tree in
  every trial: the pass leaves ingest registers at -2.4 to +30.4 ps at BC in t71 and t72.
- Trials t50 and t60 stopped in the tree stage on a script fault that was then mended; t52, t53, t61 and t63 are the other
  tree trials and are left out of the table.
