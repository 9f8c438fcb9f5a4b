Runs
====

Each row is one run of the flow on the full design. Slack is setup slack at the SS corner in ``func`` mode, with the 5% derates,
10% on the SRAMs and 30 ps uncertainty, from OpenSTA with placement parasitics unless the row says otherwise.
Area is the standard-cell area without the SRAMs. A dash means that the stage did not produce the figure.

=====  =================  ==========  ========  ==========  =========  =========  ===========  ==========
run    stage reached      WNS (ps)    TNS (ps)  hold (ps)   overflow   DRC count  cells        area (um2)
=====  =================  ==========  ========  ==========  =========  =========  ===========  ==========
r01    synthesis          +27 (1)     0         --          --         --         103,939      13,144
r02    detailed place     -78         -1,366    --          0.194 (2)  --         108,039 (3)  14,344 (3)
r03    detailed place     -15.8       -31       --          --         --         100,375 (4)  14,095 (4)
r04    sign-off (5)       +13.7       0         -4.3        0 (6)      58 (7)     112,598 (8)  15,286 (8)
r05    clock tree (9)     --          --        --          --         --         --           --
r06    global route       +10.7 (10)  0 (10)    +3.8 (10)   0 (6)      --         --           --
r07    sign-off (14)      -6.7        -13.4     -9.1        0 (6)      0          106,929 (8)  15,272
r09    sign-off (18)      -0.5        -0.5      met (5)     0 (6)      0          106,048 (8)  15,202
r10    global route       +11.4 (10)  0 (10)    +10.0 (10)  0 (6)      --         --           --
r11    sign-off (19)      +21.7       0         +2.0 (5)    0 (6)      0          105,189 (8)  15,138
r12    sign-off (24)      +24.3       0         +1.4 (5)    0 (6)      0          105,759 (8)  15,179
r13    sign-off (26)      +25.3       0         -0.08 (5)   0 (6)      0          105,648 (8)  14,720
r14    sign-off (29)      +19.2       0         +3.0 (5)    0 (6)      0          105,832 (8)  14,734
k1     clock tree (11)    --          --        --          --         --         --           --
e3     ECO (12)           +0.5        0         -4.3        --         --         --           --
f2     detailed place     +55.8 (13)  0         --          --         --         --           --
t3     clock tree (15)    +10.3 (10)  0 (10)    +3.4 (10)   --         --         --           --
t8     clock tree (17)    +30.7 (10)  0 (10)    +9.7 (10)   --         --         105,040      15,129
e7     ECO (16)           +35.1       --        -6.3        --         --         --           --
c1     CI place (20)      --          --        --          --         --         --           --
t12    global route       +10.1 (10)  0 (10)    +10.0 (10)  0 (6)      --         --           --
t13    clock tree (21)    -14.8 (15)  --        +9.7 (15)   --         --         --           --
t14    sign-off (22)      +21.8       0         -0.4 (5)    0 (6)      0          --           15,137
t15    clock tree (23)    +7.9 (15)   --        +9.7 (15)   --         --         --           --
t16    clock tree (23)    +7.9 (15)   --        +9.7 (15)   --         --         --           --
t17    clock tree (25)    +8.4 (15)   --        +9.6 (15)   --         --         --           --
t18    clock tree (25)    +13.3 (15)  --        +9.9 (15)   --         --         --           --
t19    clock tree (25)    +20.4 (15)  --        +9.8 (15)   --         --         --           --
t20    clock tree (25)    +20.4 (15)  --        +9.8 (15)   --         --         --           --
t21    clock tree (25)    +15.9 (15)  --        +9.8 (15)   --         --         --           --
t22    clock tree (25)    +20.4 (15)  --        +9.4 (15)   --         --         --           --
t23    clock tree (25)    +21.3 (15)  --        +9.8 (15)   --         --         --           --
t24    clock tree (25)    +21.3 (15)  --        +9.4 (15)   --         --         --           --
t25    clock tree (25)    +20.4 (15)  --        +9.8 (15)   --         --         --           --
t26    clock tree (25)    +20.4 (15)  --        +9.8 (15)   --         --         --           --
t27    clock tree (25)    +13.3 (15)  --        +9.5 (15)   --         --         --           --
t28    clock tree (27)    +20.4 (15)  --        +9.8 (15)   --         --         --           --
t29    global route (27)  --          --        +10.0 (10)  --         --         --           --
t30    global route (27)  --          --        +5.1 (10)   --         --         --           --
t31    global route (27)  --          --        +10.0 (10)  --         --         --           --
t32    global route (28)  --          --        +10.0 (10)  --         --         --           --
t33    global route (28)  --          --        +10.0 (10)  --         --         --           --
t34    global route (28)  --          --        +10.0 (10)  --         --         --           --
t35    global route (28)  --          --        +10.0 (10)  --         --         --           --
t36    global route (28)  --          --        +10.0 (10)  --         --         --           --
t37    global route (30)  +7.1 (30)   --        +10.1 (30)  --         --         --           --
t38    global route (30)  +8.2 (30)   --        +6.9 (30)   --         --         --           --
t39    global route (30)  --          --        --          --         --         --           --
t40    global route (30)  --          --        --          --         --         --           --
t41    global route (30)  --          --        --          --         --         --           --
t42    global route (30)  --          --        --          --         --         --           --
r15    sign-off (32)      +13.2       0         +8.7 (5)    0 (6)      0          108,187 (8)  14,989
t43    clock tree (33)    --          --        --          --         --         --           --
t44    global route (33)  +10.9 (33)  --        +6.6 (33)   --         --         --           --
r15e1  ECO (34)           +13.2       --        +10.2       --         --         --           --
r16    sign-off (35)      +16.7       0         +4.5 (5)    0 (6)      0          109,599 (8)  15,094
r16e1  ECO (36)           +16.7       0         +8.8 (5)    --         3 (36)     109,599 (8)  15,094
r16e2  ECO (37)           +16.7       0         +8.8 (5)    --         0 (37)     109,599 (8)  15,094
t72    sign-off (38)      +13.2       0         +3.1 (5)    0 (6)      0          107,355 (8)  14,983
r19    sign-off (39)      +25.9       0         +10.1 (5)   0 (6)      0          107,732 (8)  15,013
r20    sign-off (40)      +15.6       0         +11.4 (5)   0 (6)      0          107,354 (8)  14,975
r21    sign-off (41)      +5.6        0         +7.8 (5)    0 (6)      0          107,594 (8)  15,003
r21e1  ECO (42)           +2.6        0         +7.6 (5)    --         0          107,594 (8)  15,003
r22    sign-off (43)      +11.1       0         +8.7 (5)    0 (6)      0          107,600 (8)  15,004
t81    global route (44)  +10.2 (44)  --        --          --         --         --           --
t82    global route (44)  +10.4 (44)  --        --          --         --         --           --
r23    sign-off (45)      +24.8       0         +9.9 (5)    0 (6)      0          108,656 (8)  15,189
=====  =================  ==========  ========  ==========  =========  =========  ===========  ==========

