r16: scan hops
==============

The block has eight scan chains, seven on ``clk`` and one on ``ring_clk``, stitched after global placement by
``flow/scripts/scan_stitch.tcl``. The ``clk`` flops are cut into seven strips of equal flop count from west to east, one a chain, and
inside a chain the flops of one clock-gate group follow each other, which took run r07 from r04's 8,613 hold buffers to 3,510. Run r16
missed the hold goal at sign-off on one scan-in, that of ``u_ingest/port_last``. Its chain predecessor was
``u_lane_1/det_inc_q[14]``, 77.7 um away, joined by a bare wire that neither the repair at the tree nor the swap ECO delayed.

Cause
-----

Before the tree is built, every ungated flop of a strip hangs from the clock port, so the stitcher saw them as one clock-gate group.
That group took its place along the location route as a whole, and its segments followed each other in route order across the strip,
stepping over the gated groups that lie between them. Gated groups did the same wherever their flops lay apart. In r16's
``3_3_place_gp.odb`` 96 hops between chained flops are longer than 40 um and the longest is 166.9 um. 40 of them go from one
clock-gate group to another and 56 stay inside one group. Among the latter are 14 shift-register links, where the placer had put a flop
and its only functional load more than 40 um apart (``u_seq/read_pipe_q``, ``u_lane_2/offset_step_q`` to ``step_q``).

Fix
---

The stitcher keeps the strips, so every chain keeps its clock and its flop count. Inside a strip it now orders pieces instead of whole
groups:

- The ungated group is cut into bands of 20 um.
- Each group or band is split into clusters of segments less than 20 um apart. A cluster runs down its western half and back up its
  eastern half in rows of 2 um, so both of its ends lie at its north side and a cluster in an SRAM channel is no dead end. The run is
  cut wherever a step is longer than 15 um.
- A step costs its length, 30 um more for a change of clock-gate group, 100 times its length over 20 um and 1,000 times its length
  over ``SCAN_HOP_LIMIT``. A port hop costs its length times the weight of the pass.
- Four orders are made for each strip and improved by reversals and moves of one to three pieces. Two are loops, which walk out from
  the ``scan_in`` pin over the half of the strip on that pin's side and back to the ``scan_out`` pin over the other half, improved with
  the port hops weighed 10 and 1. The other two are a greedy walk from the ``scan_in`` pin, improved for the flop hops alone, once
  with and once without a second pass that weighs the port hops 10.
- A hop still over the limit gets a detour, in which one to three pieces next to it move into another piece.
- A hop that the detour leaves over the limit is repaired on the chain's segments, so a cluster may split at any point. A run of one
  to eight segments next to the hop may move to any place in the chain, either end included, a run from anywhere may move into the
  hop, or the stretch from the hop to any other point may be reversed. Only a move that leaves fewer hops over the limit is taken, and
  of those the one of lowest step cost. The report gives the number of repair moves in each chain's order.
- Of the orders whose hops all keep the limit and that change clock-gate group at most 10% more often than the plain walk, the one
  with the shortest port hops is taken. The report names the order taken for each chain.
- A shift-register link longer than the limit is cut, unless its first flop is a synchronizer stage.

Hops are Manhattan distances between cell centres. ``SCAN_HOP_LIMIT`` (um, default 40) caps every hop between two chained flops, and the
stitcher stops with FLW-921 before it changes any net if a chain has a hop over it. If a flop at the longest hop reaches, in hops within
the limit, only part of its strip, no order can keep the limit, and the message says so. The port hops, from the ``scan_in`` pin to the first
flop and from the last flop to the ``scan_out`` pin, are not capped. The eight ``scan_in`` pins sit on the north edge between x = 83 and
97 um and the eight ``scan_out`` pins between x = 177 and 191 um, while the strips span the block's 279 um, so most strips cannot reach
both pins within 40 um. The scan report (``scan_chains.rpt``) and ``flow/scripts/scan_check.tcl`` give each chain's longest hop with its
two flops, the hops over 20 and over 40 um, and both port hops. The scan check fails on a hop over ``SCAN_HOP_LIMIT``.

