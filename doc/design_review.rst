Design review
=============

The plan was reviewed three times, each time by reviewers who had no part in it and who read only the requirements and the plan. The first two reviews came before any design work. The third read the specification while the RTL was being written, and the RTL and the model took up its fixes. A fourth review, of the power recovery for release 1.1, read the plan's section on it with release 1.0's sign-off figures. A fifth found the rows E1 to E5 in the plan for release 1.2's spare cells, metal-only ECO path and hold margin, and a sixth the rows H1 to H5 in the plan for release 1.3's hold repair.
Each row below was shown on a worked case. The fix is in the plan or the specification, and the last column names the testbench run (``+test=NAME``) or the flow run that covers it.

First review of the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``res_tready`` captured in a flop: with ready 1,1,0,1,1 over a four-beat record the engine receives B0, B1, B3, B3
     - serious
     - ``res_tready`` drives the output slice's load enable directly
     - ``stalls``; placed timing of ``res_tready``
   * - R2
     - a commit during an occasion overwrites the only configuration
     - serious
     - pending and active sets, pending moves to active at start
     - ``commit``
   * - R3
     - PRS from PRB 24 with comb 4 needs ``m0`` = 72; restarting at c(0) descrambles every element wrongly
     - serious
     - ``m0`` in the shape, symbol states advanced 1,600 + 2 x m0 ahead
     - ``m0``, ``workload``
   * - R4
     - lane 3 needs element 12's symbol in cycle 3 of a cancellation
     - moderate
     - generator one row ahead into a double-buffered row register
     - ``m0`` (boundaries inside rows)
   * - R5
     - 5 or 6 lanes do not scale detection as 4 / LANES
     - moderate
     - ``LANES`` fixed at 4
     - ``workload`` detection count
   * - R6
     - the ingest budget ignored the 30 ps uncertainty
     - serious
     - 320 ps and 520 ps inside, port registers at their edge
     - placed timing of the port paths; after the tree of run r04 the port registers are clocked 4 to 48 ps after the mean arrival at SS (``check-clock``)
   * - R7
     - typical-only SRAM hold of 50 ps against 30 to 40 ps of wire
     - moderate
     - SRAM clock pins about 60 ps ahead of the channel registers
     - hold at FF after clock tree synthesis; run r04 leads by 38.9 to 67.9 ps with 100, 207, 558 and 60 hold buffers in the four channels (``check-clock``)
   * - R8
     - one row per bit leaves bits 111 to 127 over 2 um from their pins
     - moderate
     - slot = the row holding the pin's centre, read by query
     - slice check after placement and the tree
   * - R9
     - toggle handshakes turn a lone reset into a commit
     - serious
     - four-phase handshakes, copy only on a rising request
     - ``ring_reset``, ``both_resets``
   * - R10
     - ``grid_tready`` high on the edge that resets the ingest flops
     - serious
     - handshakes forced low a cycle before the datapath reset
     - ``core_reset``, ``ring_reset``
   * - R11
     - grid length from ``grid_tlast`` alone
     - serious
     - beat count per half, overrun flag, shape check
     - ``grid_errors``
   * - R12
     - a core reset mid-record leaves a record without its last beat
     - moderate
     - record start marker, reset ends the record
     - ``core_reset``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - sign-and-swap descrambling turns every reported gain by 45 degrees
     - serious
     - units 1, j, -1, -j and the rotator starting at 8,192
     - ``m0`` (``gain`` case), model self-test
   * - S2
     - 100 beats of a cut grid plus a full grid count as 1,024 beats
     - serious
     - overrun flag on the 1,025th beat, treated as a grid error
     - ``grid_errors``
   * - S3
     - a grid error leaves the pending set in doubt
     - moderate
     - a rejected grid consumes the pending set, shown in STATUS
     - ``grid_errors``

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - after a ring reset a data word of a gapless stream is taken for a header and corrupts another node's frame
     - serious
     - pairing restarts on an idle cycle, no execution after a reset until an idle cycle has passed
     - ``ring_reset``
   * - V2
     - comb 4 with offsets 0, 2, 1, 3 leaves 18% of a cell after cancellation
     - serious
     - ``COMB`` and per-symbol ``k'`` in the phase
     - ``workload``, ``m0``, model self-test
   * - V3
     - a core reset between the copy and the end of the handshake loses the commit while the interface said it completes
     - moderate
     - core side of both handshakes out of reset, outcomes stated
     - ``both_resets``
   * - V4
     - a commit in the cycle an occasion starts
     - moderate
     - the start uses the old pending set, the commit becomes pending
     - ``commit``
   * - V5
     - ``NCAND`` = 20 runs candidates without registers
     - moderate
     - the occasion check rejects it
     - ``grid_errors`` (``badshape``)
   * - V6
     - the tail of a cut grid is accepted when its length matches the next shape
     - moderate
     - none in the block; the demodulator restarts with the core reset
     - integration notes
   * - V7
     - shared logic larger than planned makes "nearest 50,000" pick 3
     - moderate
     - ``LANES`` fixed at 4, the outline follows the measured area
     - trial synthesis in ``runs/``
   * - V8
     - ``GAIN_SCALE`` cannot hold 2^20 / N below 16 elements
     - minor
     - the occasion check requires N of at least 16
     - ``grid_errors``
   * - V9
     - occasion numbers undefined for rejected grids
     - minor
     - every closed grid takes a number
     - ``grid_errors``
   * - V10
     - STATUS lags the end of a commit
     - minor
     - lag of at most 32 ``ring_clk`` cycles stated
     - ``ring``
   * - V11
     - accumulators and phase registers have no slot to check against
     - minor
     - the slice script defines their slots and the check reads them
     - slice check

