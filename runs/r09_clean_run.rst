r09: one clean make signoff
===========================

Run r09 is the closure run that r07 could not be: one command in a fresh clone of commit 5c5b18d, with ``build/`` a link to an
empty cache folder, and nothing else on the machine above four threads while it routed::

    make signoff NUM_CORES=10 FLOW_VARIANT=r09 SIGNOFF_ARGS=--record

Against r07 it has the fixed outline (``FIXED_CORE_SIZE``), the swap ECO with both of r07's crashes fixed, and a ``signoff`` target
that builds the views, the project's checks and the sign-off run side by side once the GDS exists.

==============================  ======  ============================================================
stage                           ended   note
==============================  ======  ============================================================
synthesis                       14:04   started 13:57
floorplan                       14:07   core 276.588 x 172.800 um, die 278.748 x 174.960 um
placement                       14:48   global placement 37 minutes
clock tree and repair           14:57   2,507 hold buffers
global route and repair         15:14   no overflow, 169 more hold buffers
detailed route                  18:16   3 h 1 min at ten threads, 38.7 GB, 0 violations after 7 iterations
swap ECO, fill, GDS, report     18:29   the ECO read +4.6 ps of setup and +0.2 ps of hold in flow mode, no slew miss, and swapped nothing
views, own checks, sign-off     19:36   side by side; the sign-off run took 65 minutes, make ended at 19:36
==============================  ======  ============================================================

The first detailed-route iteration left 25,640 violations (r07: 26,757) and the second 2,899, and that iteration took 55 minutes against
81 in r07, so the route was 20 minutes shorter.

Sign-off
--------

``signoff run ... --record`` gave SIGNOFF FAIL with 22 checks passed::

    SIGNOFF FAIL dulcimer_sic (not signed off): 22 passed; failed: routing, drc, lvs, electrical, goals; open: slack

It recorded 16 figures in ``runs/signoff.csv``, among them 98.51 mW of power, 582,610 um of wire, 48,770 um2 of die and
15,202 um2 of cells. Hold is met in both modes at every corner (worst +0.5 ps), no pin breaks a slew limit, and static IR is 0.83% on
``VDD`` and 0.98% on ``VSS`` at TT, fed at the M8 crossings.

=================================  ==============================  ==============================
figure                             r07                             r09
=================================  ==============================  ==============================
setup at SS, ``func``              -6.7 ps on 6 endpoints          -0.5 ps on 1 endpoint
hold at FF                         -9.1 ps on 22 endpoints         met
pins over 320 ps slew at SS        3                               0
die                                48,864 um2                      48,769.8 um2
LVS                                passed                          10 M2 wire pieces missing
hold buffers                       3,510                           2,641
``clk`` insertion and skew, SS     517.3 ps, 118.9 ps              495.7 ps, 81.4 ps
SRAM clock leads, SS               14.9 to 98.0 ps                 20.0 to 91.0 ps
=================================  ==============================  ==============================

The setup miss is ``grid_tdata[114]`` to ``u_ingest/port_data[114]``, the same kind of path as r07's six, and the flow's own view of
the routed block showed no miss there, so the ECO had nothing to mend. The cause and its fix after r09 are in
``r09_flow_trials.rst`` (port references, trial p1).

DRC, LVS and the routing check failed on one fault of the run. The LVS item ``gds/wires`` lists 10 wires, vias or pins of the
database that the GDS lacks, all on M2, for example at (118.554, 48.177) um. The GDS merge's DEF reader warned twelve times::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 474660,192708)

which is the first of sign-off's points in the merge's units (0.25 nm). The deck then found 263 M2.S.6, 1,881 M3.S.6, 31,899
V1.M2.EN.2 and 8 V1.S.3 markers on the 101 windows it ran, and the database's own rule check 7,876 corner-spacing and end-of-line
markers, although the router had finished with none. r07 passed all three. The difference is the swap ECO, which ran for the first
time in r09: it extracted parasitics with OpenRCX in the session that then wrote ``6_1_fill.odb``, and the extractor rewrote the
routed wires there. Written out as DEF, ``5_route.odb`` holds 179,013 patch shapes (``RECT``) and ``6_final.odb`` 8, the macro
blockages. Without the patches the vias lose their M2 end caps and some M2 paths end in short segments that the merge joins away.
The ECO now extracts in an OpenROAD session of its own and only reads the SPEF. On r07's routed database (trial e8) its output keeps
all 180,058 patch shapes, as many as r07's final database.

Two pending rows of commit 5c5b18d were written for r07, for the slew pins and the die area. Both items passed in r09, and sign-off
fails a row under which nothing fails, so ``electrical`` and ``goals`` failed on the rows alone. They are removed after the run.

The release bars were run on the same build from a second clone of 5c5b18d, beside the recorded run, at four threads. With pending rows not accepted, it had failed lvs, electrical, slack
and routing after 95 minutes (gatesim passed at 5,400 s)::

    FAIL  lvs          6 of 7 items passed, 615 s
    FAIL  electrical   13 of 14 items passed, 1114 s
    FAIL  slack        35 of 36 items passed, 1127 s
    FAIL  routing      5 of 21 items passed, 4436 s

It was still running drc and mutants, with rtl to come, when the session landed, and the landing stopped it, so it gave no verdict
line.

Own checks
----------

The floorplan, slice and cell checks passed (106,048 cells, SLVT 21.0%, utilization 55.71%). The clock check failed at SS:
``clk`` insertion 495.7 ps and skew 81.4 ps against 400 ps and 80 ps, and only pair 2's SRAMs inside the 40 to 80 ps lead window
(pair 0 91.0 ps, pair 1 38.1 ps, pair 3 21.7 ps). At FF the tree reads 295.7 ps and 53.9 ps. The tree is still r07's RVT tree; the
SLVT tree of trial t8 came after the run. The scan flush on ``6_final.v`` passed on all eight chains with the ``scan_en`` rule
asserted.

Not checked
-----------

The views were built but not read by any top. The flow changes after r09 (SLVT clock tree, SRAM attach, port references, setup
swaps) have not been through routing.
