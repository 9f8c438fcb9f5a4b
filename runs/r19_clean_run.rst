Run r19: the first clean build of release 1.3's flow
===================================================

Run r19 is one ``make signoff NUM_CORES=10 FLOW_VARIANT=r19 SIGNOFF_ARGS=--record`` in a fresh clone beside the lock, with
an empty build folder (a link to ``/var/cache/dulcimer_r19``) and no pending file, started at 22:53:54 from commit
``f81602c``. At 23:11:38, while global placement ran, the clone was fast-forwarded to ``9c8ee8b``, whose only change is
``flow/scripts/grt_post.tcl`` (the stop after global routing counts negative slack only); the global-routing stage, which is
the first to read that file, started at 23:44 and read the new one. Every stage before it read files that are the same in both
commits. The run is therefore the build of ``9c8ee8b``, though not one started from it; this is written down because the
release wants one clean build.

Its placement and tree are trial t73's to the last figure: the port pass ended at -4.1 to +29.8 ps (SS) and +8.0 to +34.6 ps
(FF) from the mean, and the tree's repair at +4.63 ps of setup and -7.43 ps of hold in the flow's mode, as in t73 at eight
threads. Its global-routing stage is trial t79's.

Stages
------

===================  ===========  ==========================================================================================
stage                ended        figures
===================  ===========  ==========================================================================================
synthesis            22:57        3 min 37 s
floorplan            22:58
global placement     23:23        24 min 11 s
detailed placement   23:26
clock tree           23:44        18 min 16 s; 2,013 hold cells
global routing       23:55        10 min 58 s; 25 endpoints below their margin after the stage's repair (-8.39 ps), 12 after
                                  the first of three rounds, none after 15 swaps to slower cells; 2,141 hold cells
                                  (1,897 HB4xp67, 225 BUFx2, 13 HB1xp67 or HB2xp67 named ``hold*``)
detailed routing     01:20        1 h 24 min 53 s at ten threads, peak 39.1 GB, 0 violations
fill and swap ECO    01:23        see below
final report, GDS    01:31
sign-off and checks  02:11        ``make signoff`` ended with status 0, 3 h 17 min after its start
===================  ===========  ==========================================================================================

The swap ECO
------------

On the routed database, in the flow's own mode with OpenRCX parasitics and no extra margin (the routed set of
``hold_margins.tcl``), the swap ECO read -15.36 ps of setup on ``u_ingest/port_data[122]`` and +5.10 ps of hold on
``u_ingest/port_data[108]`` before its swaps. It swapped 9 cells to a faster threshold voltage for setup and 4 to a slower
one for hold, and read +15.77 ps and +8.40 ps after them.

Sign-off and the own checks
---------------------------

``signoff run signoff/dulcimer_sic.toml -D variant=r19 -j 10 --record`` gave::

    SIGNOFF PASS dulcimer_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: floorplan, slices, cells, the scan check (8 chains, 14,036 flops, no hop over 40
um), scan flush, views, the clock check at SS and FF in both modes, and the spare check. Figures from sign-off's
``report.json`` and the own checks:

==========================================  ==============================  ==========================================
figure                                      r19                             release 1.2 (r16, r16e2 where it differs)
==========================================  ==============================  ==========================================
setup, ``func``, SS / TT / FF               +25.9 / +106.8 / +153.7 ps      +16.7 / +126.8 / +180.8 ps (r16e2)
hold, both modes, SS / TT / FF              +29.5 / +21.3 / +10.1 ps       +33.5 / +17.3 / +8.8 ps (r16e2)
worst hold endpoint (FF)                    ``u_ingest/port_data[108]`` D   ``u_ingest/port_last`` SI (r16)
hold cells                                  2,141                           3,983 (r16)
hold cells in pair channels 0 to 3          161 / 33 / 129 / 25             420 / 112 / 1,059 / 53 (r16)
standard-cell power at TT                   40.24 mW                        40.30 mW (r16)
clock network / registers / logic / leak    9.83 / 12.03 / 18.38 / 1.36 mW  9.75 / 12.03 / 18.53 / 1.36 mW (r16)
total power at TT (SRAMs 54.57 mW)          94.81 mW                        94.87 mW
``clk`` insertion / skew at SS              368.6 / 65.6 ps                 378.6 / 76.3 ps (r16)
``clk`` insertion / skew at FF              255.3 / 68.6 ps
SRAM clock lead, SS / FF                    55.4 to 62.3 / 28.0 to 35.3 ps  51.3 to 58.1 ps at SS (r16)
ingest registers from the mean, SS / FF     -10.3 to +21.0 / +4.7 to +29.5  +7.3 to +26.4 / +16.0 to +37.7 ps (r16)
``res_tready`` registers, SS / FF           -0.2 to +13.0 / +6.4 to +19.4   +2.8 to +34.3 / +10.5 to +37.6 ps (r16)
port skew, ``clk``                          28.0 ps                         35.9 ps (r16)
clock-pin slew at TT                        55.7 ps                         47.8 ps
placed cells                                107,732                         109,599 (r16)
SLVT share                                  23.0%                           22.6% (r16)
routed utilization                          55.32%                          55.49% (r16)
spare cover                                 19.55 um                        19.55 um (r16)
wire, vias                                  577,886 um, 1,056,857           588,580 um (r16)
static IR drop                              0.91%                           0.93%
==========================================  ==============================  ==========================================

The skew and insertion figures are the clock check's on sign-off's SS and FF extraction; both ends of the spread at SS are
``u_ingest/skid_data[99]`` (303.0 ps) and the spare flop ``spare_c19_r01_dff_1`` (368.6 ps), and without the spare flops
the latest register is ``u_ram/addr_q[57]`` (368.5 ps).

Release 1.3's targets on r19
----------------------------

- Met: one clean build that signs off by itself with no metal-only ECO; hold goal (+10.1 ps against 6 ps); setup at SS
  +25.9 ps (target +15); skew 65.6 ps and insertion 368.6 ps at SS (targets 70 and 400 ps); SRAM leads within 40 to 80 ps;
  standard-cell power 40.24 mW (r16: 40.30 mW); SLVT 23.0% (32%); spare cover 19.55 um (20 um); ``res_tready`` registers
  within 20 ps of the mean at SS and FF.
- Missed: hold cells 2,141 against 2,000; the ingest registers reach +21.0 ps at SS and +29.5 ps at FF against 20 ps,
  after three attempts at their branch (``release13_trials.rst``). Pair 0's and pair 2's channels hold 161 and 129 hold
  cells, against t72's 84 and 36.
- The ingest inputs were cleared at the stop after global routing by 15 swaps to slower cells, on the stage's own port
  references; with references chosen again after global routing they read up to 3.02 ps short there (t79, the same
  database). Sign-off read them at +10.1 ps of hold and +25.9 ps of setup.