(1) Ideal clocks and no wires, on the floorplan database.
(2) Final density overflow of global placement.
(3) Instances and area after placement, including taps and the buffers of repair_design.
(4) Standard cells after placement without taps; 21.9% of them SLVT.
(5) Slack from sign-off with extracted parasitics: setup at SS in ``func``, hold the worst of every mode and corner (FF).
(6) Total overflow of global routing, every layer.
(7) Deck errors in the GDS; the detailed router reported none.
(8) Standard cells without taps on the final database; area from sign-off.
(9) Four trees on r04's placed database, measured before repair; see the record.
(10) Flow mode, both corners loaded, global-route parasitics, as the resizer printed them at the end of repair after global routing.
(11) Clock gate copies on r04's placed database, with trials k2 to k5 beside it; see the record.
(12) Swap-only ECO on r04's routed database, OpenRCX parasitics, both corners loaded; e1 and e2 (rerouting ECO) were stopped in detailed routing.
(13) Placement fences for the lanes and strips as a first pass on r07's netlist; ideal clocks; not adopted, see the record (r07 itself: +1.1 ps).
(14) Closure run; slack from sign-off as in (5); not one clean ``make signoff``, see the record.
(15) SRAM clock attach by tap and strength and per-corner port references, on r07's placed database; flow mode, after repair at
     the tree, estimated wires. t1 and t2 are earlier versions; see the record.
(16) Swap ECO with setup swaps on r07's routed database, judged in a new session in flow mode with OpenRCX parasitics;
     e4 to e6 are earlier versions; see the record.
(17) SLVT clock tree and SRAM buffers, SRAM taps below the H-tree's upper levels, on r07's placed database, as (15); t4 to t7
     are the other trees; cells and area from the cell check after repair at the tree.
