Dulcimer-SIC implementation plan
================================

The block is hardened flat as one ASAP7 macro. Synthesis keeps the module hierarchy, so that register names carry their unit and lane
(``u_lane_2/acc_i_q[31]``), which the slice placement script needs. Figures measured on the layout are in the run records under ``runs/``.

Outline
-------

The outline comes from 54% starting utilization (standard cells, taps and macros over the core) at an aspect ratio of about 1.6 to 1,
wider than tall so that data flows from west to east. The estimate of 50,000 cells at about 0.12 um2 each gives 6,000 um2 of logic.
The eight SRAMs add 8 x 16.72 x 84.0 = 11,236 um2, so the core needs about 17,240 / 0.54 = 31,900 um2, or about 226 x 141 um.
The synthesized netlist holds about twice the estimated cell count (record ``runs/r01_trial_synthesis.rst``). The floorplan script
repeats the sum with the synthesized cell area, counting each flop at its scan twin's area, and snaps the result to the row and site
grid. At RTL freeze the sum gave a core of 276.6 x 172.8 um at 54%. That outline is fixed, so the script only reports the sum and
takes the core from ``FIXED_CORE_SIZE`` (276.588 x 172.800 um).

======================  ==============  ======================================================================
region                  size            contents
======================  ==============  ======================================================================
SRAM row                84 um high      four pairs side by side, flush with the south core edge, pair p under lane p
pair channel            14.08 um wide   the pair's read, write and ingest slices, half select, subtract and saturate
north band              88.8 um high    lane arithmetic above its own pair, generator and descrambler in the middle, sequencer and ring node near the north pins
west strip              about 43 um     ingest flops, skid buffer, write bus to the idle half
east strip              about 43 um     peak detector, result formatter
======================  ==============  ======================================================================

A pair is 16.72 + 14.04 + 16.72 = 47.48 um wide at the channel width that the flow sets (``SRAM_CHANNEL_WIDTH``). The macro script
widens the channel to a whole number of 0.054 um sites, so that every pair starts on the same site phase. A pair is then 880 sites,
or 47.52 um with a 14.08 um channel, and the four pairs take 190.08 um. The SRAM row is centred, which leaves
(276.588 - 190.08) / 2 = 43.254 um for each strip, and the north band is 172.8 - 84.0 = 88.8 um high.
In each pair the left SRAM (half A) is placed S and the right one (half B) FS. Both then face the channel with ``rd_out`` at the top, near the lane arithmetic,
and bit i of both SRAMs' ``rd_out`` sits at the same height. Address, enable and clock pins end up at the south end of the channel.

Slices
~~~~~~

The SRAM pins are 0.288 um apart and the rows 0.27 um, so the 128 pins of a bus span 36.9 um, or about 137 rows.
A fixed step of one row per bit would drift 0.018 um a bit and leave bits 111 to 127 more than 2 um from their pins.
The slice placement script therefore reads each pin's shape from the placed macro and puts bit i in the row that holds the centre of that pin.
Lane p's read register ``rd_word_q`` sits in the middle of pair p's channel, its write-back register ``wr_word_q`` to the west of it and
the pair's ingest register ``ing_word_q`` to the east. The lane's accumulators and phase registers form bit-ordered columns in the north
band above the channel, bit 0 at the bottom. The registers are found by bus and bit name, placed and fixed before global placement,
and checked again on the final database, after clock tree synthesis, repair and the swap ECO. No sliced register may sit more than one row
or 2 um from its slot.

Pins
~~~~

================================================================  =====
ports                                                             edge
================================================================  =====
``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, ``grid_tready``  west
``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``      east
ring, clocks, resets and scan                                     north
================================================================  =====

The side pins are on M4 in bit order from south to north. The ingest pins are spread over the whole west edge, and the result pins over
the east edge above the SRAM row. The north pins are on M5, with ``clk`` in the middle, the ring input to its west, the ring output to
its east and the scan pins at both ends.

Signals route on M2 to M7. M8 and M9 belong to the chip's power grid.

Clocks
------

