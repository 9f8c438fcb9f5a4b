Releases
========

Dulcimer-SIC has had five releases. Release 1.0 brought the block to sign-off, release 1.1 kept its function, outline and
frequency and cut the standard-cell power, and release 1.2 kept release 1.1's design and added what chip integration needs for
late changes. Release 1.3 kept release 1.2's design and needs no metal-only ECO. Release 1.4 changes the sequencer so that an
occasion's first cancellation never waits for a sequence preparation. Each was released from one build that gave SIGNOFF PASS in
its release run.

Release 1.4
-----------

Release 1.4 is variant r21e1: run r21, one clean ``make signoff`` from ``56c75e5``, with one metal-only ECO
(``r21_clean_run.rst``). Its RTL differs from release 1.3's in ``rtl/sic_seq.sv`` alone (``4b34023``). During the last
first-pass detection the sequencer now prepares the strongest candidate detected so far, so the first cancellation finds its
sequence whichever candidate ranks first. On release 1.3's RTL two reports could come up to 37,954 cycles apart on a
4,096-element grid, against the 37,000 cycles of the statement of work. On release 1.4 they come at most 36,971 cycles apart.
Every record is bit-exact as before. Outline, pins, power grid, frequency and goals are release 1.3's. The spare script now
finds room for a grid point that lies in an SRAM's halo, which gives 155 spare groups instead of 146.

Run r21 gave ``SIGNOFF PASS dulcimer_sic: 28 passed`` with ``--record`` and passed every own check except the clock check, on
92.7 ps of ``clk`` skew at SS against 80 ps. One register, ``u_ram/pair_rvalid[3]``, hung directly on a fifth-level net whose
buffer the tree step's long-net split had moved next to it, and it was clocked 14 ps before every other register. The ECO
(``flow/eco/r21_skew.txt``, ``make eco-metal``) moves its clock pin to its neighbours' leaf net. No cell was added, moved or
resized, and two nets were routed again on M1 to M5. With ``--record``, ``make eco-signoff`` gave ``SIGNOFF PASS
dulcimer_sic_eco-r21e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (record ``98dcbaf``), and every own
check passed, the clock check at 78.8 ps of skew at SS. The floorplan check of that first ``make eco-signoff`` looked for the
variant's own floorplan database and failed. It now reads the base's, and it passed on r21 in a second run of the checks
(``make eco-signoff-checks``).

The release run, ``signoff run signoff/dulcimer_sic_eco.toml -D variant=r21e1 -D base=r21 -D eco_nets=2 --release -j 12``,
from a clone of ``98dcbaf`` with r21's build folder, 02:19 to 02:47, gave ``SIGNOFF PASS dulcimer_sic_eco-r21e1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check passing 20 of 20 (excerpt ``r21e1_release_signoff.txt``).

Against release 1.3, release 1.4 reads +2.6 ps of setup at SS (release target +15 ps), +7.6 ps of hold at FF, 2,245 hold
cells, 78.8 ps of ``clk`` skew and 385.9 ps of insertion at SS, and 40.26 mW of standard-cell power at TT. It misses four
release targets: setup at SS, hold cells (2,000), skew (70 ps) and the port registers' offset from the mean (20 ps). Its open
items are in the README.

Release 1.3
-----------

Release 1.3 is run r19, one clean ``make signoff`` with no ECO (``r19_clean_run.rst``), started at ``f81602c`` in a
fresh clone and fast-forwarded during placement to ``9c8ee8b``, whose one change (``flow/scripts/grt_post.tcl``) is first read at
global routing. It gave ``SIGNOFF PASS dulcimer_sic: 28 passed`` with ``--record``, and every own check passed. Its record is
in ``269acf2``. RTL, function, outline, pins, power grid, spare groups, frequency and goals are release 1.2's. Against release
1.2 it needs no metal-only ECO, takes 2,141 hold cells instead of 3,983, and reads +10.1 ps of hold at FF, +25.9 ps of setup at
SS, 65.6 ps of ``clk`` skew and 368.6 ps of insertion at SS, and 40.24 mW of standard-cell power at TT. It misses two of the
release's targets: hold cells (2,000) and the ingest registers' offset from the mean (20 ps; +29.5 ps at FF).

