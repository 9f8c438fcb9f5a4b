Dulcimer-SIC integration notes
==============================

.. The tables between ".. generated:" and ".. end generated:" come from one build's views and sign-off output.
   For the next release, run from the checkout, with BUILD the build folder of that run:
   python3 flow/scripts/integration_figures.py RUN BUILD [--signoff NAME]
   (release 1.4: python3 flow/scripts/integration_figures.py r21e1 BUILD --signoff dulcimer_sic_eco-r21e1)
   The generator stops without writing if a view, a report or a figure is missing. It reads the spare groups from the
   final DEF and writes their full list to views/RUN/dulcimer_sic_spares.txt. Check the prose that refers to the tables,
   and the clock check's row under the clock table, by hand.

``dulcimer_sic`` is the PRS successive interference canceller of the positioning subsystem, delivered as one ASAP7 hard macro with eight 256x128 SRAMs,
built for 1.0 GHz at SS (0.63 V, 100 C). The modem top carries one instance between the OFDM demodulator, which sends it the grid, and the positioning engine, which takes its results.
This page gives what the top must provide and what it can rely on, for release 1.4.
Release 1.4 is variant r21e1, the clean build r21 from commit 56c75e5 with one metal-only ECO that moves a register's clock pin (record ``runs/r21_clean_run.rst``).
Every figure from a build on this page is read from r21e1's views or from its ECO configuration's sign-off output (``--record``), unless a line names another run.
Release 1.4 keeps release 1.3's outline, pins and power grid. Its sequencer prepares the strongest candidate during the last first-pass detection, so that an occasion's first cancellation
never waits for a sequence preparation, and it has 155 spare groups.
``runs/releases.rst`` compares the five releases.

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

The GDS of r21e1's views is the file that sign-off judged (the SHA-256 that sign-off records for its input).
Each timing model is written in a session with only its own corner loaded, from the ``func`` constraints on the built tree.
The models carry the block's derates but not its clock uncertainty, which the top applies itself.
They are written without the SDC's driving cells, so every arc starts from an ideal edge at the pin and the top's own drivers and wires are timed at the top.
A driving cell on ``clk`` would otherwise add about 25 ps to every setup and clock-to-output figure.

The two SDC files are written by the timer after it has read the block's SDC on the final layout at SS, with the mode set as sign-off sets it.
Their port delays refer to the register nearest the mean clock arrival (``-reference_pin``), and times are in ps and capacitances in fF, the units of the ASAP7 libraries.
The table compares each file with the constraints that sign-off reported at SS for the same run, line by line once the units are made equal.
In ``shift`` the timer picks other reference registers than sign-off does, so those lines differ.

.. generated: constraints, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

.. list-table::
   :header-rows: 1

   * - view SDC (run r21e1)
     - lines
     - lines unlike sign-off's at SS
     - reference registers
   * - ``func``
     - 773
     - 0
     - ``u_lane_1/regen_i_q[2][4]$_DFFE_PP_/CLK``, ``u_ring/g_candidate[15].step[6]$_DFF_P_/CLK``
   * - ``shift``
     - 773
     - 500
     - ``u_ring/in_word[6]$_DFF_P_/CLK``, ``u_seq/tap_inc_q[12]$_DFFE_PP_/CLK``; sign-off's: ``u_lane_1/regen_i_q[2][4]$_DFFE_PP_/CLK``, ``u_ring/g_candidate[15].step[6]$_DFF_P_/CLK``

.. end generated: constraints

Outline and pins
----------------

The macro is a rectangle whose core is inset four rows on every side.
The SRAM row lies along the south edge, 84 um high, with the logic above it. The ingest port is on the west edge, towards the demodulator,
and the result stream is on the east edge, towards the positioning engine. The register ring, the clocks, the resets and the scan ports are on the north edge.

.. generated: outline, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

