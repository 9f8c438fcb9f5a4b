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
- The pieces are ordered by a greedy walk from the ``scan_in`` pin, followed by reversals and moves of one to three pieces. A step
  costs its length, 30 um more for a change of clock-gate group, and 100 times its length over 20 um.
- A hop still over the limit gets a detour, in which one to three pieces next to it move into another piece.
- A shift-register link longer than the limit is cut, unless its first flop captures another domain, so synchronizer segments stay
  intact.

Hops are Manhattan distances between cell centres. ``SCAN_HOP_LIMIT`` (um, default 40) caps every hop between two chained flops, and the
stitcher stops with FLW-921 before it changes any net if a chain has a hop over it. The port hops, from the ``scan_in`` pin to the first
flop and from the last flop to the ``scan_out`` pin, are reported and are not capped. The 16 scan pins sit together on the north edge
between x = 83 um and x = 191 um, while the strips span the block's 279 um, so most strips cannot reach their pins within 40 um. The scan
report (``scan_chains.rpt``) and ``flow/scripts/scan_check.tcl`` give each chain's longest hop with its two flops, the hops over 20 and
over 40 um, and both port hops. The scan check fails on a hop over ``SCAN_HOP_LIMIT``.

``flow/scripts/scan_restitch.tcl`` takes the chains of a saved database apart and stitches them again. It opens every SI pin and removes
the 16 port buffers, the ``scan_in_buffered_*`` and ``scan_out_buffered_*`` nets and any ``scan_link_*`` net. It stops if a chain does
not run from its port buffer through single SI pins to the other port buffer, if any SI pin, port buffer or scan net is left, or if the
flops taken out differ from the scan flops in the block. After the stitch it compares instance and net counts and every instance's
place, orientation and status with the input::

    ODB_FILE=build/flow/results/asap7/dulcimer_sic/r16/3_3_place_gp.odb ODB_OUT=r16_restitch_3_3_place_gp.odb REPORTS_DIR=. \
      openroad -no_init -no_splash -exit -threads 2 flow/scripts/scan_restitch.tcl

    scan_restitch: 14036 flops unstitched, 16 port buffers and 0 link nets removed
    [INFO FLW-0919] scan_stitch: 14036 flops in 8 chains, see scan_chains.rpt
    scan_restitch: 108909 instances and 101944 nets, as before, none moved

The run took 42 s. A separate dump of both databases gave the same instance names, masters, places, orientations and placement status,
the same net names and types, and the same connections on all 1,752 spare cells.

Results
-------

Hop counts by length in um, on r16's ``3_3_place_gp.odb`` as built and after the new stitcher on the same placement, counted on a trace
of each chain from its ``scan_in`` port, as the scan check traces it:

=====  =========================  =========================
chain  r16 (<=5 / 5-10 / 10-20 /  new (<=5 / 5-10 / 10-20 /
       20-40 / >40)               20-40 / >40)
=====  =========================  =========================
0      1740 / 74 / 27 / 20 / 12   1735 / 85 / 47 / 6 / 0
1      1696 / 100 / 34 / 29 / 13  1689 / 100 / 54 / 29 / 0
2      1736 / 83 / 24 / 13 / 17   1735 / 95 / 40 / 3 / 0
3      1662 / 131 / 34 / 22 / 23  1648 / 156 / 54 / 14 / 0
4      1595 / 145 / 71 / 51 / 11  1595 / 142 / 101 / 35 / 0
5      1517 / 231 / 106 / 9 / 9   1528 / 252 / 91 / 1 / 0
6      1483 / 230 / 128 / 26 / 5  1496 / 252 / 123 / 1 / 0
7      339 / 309 / 173 / 94 / 6   420 / 359 / 142 / 0 / 0
=====  =========================  =========================