The release run, ``signoff run signoff/dulcimer_sic.toml -D variant=r19 --release -j 14``, from a clone of ``269acf2`` with r19's
build folder, 02:14 to 02:41, gave ``SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, the record check passing 19 of 19 (excerpt ``r19_release_signoff.txt``). Its open items are in the README: the two
missed targets, the route stage's port references, r19's hold gap not measured, and no metal-only ECO rehearsed on r19.

Release 1.2
-----------

Release 1.2 is variant r16e2: run r16's build with one metal-only ECO, signed off (``SIGNOFF PASS dulcimer_sic_eco-r16e2: 30
passed`` in its release run). It keeps release 1.1's RTL, function, outline, pins, frequency and power goal. What it adds is
meant for a chip integration's late changes: 146 groups of spare cells in the base layers (1,752 cells,
``flow/scripts/spares.tcl``), a metal-only ECO stage (``make eco-metal``, ``eco_metal_stage.rst``), a goal of at least 6 ps of
hold at every corner in both modes in ``signoff/dulcimer_sic.toml``, and a clock check that reads sign-off's own extraction of the
same database (``e2_clock_check_signoff_spef.rst``).

The base, run r16
~~~~~~~~~~~~~~~~~

Run r16 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r16 SIGNOFF_ARGS=--record`` from a fresh clone of commit ``3639b57``
beside the lock with an empty build folder, 07:23 to 11:29 (4 h 6 min) (``r16_clean_run.rst``). Its verdict was
``SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: goals``, on the hold goal alone. The scan-in of
``u_ingest/port_last``, fed straight from its chain predecessor ``u_lane_1/det_inc_q[14]`` about 77 um away, read +4.50 ps at FF
against 6 ps, and every other endpoint had at least +8.76 ps. Every own check of ``make signoff`` passed on r16, among them the
spare check (19.55 um worst) and the clock check on sign-off's extraction (``clk`` 378.6 ps of insertion and 76.3 ps of skew at
SS, against 400 and 80 ps).

The ECO, variant r16e2
~~~~~~~~~~~~~~~~~~~~~~

The ECO was made with ``make eco-metal BASE=r16 FLOW_VARIANT=r16e2 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=4`` at commit
``7d12adf`` and took 31.1 minutes. One spare buffer (``spare_c00_r10_buf_1``, a BUFx4 SLVT 7.8 um from the flop, in a cover group
on the core's west edge) now drives that scan-in. Three nets were re-routed on M1 to M5 (the buffered net, the buffer's output and
the group's tie net), no cell was added, moved or resized, and 108,274 nets were held. Worst hold at FF went from +4.50 to +8.76
ps on sign-off's figures (the next endpoint, ``u_lane_3/x_i_neg_q[1]``'s scan-in), and the scan-in itself gained 48.8 ps on the
flow's extraction. Setup stays +16.7 ps at SS.

.. figure:: images/r16e2_eco.png

   Release 1.2's metal-only ECO (variant r16e2), 0 to 60 um by 100 to 140 um, with cell outlines and the three re-routed nets
   alone. The buffered net ``u_lane_1/_00743_`` (green) comes from ``u_lane_1`` at the east, down and along y of about 111 um to
   the spare group ``spare_c00_r10`` on the west edge. The spare buffer's output (yellow) goes to ``u_ingest/port_last``'s
   scan-in, and the group's tie net is cyan.

The picture was made by ``make image FLOW_VARIANT=r16e2 IMAGE=runs/images/r16e2_eco.png IMAGE_AREA="0 100 60 140"
IMAGE_NETS="u_lane_1/_00743_ eco_spare_c00_r10_buf_1 spare_c00_r10_hi" IMAGE_WIDTH=1200``. In the README's picture of run r16
(``images/r16_routed.png``) the ECO is not visible at that scale, since it changes only three nets near the west edge at y of
about 110 um.