Review of the power recovery (release 1.1)
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - the baseline called the tree BUFx12 to BUFx24 at six sinks a buffer, while it is all BUFx24 and its power sits in the
       branches that run in every cycle, so a trial judged by buffer count thins the gated branches and gains 0.2 mW
     - serious
     - baseline by branch activity, trials judged by the running branches' power
     - ``runs/r12_power_baseline.rst``; running-branch power at each of trials t17 to t27 (``runs/r13_power_trials.rst``);
       sign-off's clock network power in run r14, 9.25 mW against 18.85 mW in r12
   * - P2
     - gating or resizing moves the mean ``clk`` arrival that every port budget counts from, and the worst paths are port paths
     - serious
     - each trial reports the port registers' offsets and port slacks, port registers stay off new gates, gated branches keep
       their arrival
     - clock check's port lines at each trial and in runs r13 and r14 (trial t20 lost 6 ps of ingest hold this way, t25 restored
       it); r13 missed hold by 0.08 ps at FF on one ingest input, and trials t32 to t36 traced the ingest's losses to a long
       fifth-level tree net; run r14, with that net split and 6 ps more flow hold margin on the port registers, reads ingest
       offsets of -9.2 to +26.9 ps at SS, port skew 28.0 ps and hold +3.0 ps at FF (``runs/r14_clean_run.rst``)
   * - P3
     - a new clock-gate enable adds mutants that the locked testbench cannot answer
     - serious
     - flow-side levers first, each RTL change through the mutation check before it lands
     - no RTL change was made, since the tree alone met the goal (r13: 39.49 mW, r14: 39.51 mW); sign-off's mutation check in runs
       r13 and r14, 90% and 90% with the same five survivors
   * - P4
     - a static estimate counts a gated branch at the full clock rate
     - serious
     - estimate with the workload's activity on each trial's netlist, compared with sign-off on two builds
     - ``flow/scripts/power_estimate.tcl`` at each trial; against sign-off on runs r12 (48.76 against 49.21 mW) and r13 (39.02
       against 39.49 mW), whose gates are the same and whose trees differ, so a change in what is gated is not yet compared
   * - P5
     - operand holding in the lanes has nothing to act on, since no lane idles and nothing stalls
     - moderate
     - lever dropped
     - none, not tried