``flow/scripts/scan_restitch.tcl`` takes the chains of a saved database apart and stitches them again. It opens every SI pin and removes
the 16 port buffers, the ``scan_in_buffered_*`` and ``scan_out_buffered_*`` nets and any ``scan_link_*`` net. It stops if a chain does
not run from its port buffer through single SI pins to the other port buffer, if any SI pin, port buffer or scan net is left, or if the
flops taken out differ from the scan flops in the block. After the stitch it compares instance and net counts and every instance's
place, orientation and status with the input::

    ODB_FILE=build/flow/results/asap7/dulcimer_sic/r16/3_3_place_gp.odb ODB_OUT=r16_restitch2_3_3_place_gp.odb REPORTS_DIR=. \
      openroad -no_init -no_splash -exit -threads 2 flow/scripts/scan_restitch.tcl

    scan_restitch: 14036 flops unstitched, 16 port buffers and 0 link nets removed
    [INFO FLW-0919] scan_stitch: 14036 flops in 8 chains, see scan_chains.rpt
    scan_restitch: 108909 instances and 101944 nets, as before, none moved

The run took 2 min 29 s, against 42 s with one order a strip. A separate dump of r16's database and the restitched one gave, once
sorted, the same instance names, masters, places, orientations and placement status, the same net names and types, and the same
connections on all 1,752 spare cells.

Synchronizer stages
-------------------

A synchronizer stage must feed nothing but its next stage, and no chain may end on a synchronizer's first stage, or the crossing check
at sign-off fails after layout. Every synchronizer of the block is a two-flop ``sic_sync`` instance, six in all: the two reset
synchronizers and the commit and status handshakes, each side. The scan check used to apply that rule to every flop whose D pin sees
a register of the other clock within three gates. That took in the 849 ``u_seq/pend_q`` flops, which capture the configuration shadow
``cfg_shadow`` from ``ring_clk`` registers of ``u_ring`` through an inverter alone. They are a qualified crossing: ``u_gate_pend`` clocks them only on
``cfg_commit``, which follows the synchronized commit request while the ring holds the shadow. Their only load, ``u_seq/act_q``, loads
within ``clk``. Nothing in them goes metastable, so they may shift into any flop. The check failed on 849 of them on r16 as built and on
848 after the first restitch. The 16 ``u_ring/status`` flops were in the same set for the same reason.

The check and the stitcher now take the synchronizer stages from the design. They are the flops of a ``sic_sync`` instance, found by
its hierarchical name in the database (scan replacement moves the flops into the top module), whose output feeds a flop of the same
instance. For each of the six first stages the check requires that the chain goes on to its next stage and does not end there, and it
fails if it finds no synchronizer stage at all. Scan loads (SI pins and the ``scan_out`` ports) are left out when a flop's functional
load is read, so a stage at a chain's end is still recognized.

Both rules were seen to fail on r16's placement after the first restitch, changed in memory and written to a scratch database. With
``u_ring/u_commit_req_sync/q`` moved ahead of its first stage in chain 2, and with the first stage moved to the end of chain 2::

    FAIL chain 2: synchronizer stage u_ring/u_commit_req_sync/stage\[0\]$_SDFF_PP0_ shifts into u_ring/status_hold\[15\]$_DFFE_PP_, not into its next stage u_ring/u_commit_req_sync/q$_SDFF_PP0_
    [ERROR FLW-0930] scan_check: 1 failures in bad_sync.odb

    FAIL chain 2: ends on synchronizer stage u_ring/u_commit_req_sync/stage\[0\]$_SDFF_PP0_
    FAIL chain 2: hop of 153.7 um from u_ram/ce_q\[1\]$_SDFF_PP0_ to u_ring/u_commit_req_sync/stage\[0\]$_SDFF_PP0_ is over SCAN_HOP_LIMIT (40 um)
    [ERROR FLW-0930] scan_check: 2 failures in bad_end.odb

The second case first passed the end rule, because the stage then drove the ``scan_out`` port buffer and was no longer read as a
synchronizer stage. The scan loads have been left out since. The guard for a missing ``sic_sync`` was seen to fire as well, in a first
version that looked for the flops in the ``sic_sync`` modules themselves.

Results
-------

Hop counts by length in um, on r16's ``3_3_place_gp.odb`` as built and after the stitcher with its repair step on the same placement,
counted on a trace of each chain from its ``scan_in`` port, as the scan check traces it:

=====  =========================  =========================
chain  r16 (<=5 / 5-10 / 10-20 /  new (<=5 / 5-10 / 10-20 /
       20-40 / >40)               20-40 / >40)
=====  =========================  =========================
0      1740 / 74 / 27 / 20 / 12   1733 / 83 / 48 / 9 / 0
1      1696 / 100 / 34 / 29 / 13  1689 / 100 / 51 / 32 / 0
2      1736 / 83 / 24 / 13 / 17   1735 / 91 / 44 / 3 / 0
3      1662 / 131 / 34 / 22 / 23  1644 / 161 / 54 / 13 / 0
4      1595 / 145 / 71 / 51 / 11  1593 / 144 / 103 / 33 / 0
5      1517 / 231 / 106 / 9 / 9   1526 / 253 / 92 / 1 / 0
6      1483 / 230 / 128 / 26 / 5  1494 / 248 / 127 / 3 / 0
7      339 / 309 / 173 / 94 / 6   417 / 364 / 140 / 0 / 0
=====  =========================  =========================