==================  ==========================================================
figure (run r21e1)  value
==================  ==========================================================
die (LEF)           278.748 um by 174.960 um, 48,769.8 um2
core (sign-off)     276.588 um by 172.800 um, inset 1.080 um from the die edge
pin shapes (LEF)    0.024 um along the edge, 0.384 um deep
``clk`` (LEF)       x = 139.356 um on the north edge
``ring_clk`` (LEF)  x = 103.356 um on the north edge
==================  ==========================================================

.. end generated: outline

The macro must be placed in orientation N. Any other orientation moves the ports off the edges that face their partners,
and a rotation would also turn the M7 supply straps parallel to the chip's M8 straps, so that no via could join them.

Signals use M2 to M7 inside the block, and the LEF obstructs M1 to M7 over the whole outline. M8 and M9 over the macro belong to the chip's power grid.
Each pin is a shape at the die edge, and the top reaches it from outside the outline on the pin's own layer.

.. generated: pins, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position (um, run r21e1)
     - mean pitch
   * - west
     - M4
     - ``grid_tdata[0]`` to ``[127]``, ``grid_tvalid``, ``grid_tlast``, ``grid_tready``, south to north
     - y = 1.740 to 173.244
     - 1.319 um
   * - east
     - M4
     - ``res_tdata[0]`` to ``[63]``, ``res_tvalid``, ``res_tlast``, ``res_tready``, south to north
     - y = 85.740 to 173.196
     - 1.325 um
   * - north
     - M5
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``clk``, ``rst_n``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``, ``scan_out[0]`` to ``[7]``, west to east
     - x = 83.388 to 191.388
     - 2.000 um

.. end generated: pins

``clk`` sits in the middle of the north edge, with ``ring_clk`` to the west of it.
The result pins start above the SRAM row, so the east edge has no pin beside the SRAMs.
The floorplan script places the pins by these rules in every run, but the exact centres follow the die, so the top must take the pin shapes from the LEF of the run it integrates.
The LEF's pins and supply straps are the same in every release since 1.0, so a top that placed an earlier release keeps its pin and strap connections.
Only the lower edge of the 13 obstruction rectangles follows the build, at y = 0.091 um in release 1.4 (and in releases 1.0 and 1.1) and 0.139 um in releases 1.2 and 1.3.

Supply
------

``VDD`` and ``VSS`` are vertical M7 straps across the whole core, and the straps of the two nets alternate.

.. generated: supply, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

===============  ===========  ======  ==========  ================  =================  ==========  ================================  ===================
net (run r21e1)  layer (LEF)  straps  width (um)  y (um)            west edges x (um)  pitch (um)  static drop at 0.70 V (sign-off)  worst point
===============  ===========  ======  ==========  ================  =================  ==========  ================================  ===================
``VDD``          M7           25      0.544       1.071 to 173.889  8.908 to 268.108   10.800      0.86% (200 points)                ``delaybuf_16_clk``
``VSS``          M7           26      0.544       1.071 to 173.889  3.508 to 273.508   10.800      0.97% (208 points)                ``delaybuf_16_clk``
===============  ===========  ======  ==========  ================  =================  ==========  ================================  ===================

.. end generated: supply

The chip's M8 straps run east to west across the macro and must drop a V7 via onto every strap of their own net that they cross.
The block draws nothing from M8 or M9 and has no other supply connection.
The static drop limit of 3% per rail covers the chip's grid and the block together, because the drops add, and the block's share is set by where the chip feeds it.

The chip's M8 straps must cross the macro at a pitch of 21.6 um or less for each rail, with ``VDD`` at y = 6.48 + 21.6k um and ``VSS`` half a pitch
above it, at y = 17.28 + 21.6k um, in the macro's coordinates. The block's static IR analysis feeds each net only at those crossings, with ideal supplies there,
and the table gives its drop and the cell at each net's worst point.
The chip's own drop down to its M8 straps comes on top of these figures.

