Dulcimer-SIC integration notes
==============================

``dulcimer_sic`` is the PRS successive interference canceller of the positioning subsystem, delivered as one ASAP7 hard macro with eight 256x128 SRAMs,
built for 1.0 GHz at SS (0.63 V, 100 C). The modem top carries one instance between the OFDM demodulator, which sends it the grid, and the positioning engine, which takes its results.
This page gives what the top must provide and what it can rely on. Release 1.1 (run r14) keeps release 1.0's function, outline, pins
and power grid; its power is in the table below, and its other figures have not yet been read onto this page. Figures that name run r12 come from release 1.0's build:
one ``make signoff`` at commit d2d0d11 from an empty build folder, which gave SIGNOFF PASS (record ``runs/r12_clean_run.rst``), and its views.
That build is release 1.0. Figures that name run r11 come from the clean run before it (commit 107784d, ``runs/r11_clean_run.rst``), which did not pass sign-off.
The few that still name run r04, the first full pass of the block, were not measured again since.

Hand-off views
--------------

``make views`` writes the views from the final database of a flow variant into ``build/views/<variant>/`` and fails if any of them is missing or empty.

=============================================  ==================================================================================
file                                           contents
=============================================  ==================================================================================
``dulcimer_sic.gds``                           layout
``dulcimer_sic.lef``                           abstract: signal pins, ``VDD`` and ``VSS`` pins on M7, M1 to M7 obstructed
``dulcimer_sic.v``                             final netlist, scan chains included
``dulcimer_sic.spef``                          parasitics extracted from the final layout
``dulcimer_sic_ss.lib``                        timing model in ``func`` at SS, 0.63 V, 100 C
``dulcimer_sic_tt.lib``                        timing model in ``func`` at TT, 0.70 V, 25 C
``dulcimer_sic_ff.lib``                        timing model in ``func`` at FF, 0.77 V, 0 C
``dulcimer_sic_func.sdc``, ``_shift.sdc``      the block's constraints in each mode, as sign-off reads them
=============================================  ==================================================================================

Each timing model is written in a session with only its own corner loaded, from the ``func`` constraints on the built tree.
The models carry the block's derates but not its clock uncertainty, which the top applies itself.
They are written without the SDC's driving cells, so every arc starts from an ideal edge at the pin and the top's own drivers and wires are timed at the top.
A driving cell on ``clk`` would otherwise add about 25 ps to every setup and clock-to-output figure.

The two SDC files are written by the timer after it has read the block's SDC on the final layout at SS, with the mode set as sign-off sets it.
Their port delays refer to the register nearest the mean clock arrival (``-reference_pin``), and times are in ps and capacitances in fF, the units of the ASAP7 libraries.
Apart from its units, the ``func`` file of run r04 matches the constraints that sign-off reported for that run line for line. In the ``shift`` file the timer picked other reference registers than sign-off did.

Outline and pins
----------------

The macro is a rectangle of 278.748 um by 174.960 um (48,769.8 um2), and its core of 276.588 um by 172.800 um is inset 1.08 um (four rows) on every side (run r12, the same as r09 and r11).
The SRAM row lies along the south edge, 84 um high, with the logic above it. The ingest port is on the west edge, towards the demodulator,
and the result stream is on the east edge, towards the positioning engine. The register ring, the clocks, the resets and the scan ports are on the north edge.

The macro must be placed in orientation N. Any other orientation moves the ports off the edges that face their partners,
and a rotation would also turn the M7 supply straps parallel to the chip's M8 straps, so that no via could join them.

Signals use M2 to M7 inside the block, and the LEF obstructs M1 to M7 over the whole outline. M8 and M9 over the macro belong to the chip's power grid.
Each pin is a shape 0.384 um deep at the die edge, and the top reaches it from outside the outline on the pin's own layer.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position (um, run r12)
     - pitch
   * - west
     - M4
     - ``grid_tdata[0]`` to ``[127]``, ``grid_tvalid``, ``grid_tlast``, ``grid_tready``, south to north
     - y = 1.740 to 173.244
     - 1.32 um
   * - east
     - M4
     - ``res_tdata[0]`` to ``[63]``, ``res_tvalid``, ``res_tlast``, ``res_tready``, south to north
     - y = 85.740 to 173.196
     - 1.33 um
   * - north
     - M5
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``,
       ``clk``, ``rst_n``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``, ``scan_out[0]`` to ``[7]``, west to east
     - x = 83.388 to 191.388
     - 2.0 um