The first version of the stitcher walked from the ``scan_in`` pin only, and its port hops reached 285.9 um. Port hops in um (in / out)
and steps between clock-gate groups, with the distance from each pin to the nearest flop of the chain as the bound:

=====  ==============  ==============  ==============  ==============  =============  ==============
chain  r16             first version   new             bound           group changes  order taken
                                                                       (r16 / first
                                                                       / new)
=====  ==============  ==============  ==============  ==============  =============  ==============
0      104.5 / 115.7   26.0 / 285.9    142.2 / 115.7   21.7 / 115.7    9 / 22 / 23    loop, ports 10
1      57.9 / 91.2     177.0 / 103.1   177.0 / 79.4    3.4 / 70.6      8 / 29 / 30    loop, ports 1
2      104.0 / 62.0    129.7 / 230.2   26.9 / 45.2     26.9 / 45.2     11 / 16 / 15   loop, ports 10
3      58.1 / 69.2     211.2 / 82.9    84.0 / 21.8     52.9 / 21.8     8 / 17 / 16    loop, ports 10
4      78.0 / 19.6     141.6 / 23.3    78.0 / 10.4     78.0 / 7.1      33 / 51 / 52   walk, ports 10
5      123.0 / 33.3    113.0 / 164.4   113.0 / 150.1   113.0 / 19.0    30 / 34 / 34   walk, ports 10
6      137.4 / 81.4    140.5 / 198.1   136.4 / 42.0    136.0 / 42.0    37 / 40 / 40   loop, ports 10
7      19.9 / 51.7     24.1 / 117.4    5.8 / 31.9      4.5 / 31.7      60 / 65 / 65   loop, ports 10
=====  ==============  ==============  ==============  ==============  =============  ==============

Over all chains the port hops add up to 1,260 um (r16: 1,207, first version: 2,168) and the longest is 177.0 um (r16: 137.4), with
no hop between flops over 40 um. There are 275 steps from one clock-gate group to another (r16: 196) and 94 hops over 20 um
(first version: 89, r16: 360). 558 flops keep their shift-register successor (r16: 572). The scan check passes on the new database::

    scan_check: 8 chains, 14036 flops, clk chains within 1 flops, no hop over 40 um, 6 synchronizer stages followed by their next stage, PASS

Before the repair step, chains 0 and 1 took the plain walk. In chain 1 every order that weighs the port hops kept a hop of 46 to 47 um
after the detours (in one trial from ``u_lane_0/tag_q[79]`` to ``u_seq/bin_acc_i[23]``). With the repair step a loop keeps the limit in
each of them after one repair move and is taken. That brings their port hops from 266.4 to 257.9 um and from 280.1 to 256.4 um, for one
more group change in chain 0. The two chains still start 142.2 and 177.0 um from their ``scan_in`` pins. Chain 5 is a strip 28 um wide,
whose loop ends 19.0 um from its ``scan_out`` pin but starts 244.1 um from its ``scan_in`` pin, so its walk is taken.

The cap was seen to fail on r16's placement with a limit of 5 um, with the first version. The stitcher stopped before it changed any net,
and no database was written::

    SCAN_HOP_LIMIT=5 ODB_FILE=build/flow/results/asap7/dulcimer_sic/r16/3_3_place_gp.odb ODB_OUT=limit5.odb REPORTS_DIR=. \
      openroad -no_init -no_splash -exit -threads 2 flow/scripts/scan_restitch.tcl

    [ERROR FLW-0921] scan_stitch: chain 0 has 120 hops over SCAN_HOP_LIMIT (5 um), the longest 35.1 um from u_lane_0/rd_word\[101\]$_DFF_P_ to u_ingest/skid_data\[101\]$_DFF_P_
    Error: scan_restitch.tcl, 151 FLW-0921

The scan check on r16's own database fails on its hops alone, for example
``FAIL chain 5: hop of 166.9 um from u_lane_3/wr_word\[125\]$_SDFF_PN1_ to u_prs_gen/g_bank\[0\].g_symbol\[10\].start_x2_q\[13\]$_DFF_P_``.

Global placement in CI
----------------------