Sign-off puts the block's power at 1.0 GHz and TT on the workload of its testbench, as the table below gives it.
Each SRAM is counted at the power of the fakeram's Liberty, which is the internal power of the SRAM's clock pin in every cycle,
accessed or not, and its leakage, and sign-off adds the statement of work's 4 mW for an access in every cycle on top. The static IR analysis above
draws the same figure from each SRAM. The SRAM figures are estimates, because they rest on the fakeram's abstract, typical-only model.

.. generated: power, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

==============================  =========  ========================================================================================
group (TT, func, workload), mW  run r21e1  note
==============================  =========  ========================================================================================
total                           94.8       estimate, since it holds the SRAMs
SRAMs, 8                        54.6       estimate, 6.82 mW each: 2.82 mW from the fakeram's Liberty and 4.00 mW added by sign-off
clock network                   9.8        tree buffers, dummy loads and clock gates
registers                       12.0
combinational logic             18.4
standard cells                  40.3       the three rows above
leakage                         1.4        1.0 mW of it in the SRAMs (estimate)
==============================  =========  ========================================================================================

.. end generated: power

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. They are asynchronous to each other, and every path between them stays inside the block,
where the block's SDC bounds it. The top must not time the two clocks against each other at the macro.
``ring_clk`` may stop in its low phase while the core runs. The ring node then holds its state, and STATUS is refreshed again once ``ring_clk`` restarts.
``clk`` feeds one tree for the registers and the eight SRAMs, and ``ring_clk`` a small tree of its own.

The top balances the macro's clock pins against its own sinks with the block's mean register arrival, because the port budgets below count from the mean arrival of each clock at the block's registers.
The Liberty views carry the insertion delay inside every arc, and state the earliest and latest arrival at a clock pin inside the block
as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge in the table). They count from an ideal edge at the pin.
For ``clk`` these arrivals include the SRAM clock pins, which are scheduled ahead of the registers.
Sign-off's mean register arrival counts from the clock source with the driving cell of the block's SDC on the pin, so it contains that cell's delay.
Its port skew is the widest offset of a port register from that mean, with sign-off's limit in the row.

.. generated: clocks, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

==================================================================================  =====  =====  =====
figure (run r21e1, ``func`` and ``shift``, ps)                                      SS     TT     FF
==================================================================================  =====  =====  =====
``clk``, earliest clock-pin arrival inside (views)                                  222.7  175.6  150.4
``clk``, latest clock-pin arrival inside (views)                                    335.6  259.6  223.8
``clk``, mean register arrival, BUFx4 on the pin (sign-off)                         314.3  240.2  201.8
``clk``, port registers' widest offset from that mean (sign-off, limit 50.0)        38.7   28.8   28.7
``ring_clk``, earliest clock-pin arrival inside (views)                             154.1  118.1  99.1
``ring_clk``, latest clock-pin arrival inside (views)                               185.3  147.9  129.8
``ring_clk``, mean register arrival, BUFx4 on the pin (sign-off)                    189.9  141.8  117.0
``ring_clk``, port registers' widest offset from that mean (sign-off, limit 500.0)  15.8   18.2   20.8
worst clock-pin slew (sign-off, limit 60.0)                                                46.8
==================================================================================  =====  =====  =====

.. end generated: clocks

.. Filled from the project's clock check (make check-clock) on sign-off's extraction of r21e1 (--record).

===========================================================================================  ===============  ===============
figure (r21e1, ps)                                                                           SS               FF
===========================================================================================  ===============  ===============
``clk`` insertion and skew on sign-off's extraction, every register (check-clock)            385.9 and 78.8   247.9 and 61.3
``clk`` insertion and skew without the 155 spare flops                                       385.9 and 76.3   247.9 and 61.3
``ring_clk`` insertion and skew                                                              232.7 and 31.7   151.5 and 31.3
===========================================================================================  ===============  ===============

The spare flops hang on the tree through their own buffers and set the worst insertion at SS (``spare_c19_r01_dff_1``).