Review of the spares, the ECO path and the hold margin (release 1.2)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - about 90 spare flops with tied clock pins are unclocked registers, which the constrained check judges; with the clock
       on ``clk`` and dont_touch on the flop, the tree builder stops
     - serious
     - spare flops are on ``clk`` from their creation, leave the net for the tree and join the nearest register leaf after it,
       through buffers beside the leaf beyond 8 um, at most four spares within 15 um to a buffer (``clock_attach_spares``);
       data and set and reset tied, out of the chains; dont_touch on the gates, ties and tie nets only
     - CI's early sign-off on the placed database with spares (constrained, 19 of 19); trials t39 to t44
       (``runs/r15_spare_trials.rst``, ``runs/r15_clean_run.rst``); sign-off on run r15: constrained passed, clocks failed
       on five spare flops that shared one buffer (69.0 ps of clock slew at TT against 60); sign-off on run r16 with at most
       four to a buffer: constrained and clocks passed (47.8 ps worst clock-pin slew at TT) (``runs/r16_clean_run.rst``)
   * - E2
     - the clock check ran beside sign-off, which empties its folder first, so it found no extraction or the previous build's
     - serious
     - the check runs after sign-off in ``make signoff`` and ``spef_match.tcl`` compares the extraction with the database by
       content
     - failing once on a missing and once on a stale extraction, then r12 and r14 read on sign-off's extraction
       (``runs/e2_clock_check_signoff_spef.rst``); run r15's clock check on sign-off's extraction, run by hand in ``func`` (it
       fails on skew, ``runs/r15_clean_run.rst``); run r16's, after sign-off inside ``make signoff`` (it passes, 378.6 ps of insertion and 76.3 ps of skew at SS,
       ``runs/r16_clean_run.rst``); release 1.2's r16e2, on the extraction of its ECO configuration's sign-off run (the same
       figures, ``runs/eco_metal_stage.rst``)
   * - E3
     - incremental routing of one spare buffer re-routed every net, and extraction in the editing session dropped the router's
       patches
     - serious
     - ``make eco-metal`` holds every untouched net as special wires in a scratch session from the DEF, splices the new routes
       back and extracts in the final report's own session
     - development base d14 (r14 with four spare groups): 3 nets re-routed, 106,129 unchanged, M1 to M4 touched; dry run
       r15e1 on run r15 (three spare buffers): 9 nets re-routed, 106,881 held, 0 router violations, sign-off's routing check
       passed; rehearsal r16e1 on release 1.2's base r16 (one spare buffer): 3 nets re-routed, 108,274 held, 0 router violations, new wires on M1 to M5, but sign-off's routing check fails on three M3 corner-spacing markers between the re-routed net and held neighbours, which the stage's router did not report, since the router's checker does not judge special wires; the stage now runs the router's check on the spliced database each round (``eco_metal_check.tcl``, seen to fail on r16e1 with exactly sign-off's three markers and to pass on r15e1) and routes again around its markers: rehearsal r16e2, two rounds, 3 nets re-routed, SIGNOFF PASS with the ECO configuration, routing and DRC clean (``runs/eco_metal_stage.rst``)
   * - E4
     - a failed detailed route leaves the copied base in place, and the frozen check passes it
     - serious
     - the stage empties its variant first; ``dulcimer_sic_eco.toml`` has goals on cells added, moved, resized and removed,
       on the nets re-routed and on the setup gain
     - an unchanged copy of d14 fails the goals (nets re-routed 0 against 3, gain 0), d14e1 passes them; with the goals as
       rewritten for the rehearsal (``nets_rerouted_less_listed``, ``slack_gain_ns``) an unchanged copy of r15 fails them
       (-9 and 0) and r15e1 passes them (``runs/eco_metal_stage.rst``); on the rehearsal r16e1 the full ECO configuration's run passed the frozen check and all 14 goals (nets re-routed equal to the list's 3, hold gain 4.27 ps) and failed routing and DRC; on r16e2 it passed every check (SIGNOFF PASS, 29 passed, frozen 11 of 11, goals 14 of 14)
   * - E5
     - on a 20 um grid, once a group's buffer is used, cells nearby lose their cover, so a rule on every ECO variant fails
     - serious
     - the 20 um rule holds on the base (``check-spares``), and an ECO record lists the groups it used and the cells that lost
       cover
     - ``check-spares`` fails on r14 (no spares), on a used and on a removed group (``runs/spare_cover_check.rst``); on r15's
       final database it fails on one hold buffer in the south-west corner, 20.7 um from a spare flop, which the lattice
       from the core's edge mends (``runs/r15_clean_run.rst``); on r15e1 it lists the three used groups and no cell that
       lost cover to them; on r16's final database it passes (19.55 um worst, ``buf``); on r16e1 and on release 1.2's r16e2 it fails, as the rule must on a variant, on one hold buffer that lost its buffer cover to the used spare (20.4 um), and lists the used group (``runs/eco_metal_stage.rst``)