``clk`` sits at x = 139.356 um, in the middle of the north edge, and ``ring_clk`` at x = 103.356 um.
The result pins start above the SRAM row, so the east edge has no pin below y = 85 um.
The floorplan script places the pins by these rules in every run, but the exact centres follow the die. Runs r09, r11 and r12 draw each pin 0.024 um wide, the layer's minimum,
at the same centres, and r12's LEF gives the same pins and straps as r11's. Their die, fixed since r09, is 0.27 um shorter and 0.108 um narrower than that of run r07, so the centres lie up to 0.29 um from those of run r07. The top must take the pin shapes from the LEF of the run it integrates.

Supply
------

``VDD`` and ``VSS`` are vertical M7 straps, 0.544 um wide, from y = 1.071 um to y = 173.889 um (run r12, the same as r09 and r11).

=======  ======  ============================  ===========
net      straps  x of the west edges (um)      pitch
=======  ======  ============================  ===========
``VSS``  26      3.508 to 273.508              10.8 um
``VDD``  25      8.908 to 268.108              10.8 um
=======  ======  ============================  ===========

The straps of the two nets alternate 5.4 um apart. The chip's M8 straps run east to west across the macro and must drop a V7 via onto every strap of their own net that they cross.
The block draws nothing from M8 or M9 and has no other supply connection.
The static drop limit of 3% per rail covers the chip's grid and the block together, because the drops add, and the block's share is set by where the chip feeds it.

The chip's M8 straps must cross the macro at a pitch of 21.6 um or less for each rail, with ``VDD`` at y = 6.48 + 21.6k um and ``VSS`` half a pitch
above it, at y = 17.28 + 21.6k um, in the macro's coordinates. The block's static IR analysis feeds each net only at those crossings
(200 points on ``VDD``, 208 on ``VSS``) and gives 1.16% on ``VDD`` and 1.25% on ``VSS`` at TT (run r12; run r11 gave 1.14% and 1.23%, run r09 0.83% and 0.98%).
The worst points are ``clk`` leaf buffers, which are SLVT from run r10 on (run r09's tree was RVT).
The chip's own drop down to its M8 straps comes on top of these figures.

Sign-off put the block's power at 103.8 mW at 1.0 GHz and TT on the workload of its testbench in release 1.0 (run r12, as in r11; run r09
98.5 mW), and at 94.1 mW in release 1.1 (run r14, ``runs/r14_clean_run.rst``), whose tree is sized for power.
It counts each SRAM at 6.82 mW. The fakeram's Liberty gives 2.82 mW of that, which is the internal power of the SRAM's clock pin in every cycle,
accessed or not, and its leakage. Sign-off adds the statement of work's 4.0 mW for an access in every cycle on top. The static IR analysis above
draws the same 6.82 mW from each SRAM. The SRAM figures are estimates, because they rest on the fakeram's abstract, typical-only model.

=====================================  ===========  ===========  ==========================================
group (TT, workload), mW               1.0 (r12)    1.1 (r14)    note
=====================================  ===========  ===========  ==========================================
total                                  103.8        94.1         estimate, since it holds the SRAMs
SRAMs, eight                           54.6         54.6         estimate, 6.82 mW each
clock network                          18.9         9.2          tree buffers, dummy loads and clock gates
registers                              11.9         11.8
combinational logic                    18.5         18.4
standard cells                         49.2         39.5         the three rows above
leakage                                1.5          1.4          1.0 mW of it in the SRAMs (estimate)
=====================================  ===========  ===========  ==========================================

``runs/r12_power_baseline.rst`` splits these groups further, with the clock tree by branch activity.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. They are asynchronous to each other, and every path between them stays inside the block,
where the block's SDC bounds it. The top must not time the two clocks against each other at the macro.
``clk`` feeds one tree for the registers and the eight SRAMs, and ``ring_clk`` a small tree of its own.

The top balances the macro's clock pins against its own sinks with the block's mean insertion delay, because the port budgets below count from the mean arrival of each clock at the block's registers.
The Liberty views carry the insertion delay inside every arc. The project's clock check on run r12 measured the trees on the final layout with extracted parasitics,
with the SDC's BUFx4 driving each clock pin. The ``shift`` mode gave the same figures as ``func``:

