Metal-only ECO stage
====================

Release 1.2 puts groups of spare cells into the base build, so that a late fix can be made by new connections alone: the cells stay
where they are, and only wires change. ``make eco-metal`` applies such a fix to a routed base and writes it as a flow variant of its
own::

    make eco-metal BASE=r16 FLOW_VARIANT=r16e1 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=2

It replaces the rerouting ECO (``eco.tcl``), whose detailed route routed every net again for 83 touched ones in trials e1 and e2
(``r07_eco_trials.rst``). That script and its settings are gone.

How the stage works
-------------------

The stage first deletes the variant's results, logs, reports, objects and views, so that a run that fails leaves nothing that could
pass for an ECO. It copies from the base only what it does not make itself: the synthesized netlist (sign-off's ``files.synth``) and
the SDC. Then it runs these steps, each in a session of its own:

==========================  ==============================================================================================
step                        what it does
==========================  ==============================================================================================
``eco_metal_edit.tcl``      reads the base's ``6_final.odb`` and the change list, resolves every name before the first edit,
                            makes the connections, removes the wires of every touched net, and writes the patched database
                            and its DEF with the list of touched nets
``eco_metal_route.tcl``     a scratch session from the patched DEF: every other net becomes a special net whose wires are
                            special wires, then global and detailed routing of the touched nets on M2 to ``ECO_TOP_LAYER``
                            (M5); fails on an unrouted net or on any router violation, and writes the new wires opcode by
                            opcode with their shapes
``eco_metal_splice.tcl``    reads the patched database, writes each new wire into its net, compares its shapes with the
                            router's, checks that every pin of a touched net is reached, and writes ``6_1_fill.odb``
``eco_metal_check.tcl``     the router's rule check (``drt::check_drc``) on ``6_1_fill.odb``, where every net is regular,
                            in a box 1 um around each touched net's wire; a marker that names a touched net sends its spot,
                            grown by 72 nm, to the next round's route as an obstruction on its layer, and the route,
                            splice and check run again, up to ``ECO_ROUNDS`` (3) rounds; markers left after the last
                            round stop the stage
ORFS ``do-6_report``        writes ``6_final.odb``, ``.def`` and ``.v``, then extracts ``6_final.spef`` in the same session
ORFS ``do-gds``             the flow's GDS merge
``eco_metal_timing.tcl``    setup at SS in func on the base and on the variant, each with its own extraction: worst slack and
                            the slack at each endpoint that the change list names
``make views``              the hand-off views of the variant
==========================  ==============================================================================================

The held nets are why only the touched nets move. The router takes every regular net as its own, and the clock trunks and the
neighbours of a new wire move with it, whether their wires are FIXED or not. As special wires they are plain obstacles. The scratch
session starts from the DEF because reading the ``.odb`` there crashed on sky130 (sign-off's tool notes, "ECOs (seen on
sky130hd)"). The new wires come back by their opcodes,
so the spliced wire is exactly the router's, patches included. Extraction never runs in the editing session: run r09 showed that
OpenRCX drops the router's patch shapes from the database that it extracts, and the final report writes the database and DEF
before it extracts.

The stage's report is ``reports/.../6_eco.rpt``: each change, the spares used with their places, the touched nets with the layers of
their removed and new wires, the router's violations, the timing before and after, and the run time.

Change list
-----------

One command a line, ``#`` starts a comment. Pins are ``INSTANCE/PIN`` and nets are named as in the flat database (brackets need no
escape).

===========================================  ======================================================================================
command                                      effect
===========================================  ======================================================================================
``buffer NET PIN...``                        the free spare buffer nearest to the pins' centre drives them from NET, on a new net
                                             ``eco_<spare>``
``spare ALIAS KIND near PIN``                reserves the free spare of KIND (inv, nand2, nor2, aoi22, oai22, xor2, buf, dff)
``spare ALIAS KIND near X Y``                nearest to a pin or a point (um); later lines name its pins as ``ALIAS/PIN``
``net NAME``                                 a new net
``connect PIN NET``                          PIN leaves its net (a spare input leaves its tie net) and joins NET
``disconnect PIN``                           PIN leaves its net
``endpoint PIN``                             a timing endpoint to report before and after
===========================================  ======================================================================================