Review of the hold repair (release 1.3)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - the flow's mode gives the SRAM and port registers' clock pins 14 ps of hold uncertainty against sign-off's 8 ps, so a
       gap taken in that mode already holds 6 ps of constraint, and those endpoints would be repaired about 6 ps short
     - serious
     - the flow's databases are timed again with sign-off's constraints before the gap is taken; the flow's mode then carries
       each class's margin as clock-pin uncertainty over sign-off's 8 ps, and the repair takes no margin of its own
       (``HOLD_SLACK_MARGIN = 0``, ``flow/sdc/hold_margins.tcl``)
     - r16's tree and global-routing databases timed in sign-off's ``func`` and ``shift`` modes at SS and FF against
       sign-off's extraction, its worst hold reproduced at every corner and mode (``runs/r16_hold_gap.rst``);
       ``make hold-gap`` fails when the margins in ``hold_margins.tcl`` differ from the measured ones
   * - H2
     - a margin over nearly all endpoints leaves out the long scan hops, and r16 failed on one, a 77 um bare hop that no later
       step could delay
     - serious
     - the margin is the worst difference over the class's endpoints within 30 ps of sign-off's slack (the plan's rule over
       every endpoint gives 25.8 to 101.7 ps, set by endpoints 100 to 240 ps clear at sign-off, and is tabled beside it); the
       stitcher caps hops at 40 um; the run stops after global routing on any endpoint below its margin
     - the gap record; the stitcher stopped with a 5 um cap on r16's placement (``runs/r16_scan_hops.rst``); the stop failed
       on r16's global-routing database (279 endpoints, ``make grt-hold-check``) and passed trial t47 after two more rounds
       of hold repair; routed trial t72 passed the stop and read +3.14 ps at sign-off on chain 4's first scan-in, whose gap
       (17.4 ps) outgrew r16's margin, so the margins were measured again on t72 with the scan-in registers as a class of their
       own (``runs/t72_hold_gap.rst``); with those margins the stop held trial t73 on 25 ingest inputs and passed t79 once
       the rounds kept no setup margin and slower cells took the rest; the release build's global-routing figure is open
   * - H3
     - one hold margin for the design cannot give a scan-in class its own margin, since D and SI share the clock pin
     - serious
     - classes by capturing register (ingest, ``res_tready``, SRAMs, others), each register taking the worse of its D and SI
     - the gap record by class; ``hold_margins.tcl`` by clock pin
   * - H4
     - chains ordered by placement alone undo the stitching by clock-gate group (r04: 8,613 hold buffers against r07's
       3,510), and the ungated group's segments stepped over gated groups
     - serious
     - chains stay stitched one group at a time, the ungated group cut in bands, hops capped at 40 um
     - on r16's placement: hops over 40 um 96 to none, group changes 196 to 274 (``runs/r16_scan_hops.rst``); tree trial
       t46 on that stitch, 3,179 hold buffers against 3,736 on r16's (t45); routed trial t72, 1,772 hold cells, 354 of them
       in the band west of pair 0 against r16's 1,100 (``runs/release13_trials.rst``); the release build's are open
   * - H5
     - skew at SS is set by a spare flop and ``u_lane_3/product_sum_q[121]``, and the ``res_tready`` registers sit up to
       +37.6 ps from the mean, so mending the ingest branch alone leaves about 76 ps and the port target missed
     - serious
     - the tree hooks cover the spare flops' clocking, lane 3's early gate copies, the result side's leaves and the SRAM
       taps; the clock check keeps 80 ps and 70 ps is a target judged on the routed build
     - the causes traced on r16 (``runs/r16_clock_causes.rst``); tree trials t50 to t54 and t60 to t63 on r16's placement;
       the clock check on routed trial t72's sign-off extraction: 361.2 ps of insertion and 60.2 ps of skew at SS, between
       ``u_lane_0/rd_word[64]`` and ``u_lane_2/step_q[14]``, SRAM leads 55.2 to 61.0 ps, ``res_tready`` registers +7.1 to
       +15.9 ps at FF; the ingest registers still -2.2 to +28.2 ps at FF after three attempts at their branch (trials t74 to
       t77, ``runs/release13_trials.rst``), so the port target is open; the release build's figures are open

