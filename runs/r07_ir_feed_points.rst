r07: IR drop fed at the M8 crossings
====================================

Run r04's sign-off fed the static IR analysis of each supply net over the whole length of every M7 pin shape (25 straps on ``VDD``, 26 on ``VSS``).
That holds each strap at the ideal supply from the bottom of the core to its top. On the chip the macro is fed only through the top's M8 straps,
which run east to west across the vertical M7 straps and drop vias where they cross a strap of their own net, so r04's 0.42% and 0.50% were optimistic.

The sign-off configuration now gives ``power.sources`` as those crossings. ``flow/scripts/ir_feed_points.tcl`` reads the M7 pin shapes of both nets
from a database and writes one point on a strap's centre line wherever an M8 strap of the same net crosses it. The points go between the markers
in the ``[power]`` table of ``signoff/dulcimer_sic.toml``, and the script is run again after any change to the outline or to ``flow/scripts/pdn.tcl``::

    ODB_FILE=build/flow/results/asap7/dulcimer_sic/r04/6_final.odb openroad -no_init -exit -no_splash -threads 1 flow/scripts/ir_feed_points.tcl

The M8 grid is the top's, and the plan leaves its pitch to the integration notes, which state none yet. We chose one strap of each rail every 21.6 um,
twice the block's M7 pitch of 10.8 um, with ``VDD`` first at y = 6.48 um (5.4 um above the core's lower edge) and ``VSS`` half a pitch above each ``VDD`` strap.
With 1.6 um straps this takes 15% of M8 over the macro for both rails. It is our requirement on the top. Over the 172.8 um core this gives eight M8 straps per rail,
200 feed points on ``VDD`` and 208 on ``VSS``. The sign-off command makes each point a 0.544 um square on the strap, which is smaller than the overlap
with an M8 strap of 0.544 um or wider.

Sign-off
--------

``signoff run signoff/dulcimer_sic.toml -D variant=r04 -j 3 --only ir,power --out build/signoff/ir-feed`` ran on r04's routed database in 24 minutes::

    PASS  power        4 of 4 items passed, 894 s
    PASS  ir           2 of 2 items passed, 1410 s
            note: static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 208 points of power.sources
    drop/VDD  0.58414 % (at most 3), 4.09 mV at u_lane_0/u_table/place5984 (31.806, 107.19)
    drop/VSS  0.61043 % (at most 3), 4.27 mV at u_lane_0/product_sum_q[111]$_DFF_P_ (42.471, 78.84)

====================================================  ==================  ==================  ===========
feed (r04's routed database, 95.41 mW)                ``VDD``             ``VSS``             limit
====================================================  ==================  ==================  ===========
every M7 pin shape over its length (r04 sign-off)     0.42% (2.92 mV)     0.50% (3.51 mV)     3%
M8 crossings at 21.6 um a rail (r07)                  0.58% (4.09 mV)     0.61% (4.27 mV)     3%
====================================================  ==================  ==================  ===========

The worst points are the same cells as in r04, in lane 0's rotator table and product registers, and the average drop roughly doubled
(0.48 mV to 1.08 mV on ``VDD``, 0.47 mV to 1.05 mV on ``VSS``). Both nets stay well inside the limit.

Not checked
-----------

The analysis runs at the command's default corner (TT, 0.7 V), since the configuration names none, on the workload's 95.41 mW with each SRAM at 4 mW
over its typical-only Liberty power, so the figures are estimates. Only this pitch and these offsets were run. A coarser M8 pitch, or straps shifted
against the macro, has not been analysed. The top's own drop in M8, M9 and its bumps adds to these figures and is not modelled here.
The script was seen to fail on r04's synthesized database, which has no supply nets (``Error: no net VDD``), and it wrote the same points
from r04's floorplan database as from its final one.
