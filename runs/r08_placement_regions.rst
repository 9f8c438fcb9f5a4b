r08: placement fences for the lanes and strips
==============================================

In run r07's global placement the lanes do not sit above their own SRAM pairs. Lane 1's cells have their centroid 39.7 um west
of pair 1's centre and lane 2's 24.8 um east of pair 2's, and only 30 to 41% of each lane's cells lie within its own pair's
column. The two corners beside the SRAM row are 15% and 17% full, against 46% in the north band. The floorplan puts each lane's
arithmetic above its own pair, ingest in a west strip, and the peak detector and result formatter in an east strip, so we tried
to guide global placement that way with ``flow/scripts/place_regions.tcl`` as ``PRE_GLOBAL_PLACE_TCL``.

The script groups cells by name prefix (``u_lane_0`` to ``u_lane_3``, ``u_ingest``, ``u_peak`` and ``u_result``) and sizes
one region for each group from its cell area at 50% density. A lane's region spans its pair's width, starting at the top of the
pair's keep-out. The strips are full core height at the west and east edges, since the ports span the height. The SRAM
locations and the core are read from the database.

Every trial started from a copy of r07's database before global placement (variant ``g1``, four threads) and ran
``do-3_3_place_gp``. Trial f2 then ran ``do-3_4_place_resized do-3_5_place_dp`` too.

What the placer does with regions
---------------------------------

The placer of OpenROAD 26Q2 treats every region as a fence for its own group and as blocked for every other cell, whatever the region type.
With the six regions in place the top level's blocked area was the same for INCLUSIVE, EXCLUSIVE and SUGGESTED::

    [INFO GPL-0017] Fixed instances area:        32941.979 um^2      (13230.038 um^2 without regions)

So no soft form of guidance was available. The placer also charges every placement blockage against each fence's free area,
including the SRAM keep-outs, which lie outside every fence::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.2200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The script therefore sets the keep-out blockages aside while the fences are held and puts them back afterwards. No row lies
under the keep-outs, so the top level sees the same free area without them (13230.038 um2 of fixed area in both cases).

Trials
------

In f1 the fences were held through the flow's whole global placement, which is timing- and routability-driven. The fences
themselves converged, but the repair buffers created during placement join no group. They go to the top level and have to
leave the fences. After the second timing-driven repair the top level stopped converging, and we stopped the run at iteration
3890::

    [INFO GPL-0109] Timing-driven: repair_design, gcells created: 6021, deleted: 4269
         3850 |   0.4191 |  7.159879e+06 |   -0.00% |  1.07e+27 |

Before that point f1's weighted routing congestion had not dropped below 1.31, where r07's reached 1.01, and 1.7 to 2.5% of
the tiles overflowed, against about 0.3%.

The fences can therefore hold only the early part of placement. In f2 the fenced pass runs without timing or routability
and stops at 30% overflow. The fences are then released, and the flow's own placement continues from there. The flow always
passes ``-force_center_initial_place``, which would throw the first pass away, so the script wraps ``global_placement`` for
this step and runs the second pass with ``-skip_initial_place`` instead. Running the second pass with ``-incremental``
instead did nothing, because every cell was already placed::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

Results
-------

The table compares f2 with r07 after detailed placement (``3_5_place_dp``). Lane figures count movable cells by their
centres. The RUDY figures are our own estimate (bounding-box wire spread over 2.7 um tiles, SRAM tiles left out). Setup is
at WC with placement parasitics and ideal clocks.

==============================================  ==========================  ==========================
figure                                          r07                         f2
==============================================  ==========================  ==========================
lane centroid minus pair centre, lanes 0 to 3   -26.1, -39.7, +24.8, +11.7  -22.9, -36.9, -4.9, -3.8 um
cells within own pair's column, lanes 0 to 3    41, 36, 33, 30%             45, 41, 84, 70%
``u_peak`` cells east of the SRAM row           0%                          81%
west corner, east corner full                   15.3%, 16.8%                7.2%, 21.6%
channels, north band full                       47.8%, 45.9%                56.8%, 44.9%
HPWL of signal nets                             455,455 um                  483,134 um (+6.1%)
RUDY, mean of top 1% of tiles                   56.3 um/um2                 59.0 um/um2 (+4.8%)
RUDY, channel mean                              26.8 um/um2                 30.7 um/um2
placer's minimum weighted congestion            1.0127                      1.0136
WNS, TNS                                        +1.1 ps, 0                  +55.8 ps, 0
endpoints under 100 ps of slack                 13                          50
``grid_tready`` slack                           54.4 ps                     96.5 ps
==============================================  ==========================  ==========================

Lanes 2 and 3 now sit over their pairs, but lanes 0 and 1 drift west as before once the fences are released. The west
corner holds even less than in r07, and the channels take the logic instead (the sequence generator moved down into them).
The worst setup path of r07 (``u_seq/elem_q`` to ``u_ram/read_q``) improved, which raised WNS, but more endpoints lie
within 100 ps of failing. Before the resizing step, on the global placement itself, f2 was worse than r07 (WNS -24.1 ps
against -6.5 ps). The flow's global placement took 3,444 s in f2 on four threads, against 2,164 s for r07 on ten.

We do not use the script in the flow. The fences hold only until the first release and then mostly give way, and the result
costs wirelength and channel congestion for a slack gain that comes from one control path, not from the lane placement.

Not measured
------------

Neither placement was routed, so congestion rests on RUDY only. Each trial ran once, with one seed. f1 was stopped and not
measured after placement. Clock tree, routing and sign-off were not run on f2. The comparison scripts (lane statistics,
RUDY, slack distribution) were run from the build area and are not kept in the repository.
