Dulcimer-SIC implementation plan
================================

The block is hardened flat as one ASAP7 macro. Synthesis keeps the module hierarchy, so that register names carry their unit and lane
(``u_lane_2/acc_i_q[31]``), which the slice placement script needs. This page derives the outline, the clocking, the power grid and the
timing budgets. Figures measured on the layout are in ``runs/`` and are quoted there with the run that made them.

Outline
-------

The outline comes from 54% starting utilization (standard cells, taps and macros over the core) at an aspect ratio of about 1.6 to 1,
wider than tall so that data flows from west to east. The plan's estimate of 50,000 cells at about 0.12 um2 each gives 6,000 um2 of logic.
The eight SRAMs add 8 x 16.72 x 84.0 = 11,236 um2, so the core needs about 17,240 / 0.54 = 31,900 um2, or about 226 x 141 um.
The floorplan script repeats this sum with the synthesized cell area and snaps the result to the row and site grid.
The synthesized netlist came out at about twice the plan's cell count (``runs/r01_trial_synthesis.rst``), so at 54% the core of run r03 is 276.6 x 172.8 um.
The SRAM row keeps its 189.8 um, the strips on either side grow to about 43 um, and the north band to about 89 um.
The outline is fixed at RTL freeze.

======================  ============  ======================================================================
region                  size          contents
======================  ============  ======================================================================
SRAM row                84 um high    four pairs side by side, flush with the south core edge, pair p under lane p
pair channel            14 um wide    the pair's read and write slices, half select, subtract and saturate
north band              about 59 um   lane arithmetic above its own pair, generator and descrambler in the middle, sequencer and ring node near the north pins
west strip              about 20 um   ingest flops, skid buffer, write bus to the idle half
east strip              about 19 um   peak detector, result formatter
======================  ============  ======================================================================

A pair is 16.72 + 14 + 16.72 = 47.44 um wide, so four pairs take 189.8 um, and with the two strips the core is about 229 um wide.
In each pair the left SRAM (half A) is placed S and the right one (half B) FS. Both then face the channel with ``rd_out`` at the top, near the lane arithmetic,
and bit i of both SRAMs' ``rd_out`` sits at the same height. Address, enable and clock pins end up at the south end of the channel.

Slices
~~~~~~

The SRAM pins are 0.288 um apart and the rows 0.27 um, so the 128 pins of a bus span 36.9 um, or about 137 rows.
A fixed step of one row per bit would drift 0.018 um a bit and leave bits 111 to 127 more than 2 um from their pins.
The slice placement script therefore reads each pin's shape from the placed macro and puts bit i in the row that holds the centre of that pin.
Lane p's read register ``rd_word_q`` and write-back register ``wr_word_q`` sit in pair p's channel, and its accumulators and phase registers
form bit-ordered columns in the north band above the channel. The registers are found by bus and bit name, placed and fixed before global placement,
and checked again after clock tree synthesis, repair and any ECO: no sliced register may sit more than one row or 2 um from its slot.

Pins
~~~~

================================================================  =====
ports                                                             edge
================================================================  =====
``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, ``grid_tready``  west
``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``      east
ring, clocks, resets and scan                                     north
================================================================  =====

Signals route on M2 to M7. M8 and M9 belong to the chip's power grid.

Clocks
------