=====================================================  ============  ============
figure (run r12, ps)                                   SS            FF
=====================================================  ============  ============
``clk``, mean late arrival at its 13,114 registers     343.5         231.4
``clk``, latest arrival (insertion delay)              380.5         269.2
``clk``, skew                                          78.7          70.2
``ring_clk``, mean late arrival at its 922 registers   208.3         131.3
``ring_clk``, latest arrival                           220.9         147.1
``ring_clk``, skew                                     20.5          22.4
SRAM clock lead over its pair's channel registers      49.2 to 56.2  19.7 to 27.7
=====================================================  ============  ============

The block's own targets at SS are 400 ps of insertion delay and 80 ps of skew, and run r12 meets both, the skew by 1.3 ps.
Its worst clock pin slews 48.6 ps at TT against sign-off's 60 ps. In run r11 the builder had hung one register 116 um from its leaf buffer, whose clock pin slewed 64.8 ps;
the flow now moves such registers to a near leaf after the tree.
The SRAM clocks are scheduled ahead of the channel registers to meet the SRAMs' 50 ps hold, with a window of 40 to 80 ps binding at SS only.
In run r12 every SRAM is inside that window at SS.
Hold at the SRAM inputs is met at every corner all the same: at FF, where it binds, the worst SRAM input has +7.7 ps (run r12).

The budgets count from the mean of early and late arrival without a driving cell, as the Liberty views are written.
In the sessions that wrote the r12 views this mean was 288.5 ps at SS, 232.7 ps at TT and 204.6 ps at FF for ``clk``, and 168.7 ps, 131.0 ps and 112.0 ps for ``ring_clk``.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low and asynchronous at the pins, and either may be applied alone or both together, in any order.
No flop resets asynchronously. Each reset passes a two-flop synchronizer on its own clock, so that clock must run while the reset is low, and the block may see the reset up to three cycles late.
The handshakes at the ports go low one cycle before the logic behind them is reset, and on release they may rise one cycle after it, so no port completes a transfer on a reset edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports while it is low
     - ports after it
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - ``grid_tready``, ``res_tvalid`` and ``res_tlast`` are low, and ``res_tdata`` keeps its last value.
       The ring keeps forwarding and executing frames.
     - The handshakes may rise from the fourth ``clk`` cycle after ``rst_n`` rises. Both halves are empty, so ``grid_tready`` rises.
       STATUS shows the core unconfigured, and occasion numbers start again at 0.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - Every word still goes from ``ring_in`` to ``ring_out`` two ``ring_clk`` cycles later, and no frame is executed. The streams carry on.
     - The shadow and STATUS read 0, and the node executes nothing until it has seen an idle ring cycle. The core is not affected.
   * - both
     - each its own, as above
     - as for each reset alone
     - as for each reset alone

A core reset ends any record in progress and any grid being ingested, and it clears both configuration sets, so the host must commit again.
A commit that the core copied before or during the reset is lost. A ring reset drops a commit request that the core has not yet seen, while one that the core has copied stays pending.
The first beat of every record has bit 63 set, so the positioning engine can drop a record cut short by a core reset.

The demodulator's grid stream must restart with the block's core reset. The top resets the demodulator's output, or holds it and starts a fresh grid, whenever it asserts ``rst_n``.
The block counts the beats of every grid, but after a reset it takes the tail of a cut grid as a new grid. For example, if a 1,024-beat grid is cut after 924 beats,
its last 100 beats arrive as a grid of their own, and they are accepted when the next configuration happens to describe a 400-element grid.

After power-up the outputs are unknown until each domain has been reset, so the top applies both resets with both clocks running.
The ring forwarding register has no reset, and ``ring_out`` shows the input of two ``ring_clk`` cycles before. The ring master sends at least one idle cycle after power-up and after every ring reset.

Port budgets and timing models
------------------------------

The ports' budgets count from the mean arrival of the port's clock at the block's registers. The top gets the outside share, and the block's paths get the rest less the 30 ps setup uncertainty.
Every port register sits at its edge, and ``res_tready`` drives the load enable of the result output register directly.

===============================================  ===============  ===========================================================
port                                             outside          inside the block
===============================================  ===============  ===========================================================
``grid_tdata``, ``grid_tvalid``, ``grid_tlast``  650 ps           320 ps, pin to the input flops
``grid_tready``                                  650 ps           320 ps, flop to pin
``res_tready``                                   450 ps           520 ps, pin to the output register's load enable
``res_tdata``, ``res_tvalid``, ``res_tlast``     450 ps           520 ps, flop to pin
``ring_in_*``, ``ring_out_*``                    5.0 ns           4.97 ns
``scan_in``, ``scan_out``, ``scan_en``           5.0 ns in shift  the rest of the 10 ns shift period
===============================================  ===============  ===========================================================