Sign-off and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO configuration (``signoff/dulcimer_sic_eco.toml``) holds every limit and check of the block's configuration, plus the
frozen check against r16 and goals on cells added, moved, resized and removed, nets re-routed and slack gained. With ``--record``
it gave ``SIGNOFF PASS dulcimer_sic_eco-r16e2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, 13:05 to
13:53. The record was committed as ``9b3f223``.

The release run was::

    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 -D gain_figure=hold_slack_ns \
        -D base_slack_ns=0.004497 --release -j 7

from a clone of ``9b3f223`` beside the lock, on r16's build folder. It gave ``SIGNOFF PASS dulcimer_sic_eco-r16e2: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (13:54 to 14:51), and the record check passed, 21 of 21. Beside it, the block's own
configuration with the release bars, ``signoff run signoff/dulcimer_sic.toml -D variant=r16e2 --release -j 7`` from a second clone
of ``9b3f223``, gave ``SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (13:54 to
14:51), with its record check (19 of 19) against run r16's record.

Why an ECO variant is the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base missed one goal by 1.5 ps on one bare wire, and the spare cells and the metal-only stage are there for exactly such a
late fix. The variant passes every item of sign-off. Its frozen check shows the base layers, pins, outline and every mask from V5
up unchanged, and its only cost is one spare buffer. The project's spare check holds on the base (r16: every function cell has a
free spare of each kind within 20 um). On r16e2 it fails, as design review row E5 expects of a variant, because one hold buffer,
``hold11173`` at (1.3, 112.5) um, lost its only free buffer within 20 um to the ECO and now has one at 20.4 um.

The first rehearsal on r16, variant r16e1, met the hold goal too but failed sign-off's routing check and DRC on three M3
corner-spacing markers between the re-routed net and held neighbours. The stage's router routes against the held nets as special
wires and does not judge rules against special wires. The stage now runs the router's own check on the spliced database each
round and routes the touched nets again around its markers (``flow/scripts/eco_metal_check.tcl``). r16e2 needed two rounds
(``eco_metal_stage.rst``).

The first build with spares, run r15 (``939d9f8``), is not release 1.2. Sign-off failed its clock-pin slew at TT on five spare
flops that shared one buffer, its ``clk`` tree read 98.7 ps of skew at SS on sign-off's extraction, and one corner hold buffer
lacked spare cover. Commit ``3639b57`` mends all three (``r15_clean_run.rst``).

Release 1.2 against its targets
-------------------------------