(18) One clean ``make signoff`` from commit 5c5b18d; slack as in (5), hold met in every mode and corner; LVS open, see the record.
(19) One clean ``make signoff`` from commit 107784d; slack as in (5); SIGNOFF FAIL on one clock pin's slew at TT, see
     ``r11_clean_run.rst``. Run r10, the same command from dd1ddc1, was lost with the machine in detailed routing; its figures
     through global routing equal r11's.
(20) CI's flow branch from a fresh clone with an empty build folder and home, stopped at global placement, with the floorplan
     check beside the early sign-off run: 6 of 6 steps passed in 849 s, at nice 19 beside other runs (session before r11).
(21) Branch trim on run r11's placement (t12 without and t13 with the undo step), figures as (15); see ``r11_clock_trim.rst``.
(22) Far-register move and branch trim on r11's placement through routing and sign-off; slack as (5), hold -0.4 ps at FF; see ``r11_clock_trim.rst``.
(23) On r11's placement: t15 with the trim's spread bar, t16 with a late-register move as well (reverted); figures as (15); see ``r11_clock_trim.rst``.
(24) One clean ``make signoff`` from commit d2d0d11; slack as in (5); SIGNOFF PASS with 28 passed, see ``r12_clean_run.rst``.
(25) Clock tree sized for power on r12's placed database, figures as (15); see ``r13_power_trials.rst``, ``r13_clean_run.rst``, ``r14_clean_run.rst``.
(26) One clean ``make signoff`` from commit 7192256; slack as in (5); SIGNOFF FAIL on one hold endpoint and one clock pin's slew, and the clock check's skew, see ``r13_clean_run.rst``.
(27) After run r13, on r12's placed database, figures as (15); t29 to t31 also through global routing, hold as (10); see ``r13_power_trials.rst``.
(28) Long tree nets split (``clock_split_far``), on r12's placed database through the tree and global routing, hold as (10); see ``r13_power_trials.rst``.
(29) One clean ``make signoff`` from commit be5a7e4; slack as in (5); every check's items passed, and the verdict was SIGNOFF FAIL only on two stale pending rows, see ``r14_clean_run.rst``; release 1.1's build.
(30) Spare groups placed on r14's global placement, then resize, detailed placement, the tree and global routing; flow mode,
     both corners, placement parasitics, read in a session of its own; t37 repairs hold to 14 ps and t38 to 10 ps, t39 to t42
     try clocks for the spare flops on t39's placement; see ``r15_spare_trials.rst``.
(31) One ``make signoff`` from commit 939d9f8, stopped by the landing before sign-off; slack from the swap ECO's own view
     after its swaps (flow mode, OpenRCX parasitics), router violations from the detailed router, cells and area from the
     cell check; no sign-off run, see ``r15_clean_run.rst``.
(32) Run r15's build (31), judged by ``signoff run`` in the next session as a resume of its ``make signoff``, without
     ``--record``; slack as (5); SIGNOFF FAIL, 28 passed, failed clocks (spare flop clock pins at TT), see ``r15_clean_run.rst``.
(33) On r15's placed database with the fixes of commit 3639b57: t43 the split buffers fed one level up (stopped after the tree),
     t44 that and the spare flops at most four to a buffer; slack and hold at the tree, flow mode, both corners, placement
     parasitics; see ``r15_clean_run.rst``.
(34) Metal-only ECO on r15 (three spare buffers on the worst hold endpoints), the flow's extraction: setup at SS, hold at FF;
     see ``eco_metal_stage.rst``.
(35) One clean ``make signoff`` from commit 3639b57 with ``--record``; slack as (5); SIGNOFF FAIL, 27 passed, failed goals on
     hold alone (+4.50 ps against 6 ps), see ``r16_clean_run.rst``.
(36) Metal-only ECO on r16 (one spare buffer on the worst hold endpoint); slack as (5), from the sign-off runs on r16e1; DRC
     count: sign-off's routing check, three M3 corner-spacing markers of the re-routed net; see ``eco_metal_stage.rst``.
(37) The same change list on r16 through the stage with its router check (commit 7d12adf): two rounds, the second routed around
     round 1's three markers; slack as (5), from the ECO configuration's sign-off with ``--record`` (SIGNOFF PASS, 29 passed);
     DRC count: sign-off's routing check and DRC deck; see ``eco_metal_stage.rst``.