The block's own targets at SS are 400 ps of insertion delay and 80 ps of skew, which the project's clock check holds the tree to.
The SRAM clocks are scheduled ahead of the channel registers to meet the SRAMs' 50 ps hold, with a window of 40 to 80 ps at SS and a floor of 25 ps at FF,
and the clock check holds every SRAM to that window. Hold at the SRAM inputs is met at every corner all the same, and the slack table under the port budgets gives its worst figure.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low and asynchronous at the pins, and either may be applied alone or both together, in any order.
No flop resets asynchronously. Each reset passes a two-flop synchronizer on its own clock, so that clock must run while the reset is low.
The interface specification gives under Resets each reset's minimum length, what the ports and STATUS show during and after it,
the edge at which the first transfer can move, and the commits that a reset loses.
Its section Register ring gives the idle cycle that the ring master sends after power-up and after every ring reset.

A core reset leaves the ring node forwarding and executing frames, and a ring reset leaves both streams and the core running.

The demodulator's grid stream must restart with the block's core reset. The top resets the demodulator's output, or holds it and starts a fresh grid, whenever it asserts ``rst_n``.
The block counts the beats of every grid, but after a reset it takes the tail of a cut grid as a new grid. For example, if a 1,024-beat grid is cut after 924 beats,
its last 100 beats arrive as a grid of their own, and they are accepted when the next configuration happens to describe a 400-element grid.

After power-up the outputs are unknown until each domain has been reset, so the top applies both resets with both clocks running.
The ring forwarding register has no reset, and ``ring_out`` shows the input of two ``ring_clk`` cycles before.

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
A negative setup means that data may reach the pin that long after the clock edge reaches it.
The table gives the worst figure of each port group in the views, with outputs loaded by 3 fF as in the block's SDC.

.. generated: ports, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

.. list-table::
   :header-rows: 1

   * - figure (run r21e1 views, ps)
     - pins
     - SS
     - TT
     - FF
   * - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, setup
     - latest of 130
     - -35.2
     - -54.4
     - -60.1
   * - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, hold
     - latest of 130
     - 185.2
     - 159.3
     - 151.1
   * - ``grid_tready``, clock to output
     - latest edge
     - 534.6
     - 400.7
     - 330.4
   * - ``res_tready``, setup
     - latest edge
     - 57.6
     - 11.5
     - -4.9
   * - ``res_tready``, hold
     - latest edge
     - 168.8
     - 149.2
     - 141.6
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output
     - latest of 66
     - 518.5
     - 382.3
     - 313.2
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output
     - earliest of 66
     - 439.3
     - 336.6
     - 281.5

.. end generated: ports

Sign-off times the same paths inside the block against their budgets, from the reference register of the block's SDC and with its derates, uncertainty and driving cells.
The next table gives its worst slack for each port group, for the paths into the SRAMs and for every path in the block.
Sign-off keeps only the worst path of each endpoint, so the figure of an input port covers the endpoints whose worst path starts at that port.
The hold slack of the inputs holds for a top whose paths into the macro take at least the 0 ps minimum input delay of the block's SDC.

.. generated: slack, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

===============================================  ==================  ========  ========  =======  =======
endpoint or port (run r21e1, ``func``)           inside budget (ps)  setup SS  setup FF  hold SS  hold FF
===============================================  ==================  ========  ========  =======  =======
``grid_tdata``, ``grid_tvalid``, ``grid_tlast``  320                 2.6       147.1     63.9     7.6
``grid_tready``                                  320                 61.2      175.7     222.0    119.6
``res_tready``                                   520                 108.8     294.8     66.1     14.6
``res_tdata``, ``res_tvalid``, ``res_tlast``     520                 289.6     399.1     127.3    70.9
SRAM inputs                                                          164.7     451.0     72.0     17.6
every path in the block                                              2.6       147.1     23.6     7.6
===============================================  ==================  ========  ========  =======  =======