CI places the block without the timing-driven and routability-driven modes, and on that placement the stitcher stopped at the commit
before the repair step::

    make global-place FLOW_VARIANT=ci NUM_CORES=3 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

    [ERROR FLW-0921] scan_stitch: chain 1 has 1 hops over SCAN_HOP_LIMIT (40 um), the longest 43.9 um from u_ram/g_pair\[0\].ing_word_q\[7\]$_DFF_P_ to u_lane_1/regen_i_q\[2\]\[15\]$_DFFE_PP_

Each of chain 1's four orders kept one hop over the limit. The detours move only the one to three pieces next to a long hop, into
another piece, and they did not mend it. We took a placement before stitching from the same settings with ``SCAN_HOP_LIMIT=100`` on
the make command line (``flow/config.mk`` assigns the variable, and make lets that assignment override the environment). Restitched
at 40 um with the previous scripts, it stopped with the same message.

With the repair step the same restitch passes. One repair move in chain 1 and one in chain 4 mend the orders taken. Figures on the CI
placement, hops in um:

=====  ===========  =======  =============  ===============  ==============  ============
chain  longest hop  over 20  group changes  port hops        order taken     repair moves
                                            (in / out)
=====  ===========  =======  =============  ===============  ==============  ============
0      34.4         6        16             42.8 / 174.5     walk, ports 10  0
1      32.8         14       21             168.3 / 95.6     loop, ports 10  1
2      37.6         8        16             155.1 / 49.3     loop, ports 10  0
3      39.4         26       20             51.8 / 225.3     loop, ports 1   0
4      38.9         26       42             154.3 / 9.8      loop, ports 10  1
5      23.8         2        40             112.2 / 20.0     loop, ports 10  0
6      22.5         2        24             140.1 / 57.5     walk, ports 10  0
7      19.5         0        62             3.8 / 31.1       loop, ports 10  0
=====  ===========  =======  =============  ===============  ==============  ============

All chains change clock-gate group 241 times, and 84 hops are over 20 um. The port hops add up to 1,491 um, the longest 225.3 um.
565 flops keep their shift-register successor and 7 links over the limit are cut.

The full CI step, ``make global-place FLOW_VARIANT=ci NUM_CORES=3 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0`` from synthesis on
with the default limit, passed in 8 min 34 s and wrote the same chains as the restitch. The scan check passes on its
``3_3_place_gp.odb``::

    scan_check: 8 chains, 14036 flops, clk chains within 1 flops, no hop over 40 um, 6 synchronizer stages followed by their next stage, PASS

The stranded case was seen to fail on a bad input. We moved ``u_lane_1/prod_i_q[13]`` of chain 1's strip 60 um south of the die,
keeping its x, in a scratch copy of the CI placement, and the restitch stopped before it changed any net::

    [ERROR FLW-0921] scan_stitch: chain 1 has 1 hops over SCAN_HOP_LIMIT (40 um), the longest 83.7 um from u_lane_1/prod_i_q\[13\]$_SDFF_PN0_ to u_ram/ce_q\[4\]$_SDFF_PP0_, and no order keeps the limit, because u_lane_1/prod_i_q\[13\]$_SDFF_PN0_ lies more than 40 um from every other flop of the strip

A first try moved the flop to the emptiest spot of its strip, 46 um from the nearest flop by our estimate of the strip, with an earlier
version of the repair. It did not fail, and the chain kept every hop within the limit, so a flop of the real strip lay within 40 um.

On r16's placement the restitch with the repair step took 2 min 49 s, and with the previous scripts 2 min 52 s, both at one thread. On
the CI placement it took 2 min 19 s, and the stop with the previous scripts came after 2 min 5 s.

Not checked
-----------

- The cap was not run again with a limit of 5 um on the new orders.
- The FLW-921 message for a strip whose flops all lie within the limit of another, but whose long hop the repair does not mend, was not
  seen, for want of such a placement.
- The repair is a local search. It mends every long hop on r16's placement and on the CI placement, but a strip that no single move
  can mend would stop with FLW-921 although an order within the limit might exist.
- Nothing after global placement was run on the restitched database: no tree, hold repair, routing, sign-off or scan shift simulation.
  Its hold buffers by region are therefore not known.
- A clean build of r16 with the new stitcher in the flow's hook was not run (the CI step above ran the hook on the CI placement only).
  The restitched database is meant to be that step's result on r16's placement, which the counts, places and spare cells above support
  but a build does not confirm.
- The separate dump that compared spare cells was made on the second restitch and not repeated on the third
  (``r16_restitch3_3_3_place_gp.odb``, with the repair step), whose own comparison of counts and places passed.