(38) Routed trial on r16's placement stitched again with the hop cap, with release 1.3's flow so far and HB4xp67 cells for hold
     repair; slack as (5), from ``signoff run`` without ``--record``; SIGNOFF FAIL, 28 passed, failed goals on hold alone (+3.14 ps
     at FF); see ``release13_trials.rst`` and the excerpt ``t72_signoff.txt``.
(39) One clean ``make signoff`` with ``--record`` from a fresh clone of f81602c, fast-forwarded to 9c8ee8b during placement (the
     one changed file is first read at global routing); slack as (5); SIGNOFF PASS, 28 passed, every own check passed; see
     ``r19_clean_run.rst``.
(40) One clean ``make signoff`` with ``--record`` from a fresh clone of 4b34023 (the sequencer's fix for the first
     cancellation's wait); slack as (5); SIGNOFF PASS, 28 passed; the own spare check failed (24.54 um against 20 um); see
     ``r20_clean_run.rst``.
(41) One clean ``make signoff`` with ``--record`` from a fresh clone of 56c75e5 (the spare script that places a grid point
     lying in an SRAM's halo); slack as (5); SIGNOFF PASS, 28 passed; the spare check passed, the own clock check failed (92.7
     ps of ``clk`` skew at SS against 80 ps); see ``r21_clean_run.rst``.
(42) Metal-only ECO on r21 (``flow/eco/r21_skew.txt``): one register's clock pin moved to a leaf net, two nets re-routed;
     slack as (5), from the ECO configuration's sign-off with ``--record`` (SIGNOFF PASS, 29 passed); every own check passed;
     release 1.4; see ``r21_clean_run.rst``.
(43) One clean ``make signoff`` with ``--record`` from a fresh clone of 75b9c7a (the tree step's register move off nets
     above the leaf level); slack as (5); SIGNOFF FAIL on electrical: 20 pins of one 89-load net in lane 1's table slew up to
     334.1 ps at FF against 320 ps; the own clock check failed (90.0 ps of ``clk`` skew at SS against 80 ps); see
     ``r22_clean_run.rst``.
(44) Trials on 0ea8d8b's flow: t81 rebuilt to global routing at ten threads (r22's placement), t82 the placement repair again on
     t81's global placement with signal nets capped at 40 loads, then to global routing at four threads; WNS is the route
     stage's setup repair's final figure (flow mode, both corners, global-routing parasitics, 10 ps setup margin); worst
     estimated slew at FF after global routing 259.8 ps (t81) and 230.4 ps (t82); see ``r23_clean_run.rst``.
(45) One clean ``make signoff`` with ``--record`` from a fresh clone of bdcc9fd (the fanout cap of placement repair); slack as
     (5); SIGNOFF PASS, 28 passed; the own clock check failed at FF (SRAM clock lead of pair 0 at 23.2 and 21.7 ps against at
     least 25 ps); see ``r23_clean_run.rst``.

Records: ``r01_trial_synthesis.rst``, ``r02_first_placement.rst``, ``r03_placement.rst``, ``r04_first_full_pass.rst``, ``r05_clock_tree_trials.rst``, ``r06_strong_tree.rst``, ``r07_clock_gates.rst``, ``r07_eco_trials.rst``, ``r07_ir_feed_points.rst``, ``r08_placement_regions.rst``, ``r07_closure_run.rst``, ``r09_clean_run.rst``, ``r09_flow_trials.rst``, ``r09_mutant_survivors.rst``, ``r11_clean_run.rst``, ``r11_clock_trim.rst``, ``r12_clean_run.rst``, ``r12_power_baseline.rst``, ``r13_power_trials.rst``, ``r13_clean_run.rst``, ``r14_clean_run.rst``, ``r15_spare_trials.rst``, ``r15_clean_run.rst``, ``r16_clean_run.rst``, ``eco_metal_stage.rst`` (with the excerpts ``r16e2_eco_report.txt`` and ``r16e2_release_signoff.txt``), ``r16_hold_gap.rst``, ``r16_scan_hops.rst``, ``r16_clock_causes.rst``, ``release13_trials.rst`` (with the excerpt ``t72_signoff.txt``), ``t72_hold_gap.rst``, ``r19_clean_run.rst``, ``r20_clean_run.rst`` (with the excerpt ``r20_release_signoff.txt``), ``r21_clean_run.rst`` (with the excerpts ``r21e1_eco_report.txt`` and ``r21e1_release_signoff.txt``), ``r22_clean_run.rst``, ``r23_clean_run.rst``, ``releases.rst``.