.. end generated: slack

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the block alone (sign-off's closing notes for ASAP7), so the block keeps at least 6 ps of hold at every corner in both modes as a goal of its sign-off. The last row's +7.6 ps at FF is above it.

Scan
----

The netlist holds eight scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses clocks.
The chains below are traced in the netlist of the views, from each ``scan_in`` pin through the scan inputs of the flops to the ``scan_out`` pin.

.. generated: scan, by flow/scripts/integration_figures.py from run r21e1's views and sign-off output; rerun it, do not edit

==================  ============  ==========  ====================
chains (run r21e1)  clock         scan flops  data at ``scan_out``
==================  ============  ==========  ====================
0, 2, 4             ``clk``       1,874       as shifted in
1, 3, 5, 6          ``clk``       1,873       inverted
7                   ``ring_clk``  922         as shifted in
==================  ============  ==========  ====================

.. end generated: scan

In shift, ``scan_en`` is held at 1 and both clocks run at 10.0 ns (100 MHz), so a full load takes as many shift cycles as the longest chain has flops.
``scan_en`` selects shift in every scan flop and also enables every clock gate.
ASAP7's scan flops have only an inverted output, so a chain inverts its data once per flop, and a chain of odd length returns the complement of what went in.

``scan_en`` fans out to about 14,000 flops and clock gates, and the block times its changes over ten core periods.
It may therefore change only with at least ten idle core clock cycles on each side. The change comes in the first 500 ps after a rising edge of ``clk``,
``clk`` does not rise again in the 10 ns after that edge, and ``ring_clk`` does not rise in the 10 ns before or after it.
At the 10 ns shift period ``clk`` meets this by itself, while ``ring_clk`` must leave out its pulses next to the change. ``scan_en`` never changes while ``clk`` runs at 1.0 GHz.
The scan flush testbench checks every change of ``scan_en`` against this rule.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a late fix inside the block, such as a setup or hold repair that the top's flat timing asks for,
can be made in metal only, with the base layers, pins and outline left as they are. The spares come in groups of one fixed mix, and the instance names of a group
start with ``spare_c<CC>_r<RR>``, the node of the spare lattice that the group is named after. The gates' inputs and the flop's data, set and reset sit on the
group's own TIEHI, the outputs are open, and the gates and the tie are dont_touch. Each spare flop is clocked from the ``clk`` tree, the ones far from a register through
a BUFx4f that feeds only spare flops (``clock_spare_buffer_<n>``), and is in no scan chain. The spares draw leakage and the flops clock-pin power, which the power figures include: 6.6 uW of leakage and 199.0 uW in the spare flops' clock pins at TT in sign-off's power on r21e1.

The top connects nothing to the spares. On release 1.4's build every function cell must have a free spare of each function within 20 um (Manhattan, centre to centre),
as the project's spare check (``make check-spares``) measures it, so that a fix finds every function it needs close to the logic it changes.
An ECO takes the nearest free spares, and its record lists the groups that it used and the cells that lost their cover, so a later fix starts from the groups still free.

.. generated: spares, by flow/scripts/integration_figures.py from run r21e1's DEF, views and sign-off output; rerun it, do not edit

================  ==================================  =======================  ====  =========  ==============
cell (run r21e1)  function                            master                   Vt    per group  size (um, LEF)
================  ==================================  =======================  ====  =========  ==============
``inv``           inverter                            INVx1_ASAP7_75t_SL       SLVT  2          0.162 by 0.270
``nand2``         2-input NAND                        NAND2x1_ASAP7_75t_L      LVT   2          0.324 by 0.270
``nor2``          2-input NOR                         NOR2x1_ASAP7_75t_L       LVT   2          0.324 by 0.270
``aoi22``         AND-OR-invert, 2 and 2              AOI22x1_ASAP7_75t_L      LVT   1          0.540 by 0.270
``oai22``         OR-AND-invert, 2 and 2              OAI22x1_ASAP7_75t_L      LVT   1          0.540 by 0.270
``xor2``          2-input XOR                         XOR2x1_ASAP7_75t_L       LVT   1          0.648 by 0.270
``buf``           buffer                              BUFx4_ASAP7_75t_SL       SLVT  1          0.378 by 0.270
``dff``           D flop, asynchronous set and reset  DFFASRHQNx1_ASAP7_75t_L  LVT   1          1.404 by 0.270
``tie``           tie-high of the group's inputs      TIEHIx1_ASAP7_75t_L      LVT   1          0.162 by 0.270
group                                                                                12
================  ==================================  =======================  ====  =========  ==============

===========================================================  =======================================
figure (run r21e1, final DEF)                                value
===========================================================  =======================================
groups on the grid, two rows high                            123, each 2.970 um by 0.540 um
groups in the SRAM channels, one cell wide and 12 rows high  32, each 1.404 um by 3.240 um
spare cells                                                  1,860
cell area (LEF sizes)                                        221.5 um2, 0.46% of the core (sign-off)
spare cells whose output drives a net (views' netlist)       none
===========================================================  =======================================

===============  ======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
row (run r21e1)  y (um)  00  01  02  03  04  05  06  07  08  09  10  11  12  13  14  15  16  17  18  19  20  21  22  23  24  25
===============  ======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
15               166.08  g   g               g   g   g   g   g   g   g   g   g   g   g   g   g   g   g   g       g   g   g   g
14               155.08  g                   g
13               144.08      g       g   g   g   g   g   g   g   g   g       g       g       g       g       g       g       g
12               133.08  g
11               122.08      g   g   g   g   g   g   g   g   g   g       g   g   g   g   g   g   g   g   g   g   g       g   g
10               111.08  g
09               100.08      g   g   g   g   g   g   g   g   g   g   g       g       g   g   g   g   g   g   g   g   g       g
08               89.08   g                       g       g       g       g       g       g       g
07               78.08       g   g   g   g       c               c               c                   c   g   g   g   g   g   g
06               67.08   g                           c               c               c                   c
05               56.08       g       g       g   c               c               c                   c       g       g   g   g
04               45.08                               c               c               c                   c
03               34.08   g       g       g       c               c               c                   c   g
02               23.08   g                           c               c               c                   c
01               12.08       g       g       g   c   c           c   c           c   c               c   c
00               1.08    g
===============  ======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Column CC is at x = 1.08 + 11 CC um. A ``g`` marks a group on the grid and a ``c`` one in an SRAM channel, and the group named ``spare_cCC_rRR`` has its centre within 16.1 um (Manhattan) of its node. ``dulcimer_sic_spares.txt`` beside run r21e1's views lists every spare cell with its place.

.. end generated: spares

What was not checked
--------------------

The views have not yet been used at the top, and no placement, routing or timing of the modem top has read the LEF or the timing models.
Nothing has compared the timing models with the block's own timing of the same paths, path by path. The LEF obstructs M1 to M7 over the pin shapes as well,
and whether the top's router reaches the signal pins and the M7 supply pins through that obstruction has not been tried.

The SRAM clock leads are in neither the views nor sign-off's output. The clock check on sign-off's extraction of r21e1
reads them at 51.8 to 61.1 ps at SS and 27.4 to 31.8 ps at FF.
Sign-off times the ``func`` and ``shift`` modes only. The capture cycles of a scan test and the changes of ``scan_en`` between the modes are outside both,
and the rule above rests on the flow's own constraints for ``scan_en``.

Several figures are estimates:

- The SRAM model is typical only, and the block's timing at SS and FF uses it at every corner with a 10% derate. The block's slack on every path into or out of an SRAM,
  and every figure of the SS and FF views that depends on such a path, is therefore an estimate. The port arcs start or end at flops by design and pass through no SRAM.
- The SRAM power is an estimate. Sign-off counts each SRAM at the fakeram Liberty's typical-only figure and the statement of work's
  4 mW access charge, and the block's power and IR drop rest on that figure.
