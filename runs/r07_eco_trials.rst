r07: ECO trials on r04's routed database
========================================

Run r04 missed hold by 4.3 ps at FF on two scan-in endpoints and left 33 pins over Liberty's 320 ps slew at SS, so we wrote an ECO stage
for the routed database (``flow/scripts/eco.tcl``). It extracts the routed layout with OpenRCX, repairs slew, capacitance and hold with the
resizer, legalizes only the new and resized cells, removes the wires of every net on a changed cell and routes those nets again.

Extraction is close to sign-off's. On ``5_route.odb`` of r04 the stage read the same worst hold and the same worst slew as sign-off::

    worst slack min -4.31
    u_lane_0/_14995_/A2                   320.00  390.44  -70.44 (VIOLATED)

The 46 slew misses (both corners) sit on seven nets. Four are top-level nets that fan out to all four lanes from a single ``INVx1``
(``canc_gain_q[0]``, ``canc_gain_q[3]`` from ``u_seq``, ``bcast_d_q[0]``, ``bcast_d_q[1]`` from ``u_prs_gen``), two are outputs of
``SDFHx1`` flops in ``u_seq`` (``read_pipe_q[0][65]`` and ``[0][67]``, 82 to 85 um of wire) and one is a BUFx10 with 98 loads in ``u_seq``.
All were under the limit on the estimated wires that the flow's repair after global routing sees, which is why that repair left them.
The flow now repairs 15% under the limits (``SLEW_MARGIN``, ``CAP_MARGIN``) from run r07 on.

The repair itself was small: 28 buffers and 7 resized cells for slew, 9 hold buffers, 44 changed cells and 83 touched nets. Detailed
routing was not.

=====  ===========================================================  ==================================================
trial  routing of the touched nets                                  result
=====  ===========================================================  ==================================================
e1     wires of the 83 nets removed, incremental global route,      routed every net again: 1,132,393 violations at
       ``detailed_route``                                           30% of the first pass, 40 GB, stopped
e2     as e1, and guides cleared on the 112,403 untouched nets      20 GB at 10% of the first pass, the same pattern,
                                                                    stopped
=====  ===========================================================  ==================================================

Pin access alone took 21 minutes on four threads. e2 ran beside run r07's detailed route and together they exhausted the memory:
the kernel ended r07's router 29 minutes in (``Out of memory: Killed process 27358 (openroad.bin)``), and r07's route was started again.

The rerouting ECO is out of the flow until its detailed route stays incremental. In its place the flow runs a swap-only ECO
(``flow/scripts/eco_swap.tcl``) as the density-fill stage's hook: a cell and its twins of the other threshold voltages share footprint
and pins, so no wire changes. Trial e3 ran it on the same database (five minutes, 3 GB):

=======================================  ===========  ===========
r04's routed database                    before (e3)  after (e3)
=======================================  ===========  ===========
pins over 320 ps (both corners)          46           26
worst slew                               390.4 ps     356.0 ps
worst hold                               -4.31 ps     -4.31 ps
worst setup                              +0.54 ps     +0.54 ps
=======================================  ===========  ===========

Six drivers moved to a faster Vt, and the four ``INVx1`` nets came under the limit. The two ``SDFHx1`` outputs and the BUFx10 net
stayed over it, and the hold path found no cell to slow down, because its scan-in step runs from an RVT flop through RVT hold buffers
and RVT is the slowest Vt the flow uses. Those misses need new cells, and so a routing ECO.