The figures come from release 1.2. They are variant r16e2 (the metal-only ECO on run r16's build) as sign-off judged it in the
ECO configuration (``eco_metal_stage.rst``), and run r16 (one clean ``make signoff`` at commit ``3639b57``,
``r16_clean_run.rst``) for what the ECO did not change or make. Releases 1.0 and 1.1 are in the side-by-side table below and in
``r12_clean_run.rst`` and ``r14_clean_run.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - detection, 4,096 elements
     - at most 32,800 cycles
     - 32,791
     - bench ``test=workload``, r16e2
   * - four-tap cancellation
     - at most 4,200 cycles
     - 4,084
     - bench ``test=workload``, r16e2
   * - cancellation and next redetection
     - at most 37,000 cycles
     - 36,875
     - bench ``test=workload``, r16e2
   * - residual read to write-back
     - at most 6 cycles
     - 3
     - by construction of the lane pipeline, not measured at the ports
   * - testbench on RTL
     - all runs pass
     - 16 of 16 items
     - ``signoff run``, r16e2
   * - line and branch coverage
     - 90%
     - 99.3% of lines, 98.7% of branches
     - ``signoff run``, r16e2
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 90% and 90% (five survivors)
     - ``signoff run``, r16e2
   * - placed cells
     - about 50,000 in the statement of work, about 100,000 as corrected (1.5 times allowed)
     - 97,428 logic cells synthesized, 109,599 standard cells routed, 1,752 of them spares
     - ``signoff run`` r16e2, ``check-cells`` r16
   * - starting utilization
     - 54%
     - 53.99%
     - ``check-floorplan``, r16
   * - outline
     - about 1.6:1, die 48,700 to 48,780 um2 since RTL freeze
     - core 276.588 x 172.800 um (1.60:1), die 278.748 x 174.960 um, 48,769.8 um2
     - ``check-floorplan`` r16, ``signoff run`` r16e2
   * - routed utilization
     - at most 70%
     - 55.49%
     - ``check-cells``, r16 (r16e2 adds no cell)
   * - setup, ``func`` and ``shift``
     - not negative
     - +16.7 / +126.8 / +180.8 ps at SS / TT / FF in ``func``, +594.3 ps at SS in ``shift``
     - ``signoff run``, r16e2
   * - hold, SS, TT and FF, both modes
     - at least 6 ps (release 1.2's goal)
     - +33.5 / +17.3 / +8.8 ps at SS / TT / FF (r16 before the ECO: +4.5 ps at FF)
     - ``signoff run``, r16e2
   * - slew
     - Liberty's 320 ps
     - no pin over the limit (worst 319.5 ps at FF, 305.6 ps at SS)
     - ``signoff run``, r16e2
   * - clock-pin slew at TT
     - sign-off's 60 ps for ASAP7
     - 47.8 ps worst of 14,182 pins (a spare flop)
     - ``signoff run``, r16e2
   * - port skew, ``clk``
     - sign-off's 50 ps in ``func``
     - 33.9 ps at SS, 35.9 ps at FF (``u_result/res_tdata[3]``)
     - ``signoff run``, r16e2
   * - SLVT share
     - at most 32%
     - 22.6%
     - ``check-cells``, r16
   * - hold buffers
     - as few as timing allows
     - 3,983 (r14: 2,041)
     - ``r16_clean_run.rst``
   * - ``clk`` insertion delay at SS
     - at most 400 ps
     - 378.6 ps in ``func`` and ``shift`` (374.7 ps without the spare flops)
     - ``check-clock`` on sign-off's extraction, r16e2
   * - ``clk`` skew at SS
     - at most 80 ps
     - 76.3 ps in ``func`` and ``shift`` (72.4 ps without the spare flops)
     - ``check-clock`` on sign-off's extraction, r16e2
   * - SRAM clock lead over the channel registers, SS
     - 40 to 80 ps
     - 51.3 to 58.1 ps, every SRAM inside
     - ``check-clock``, r16e2
   * - slice placement
     - 1 row or 2 um from the slot
     - passed
     - ``check-slices``, r16
   * - spare cells
     - about 90 groups, about 1,000 cells, a free spare of each function within 20 um of every function cell
     - 146 groups, 1,752 cells, 208.6 um2, 19.55 um worst on r16. On r16e2 one hold buffer lost its buffer cover (20.4 um) to
       the ECO.
     - ``check-spares``, r16 and r16e2
   * - scan chains
     - every chain flushes, ``scan_en`` rule held
     - 8 of 8 (1,873 or 1,874 flops on ``clk``, 922 on ``ring_clk``)
     - ``scan-flush`` on ``6_final.v``, r16e2
   * - detailed routing
     - no violation
     - r16: 0 violations after 1 h 45 min at ten threads, 39.3 GB. r16e2: 0 router violations and 0 markers of the stage's router
       check on the touched nets, and sign-off's routing check passed.
     - router, ECO stage and ``signoff run``
   * - LVS
     - clean
     - passed (7 of 7)
     - ``signoff run``, r16e2
   * - static IR drop
     - 3% per rail
     - 0.93% on VDD, 0.89% on VSS at TT, fed only where the chip's M8 straps cross the M7 pins (``doc/integration.rst``)
     - ``signoff run``, r16e2
   * - DRC
     - clean
     - passed, 0 violations on 101 of 504 windows
     - ``signoff run``, r16e2
   * - final netlist against the RTL
     - proved
     - passed (7 of 7, 12 of 44,083 compare points rest on random cycles)
     - ``signoff run``, r16e2
   * - gate-level bench on the final netlist
     - all pass
     - 24 of 24 items
     - ``signoff run``, r16e2
   * - equivalence, final against synthesized
     - proved
     - passed (6 of 6)
     - ``signoff run``, r16e2
   * - metal-only ECO
     - frozen base layers, pins, outline and V5 up, the change list's nets alone
     - frozen 11 of 11, 0 cells added, removed, moved or resized, 3 nets re-routed of 3 listed, hold gain 4.27 ps
     - ``signoff run`` (ECO configuration), r16e2
   * - power at the signed-off period
     - figure
     - 94.87 mW at TT: SRAMs 54.57 mW (6.82 mW each, estimate), standard cells 40.30 mW (clock network 9.75, registers 12.03,
       combinational 18.53), leakage 1.36 mW
     - ``signoff run``, r16e2
   * - standard-cell power, goal since release 1.1
     - at most 41.8 mW at TT
     - 40.30 mW (release 1.1, r14: 39.51 mW, release 1.0, r12: 49.21 mW)
     - ``signoff run``, r16e2
   * - ``make signoff``, whole build
     - figure
     - 4 h 6 min at ten threads (r14: 3 h 17 min), the ECO stage 31.1 min at four threads
     - runs r16 and r16e2
   * - CI
     - aim 20 min
     - 795 s for the last landing (stop 21). ``.ci/run`` in a fresh clone of ``0618a29`` with an empty build folder, an empty
       home and a bare environment (``env -i`` with only ``PATH`` and ``FLOW_HOME``) passed 6 of 6 steps in 475 s at six and
       eight threads, alone on the machine.
     - CI report and a local run

Closed and open on release 1.2
------------------------------

Release 1.1 stays closed as before (run r14, every item of sign-off passed, nothing pending).

On release 1.2 (variant r16e2 of run r16) every item of sign-off on r16e2 in the ECO configuration is closed. These are the bench
on RTL and on the final netlist, coverage, mutants (the same five survivors), size, equivalence, the final netlist against the
RTL, structure, crossings, placement, macros, grid, routing, DRC, LVS, power and the standard-cell power goal (40.30 mW), IR,
corners, parasitics, setup and hold in both modes at every corner, the hold goal (+8.76 ps at FF), clock-pin slew (the spare flops
included), port skew, constraints and exceptions, the die area, the frozen check against r16 and the ECO goals (release run: 30
passed, record 21 of 21). The own checks are closed on r16 (floorplan, slices, cell mix with SLVT 22.6%, utilization 55.49%,
spare cover) and on r16e2 (the clock tree on sign-off's extraction, 378.6 ps and 76.3 ps at SS, and the scan flush of 8 chains).
The ECO stage with its router check is closed too, rehearsed on the release build.

Open, or thin, on release 1.2:

- ``check-spares`` fails on r16e2, as the rule must on a variant (design review row E5). ``hold11173`` at (1.3, 112.5) um lost
  its only free buffer within 20 um to the ECO and has one at 20.4 um. It passes on the base r16 (19.55 um worst). A later ECO
  near the core's west edge at y of about 110 um has its nearest free buffer a little farther away.
- Run r16's own verdict is SIGNOFF FAIL on the hold goal alone (+4.50 ps at FF on ``u_ingest/port_last``'s scan-in against 6
  ps). The flow saw it as -1.50 ps in its own mode, which gives the port registers 14 ps of hold uncertainty (sign-off's 8 ps
  plus 6 ps), and its swap ECO found no cell to slow on that bare wire. Release 1.2 therefore needs the ECO. No clean build has
  yet met every item by itself with the spares in (r15 met hold and failed clock-pin slew).
- The ECO stage's router check reads a box around each touched net, not the whole die, and reports markers in r16's own wiring
  that sign-off does not (35 near r16e2's nets, 5 on ``u_lane_1/falling\[12\]`` when that net was listed as touched). On a
  touched net such a marker costs another round or stops the stage, and it cannot pass a fault. Its stop after three rounds with
  markers left, and the stage's stop on router violations and on unrouted nets, have not been seen to fail. A touched net whose
  old wire used M6 or M7 would need ``ECO_TOP_LAYER`` and the frozen layers raised together (``eco_metal_stage.rst``).
- Hold repair took 3,983 buffers in r16 (r15: 2,620, r14: 2,041). At the tree, the ingest port registers behind
  ``clkbuf_leaf_1`` and ``clkbuf_leaf_5`` arrived 38 ps after the mean on placement parasitics, because their fifth-level net
  ``clknet_5_0__leaf_clk_regs`` runs long without tripping the long-net split's 100 ps slew bar. The repair added 3,692 buffers
  there and ended at -5.6 ps in the flow's mode (``r16_clean_run.rst``). A lower bar for that split, or a split by length, was
  not tried.
- The spare groups are 1,752 cells, 208.6 um2 and 6.2 uW of leakage at TT by Liberty. The spare flops' clock pins draw 187.7 uW
  in sign-off's power, and they and the 66 spare clock buffers add to the clock network, which drew 9.75 mW at TT in r16 against
  9.25 mW in r14.
- No register was gated in the RTL for power, and operand holding in the lanes was not tried (design review P3 and P5).
- ``signoff help closing`` reports hold inside a block 4 to 6 ps worse in a top's flat timing than alone. The 6 ps goal is meant
  to cover that, and no top timing was run here. Release 1.2's worst hold at FF is +8.76 ps.
- The swap ECO's own view once printed about -1,100 ps of setup after its swaps (r13, r14: -1,118.55 ps). It was a stale entry
  in the timer's incremental worst slack, minus one ingest register's arrival, and no swap decision read it. The view now
  invalidates arrivals first (``eco_swap_view.rst``).
- The branch trim (``CLOCK_TRIM=1``, off by default) was not taken through routing (``r11_clock_trim.rst``).
- Five mutants survive the testbench. Four leave every port trace unchanged in all 12 bench runs, and one only moves record
  timing that the specification leaves free (``r09_mutant_survivors.rst``). No test was added, since the bench is locked.
- The RTL check proves 44,071 of 44,083 compare points on r16e2. The other 12 (``restart_term_q`` of the lanes) rest on 20,000
  random cycles.
- Placement fences for the lanes and strips (record r08) were tried and not adopted.

The design is flat, so flat timing across a hierarchy does not apply.

Release 1.1
-----------

Release 1.1 (signed off) is release 1.0's function, outline and frequency with less power. It draws 39.51 mW of standard-cell
power at TT on the workload, against release 1.0's 49.21 mW and the goal of at most 41.8 mW, which ``signoff/dulcimer_sic.toml``
holds.

Its build is run r14, one ``make signoff NUM_CORES=10 FLOW_VARIANT=r14 SIGNOFF_ARGS=--record`` from a fresh clone of commit
``be5a7e4`` beside the lock, with an empty build folder. That covers synthesis to GDS, the views, the project's own checks and
``signoff run`` in both modes at all three corners, in 3 h 17 min (``r14_clean_run.rst``). Every item of every check passed, and
every own check of ``make signoff`` passed, the clock check included (``clk`` 363.1 ps of insertion and 65.4 ps of skew at SS).
Its verdict was nonetheless ``SIGNOFF FAIL dulcimer_sic: 26 passed; failed: slack, clocks``, because ``signoff/pending`` still held
run r13's rows for those two checks and sign-off fails a row under which nothing fails. Commit ``ca89595`` removed the rows and
holds r14's record.

Release 1.1 is r14's build, released from commit ``ca89595``, the commit that holds r14's record. ``signoff run
signoff/dulcimer_sic.toml -D variant=r14 --release -j 10`` from a clone of ``ca89595`` beside the lock, on r14's build folder,
gave ``SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (the record check passed,
19 of 19), from 23:31 to 00:17 at ten threads. Commits after ``be5a7e4`` up to ``ca89595`` changed only documents, comments in the
flow's scripts, the record, the layout picture and the pending file. The commits after that change the flow for release 1.2.

How release 1.1 got there
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's buffers were all BUFx24, and the branches that run every cycle drew 17.9 mW in release 1.0
(``r12_power_baseline.rst``). The flow now builds small leaves, resizes the buffers below the clock gates and aims the early gated
branches at the mean arrival (``r13_power_trials.rst``).

The first build of that flow, run r13 (``7192256``), met the power goal and missed hold by 0.08 ps at FF on one ingest input, one
clock pin's slew and the clock check's skew (``r13_clean_run.rst``). Trials on r12's placement then found the cause that had also
spoiled the first fixes after global routing. A few fifth-level nets of the tree reached 100 to 140 um, and how the global router
happened to route the worst of them moved the ingest's port reference by up to 40 ps.

The flow now splits those nets (commit ``fb9126b``), gives the port registers the SRAM pins' 6 ps of extra hold margin in its own
mode (``30c7721``, which undoes the revert ``60569e3`` and its wrong reason) and aims early gated branches at the mean arrival by
default (``be5a7e4``). Trial t36, that flow through global routing, and then r14 bore them out.

Release 1.0
-----------

Release 1.0 is run r12's build (one clean ``make signoff`` from ``d2d0d11``, ``SIGNOFF PASS dulcimer_sic: 28 passed``,
``r12_clean_run.rst``), released from commit ``a81aa25`` with ``SIGNOFF PASS dulcimer_sic: 29 passed`` in its release run.

RTL freeze
----------

The RTL was frozen at commit ``c9dc33c``. One change followed, with its reason in the commit message. ``d9822ce`` declares the
lane's tag pipeline as a packed array, because sign-off's RTL check could not pair the flops of the unpacked one (run r04).

Releases side by side
---------------------

The first three columns come from ``signoff run`` and the project's checks in one clean ``make signoff`` each. r16e2 is the
metal-only ECO on r16's build, judged by the ECO configuration's run with ``--record``, its release run and the project's clock,
spare and scan checks. Runs r13, r15 and the first rehearsal r16e1 are in ``r13_clean_run.rst``, ``r15_clean_run.rst`` and
``eco_metal_stage.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r12, ``d2d0d11``)
     - release 1.1 (r14, ``be5a7e4``)
     - r16 (``3639b57``), release 1.2's base
     - release 1.2, r16e2 (ECO on r16, ``7d12adf``)
   * - verdict of the build's run
     - SIGNOFF PASS, 28 passed
     - every item passed, SIGNOFF FAIL on two stale pending rows
     - SIGNOFF FAIL, 27 passed, failed goals (hold 4.50 ps against 6)
     - ECO configuration with ``--record``: SIGNOFF PASS, 29 passed (frozen 11 of 11, goals 14 of 14)
   * - release run
     - SIGNOFF PASS, 29 passed (``a81aa25``)
     - SIGNOFF PASS, 29 passed (``ca89595``)
     - none (its verdict failed)
     - SIGNOFF PASS, 30 passed, ECO configuration, and SIGNOFF PASS, 29 passed, block configuration (``9b3f223``)
   * - total power, TT, workload
     - 103.78 mW
     - 94.08 mW
     - 94.87 mW
     - 94.87 mW
   * - SRAMs (estimate: 2.82 mW Liberty and 4.0 mW access charge each)
     - 54.57 mW
     - 54.57 mW
     - 54.57 mW
     - 54.57 mW
   * - standard cells (goal at most 41.8 mW)
     - 49.21 mW
     - 39.51 mW
     - 40.30 mW
     - 40.30 mW
   * - clock network
     - 18.85 mW
     - 9.25 mW
     - 9.75 mW
     - 9.75 mW
   * - registers
     - 11.90 mW
     - 11.84 mW
     - 12.03 mW
     - 12.03 mW
   * - combinational logic
     - 18.46 mW
     - 18.42 mW
     - 18.53 mW
     - 18.53 mW
   * - leakage
     - 1.47 mW
     - 1.35 mW
     - 1.36 mW
     - 1.36 mW
   * - setup at SS / TT / FF, ``func``
     - +24.3 / +123.7 / +180.0 ps
     - +19.2 / +133.9 / +185.7 ps
     - +16.7 / +126.8 / +180.8 ps
     - +16.7 / +126.8 / +180.8 ps
   * - hold at FF / TT / SS, both modes (goal from release 1.2: at least 6 ps)
     - +1.4 / +8.5 / +21.5 ps
     - +3.0 / +7.0 / +7.1 ps
     - +4.5 / +17.3 / +33.5 ps
     - +8.8 / +17.3 / +33.5 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 48.6 ps
     - 43.0 ps
     - 47.8 ps
     - 47.8 ps
   * - ``clk`` insertion and skew at SS, sign-off's extraction, every register (limits 400 and 80 ps)
     - 380.5 ps, 78.7 ps
     - 363.1 ps, 65.4 ps
     - 378.6 ps, 76.3 ps (function registers alone 374.7 ps, 72.4 ps)
     - 378.6 ps, 76.3 ps (function registers alone 374.7 ps, 72.4 ps, own check on the ECO configuration's extraction)
   * - ``clk`` insertion and skew at FF
     - 269.2 ps, 70.2 ps
     - 250.8 ps, 71.3 ps
     - 259.0 ps, 70.8 ps
     - 259.0 ps, 70.8 ps
   * - SRAM leads over their channel registers, SS (window 40 to 80 ps)
     - --
     - 52.7 to 64.2 ps
     - 51.3 to 58.1 ps
     - 51.3 to 58.1 ps
   * - ingest port registers from the mean ``clk`` arrival, SS / FF
     - +0.7 to +18.9 / +5.7 to +22.6 ps
     - -9.2 to +26.9 / +5.9 to +30.4 ps
     - +7.3 to +26.4 / +16.0 to +37.7 ps
     - +7.3 to +26.4 / +16.0 to +37.7 ps
   * - ``grid_tready`` register, SS / FF
     - -2.2 / +3.1 ps
     - -18.6 / -3.1 ps
     - -2.9 / +8.3 ps
     - -2.9 / +8.3 ps
   * - ``res_tready`` registers, SS / FF
     - +2.8 to +15.9 / +5.2 to +19.0 ps
     - -9.1 to +0.0 / +4.3 to +12.2 ps
     - +2.8 to +34.3 / +10.5 to +37.6 ps
     - +2.8 to +34.3 / +10.5 to +37.6 ps
   * - port skew, ``clk``, at SS (sign-off, limit 50 ps)
     - not taken from r12's report here
     - 28.0 ps
     - 33.9 ps (35.9 ps at FF)
     - 33.9 ps (35.9 ps at FF)
   * - hold buffers
     - 2,373
     - 2,041
     - 3,983
     - 3,983
   * - standard cells, SLVT share
     - 105,759, 22.7%
     - 105,832, 22.9%
     - 109,599, 22.6%
     - 109,599, 22.6% (no cell added)
   * - spare cells
     - none
     - none
     - 146 groups, 1,752 cells, 208.6 um2, 6.2 uW leakage at TT (Liberty). Sign-off: 187.7 uW in the spare flops' clock pins.
     - 1 buffer used (``spare_c00_r10_buf_1``), ``hold11173`` lost its buffer cover (20.4 um)
   * - IR, worst rail
     - 1.25%
     - 0.93%
     - 0.93%
     - 0.93%
   * - mutants
     - 90% and 90%, five survivors
     - 90% and 90%, the same five
     - 90% and 90%, the same five
     - 90% and 90%, the same five
   * - ``make signoff``
     - 3 h 15 min
     - 3 h 17 min
     - 4 h 6 min
     - ECO stage: 31.1 min at four threads (r16e1: 29.6 min at two)