``clk`` enters on the north edge and feeds one tree for the flops and the eight SRAMs. ``ring_clk`` has its own small tree.
The SRAM view is typical only, and its 50 ps hold on ``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` holds at the fast corner too.
A write register within 2 um of its pin gives only 30 to 40 ps of data delay, so we schedule the SRAM clock pins about 60 ps ahead of the channel registers.
This costs setup margin on the write path, which has most of a cycle to spare, and adds it to the read path.

The tree builder gets small buffers for the leaves (BUFx4f, SLVT) and BUFx12f for the upper levels, with a BUFx24 at the root only.
Most of a clock buffer's power is its own internal power in every cycle, and a leaf of about 17 registers needs no more than a BUFx4f.
Below each clock gate the builder still puts its root buffer at every level, so the flow sets those buffers to BUFx4f after the tree is
built. A small buffer loads the gate less and the branch would then arrive up to 17 ps earlier, which moves the mean arrival that the
port budgets count from. Each gated branch therefore gets the root (BUFx4f, BUFx3, BUFx2 or an HB delay buffer) that keeps its mean
arrival nearest to the builder's. On r12's placement this took the branches that run in every cycle from 18.5 mW to 8.8 mW
(``runs/r13_power_trials.rst``). Run r13 read 89.6 ps of skew after routing, with its earliest registers behind a run gate.
The early branches are therefore aimed at the mean arrival instead (``CTS_GATED_TO_MEAN=1``, the default since commit be5a7e4): with the
long tree nets split as below, this took the skew after global routing from 94.2 ps to 71.2 ps at SS on placement estimates (trials t35
and t36).

After the tree is built, three more steps correct what the builder leaves. A net of the ungated tree whose worst sink slews over 100 ps
gives its sinks more than 60 um from the driver to a new BUFx12f, one for each group of far sinks, at the corner of the group's bounding
box nearest the driver. On r12's placement three fifth-level nets qualify; the worst, ``clknet_5_2__leaf_clk_regs``, reached 123 um, and
how the global router happened to route it moved the ingest's port reference by up to 40 ps, which cost trials t29 to t31 their
ingest setup (``runs/r13_power_trials.rst``). A register of the ungated tree that hangs more than 60 um from its leaf
buffer moves to a leaf within 30 um whose driver switches within 25 ps of the old one (run r11 had one at 116 um, whose clock pin broke
sign-off's clock slew). Where no such leaf exists, the register gets a BUFx4f of its own beside it, so that the long wire ends at a
buffer input (run r13's ``u_ingest/port_last`` hung 123 um from a BUFx24 of the tree's fifth level and slewed 70.3 ps at TT). Then up to 16 steps move whole branches (a clock gate's input, or a leaf buffer's input) to other taps of the
ungated tree, taking the latest or earliest branch each time, until the latest arrival and the spread lie 10 ps inside the targets below.
The second step runs only with ``CLOCK_TRIM=1``: in trial t14 it made the routed skew worse, and with a bar on moves that widen the spread
(trial t15) it gained 3 ps at the tree (``runs/r11_clock_trim.rst``). Run r12 ran the first step alone.

The flow's own mode gives the eight SRAM clock pins 14 ps of hold uncertainty, against 8 ps on every other clock pin, so that hold repair on
estimated wires leaves room at the SRAM inputs for sign-off's FF extraction: they read +3.1 ps in run r11 and -0.4 ps in trial t14 without it,
and +7.7 ps in run r12 with it (``runs/r12_clean_run.rst``). Sign-off's modes keep 8 ps. The registers behind the input ports get the
same margin (commit 30c7721), since run r13 read -0.08 ps at FF on ``grid_tdata[126]``: after global routing, trial t33 read +14.4 ps of
ingest hold at FF with it against +8.3 ps without it (t32), for 4.7 ps of ingest setup at SS.

The tree builder would put the SRAMs on a macro tree of their own, balanced against nothing, so the flow takes their clock pins off the net
before the tree is built. Afterwards each pair gets one buffer in its channel, fed from a tree net within 40 um below the deepest buffer shared by the
registers that launch into its ``wd_in`` (the lane's ``wr_word_q`` and the pair's ``ing_word_q``), so that launch and capture share
their clock path down to that buffer. Tap and strength are chosen from the arrivals at both corners: the SRAM clocks aim at 60 ps ahead
of those registers' mean at SS and must lead by at least 25 ps at FF, where the pair's hold binds. Where a pair comes out early on its
latest tap, a second buffer goes in series. The constraints are then read again, so that the port budgets
count from the built tree, and timing is repaired at both corners.

The tree is held to these targets at the slow corner (SS, 0.63 V, 100 C), measured by the project's clock check on the final layout.
The SRAM lead's floor at FF is the one figure taken at the fast corner.

==========================================  ==========================================
figure                                      target
==========================================  ==========================================
insertion delay, ``clk`` and ``ring_clk``   at most 400 ps
skew over each clock's registers            at most 80 ps
SRAM clock lead over the launch registers   40 to 80 ps at SS, at least 25 ps at FF
==========================================  ==========================================

The SDC sets no slew limit on clock paths (no ``set_max_transition -clock_path``). The sign-off command holds clock pins to 60 ps of slew at TT, and data pins to the Liberty limits.

Clock gates (``ICGx1`` behind ``sic_clock_gate``, test enable on ``scan_en``) sit on register groups that load rarely.
Flops are swapped to scan flops and stitched by location in the flow into eight chains, seven on ``clk`` and one on ``ring_clk``, so that no chain crosses clocks.
No chain ends on a synchronizer's first stage. In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 10.0 ns.

Power grid
----------

Supply nets are ``VDD`` and ``VSS``. M1 rails with M2 followpins serve the rows, M5 and M6 stripes cross the core and the SRAMs
(whose supply pins are M4 straps under an M1 to M4 obstruction), and M7 straps are the macro's supply pins.
The block draws nothing from M8 or M9. The static drop is at most 3% of the supply on each net, with each SRAM counted at 4 mW.

Timing budgets
--------------

=========================================  ==============================================================
budget                                     figure
=========================================  ==============================================================
``clk`` period at SS (0.63 V, 100 C)       1,000 ps, setup uncertainty 30 ps, hold uncertainty 8 ps, hold also at FF
derates                                    5% early and late on cells and nets, 10% on the SRAMs
SRAM read                                  218 ps clock to ``rd_out``, 240 ps derated
ingest inside the block                    1,000 - 650 - 30 = 320 ps, pin to flop and flop to ``grid_tready``
result stream inside the block             1,000 - 450 - 30 = 520 ps, including ``res_tready`` to the output load enable
ring ports                                 5.0 ns of the 10.0 ns ``ring_clk`` period outside the block
SRAM hold                                  50 ps at every corner, met by scheduling the SRAM clocks early
=========================================  ==============================================================

One cycle holds the SRAM read and the pair's half select into the read register, no more: 1,000 - 240 - 30 leaves about 700 ps for the mux,
the wire to the channel register and its setup.

Cycle budgets
-------------

=======================================  =========  ========================================
operation (4,096 elements)               limit      plan at four lanes
=======================================  =========  ========================================
detection                                32,800     8 passes x 4,096 = 32,768, plus at most 32
four-tap cancellation                    4,200      4,096 plus the pipeline fill
cancellation and the next redetection    37,000     the sum of the two
residual read to write-back              6          3
=======================================  =========  ========================================

Four is the only lane count from 3 to 6 that divides 32 bins evenly. Three lanes would need 4,096 x 4 / 3 = 5,461 cycles for a four-tap cancellation.