``clk`` enters on the north edge and feeds one tree for the flops and the eight SRAMs. ``ring_clk`` has its own small tree.
The SRAM view is typical only, and its 50 ps hold on ``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` holds at the fast corner too.
A write register within 2 um of its pin gives only 30 to 40 ps of data delay, so we schedule the SRAM clock pins about 60 ps ahead of the channel registers.
This costs setup margin on the write path, which has most of a cycle to spare, and adds it to the read path.

Tree
~~~~

Clock gates (``ICGx1`` behind ``sic_clock_gate``, test enable on ``scan_en``) sit on register groups that share a load enable, such as a
lane's run, residual, read and write groups. Before the tree is built, each gate is split into copies that drive at most 48 registers
of one compact cluster (``CTS_GATE_REGISTERS``), each copy at its cluster's centre. A gate with hundreds of registers would otherwise
grow a branch four or five levels deep, and the builder would delay the ungated tree to match.

The tree builder gets small buffers for the leaves (BUFx4f, SLVT) and BUFx12f for the upper levels, with a BUFx24 at the root only.
Most of a clock buffer's power is its own internal power in every cycle, and a leaf of about 17 registers needs no more than a BUFx4f.
Below each clock gate the builder still puts its root buffer at every level, so the flow sets those buffers to BUFx4f after the tree is
built. A small buffer loads the gate less and the branch would then arrive up to 17 ps earlier, which moves the mean arrival that the
port budgets count from. Each gated branch therefore gets the root (BUFx4f, BUFx3, BUFx2 or an HB delay buffer) that keeps its mean
arrival nearest to the builder's. With these sizes the branches that run in every cycle draw 8.8 mW at the tree, against 18.5 mW with
the builder's own choice of a BUFx24 at every level.

A gated branch that the builder leaves ahead of the mean register arrival is aimed at the mean instead (``CTS_GATED_TO_MEAN=1``, the
default), because the block's earliest registers would otherwise sit behind a run gate and set the skew. With the long tree nets split
as below, this takes the skew after global routing from 94.2 ps to 71.2 ps at SS on placement estimates (record
``runs/r13_power_trials.rst``).

Corrections after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, ``cts_post.tcl`` reads the constraints with the built tree and corrects what the builder leaves, in this order
(record ``runs/r16_clock_causes.rst``):

#. Spare flops. They are taken off the clock net before the tree, because the builder would give each lone flop a leaf buffer of
   its own, and afterwards join the ungated leaf with the nearest register clock pin. A spare within 8 um of that pin hangs on the
   leaf itself. The others share BUFx4f buffers, at most four spares to a buffer, fed from the leaf's input net and placed at the
   corner of their spares' box nearest the leaf driver, with no spare more than 15 um away. A buffer that stands at the leaf buffer
   instead drives up to 85 um, and a spare at the end of a 64 um wire then sets the block's latest arrival (378.6 ps at SS on
   sign-off's extraction). The spares go in first so that the long-net split sees their load.
#. Long-net split. A net of the ungated tree is split when its worst sink slews over 100 ps at either corner. A net that feeds
   register leaves is also split when every sink lies more than 60 um (Manhattan) from its driver, or when its box with the driver
   spans more than 90 um of half-perimeter and a sink lies beyond 60 um. Gate-tree nets are split on slew alone. Where three
   quarters of a net's sinks or more lie beyond reach, the driver first moves to the corner of their box nearest its own feed.
   Each group of sinks still beyond reach gets a buffer (BUFx12f, or the long net's own driver master for more than four sinks) at
   the point of its box nearest the feed, with no sink more than 40 um away. The new buffer is fed from a copy of the feed net's
   driver, placed beside that driver and fed from its input, so that the moved sinks pass as many buffers as their neighbours and
   the feed net keeps its short wires. The builder's fifth level can reach 123 um, and the global route of such a net can move the
   ingest's port reference by up to 40 ps. A net whose sinks all lie 69 to 78 um from its driver can read
   99 ps before its spare buffers join it and 127 ps after, so the split does not rely on slew alone. A split buffer hung on the feed net itself can sit 154 um
   from that net's driver, and the registers behind the net then arrive latest in the block.
#. Registers above the leaf level. A register or spare flop that hangs directly on a tree net which also drives tree buffers
   moves to the leaf net of the same tree (the ungated tree, or the tree below its clock gate) whose nearest register clock pin lies
   nearest its own, within 30 um. A leaf net here is one that drives no tree buffer. Where no such leaf exists, the register gets a
   BUFx4f of its own beside it, fed from its present net. Such a register switches a buffer ahead of its neighbours, and once the
   split moves its net's driver beside it, ahead of every register in the block: a register on a fifth-level net whose driver the
   split moved 60 um arrived 14 ps before every other register at SS and set the skew at 92.7 ps (``runs/r21_clean_run.rst``).
   The step runs again after the port registers, and the far-register and port-register moves take only leaf nets, so that no
   register ends above the leaf level.
#. Far registers. A register of the ungated tree that hangs more than 60 um from its leaf buffer moves to a leaf within 30 um whose
   driver switches within 25 ps of the old one, because a register 116 um from its leaf breaks sign-off's clock-pin slew. Where no
   such leaf exists, the register gets a BUFx4f of its own beside it, so that the long wire ends at a buffer input (a clock pin
   123 um from a BUFx24 of the tree's fifth level slews 70.3 ps at TT).
#. Gated branches. The buffers below the clock gates are set to BUFx4f and each branch gets its root, as described above. A gate
   copy whose branch is still more than 10 ps ahead of the mean register arrival on its slowest root moves its clock pin to a later
   leaf net, at most 25 ps later than its present tap, and a move that ends past the mean is undone. Copies on leaves that skip a
   level of their siblings' path otherwise hold the block's earliest registers (``u_lane_3/product_sum_q[121]``, 33.2 ps ahead of
   the mean at SS on sign-off's extraction). The siblings' own leaf takes such a copy 46 ps past the mean, hence the 25 ps window.
#. Branch trim, only with ``CLOCK_TRIM=1``. Up to 16 steps move whole branches (a clock gate's input, or a leaf buffer's input) to
   other taps of the ungated tree, taking the latest or earliest branch each time, until the latest arrival and the spread lie
   10 ps inside the targets below. The trim is off by default, because it made the routed skew worse, and with a bar on moves that
   widen the spread it gained only 3 ps at the tree.
#. Port registers. An input port's budget counts from the mean register arrival, so a late port register costs its paths the
   same amount of hold. Every register on the ungated tree that captures from an ingest input, ``res_tready`` or a ``scan_in`` pin
   and lies more than 12 ps from the mean at either corner is moved toward it. Whole leaves of port registers move first, to
   another tap of the ungated tree, through a delay cell (BUFx2, HB1xp67 or HB2xp67) where one level up would overshoot. Single
   registers then move to the ungated leaf within 30 um whose registers arrive nearest the mean at both corners. A move that does
   not bring its register nearer the mean is undone.
#. SRAM clocks, the constraints read again, and timing repair, described below.

SRAM clocks
~~~~~~~~~~~

The tree builder would put the SRAMs on a macro tree of their own, balanced against nothing, so the flow takes their clock pins off the net
before the tree is built. Afterwards each pair gets one buffer in its channel, fed from a tree net within 40 um below the deepest buffer shared by the
registers that launch into its ``wd_in`` (the lane's ``wr_word_q`` and the pair's ``ing_word_q``), so that launch and capture share
their clock path down to that buffer. Tap and strength are chosen from the arrivals at both corners. The SRAM clocks aim at 60 ps ahead
of those registers' mean at SS and must lead by at least 25 ps at FF, where the pair's hold binds. Where a pair comes out early on its
latest tap, a second buffer goes in series. The constraints are then read again, so that the port budgets
count from the built tree, and timing is repaired at both corners.

The constraints must be read again after the hooks have edited the tree. When they are first read, each port's hold reference is
the register nearest the mean at FF, and the steps above then move registers and branches under it. A stale reference can sit 10 ps
ahead of the finished tree's mean at FF, which gives every input port about 9 ps of hold repair that it does not need (record
``runs/r16_hold_gap.rst``).

Targets
~~~~~~~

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

The figures of the release build against these targets are in the README's table of targets.

Scan chains
~~~~~~~~~~~

Flops are swapped for scan flops at the end of the floorplan step and stitched after global placement into eight chains, seven on
``clk`` and one on ``ring_clk``, so that no chain crosses clocks. The ``clk`` flops are cut into seven strips of equal flop count from
west to east, one to a chain. Inside a strip the flops of one clock-gate group follow each other, because a step between two groups
crosses two branches of the tree and needs hold buffers. Stitched by location alone, the block took 8,613 hold buffers, against 3,510
with group stitching. The ungated group spreads over the whole strip, so it is cut into bands 20 um high, and its segments do not
step across gated groups. One such step would feed ``u_ingest/port_last``'s scan-in through a bare 77.7 um wire that no repair delays
(record ``runs/r16_scan_hops.rst``). The pieces are ordered from the chain's ``scan_in`` pin to its ``scan_out`` pin.

No hop between two chained flops may be longer than ``SCAN_HOP_LIMIT`` (40 um, Manhattan, cell centre to cell centre). If one is,
the stitcher stops with FLW-921 before it changes any net. A shift-register link over the cap is cut, except inside a synchronizer,
whose stages stay together. The hops from the ``scan_in`` pin to the first flop and from the last flop to
``scan_out`` are reported and not capped, because the 16 scan pins lie on the north edge between x = 83 um and x = 191 um
and most strips cannot reach them within 40 um. The scan report and the scan check give each chain's longest hop and both port hops,
and the check fails on a hop over the cap. No chain ends on a synchronizer's first stage. In ``shift`` mode ``scan_en`` is held at 1
and both clocks run at 10.0 ns.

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

One cycle holds the SRAM read and the pair's half select into the read register, and no more. After the derated read and the setup
uncertainty, 1,000 - 240 - 30 leaves about 700 ps for the mux, the wire to the channel register and its setup.

Hold margins
~~~~~~~~~~~~

The flow repairs hold on estimated wires, at the tree on placement parasitics and after global routing on the global routes, while
sign-off times the routed block on its own extraction. The flow's own mode therefore gives every clock pin a margin as hold
uncertainty over sign-off's 8 ps, and the repair itself takes none (``HOLD_SLACK_MARGIN = 0``), so each register counts its margin
once. The margin depends on what the register captures from (``flow/sdc/hold_margins.tcl``):

=====================  =======================================================  ===========
class                  clock pins                                               margin (ps)
=====================  =======================================================  ===========
ingest port registers  registers that capture from ``grid_tdata``,              21.8
                       ``grid_tvalid`` or ``grid_tlast``
scan-in registers      the first flop of each chain, behind ``scan_in``         33.9
``res_tready``         registers that capture from ``res_tready``               13.6
SRAMs                  the eight SRAM clock pins                                19.0
other registers        every other clock pin                                    17.1
=====================  =======================================================  ===========

For example, an ingest register's clock pin carries 8 + 21.8 = 29.8 ps of hold uncertainty. A register behind more than one kind
of port takes the largest margin. The swap ECO on the routed block reads the constraints with no margin and judges hold as sign-off
does.

A margin is measured with ``make hold-gap`` on a routed build. Its tree and global-routing databases are timed again with
sign-off's constraints in ``func`` and ``shift`` at SS and FF, and each hold endpoint's slack is set beside sign-off's slack for the
same endpoint on sign-off's extraction of the final database. The difference (stage minus sign-off) then holds only the parasitic
estimate and the timer's corner handling. A register's D and SI pins share its clock pin, so each register takes the worse of the
two. A class's margin is its worst difference over the endpoints that have less than 30 ps of hold slack at sign-off, plus the 6 ps
hold goal. Scan-ins behind a chain hop over 40 um are left out, because the stitcher makes no such hops.

The 30 ps window follows from how the repair works. It brings an endpoint to its margin in the flow's terms, about 20 ps in
sign-off's, so an endpoint that the repair set, and whose slack the estimate flattered, reads less than about 30 ps at sign-off. An
endpoint with more slack was never set by a margin, and its difference says nothing about the margin that the repair needs. Taken
over every endpoint of a class, the worst difference plus 6 ps comes to 25.8 to 101.7 ps. The largest are set by endpoints 100 to
240 ps clear at sign-off, and a margin of that size would add delay to every hold path with less slack, so we keep the window.

The margins in the table are the global-routing stage's, measured on a routed build (records
``runs/t72_hold_gap.rst`` and ``runs/r16_hold_gap.rst``). The tree repairs to the same margins. Its placement estimate flatters some
port paths by up to 44 ps, but the route stage repairs again on global routes and stops on any endpoint below its margin. The
scan-in registers are a class of their own, since their hold is set by the input port's reference and a late first flop. Counted
with the ingest registers, a chain's first flop missed the hold goal by 2.9 ps at FF, where its gap is 17.4 ps. The gap has not been
measured on a build that uses these margins.

Hold repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-routing stage puts the margins on again before its repair (``grt_pre.tcl``). After global routing every hold endpoint
must clear its margin, and since the margins ride on the clock pins, an endpoint with negative hold slack in the flow's mode is below
it. The stage's repair ends at zero, and the legalization and the incremental route after it can leave a few endpoints a fraction of
a picosecond short (for example three endpoints at up to -0.20 ps). Those get up to three more rounds of hold repair with the stock
buffers, each with its own incremental route. These rounds keep no setup margin, unlike the stage's repair, which keeps
``SETUP_SLACK_MARGIN`` (10 ps). Kept in the rounds, that margin barred every buffer on 25 ingest inputs at up to -8.39 ps of hold
with +38.2 ps of setup at SS, since one BUFx2 costs some 30 ps at SS for 12 ps at FF. A whole buffer is still too much where setup has less room than that (ingest
inputs at up to -2.45 ps after the rounds, ``u_ingest/port_data[122]`` with +27.3 ps of setup at SS). Up to two rounds therefore give
a buffer of fanout one on each such endpoint's hold path a slower cell, first its own size at a higher threshold voltage and then
``HB1xp67`` to ``HB4xp67``, one swap at a time. The first swap that clears the endpoint with setup at or above zero there is kept,
else the one that gains most. On a database whose rounds left 12 ingest inputs short, 15 swaps cleared them. An endpoint still below
its margin then stops the run before detailed routing, with the worst 50 named and the database kept as ``5_1_grt-hold.odb`` for
reading. Setup is not judged there, since it reads 20 to 45 ps worse at global routing than after extraction and the swap ECO mends
the rest. ``make grt-hold-check`` runs the stop alone on a saved global-routing database (``GRT_HOLD_ODB``).

``HOLD_REPAIR_CELLS`` lists delay cells that only hold repair may use: ``HB1xp67`` to ``HB4xp67``, which the flow's dont-use list
bars with every other ``xp`` cell. They come off the list for a first hold pass at the tree and at global routing, so that setup and
electrical repair never insert or size them. The resizer then inserts only the cell it rates best (``HB4xp67``) and passes over
endpoints without setup room for its delay, so a second pass with the stock buffers follows. With the delay cells a routed build took
1,772 hold cells, against 2,713 with the stock buffers alone at global routing, and sign-off found no DRC, slew, clock-pin slew or
port-skew fault on it (record ``runs/release13_trials.rst``).

Fanout cap
~~~~~~~~~~

The electrical repair after global placement splits every signal net of more than 40 loads. ``resize_pre.tcl`` sets the cap for
that step alone, so the SDC carries no fanout limit and later stages and sign-off see none, and clock nets are left to the tree.
Without the cap the placement keeps nets of up to about 100 loads. Routed on M2 and M3, the far loads of such a net can slew past
the 320 ps slew limit at FF on sign-off's extraction, while the global-routing estimate reads about a fifth lower and stays under the
272 ps at which the repair's 15% margin acts. On r21's global placement (trial t82) the capped repair inserts 660 buffers in 454
nets, and the worst estimated slew at FF after global routing is 230 ps, on a scan-enable net of the peak detector. On run r23,
a clean build with the cap, sign-off's worst slew is 231.2 ps at FF and 285.6 ps at SS.

Cycle budgets
-------------

=======================================  =========  ========================================
operation (4,096 elements)               limit      plan at four lanes
=======================================  =========  ========================================
detection                                32,800     8 passes x 4,096 = 32,768, plus at most 32
four-tap cancellation                    4,200      4,096 plus the pipeline fill
cancellation and the next redetection    37,000     the two, plus the sequencing between them
residual read to write-back              6          3
=======================================  =========  ========================================

The pair is measured as the time between two reports at the port, so it takes in what the two counts leave out: the bank lookup,
the tap setup, the generator's lead, the pipeline fill and the hand-over of the record. On the workload case these come to 96 cycles
(4,084 + 32,791 + 96 = 36,971). The generator adds nothing on a 4,096-element grid. The next candidate's sequence is prepared into
the free bank during the operation before, and a preparation takes at most 1,464 cycles (12 symbols, m0 = 2047). During the last
first-pass detection the free bank takes the strongest candidate detected so far, so the first cancellation finds its sequence in a
bank whichever candidate ranks first.

Four is the only lane count from 3 to 6 that divides 32 bins evenly. Three lanes would need 4,096 x 4 / 3 = 5,461 cycles for a four-tap cancellation.