A spare is free while its output is open, and one that an earlier line took is not offered again. Distances are Manhattan, from the
cell's centre. The tie nets and spare gates are dont_touch, so the stage lifts the flag around each edit and leaves it off on the
spares it uses. A NAND2 spare put between two nets and a load, in the form of a list (capitals stand for the design's names)::

    spare gate nand2 near LOAD/A1
    net GATED
    connect gate/A NET_A
    connect gate/B NET_B
    connect gate/Y GATED
    connect LOAD/A1 GATED

The stage stops and writes no database when a line names an instance, pin, net or spare kind that does not exist, a supply pin or
a load that is not on the named net, when no free spare of the kind is left, or when an edit leaves an input open.

Sign-off configuration
----------------------

``signoff/dulcimer_sic_eco.toml`` includes the block's configuration, so every limit and check stands, and its ``files`` follow
``variant``. It adds the frozen check against the base's ``6_final.odb`` (``-D base=...``) and goals on its figures:

==============================================  ===========================================================================
goal                                            why
==============================================  ===========================================================================
``cells_added``, ``cells_removed``,             a metal-only change places, moves, resizes and removes nothing
``cells_moved``, ``cells_resized`` at most 0
``nets_rerouted_less_listed`` equal to 0        ``nets_rerouted`` less the change list's count (``-D eco_nets``): a buffer on
                                                one net touches that net, the buffer's output and the group's tie net
``slack_gain_ns`` at least 1 ps                 the figure that the change aims at (``-D gain_figure``:
                                                ``setup_slack_func_SS_ns``, the default, or ``hold_slack_ns``), less the
                                                base's (``-D base_slack_ns``)
==============================================  ===========================================================================

Sign-off gives slack only as the worst of each mode and corner, so a goal can't name one endpoint's gain exactly. The change aims at
the base's worst endpoints of its kind, and the variant's worst slack can't be better than theirs, so the gain in worst slack is a
lower bound on each named endpoint's gain, and at most the distance to the next endpoint that the change leaves alone. Each named
endpoint's own slack before and after is in the stage's report, on the flow's extraction: setup at SS and hold at FF, each corner in
a session of its own. Without ``-D eco_nets`` or ``-D base_slack_ns`` a formula names no figure and its goal fails. (Until the
rehearsal on release 1.2's build, the goals were ``nets_rerouted`` equal to 3 and ``setup_gain_ns``; on that build the worst setup
endpoints are 29 ingest port registers within 11 ps of each other (r15: +13.2 to +23.9 ps at SS), so one buffer could not move the
worst setup slack by 1 ps, and the rehearsal adds delay on the worst hold endpoints instead.)

The frozen check holds the base layers, pins and outline, and every layer from V5 up. M2 to M5 with V1 to V4 are the ECO's. M1 can't be
held, though it carries no signal wire here: each new V1 lands on a cell pin with an M1 pad, which the check counts as a change on M1
(trial below). A touched net whose old wire used M6 or M7 changes those masks when it is ripped up; the edit step lists the removed
wires' layers, and such an ECO needs ``ECO_TOP_LAYER`` and the frozen layers raised together.

Development base
----------------

The stage was written before release 1.2's base existed, so it was shown on run r14, which has no spares. A development base, d14,
was made from a copy of r14's ``6_final.odb`` by a scratch script that is not part of the project: four spare groups of the release
1.2 mix (52 cells) took the place of fill cells near (134, 10), (88, 10), (60, 60) and (200, 120) um, with each group's TIEHI on
its gate inputs and the flop's D, RESETN and SETN, and the flop's clock from the nearest ``clk`` leaf. The stage's own route and
splice scripts then wired the eight touched nets (four tie nets, four clock leaf nets) with no router violation, and ORFS made the
final report and GDS. Compared with r14's DEF, d14 differs in its components and in exactly those eight nets; the other 106,123 nets'
wiring text is identical. d14 is a development base only: it never went through placement, the tree or timing repair with its spares.

Demonstration on d14
--------------------

The change list (kept in the scratch folder, since it names d14's cells)::

    endpoint u_ram/ce_q[0]$_SDFF_PP0_/D
    buffer net2447 place4923/A

``net2447`` lies on r14's worst setup path (``u_seq/elem_q[3]`` to ``u_ram/ce_q[0]``, +19.2 ps at SS): an AO32x1 in ``u_ram`` drives
48 um of wire to ``place4923`` with 147 ps of slew. The stage took ``spare_c07_r01_buf_1``, about 12 um from the load::

    make eco-metal BASE=d14 FLOW_VARIANT=d14e1 ECO_CHANGES=.../d14_buffer.txt NUM_CORES=2

    eco: 106129 nets held as special wires (1853517 shapes), 3 nets to route
    eco: router violations 0
    nets re-routed: 3 of 3 touched

=====================================  =====================  ===================================
net                                    removed wire           new wire
=====================================  =====================  ===================================
``net2447``                            M2 M3, V1 V2           M2 M3, V1 V2
``eco_spare_c07_r01_buf_1`` (new)      --                     M2 M3 M4, V1 V2 V3
``spare_c07_r01_hi``                   M2 M3, V1 V2           M2 M3, V1 V2
=====================================  =====================  ===================================

(The stage's report also lists M1 for every wire with a V1, whose pad lies on M1.) Every other net kept its wires. A comparison of the two ``6_final.def`` files found the components, pins, special nets and vias
identical, and the routing text of 106,129 nets identical, with only ``net2447`` and ``spare_c07_r01_hi`` changed and the new net
added. Sign-off's frozen check read the same: ``nets_rerouted=3``, no cell added, removed, resized or moved. A trial of the frozen check
that held every layer showed where the change lies:

=========================  ===================================================================================
layers                     frozen check on d14e1 against d14
=========================  ===================================================================================
M1, V1                     2 nets (new VIA12s of the buffer's output net and of the tie net)
M2, V2, M3                 3 nets
V3, M4                     1 net (the buffer's output net)
V4 to M9                   none
=========================  ===================================================================================

=========================================  =========  =========
setup at SS, func                          d14        d14e1
=========================================  =========  =========
``u_ram/ce_q[0]``, flow's extraction       +19.2 ps   +28.0 ps
worst, flow's extraction                   +19.2 ps   +28.0 ps
worst, sign-off (``setup_slack_func_SS``)  +19.2 ps   +28.0 ps
=========================================  =========  =========

The buffer gained 8.8 ps on the endpoint, which stayed the worst one in sign-off's timing as well. Sign-off on the variant,
``-D variant=d14e1 -D base=d14 -D base_setup_ns=0.019218 --only frozen,placement,parasitics,slack,routing,goals``::

    PASS  frozen       11 of 11 items passed
    PASS  slack        36 of 36 items passed
    FAIL  routing      4 of 6 items passed
            pass opens: 0 of 106132 signal nets open
            fail rules/Short/M2: 11 in .../routing/violations.txt: inst:spare_c03_r03_dff_1 and u_ram/rdata[90] ...
            fail shorts: 1 shorts: spare_c07_r01_hi to u_ram/wdata[763] on M2 at 120.135 10.413 um
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
            pass nets_rerouted/min: 3 (at least 3)
            pass setup_gain_ns: 0.008773 (at least 0.001)

Every routing marker is the development base's own. The scratch script put the spare flops where fill cells were, under wires that
r14 had already routed over them on M2, and the DFFASRHQNx1 carries M2 obstructions and an M2 pin (RESETN). Ten markers pair a spare
flop with an untouched net, in all four groups, three of which the ECO never came near. The eleventh is the flop's RESETN pin in group
c07_r01, on the tie net, under ``u_ram/wdata[763]``: its wire and the tie net's via on that pin are the same in d14 as in d14e1. No
marker involves ``net2447`` or the buffer's output net. d14 itself was not put through sign-off's routing check (46 minutes at two
threads), so that the markers are d14's rests on this reading of their places and shapes.

The stage took 22.3 minutes at two threads, with the route of the three nets at 3.6 GB:

=====================================================  ==========
step                                                   minutes
=====================================================  ==========
edit, scratch route and splice                         1.9
final report with extraction (and the flow's images)   7.9
GDS merge                                              0.4
timing of base and variant                             3.1
views                                                  8.1
=====================================================  ==========

E4: an unchanged copy
---------------------

Design review row E4 asks that the configuration fail when the variant's database is still the base. Two copies of d14 were judged
with ``--only frozen,placement,parasitics,slack,goals`` and ``-D base=d14 -D base_setup_ns=0.019218`` (d14's own sign-off figure,
equal to r14's):

- A byte copy (d14c): sign-off's frozen check stops at once with ``error run: frozen.start is the final layout itself``.
- A copy read and written again with a note property on the block, so that its bytes differ and its layout does not (d14w): the
  frozen check passes all 11 items, as E4 predicts, and the goals fail on its figures::

      pass cells_added: 0 (at most 0)
      pass cells_moved: 0 (at most 0)
      fail nets_rerouted/min: 0 (at least 3)
      fail setup_gain_ns: 0 (at least 0.001)

The runs took 10.6 and 12.9 minutes, and the one on d14e1 45.9 minutes, most of it the routing check. Both runs on the copies also
fail goals of the block's own configuration that these runs did not measure (bench, power) or that d14 inherits from
r14 (``hold_slack_ns`` 3.0 ps against release 1.2's 6 ps).

The stage's own checks failed once each on a bad input:

=====================================================  ==============================================================================
input                                                  result
=====================================================  ==============================================================================
change list naming ``place4923/Z``                     ``FLW-0971 line 3 of the change list: instance place4923 has no pin Z``, no
                                                       database written, make failed in 3 s
router's wires with ``net2447`` left out               ``FLW-0965 net net2447 has 2 pins and no new wire``, ``FLW-0967``
one point of ``net2447`` moved by 36 nm                ``FLW-0969 the spliced wire of net2447 differs from the router's``
``net2447`` given the tie net's wire                   ``FLW-0966`` on both pins of ``net2447``, ``FLW-0967``
=====================================================  ==============================================================================

E4 again, with the goals of release 1.2's rehearsal
---------------------------------------------------

The goals were rewritten for the rehearsal (``nets_rerouted_less_listed`` and ``slack_gain_ns``, above), so E4 was shown again,
on r15: r15w is r15's ``6_final.odb`` read and written again with a string property on the block (bytes differ, layout does
not), beside copies of r15's synthesized netlist and GDS. ``signoff run signoff/dulcimer_sic_eco.toml -D variant=r15w -D base=r15
-D eco_nets=9 -D gain_figure=hold_slack_ns -D base_slack_ns=0.008739 --only frozen,placement,parasitics,slack,goals`` passed
frozen (11 of 11), placement, parasitics and slack, and failed the goals::

    fail nets_rerouted_less_listed/min: -9 (at least 0)
    fail slack_gain_ns: 0 (at least 0.001)

The goals of the block's own configuration that need checks outside ``--only`` (bench cycles, power) failed as unmeasured, as on
d14w.

Dry run on r15
--------------

Run r15 has spares from the flow (145 groups placed after global placement, through the tree, repair and routing), so it was the
first base on which the stage met spares that it had not put in by hand. r15 is not a release build (``r15_clean_run.rst``); this
is a dry run of the path, ahead of the rehearsal on the release build. The change list (``/var/cache`` scratch, since it names
r15's nets) put a spare buffer in front of each of r15's three worst hold endpoints at FF, all scan-in pins::

    endpoint u_lane_0/regen_q_q[3][0]$_DFFE_PP_/SI
    endpoint u_seq/act_q[621]$_DFF_P_/SI
    endpoint u_lane_0/offset_high_q[5]$_DFF_P_/SI
    buffer net8562 u_lane_0/regen_q_q[3][0]$_DFFE_PP_/SI
    buffer net8547 u_seq/act_q[621]$_DFF_P_/SI
    buffer u_lane_0/_00992_ u_lane_0/offset_high_q[5]$_DFF_P_/SI

``make eco-metal BASE=r15 FLOW_VARIANT=r15e1 ECO_CHANGES=... NUM_CORES=2`` took 30.3 minutes (07:26 to 07:56, beside a build at
ten threads and a sign-off run). It took the BUFx4 of groups ``spare_c05_r02``, ``spare_c12_r14`` and ``spare_c05_r10``, about 7 to 10 um
from their loads; 9 nets touched, 9 re-routed, 106,881 held as special wires, 0 router violations, new wires on M1 to M4 (V1 to V3).

=================================================  ==========================  ==========================
flow's extraction, ``func``                        r15                         r15e1
=================================================  ==========================  ==========================
worst setup, SS                                    +13.2 ps                    +13.2 ps
worst hold, FF                                     +8.7 ps                     +10.2 ps
hold at the three endpoints, FF                    +8.7, +8.9, +9.8 ps         +26.2, +26.2, +26.9 ps
setup at the three endpoints, SS                   +807.5, +780.8, +776.9 ps   +773.8, +747.6, +753.1 ps
=================================================  ==========================  ==========================

The next hold endpoint, ``u_ingest/wr_data[96]`` at +10.2 ps, becomes the worst, so the worst hold figure can gain at most 1.5 ps.
The spare check on r15e1 lists the three used groups and finds no function cell that lost its cover to them (the worst ``buf``
distance is 19.87 um); it still fails on r15's uncovered corner cell ``hold10425``, as on r15.

Sign-off of r15e1 with the ECO configuration, ``signoff run signoff/dulcimer_sic_eco.toml -D variant=r15e1 -D base=r15 -D eco_nets=9
-D gain_figure=hold_slack_ns -D base_slack_ns=0.008739 -j 4``, from 07:54 at four threads beside run r16's build. It had passed
24 checks when it was stopped at 08:52, because run r16's detailed route had reached 30 GB and was still growing
towards r15's 37.7 GB on a 47 GB machine: frozen (11 of 11), placement, parasitics, slack (36 of 36), electrical, corners, sdc,
constrained, exceptions, power, IR, LVS, routing (6 of 6: no open, short or spacing marker, unlike the hand-placed spares of d14),
the gate-level bench (24 of 24), equivalence, the bench on the RTL, coverage, crossings, structure, design, grid, macros, size and lock. It had failed
one: clocks, on the same five spare flop clock pins at TT as r15 itself (69.0 ps against 60), which the ECO did not touch. DRC,
the RTL check, mutants and the goals had not reported. After r16's detailed route had finished, the goals were judged on their own, ``--only
frozen,placement,parasitics,slack,goals`` with the same ``-D`` values (10:21 to 10:32, two threads). Every goal of the ECO
configuration passed, and ``hold_slack_ns`` of the block's own goals too::

    pass hold_slack_ns: 0.010228 (at least 0.006)
    pass cells_added: 0 (at most 0)          (likewise cells_removed, cells_moved, cells_resized)
    pass nets_rerouted_less_listed/min: 0 (at least 0)
    pass nets_rerouted_less_listed/max: 0 (at most 0)
    pass slack_gain_ns: 0.001489 (at least 0.001)

The goals check still failed, only on the block's goals whose figures come from checks outside ``--only`` (bench cycles and
standard-cell power: "this run measured no figure"). So r15e1 is shown through every check except DRC, the RTL check and mutants,
and through every goal in separate runs, not in one full run.

Rehearsal on release 1.2's build, r16e1
---------------------------------------

Run r16 (``r16_clean_run.rst``) met every item of sign-off but one goal: hold at FF read +4.50 ps against 6 ps, on the scan-in of
``u_ingest/port_last``, which ``u_lane_1/det_inc_q[14]`` drives straight over about 77 um; the next endpoint read +8.76 ps. So the
rehearsal adds delay on that endpoint, from one spare (``flow/eco/r16_hold.txt``)::

    endpoint u_ingest/port_last$_DFF_P_/SI
    buffer u_lane_1/_00743_ u_ingest/port_last$_DFF_P_/SI

``make eco-metal BASE=r16 FLOW_VARIANT=r16e1 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=2``. The first start stopped at once:
make passed the relative ``ECO_CHANGES`` on to the flow's sub-make over the stage's absolute path, and the edit step could not
open the list (``Makefile`` fixed in ``5e11439``). A second start, at four threads, was taken for failed because the first one's
return code was still on file, and a third was started beside it; the third's first step emptied the variant's folders under the
second, which stopped at 10:46 in its final report. Only the third counts: its edit, route and splice (10:43 to 10:47) made
its own ``6_1_fill.odb`` from the base's database, and its final report, which writes every ``6_final`` file again, started at
10:47, after the second had stopped. Both wrote the same console log, so the stage's report (``6_eco.rpt``) is the record.

The counted run took 29.6 minutes at two threads (10:43 to 11:13), beside run r16's sign-off at ten threads. It took the BUFx4
of ``spare_c00_r10``, a cover group on the core's west edge 7.8 um from the flop (a group that the lattice from the core's edge
added, ``r15_clean_run.rst``); 3 nets touched and re-routed, 108,274 held as special wires, 0 router violations. The buffered
net's new wire climbs to M5 (V4), inside ``ECO_TOP_LAYER``; the frozen layers start at V5.

=================================================  ==========================  ==========================
flow's extraction, ``func``                        r16                         r16e1
=================================================  ==========================  ==========================
worst setup, SS                                    +16.7 ps                    +16.7 ps
worst hold, FF                                     +4.5 ps                     +8.8 ps
hold at ``u_ingest/port_last`` SI, FF              +4.5 ps                     +53.4 ps
setup at ``u_ingest/port_last`` SI, SS             +713.2 ps                   +632.6 ps
=================================================  ==========================  ==========================

The endpoint gains 48.9 ps of hold: the buffer and the new wire from ``u_lane_1`` to the cover group. The worst hold figure gains
4.3 ps, up to the next endpoint (``u_lane_3/x_i_neg_q[1]`` SI, +8.76 ps on r16). The scan flush passes on r16e1's netlist
(8 chains; the buffer does not invert). The spare check on r16e1 lists the used group and one cell that lost its cover to it:
``hold11173`` at (1.3, 112.5) um, whose nearest free buffer now lies 20.4 um away, so the check fails on the variant, as the
20 um rule on an ECO variant must (design review row E5); no other group lost cover.

Two sign-off runs judged r16e1 side by side, beside each other at five and ten threads:

- the ECO configuration, ``signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e1 -D base=r16 -D eco_nets=3
  -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497 -j 5`` (from 10:57): ``SIGNOFF FAIL dulcimer_sic_eco-r16e1 (not signed off): 27 passed; failed: routing, drc, record`` at 12:12.
  The frozen check passed (11 of 11) and every goal (14 of 14): no cell added, removed, moved or resized,
  ``nets_rerouted_less_listed`` 0, ``slack_gain_ns`` 0.004266, ``hold_slack_ns`` 0.008763, standard-cell power 40.30 mW. The record
  check failed because ``runs/signoff.csv`` has no row under the ECO configuration's name; the run was not made with ``--record``.
- the block's own configuration with the release bars, ``signoff run signoff/dulcimer_sic.toml -D variant=r16e1 --release -j 10``
  from a clone of ``593fe88``, the commit that holds r16's record (from 11:19): ``SIGNOFF FAIL dulcimer_sic (not signed off): 27 passed; failed: routing, drc`` at 12:09. Its goals
  passed (7 of 7, ``hold_slack_ns`` 0.008763) and so did its record check (19 of 19, against r16's record); the DRC deck
  found two of the routing check's three spots (``M3.S.6``, corner-to-corner spacing of 20 nm on M3).

Sign-off's timing on r16e1 equals the flow's: hold +8.76 ps at FF in both modes (``u_lane_3/x_i_neg_q[1]`` SI), setup +16.7 ps at
SS, so the hold goal is met and the ECO's gain in worst hold is 4.27 ps. The routing check failed on three markers::

    Corner Spacing/M3: u_lane_0/u_table/_0962_ and u_lane_1/_00743_ at 22.887 110.875 um
    Corner Spacing/M3: u_lane_0/u_table/_0989_ and u_lane_1/_00743_ at 20.403 109.963 um
    Corner Spacing/M3: u_lane_1/_00743_ and u_lane_1/_03991_ at 38.223 110.761 um

All three pair the re-routed net with a net that the stage held, where its new M3 wire runs west along y = 110 um to the spare.
The stage's own router reported 0 violations: it routed against the held nets as special wires, and it did not report corner
spacing against them (not traced further in the router). r15e1's nine nets met no such case. Until the stage checks the new wires
against the held nets itself, for instance with the router's check on the spliced database in a session where every net is
regular, and routes a touched net again where it fails, a variant from it can pass every check of the stage and still fail
sign-off's routing check. This is the rehearsal's finding; r16e1 is therefore not released. The stage now checks every round
itself (next section).

The router's check in the scratch session and in a normal one
-------------------------------------------------------------

The router's own rule check, ``drt::check_drc -box``, was run on r16e1's databases in a box from (10, 100) to (50, 120) um, at four
threads:

- on r16e1's ``6_final.odb``, every net regular: 29 markers, the three corner-spacing markers of sign-off's routing check among
  them, with the same places and nets; 37 s, 5.7 GB;
- in a scratch session built as the stage's route step builds it (r16e1's final DEF, every net but the three touched ones made a
  special net with its shapes as special wires): no marker at all, and the report file left empty.

So the router's checker does not judge shapes of special wires, and a route made against them can break rules that only show once
the nets are regular again. Of the 26 other markers in the box, none names a touched net, and sign-off's routing check on the same
database reported none of them; they lie in r16's own wiring and were not traced further (the check's box cuts shapes at its edge,
which may account for some).

The check in the stage
----------------------

``eco_metal_check.tcl`` runs after each splice, in a session of its own on ``6_1_fill.odb``: one box a touched net, 1 um around
its new wire's shapes, and ``drt::check_drc`` in each. A marker counts when its sources name a touched net; the others are counted
and left (the report says how many). Each counted marker's box, grown by 72 nm on every side, is appended to ``6_eco_blocks.txt``,
and the next round's scratch route reads that file and puts an obstruction on the marker's layer there, in the scratch database
only. The route, the splice and the check then run again; after ``ECO_ROUNDS`` (3) rounds with markers left, the stage stops. The
check stops the stage on a touched net with no shapes, a missing report, a line of the report that it cannot parse and a layer
that the technology lacks. ``make eco-check FLOW_VARIANT=...`` runs it alone on a variant's spliced database (round 0).

Seen on inputs with a known answer (``make eco-check`` at four threads, on copies of the variants' ``6_1_fill.odb`` and touched-net
lists):

=================================================  ===========================================================================
input                                              result
=================================================  ===========================================================================
r16e1 (sign-off's routing check: 3 markers)        fails: ``eco-check: 3 markers on touched nets``, the three corner-spacing
                                                   markers of sign-off's check, same nets and places; 35 markers elsewhere;
                                                   53 s
r15e1 (sign-off's routing check passed)            passes: 0 markers on the 9 touched nets, 9 elsewhere; 73 s
r16e1 with ``u_lane_1/falling\[12\]`` listed     fails: 5 markers on that net at (27.90, 120.08) um (M3 spacing and
as touched                                         end-of-line), which sign-off's routing check and DRC did not report on
                                                   r16 or r16e1
=================================================  ===========================================================================

The last row shows that the checker also reports markers in r16's own wiring that sign-off does not. On a touched net such a
marker costs the stage another round, a detour of the new wire or a stop after the last round; it cannot let a fault through.
Names stand in the check's report as in the database, brackets escaped, and so they do in the list of touched nets.

Rehearsal with the check, r16e2
-------------------------------

The same change list on the same base, through the stage as committed in ``7d12adf``. The check script was edited while the run
went on: a comment, and for a few minutes a removal of the backslashes from marker names that was undone when the test above showed
that the database keeps them; for names without brackets, as all three here, every version reads the same markers::

    make eco-metal BASE=r16 FLOW_VARIANT=r16e2 ECO_CHANGES=flow/eco/r16_hold.txt NUM_CORES=4

From 12:38 to 13:09 (1,867 s, 31.1 minutes, at four threads, beside the short check runs above). The stage took
``spare_c00_r10_buf_1`` again and touched the same three nets. Round 1 routed them with 0 router violations, and its check found
the three corner-spacing markers of r16e1 on ``u_lane_1/_00743_``, at the same places (round 1's wires were overwritten by round 2's
and not compared with r16e1's). Round 2 routed the three nets again with three obstructions on M3 at those
spots: 0 router violations and 0 markers on touched nets (35 elsewhere, as in round 1), so the stage went on to the final report::

    eco: round 1, router's check: 3 markers on touched nets, 35 elsewhere
    eco: 3 obstructions from earlier rounds' checks
    eco: router violations 0
    eco: round 2, router's check: 0 markers on touched nets, 35 elsewhere
    nets re-routed: 3 of 3 touched
    routing layers touched: M1 M2 M3 M4 M5 V1 V2 V3 V4

=================================================  ==========================  ==========================
flow's extraction, ``func``                        r16                         r16e2
=================================================  ==========================  ==========================
worst setup, SS                                    +16.7 ps                    +16.7 ps
worst hold, FF                                     +4.5 ps                     +8.8 ps
hold at ``u_ingest/port_last`` SI, FF              +4.5 ps                     +53.3 ps
setup at ``u_ingest/port_last`` SI, SS             +713.2 ps                   +632.7 ps
=================================================  ==========================  ==========================

Sign-off of r16e2 with the ECO configuration and ``--record``, from the working copy at ``7d12adf`` (uncommitted then: only the
order of lines in the stage's report and an option of the integration notes' generator, neither read by sign-off), 13:05 to 13:53
at twelve threads::

    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
      -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497 -j 12 --record
    SIGNOFF PASS dulcimer_sic_eco-r16e2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Routing passed (6 of 6: no open, short or spacing marker) and so did DRC (3 of 3, 0 violations), the frozen check (11 of 11) and
all 14 goals: no cell added, removed, moved or resized, ``nets_rerouted_less_listed`` 0, ``slack_gain_ns`` 0.004266,
``hold_slack_ns`` 0.008763, standard-cell power 40.30 mW. The record check wrote the variant's 19 figures to ``runs/signoff.csv``
(commit ``9b3f223``). Sign-off's timing: setup +16.7 / +126.8 / +180.8 ps at SS / TT / FF in ``func`` (+594.3 / +695.4 /
+745.8 ps in ``shift``), hold +33.5 / +17.3 / +8.8 ps in both modes. Wire length 588,595 um and 1,071,847 vias (r16: 588,580 um
and 1,071,752).

The project's checks on r16e2: the clock check on that run's extraction passed in both modes (``clk`` 378.6 ps of insertion and
76.3 ps of skew at SS, 259.0 and 70.8 ps at FF, as on r16); the scan flush passed (8 chains, 824 s); the spare check failed, as
on r16e1 and as the rule must on a variant (design review row E5): it lists the used group and ``hold11173`` at (1.3, 112.5) um,
whose nearest free buffer now lies 20.4 um away.

Release runs, from two clones of ``9b3f223`` (the commit that holds r16e2's record) beside the lock, on r16's build folder,
side by side at seven threads each, 13:54 to 14:51::

    signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
      -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497 --release -j 7
    SIGNOFF PASS dulcimer_sic_eco-r16e2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/dulcimer_sic.toml -D variant=r16e2 --release -j 7
    SIGNOFF PASS dulcimer_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first compared r16e2 with its own record (21 of 21), the second with run r16's (19 of 19). Excerpts: the stage's report
``r16e2_eco_report.txt`` and the first release run's console output ``r16e2_release_signoff.txt``; the picture of the three nets,
``images/r16e2_eco.png``, is in ``releases.rst``. So r16e2 is released as release 1.2,
with the reason given there: the spares and this stage are there for such a late fix, and the variant passes every item.

Rehearsal figures: 3 nets re-routed (the buffered net, the buffer's output and the group's tie net),
metal layers M1 to M5 with V1 to V4 touched, 0 cells added or moved, 1 spare used (``spare_c00_r10_buf_1``, BUFx4 SLVT at
(2.56, 111.11) um), 1 group whose cover was lost for one cell (below), 4.27 ps of worst hold gained on sign-off's figures
(48.8 ps at the endpoint on the flow's extraction), and 31.1 minutes for the stage at four threads.


Not done
--------

- The router does not judge rules against the held nets' special wires in the scratch session; the stage's check on the spliced
  database makes up for it (above). The check reads a box around each touched net, not the whole die, and its obstructions
  only steer the next round; a change whose markers persist stops the stage after three rounds, which no input here has shown.
- The stage's stop on router violations and on nets that the scratch session left unrouted was not seen to fail: no input at hand made
  the router leave a violation, and ``ECO_TOP_LAYER=M2`` stopped earlier (``ODB-0137``, no layer range). Its stops on a missing name,
  a missing or changed wire and an unreached pin were (above).
- Sign-off ran on d14e1 with only the checks listed above, not drc, lvs, power, ir or the function checks; on r15e1 every check but
  DRC, the RTL check and mutants, and the goals in a run of their own.
- The stage stops on a wire opcode that it does not carry (a non-default rule, mask colours); no touched net had one here, but a clock
  net with the tree's rule would.
- Which cells lose a spare within 20 um after an ECO is for the project's spare-cover check; the stage lists the spares it used.
- The rehearsal aims at hold, not setup: on release 1.2's builds one buffer cannot move the worst setup slack by 1 ps (above). A
  setup change through the stage has only been shown on d14.