=====  ===========  ===========  =============  =============  ====================  ====================
chain  longest hop  longest hop  group changes  group changes  port hops (in / out)  port hops (in / out)
       r16 (um)     new (um)     r16            new            r16 (um)              new (um)
=====  ===========  ===========  =============  =============  ====================  ====================
0      147.1        31.9         9              22             104.5 / 115.7         26.0 / 285.9
1      126.6        39.9         8              29             57.9 / 91.2           177.0 / 103.1
2      148.2        29.2         11             16             104.0 / 62.0          129.7 / 230.2
3      138.8        39.8         8              17             58.1 / 69.2           211.2 / 82.9
4      157.7        39.2         33             51             78.0 / 19.6           141.6 / 23.3
5      166.9        21.4         30             34             123.0 / 33.3          113.0 / 164.4
6      71.4         24.0         37             40             137.4 / 81.4          140.5 / 198.1
7      51.5         19.6         60             65             19.9 / 51.7           24.1 / 117.4
=====  ===========  ===========  =============  =============  ====================  ====================

Over all chains the hops over 40 um go from 96 to none and those over 20 um from 360 to 89. The scan-in of ``u_ingest/port_last`` is now
fed from ``u_lane_0/sin_q[6]``, 17.0 um away. Steps from one clock-gate group to another go from 196 to 274. 558 flops keep their
shift-register successor (r16: 572). Chains 1, 3 and 4 come within 1 um of the cap. In chain 1, ten ungated ``u_ram/addr_q`` and
``we_q`` flops sit alone at the bottom of an SRAM channel, and their nearest flops outside that group lie 29 and 39 um away::

    chain  clock     length  group changes  longest hop  over 20  over 40  scan_in hop  scan_out hop
        1  clk         1873             29         39.9       29        0        177.0         103.1
        3  clk         1873             17         39.8       14        0        211.2          82.9

The cap was seen to fail on r16's placement with a limit of 5 um. The stitcher stopped before it changed any net, and no database was
written::

    SCAN_HOP_LIMIT=5 ODB_FILE=build/flow/results/asap7/dulcimer_sic/r16/3_3_place_gp.odb ODB_OUT=limit5.odb REPORTS_DIR=. \
      openroad -no_init -no_splash -exit -threads 2 flow/scripts/scan_restitch.tcl

    [ERROR FLW-0921] scan_stitch: chain 0 has 120 hops over SCAN_HOP_LIMIT (5 um), the longest 35.1 um from u_lane_0/rd_word\[101\]$_DFF_P_ to u_ingest/skid_data\[101\]$_DFF_P_
    Error: scan_restitch.tcl, 151 FLW-0921

The scan check on r16's own database fails on its hops, for example
``FAIL chain 5: hop of 166.9 um from u_lane_3/wr_word\[125\]$_SDFF_PN1_ to u_prs_gen/g_bank\[0\].g_symbol\[10\].start_x2_q\[13\]$_DFF_P_``.

Not checked
-----------

- The scan check still fails on both databases, on a rule that r16 as built already broke: 849 ``u_seq/pend_q`` flops on r16 and 848 on
  the new chains capture another domain and shift into a flop other than their only functional load, ``u_seq/act_q``. The stitcher has
  not linked them since chains were stitched by clock-gate group, because ``pend_q`` and ``act_q`` hang from different gates. Every other
  part of the check passes on the new chains: scan enables, one SI pin per step, clocks, coverage of all 14,036 flops and the chain
  lengths.
- The port hops grew, to 285.9 um at most (r16: 137.4 um). They run from a BUFx2 at the pin, and the order does not yet weigh the end
  of a chain against its ``scan_out`` pin.
- Nothing after global placement was run on the restitched database: no tree, hold repair, routing, sign-off or scan shift simulation.
  Its hold buffers by region are therefore not known.
- A clean build with the new stitcher in the flow's hook was not run. The restitched database is meant to be that step's result on
  r16's placement, which the counts, places and spare cells above support but a build does not confirm.