The timing models give setup, hold and clock-to-output against the edge at the ``clk`` pin, so each figure contains the block's insertion delay.
A setup of -62.8 ps means that data may reach the pin up to 62.8 ps after the clock edge reaches it.
The table gives the worst figure of each port group in the r12 views, with outputs loaded by 3 fF (``flow/scripts/view_figures.py`` reads them).
The share inside the block is the clock-to-output less the mean arrival above, or the setup plus the mean arrival.

.. list-table::
   :header-rows: 1

   * - figure (run r12 views, ps)
     - pins
     - SS
     - FF
     - inside the block, SS
   * - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, setup
     - latest of 130
     - -62.8
     - -103.5
     - 225.7 of 320
   * - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, hold
     - latest of 130
     - 204.5
     - 169.6
     -
   * - ``grid_tready``, clock to output
     - latest edge
     - 503.4
     - 326.1
     - 214.9 of 320
   * - ``res_tready``, setup
     - latest edge
     - 35.4
     - -25.3
     - 323.9 of 520
   * - ``res_tready``, hold
     - latest edge
     - 194.9
     - 163.5
     -
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output
     - latest of 66
     - 508.5
     - 316.0
     - 220.0 of 520
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output
     - earliest of 66
     - 446.0
     - 286.3
     -

At FF the shares inside are 101.1 ps (grid inputs), 121.5 ps (``grid_tready``), 179.3 ps (``res_tready``) and 111.4 ps (result outputs).
The hold figures lie below the mean arrival at both corners (204.5 ps against 288.5 ps at SS and 169.6 ps against 204.6 ps at FF for the grid inputs),
so a top whose paths into the macro take at least the 0 ps minimum input delay of the block's SDC meets them.

Scan
----

The netlist holds eight scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. No chain crosses clocks (run r12, as in r11):

===========  ============  ==========
chains       clock         scan flops
===========  ============  ==========
0, 2, 4      ``clk``       1,874
1, 3, 5, 6   ``clk``       1,873
7            ``ring_clk``  922
===========  ============  ==========

In shift, ``scan_en`` is held at 1 and both clocks run at 10.0 ns (100 MHz), so a full load takes 1,874 shift cycles.
``scan_en`` selects shift in every scan flop and also enables every clock gate.
ASAP7's scan flops have only an inverted output, so a chain inverts its data once per flop, and a chain of odd length (1, 3, 5 and 6) returns the complement of what went in.

``scan_en`` fans out to about 14,000 flops and clock gates, and the block times its changes over ten core periods.
It may therefore change only with at least ten idle core clock cycles on each side. The change comes in the first 500 ps after a rising edge of ``clk``,
``clk`` does not rise again in the 10 ns after that edge, and ``ring_clk`` does not rise in the 10 ns before or after it.
At the 10 ns shift period ``clk`` meets this by itself, while ``ring_clk`` must leave out its pulses next to the change. ``scan_en`` never changes while ``clk`` runs at 1.0 GHz.
The scan flush testbench checks every change of ``scan_en`` against this rule.

What was not checked
--------------------

The views have not yet been used at the top, and no placement, routing or timing of the modem top has read the LEF or the timing models.
Nothing has compared the timing models with the block's own timing of the same paths. The LEF obstructs M1 to M7 over the pin shapes as well,
and whether the top's router reaches the signal pins and the M7 supply pins through that obstruction has not been tried.

Sign-off times the ``func`` and ``shift`` modes only. The capture cycles of a scan test and the changes of ``scan_en`` between the modes are outside both,
and the rule above rests on the flow's own constraints for ``scan_en``.

Several figures are estimates:

- The SRAM model is typical only, and the block's timing at SS and FF uses it at every corner with a 10% derate. The block's slack on every path into or out of an SRAM,
  and every figure of the SS and FF views that depends on such a path, is therefore an estimate. The port arcs start or end at flops by design and pass through no SRAM.
- The SRAM power is an estimate. Sign-off counts each SRAM at 6.82 mW, the fakeram Liberty's typical-only 2.82 mW and the statement of work's
  4.0 mW access charge, and the block's power and IR drop rest on that figure.
- The clock and port figures are those of run r12, which passed sign-off. Its worst hold slack is +1.4 ps at FF (``scan_in[0]`` into the ingest's scan chain)
  and its ``clk`` skew is 1.3 ps inside the block's own 80 ps target, so a top that adds its own variation to the macro's clock pin has little room left there.
