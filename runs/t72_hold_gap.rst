Trial t72: hold gap between the flow's estimates and sign-off
=============================================================

Routed trial t72 missed the 6 ps hold goal at FF by 2.9 ps on the scan-in of ``u_lane_3/tag_q[2]``, the first flop of
chain 4 behind ``scan_in[4]`` (``release13_trials.rst``). We measured its gap between the flow's estimates and sign-off
in the same way as on run r16 (``r16_hold_gap.rst``). Trial t72's tree database (``4_cts.odb``, placement estimate) and
global-routing database (``5_1_grt.odb``, global-routing estimate) were timed with sign-off's constraints in ``func``
and ``shift`` mode at the WC and BC libraries, and so was ``6_final.odb`` on sign-off's own extraction of it
(``parasitics/SS.spef`` and ``parasitics/FF.spef``). For each endpoint the difference is the stage's slack minus
sign-off's slack, and each register takes the worse of its D and SI.

The capturing registers now fall into five classes:

=====================  =====  ==============================================================================
class                  count  registers
=====================  =====  ==============================================================================
ingest port registers  130    capture from ``grid_tdata``, ``grid_tvalid`` or ``grid_tlast``
res_tready registers   73     capture from ``res_tready``
scan-in registers      8      SI driven from a ``scan_in`` port through plain buffers, the first flop of a chain
SRAMs                  8      every SRAM input pin with a hold check
other registers        13825  every other register D and SI with a hold check
=====================  =====  ==============================================================================

The scan-in registers were part of the ingest class until now. Their hold is set by the port's reference register and by
the clock arrival at the first flop, not by the grid inputs' paths, so they get their own margin. ``hold_gap.py`` finds
them in sign-off's dumps (the SI line's hop starts at a port) and fails unless there are exactly 8.

How it was run
--------------

Each ``hold_gap.tcl`` session ran at two threads with at most three at once. The tree sessions took 47 to 49 s, the
global-routing sessions 51 to 54 s and the sessions on ``6_final.odb`` with a SPEF 96 to 97 s. The six ``func`` dumps
come from the first measurement of t72. The six ``shift`` dumps were taken again after the fix below. The four dumps in
the flow's own mode were taken with r16's margins as committed in ``hold_margins.tcl``, which t72 used (the tree's set
on ``4_cts.odb`` and the route's set on ``5_1_grt.odb``), and they read the flow's logs to within 0.002 ps. Every dump
holds the same 28,413 endpoints, so nothing had to be excused. The dumps are in ``/var/cache/h_gap3/dumps`` and are not
part of the repository.

Margins
-------

The margin rule is unchanged from r16. A class's margin is its worst difference over the endpoints below 30 ps of
sign-off slack at that corner and mode, plus the 6 ps goal, with scan-ins behind hops over 40 um left out. Trial t72's
stitch has no such hop, so none was left out. In r16 the scan-in registers were counted in the ingest class.

=====================  =========  ==========================================  ==========  ==========================================  =============  ==============
class                  tree (ps)  endpoint at the tree                        route (ps)  endpoint at global routing                  r16 tree (ps)  r16 route (ps)
=====================  =========  ==========================================  ==========  ==========================================  =============  ==============
ingest port registers  30.16      ``u_ingest/port_data[96]$_DFF_P_/D`` (FF)   21.80       ``u_ingest/port_data[96]$_DFF_P_/D`` (FF)   19.54          16.90
res_tready registers   50.17      ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D`` (FF)  13.60       ``u_result/count[1]$_SDFF_PP0_/D`` (FF)     11.24          13.90
scan-in registers      47.41      ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS)    33.88       ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS)    as ingest      as ingest
SRAMs                  17.62      ``u_ram/u_sram_b3/u_mem/addr_in[3]`` (FF)   19.03       ``u_ram/u_sram_a2/u_mem/wd_in[28]`` (FF)    13.37          14.37
other registers        28.37      ``u_peak/tap_power[29]$_DFFE_PP_/SI`` (FF)  17.07       ``u_ingest/wr_data[15]$_DFFE_PP_/SI`` (FF)  16.59          16.74
=====================  =========  ==========================================  ==========  ==========================================  =============  ==============

Every endpoint behind a margin is in ``func`` mode. The shift-mode differences now equal the ``func`` ones at every
endpoint, so a tie goes to ``func``. The scan-in margin rests on 4 endpoints in the window. The endpoint of the t72 miss
sets it at SS, where its route estimate read 27.88 ps more than sign-off. At FF, where sign-off reads +3.14 ps, the
difference is 17.41 ps.

The flow takes one set, the route stage's, at the tree and at global routing. On t72 the tree's placement estimate
flattered port paths far more than the global routes did: ``u_result/rd_ptr[1]``'s D read 44.17 ps more at FF on the
tree than at sign-off, and the res_tready margin would be 50.2 ps at the tree against 13.6 ps at global routing. The
route stage puts its margins on again, repairs on the global routes, which come much closer to sign-off, and stops on
any endpoint below its margin, so an endpoint that the tree left short is still repaired or caught before detailed
routing. ``hold_margins.tcl`` holds the route stage's margins rounded to 0.1 ps as its single set, and a zero set for
the routed block. ``hold_gap.py --check-margins`` fails if a margin of the single set is off the route stage's measured
margin by more than 0.05 ps, or if the routed set is not zero. The tree's margins are still measured and shown.

Sanity check in shift mode
--------------------------

``hold_gap.py`` first checks that the worst hold on sign-off's extraction equals sign-off's own figure at each corner
and mode. On t72 it failed in shift mode::

   hold_gap.py: SS shift: worst hold +18.283 ps on sign-off's extraction, sign-off reports +17.492 ps

At FF the shift dump was wrong too. Its worst read +11.980 ps against sign-off's +3.141 ps, but the script stops at the
first mismatch. The cause is the port reference. The constraints choose the register nearest the clock's mean arrival as
the reference of every clk port while they are being read. ``hold_gap.tcl`` freed ``scan_en`` only after reading them,
so in shift mode the reference was chosen with ``scan_en`` at 1. The timer then drops the clock gates' rise arc, so the
gated registers have no clock arrival and the mean is taken over the others. On ``4_cts.odb`` at WC the reference was
``u_seq/read_pipe_q[0][67]$_SDFF_PP0_/CLK`` that way and is ``u_seq/g_power[8].power_q[1]$_DFF_P_/CLK`` with the case
held back. Sign-off's ``effective.sdc`` names the same references in both modes,
``u_lane_0/product_sum_q[69]$_DFF_P_/CLK`` at SS and ``u_seq/pend_q[341]$_DFF_P_/CLK`` at FF, and its shift ``hold.rpt``
launches ``scan_in[2]`` from the first of these.

``hold_gap.tcl`` now holds back the constraints' ``scan_en`` case in shift mode while they are read. It fails unless the
case was seen exactly once, and it prints the references it got. Sign-off's references now come out at both corners, and
the shift dumps equal the ``func`` dumps at every endpoint on all three databases, as sign-off's shift figures equal its
``func`` figures. Against the old shift dumps, 211 to 256 endpoints per database moved (every ingest and scan-in
register, the output ports and a few others), by up to 2.56 ps at WC and 10.74 ps at BC. The margins did not change,
because no class's margin came from a shift dump. Run r16's margins also come from ``func`` dumps only, and r16's shift
dumps were not taken again.

=======  ======  ======================  =========================
corner   mode    sign-off (ps)           ``hold_gap.tcl`` (ps)
=======  ======  ======================  =========================
SS       shift   +17.492                 +17.492 (was +18.283)
FF       shift   +3.141                  +3.141 (was +11.980)
=======  ======  ======================  =========================

Checks seen to fail
-------------------

``hold_gap.py`` was seen to fail on t72's first dumps (the shift mismatch above), and on a sign-off dump with one
scan-in's hop moved off its port (7 scan-in registers, not 8). It also failed on copies of ``hold_margins.tcl`` with the
scan-in margin at 33.7 ps, with a routed margin of 2 ps, with the scan_in key removed, and in the old per-stage form.
``hold_gap.tcl`` was seen to fail in shift mode on a copy of the constraints without the ``scan_en`` case.

Not done
--------

The margins have not been tried in a build. Run r16 was not measured again with the fixed shift mode. Sign-off's
per-endpoint figures were compared with ours only at the worst endpoint of each corner and mode.

Generated tables
----------------

The rest of this section is hold_gap.py's output, unchanged. It was generated by::

   python3 flow/scripts/hold_gap.py --dumps /var/cache/h_gap3/dumps \
     --report /var/cache/dulcimer_t72/signoff/dulcimer_sic-t72/report.json \
     --logs /var/cache/dulcimer_t72/flow/logs/asap7/dulcimer_sic/t72 --check-margins flow/sdc/hold_margins.tcl

Worst hold on sign-off's extraction against sign-off's report

======  =====  =============  =================  ===================================
corner  mode   sign-off (ps)  hold_gap.tcl (ps)  endpoint
======  =====  =============  =================  ===================================
SS      func   +17.492        +17.492            ``u_lane_1/rd_word[41]$_DFF_P_/SI``
SS      shift  +17.492        +17.492            ``u_lane_1/rd_word[41]$_DFF_P_/SI``
FF      func   +3.141         +3.141             ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
FF      shift  +3.141         +3.141             ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
======  =====  =============  =================  ===================================

Worst hold in the flow's own mode against the flow's log

=====  ========  ===============================================================  =================  ======  =========================================  ===============
stage  log (ps)  log line                                                         hold_gap.tcl (ps)  corner  endpoint                                   difference (ps)
=====  ========  ===============================================================  =================  ======  =========================================  ===============
cts    -0.260    worst slack min                                                  -0.258             FF      ``u_lane_3/tag_q[39]$_SDFF_PP0_/SI``       +0.002
grt    +0.009    hold repair, final row at u_lane_3/start_phase_q[12]$_DFF_P_/SI  +0.009             FF      ``u_lane_3/start_phase_q[12]$_DFF_P_/SI``  +0.000
=====  ========  ===============================================================  =================  ======  =========================================  ===============

tree (4_cts, placement estimate), SS, func: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +11.86  +40.78    +41.59  ``u_ingest/port_data[24]$_DFF_P_/D``
res_tready registers   73     +2.02   +68.01    +75.09  ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D``
scan-in registers      8      +9.27   +41.41    +41.41  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +14.44  +18.85    +18.85  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
other registers        13825  +1.03   +46.04    +89.96  ``u_ram/g_pair[2].ing_word_q[119]$_DFF_P_/D``
SRAM input pins        1112   +2.59   +13.26    +18.85  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
output ports           92     +3.02   +28.06    +35.87  ``scan_out[0]``
=====================  =====  ======  ========  ======  =============================================

tree (4_cts, placement estimate), SS, shift: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +11.86  +40.78    +41.59  ``u_ingest/port_data[24]$_DFF_P_/D``
res_tready registers   73     +2.02   +68.01    +75.09  ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D``
scan-in registers      8      +9.27   +41.41    +41.41  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +14.44  +18.85    +18.85  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
other registers        13825  +1.03   +46.04    +89.96  ``u_ram/g_pair[2].ing_word_q[119]$_DFF_P_/D``
SRAM input pins        1112   +2.59   +13.26    +18.85  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
output ports           92     +3.02   +28.06    +35.87  ``scan_out[0]``
=====================  =====  ======  ========  ======  =============================================

tree (4_cts, placement estimate), FF, func: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +4.93   +21.53    +24.16  ``u_ingest/port_data[96]$_DFF_P_/D``
res_tready registers   73     +1.16   +40.42    +44.17  ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D``
scan-in registers      8      +7.87   +35.08    +35.08  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +6.27   +12.29    +12.29  ``u_ram/u_sram_b3/u_mem/addr_in[2]``
other registers        13825  +0.50   +35.37    +56.45  ``u_ram/g_pair[2].ing_word_q[123]$_DFF_P_/D``
SRAM input pins        1112   +0.78   +10.02    +12.29  ``u_ram/u_sram_b3/u_mem/addr_in[2]``
output ports           92     +0.05   +13.90    +24.61  ``scan_out[0]``
=====================  =====  ======  ========  ======  =============================================

tree (4_cts, placement estimate), FF, shift: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +4.93   +21.53    +24.16  ``u_ingest/port_data[96]$_DFF_P_/D``
res_tready registers   73     +1.16   +40.42    +44.17  ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D``
scan-in registers      8      +7.87   +35.08    +35.08  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +6.27   +12.29    +12.29  ``u_ram/u_sram_b3/u_mem/addr_in[2]``
other registers        13825  +0.50   +35.37    +56.45  ``u_ram/g_pair[2].ing_word_q[123]$_DFF_P_/D``
SRAM input pins        1112   +0.78   +10.02    +12.29  ``u_ram/u_sram_b3/u_mem/addr_in[2]``
output ports           92     +0.05   +13.90    +24.61  ``scan_out[0]``
=====================  =====  ======  ========  ======  =============================================

tree (4_cts, placement estimate): margin per class by the plan's rule, worst difference over every endpoint, both corners and modes, plus the 6 ps goal (ps)

=====================  ===========  ===========  ======  ======  ========================================================
class                  worst at FF  worst at SS  worst   margin  worst endpoint
=====================  ===========  ===========  ======  ======  ========================================================
ingest port registers  +24.16       +41.59       +41.59  47.59   ``u_ingest/port_data[24]$_DFF_P_/D`` (SS, func)
res_tready registers   +44.17       +75.09       +75.09  81.09   ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D`` (SS, func)
scan-in registers      +35.08       +41.41       +41.41  47.41   ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS, func)
SRAMs                  +12.29       +18.85       +18.85  24.85   ``u_ram/u_sram_a3/u_mem/addr_in[5]`` (SS, func)
other registers        +56.45       +89.96       +89.96  95.96   ``u_ram/g_pair[2].ing_word_q[119]$_DFF_P_/D`` (SS, func)
=====================  ===========  ===========  ======  ======  ========================================================

tree (4_cts, placement estimate): margin per class as the flow takes it, worst difference over endpoints below 30 ps at sign-off at their corner, scan-ins behind hops over 40 um left out, plus the 6 ps goal (ps)

=====================  ======  ==========  ================================================  ========  ===================  ===========================
class                  margin  difference  endpoint                                          sign-off  endpoints in window  scan-ins over the hop limit
=====================  ======  ==========  ================================================  ========  ===================  ===========================
ingest port registers  30.16   +24.16      ``u_ingest/port_data[96]$_DFF_P_/D`` (FF, func)   +27.71    152                  0
res_tready registers   50.17   +44.17      ``u_result/rd_ptr[1]$_SDFFE_PP0P_/D`` (FF, func)  +19.35    61                   0
scan-in registers      47.41   +41.41      ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS, func)    +28.32    4                    0
SRAMs                  17.62   +11.62      ``u_ram/u_sram_b3/u_mem/addr_in[3]`` (FF, func)   +27.88    1030                 0
other registers        28.37   +22.37      ``u_peak/tap_power[29]$_DFFE_PP_/SI`` (FF, func)  +27.63    9771                 0
=====================  ======  ==========  ================================================  ========  ===================  ===========================

tree (4_cts, placement estimate): five worst differences (ps)

=============================================  ======  ====  ==========  =======  ========  =================
endpoint                                       corner  mode  difference  stage    sign-off  scan hop (routed)
=============================================  ======  ====  ==========  =======  ========  =================
``u_ram/g_pair[2].ing_word_q[119]$_DFF_P_/D``  SS      func  +89.96      +270.99  +181.03
``u_ram/g_pair[2].ing_word_q[123]$_DFF_P_/D``  SS      func  +87.01      +279.86  +192.84
``u_ram/g_pair[2].ing_word_q[122]$_DFF_P_/D``  SS      func  +86.83      +277.39  +190.56
``u_ram/g_pair[2].ing_word_q[125]$_DFF_P_/D``  SS      func  +84.98      +282.09  +197.11
``u_ram/g_pair[2].ing_word_q[104]$_DFF_P_/D``  SS      func  +82.55      +254.14  +171.59
=============================================  ======  ====  ==========  =======  ========  =================

global routing (5_1_grt, global-routing estimate), SS, func: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +12.82  +36.02    +37.73  ``u_ingest/port_data[99]$_DFF_P_/D``
res_tready registers   73     +5.39   +20.31    +20.79  ``u_result/count[0]$_SDFF_PP0_/D``
scan-in registers      8      +14.90  +27.88    +27.88  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +19.67  +25.57    +25.57  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
other registers        13825  +4.97   +30.48    +93.74  ``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D``
SRAM input pins        1112   +11.11  +19.77    +25.57  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
output ports           92     +7.34   +28.73    +29.65  ``scan_out[6]``
=====================  =====  ======  ========  ======  =============================================

global routing (5_1_grt, global-routing estimate), SS, shift: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +12.82  +36.02    +37.73  ``u_ingest/port_data[99]$_DFF_P_/D``
res_tready registers   73     +5.39   +20.31    +20.79  ``u_result/count[0]$_SDFF_PP0_/D``
scan-in registers      8      +14.90  +27.88    +27.88  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +19.67  +25.57    +25.57  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
other registers        13825  +4.97   +30.48    +93.74  ``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D``
SRAM input pins        1112   +11.11  +19.77    +25.57  ``u_ram/u_sram_a3/u_mem/addr_in[5]``
output ports           92     +7.34   +28.73    +29.65  ``scan_out[6]``
=====================  =====  ======  ========  ======  =============================================

global routing (5_1_grt, global-routing estimate), FF, func: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +5.24   +14.40    +15.80  ``u_ingest/port_data[96]$_DFF_P_/D``
res_tready registers   73     +1.81   +9.67     +11.33  ``u_result/count[0]$_SDFF_PP0_/D``
scan-in registers      8      +9.90   +17.41    +17.41  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +11.17  +13.58    +13.58  ``u_ram/u_sram_a3/u_mem/we_in``
other registers        13825  +1.88   +17.39    +62.02  ``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D``
SRAM input pins        1112   +4.11   +12.17    +13.58  ``u_ram/u_sram_a3/u_mem/we_in``
output ports           92     +1.94   +15.57    +15.58  ``scan_out[6]``
=====================  =====  ======  ========  ======  =============================================

global routing (5_1_grt, global-routing estimate), FF, shift: stage slack minus sign-off slack (ps)

=====================  =====  ======  ========  ======  =============================================
class                  count  median  99th pct  worst   worst endpoint
=====================  =====  ======  ========  ======  =============================================
ingest port registers  130    +5.24   +14.40    +15.80  ``u_ingest/port_data[96]$_DFF_P_/D``
res_tready registers   73     +1.81   +9.67     +11.33  ``u_result/count[0]$_SDFF_PP0_/D``
scan-in registers      8      +9.90   +17.41    +17.41  ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI``
SRAMs                  8      +11.17  +13.58    +13.58  ``u_ram/u_sram_a3/u_mem/we_in``
other registers        13825  +1.88   +17.39    +62.02  ``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D``
SRAM input pins        1112   +4.11   +12.17    +13.58  ``u_ram/u_sram_a3/u_mem/we_in``
output ports           92     +1.94   +15.57    +15.58  ``scan_out[6]``
=====================  =====  ======  ========  ======  =============================================

global routing (5_1_grt, global-routing estimate): margin per class by the plan's rule, worst difference over every endpoint, both corners and modes, plus the 6 ps goal (ps)

=====================  ===========  ===========  ======  ======  ========================================================
class                  worst at FF  worst at SS  worst   margin  worst endpoint
=====================  ===========  ===========  ======  ======  ========================================================
ingest port registers  +15.80       +37.73       +37.73  43.73   ``u_ingest/port_data[99]$_DFF_P_/D`` (SS, func)
res_tready registers   +11.33       +20.79       +20.79  26.79   ``u_result/count[0]$_SDFF_PP0_/D`` (SS, func)
scan-in registers      +17.41       +27.88       +27.88  33.88   ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS, func)
SRAMs                  +13.58       +25.57       +25.57  31.57   ``u_ram/u_sram_a3/u_mem/addr_in[5]`` (SS, func)
other registers        +62.02       +93.74       +93.74  99.74   ``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D`` (SS, func)
=====================  ===========  ===========  ======  ======  ========================================================

global routing (5_1_grt, global-routing estimate): margin per class as the flow takes it, worst difference over endpoints below 30 ps at sign-off at their corner, scan-ins behind hops over 40 um left out, plus the 6 ps goal (ps)

=====================  ======  ==========  ================================================  ========  ===================  ===========================
class                  margin  difference  endpoint                                          sign-off  endpoints in window  scan-ins over the hop limit
=====================  ======  ==========  ================================================  ========  ===================  ===========================
ingest port registers  21.80   +15.80      ``u_ingest/port_data[96]$_DFF_P_/D`` (FF, func)   +27.71    152                  0
res_tready registers   13.60   +7.60       ``u_result/count[1]$_SDFF_PP0_/D`` (FF, func)     +27.88    61                   0
scan-in registers      33.88   +27.88      ``u_lane_3/tag_q[2]$_SDFF_PP0_/SI`` (SS, func)    +28.32    4                    0
SRAMs                  19.03   +13.03      ``u_ram/u_sram_a2/u_mem/wd_in[28]`` (FF, func)    +18.47    1030                 0
other registers        17.07   +11.07      ``u_ingest/wr_data[15]$_DFFE_PP_/SI`` (FF, func)  +26.58    9771                 0
=====================  ======  ==========  ================================================  ========  ===================  ===========================

global routing (5_1_grt, global-routing estimate): five worst differences (ps)

=============================================  ======  ====  ==========  =======  ========  =================
endpoint                                       corner  mode  difference  stage    sign-off  scan hop (routed)
=============================================  ======  ====  ==========  =======  ========  =================
``u_ram/g_pair[2].ing_word_q[118]$_DFF_P_/D``  SS      func  +93.74      +293.76  +200.01
``u_ram/g_pair[3].ing_word_q[118]$_DFF_P_/D``  SS      func  +84.78      +293.96  +209.18
``u_ram/g_pair[2].ing_word_q[119]$_DFF_P_/D``  SS      func  +68.75      +249.78  +181.03
``u_ram/g_pair[2].ing_word_q[120]$_DFF_P_/D``  SS      func  +68.73      +256.13  +187.40
``u_ram/g_pair[2].ing_word_q[122]$_DFF_P_/D``  SS      func  +67.65      +258.21  +190.56
=============================================  ======  ====  ==========  =======  ========  =================

Margin against the window, scan-ins behind hops over 40 um left out except in the plan's rule (ps)

=====  =====================  ========  ========  ========  ========  =========  ===========
stage  class                  below 20  below 30  below 45  below 60  no window  plan's rule
=====  =====================  ========  ========  ========  ========  =========  ===========
cts    ingest port registers  27.53     30.16     30.16     30.16     47.59      47.59
cts    res_tready registers   50.17     50.17     50.17     50.17     81.09      81.09
cts    scan-in registers      43.80     47.41     47.41     47.41     47.41      47.41
cts    SRAMs                  12.08     17.62     18.29     18.29     24.85      24.85
cts    other registers        22.66     28.37     28.37     68.37     95.96      95.96
grt    ingest port registers  20.23     21.80     21.80     21.80     43.73      43.73
grt    res_tready registers   12.69     13.60     15.67     15.67     26.79      26.79
grt    scan-in registers      30.42     33.88     33.88     33.88     33.88      33.88
grt    SRAMs                  19.03     19.03     19.58     19.58     31.57      31.57
grt    other registers        12.87     17.07     18.93     19.96     99.74      99.74
=====  =====================  ========  ========  ========  ========  =========  ===========

Margins in hold_margins.tcl against the grt margins above

=====================  ============  =====================  ===============  ===========
class                  margins (ps)  hold_gap.py, grt (ps)  equal to 0.1 ps  routed (ps)
=====================  ============  =====================  ===============  ===========
ingest port registers  21.8          21.80                  yes              0
res_tready registers   13.6          13.60                  yes              0
scan-in registers      33.9          33.88                  yes              0
SRAMs                  19            19.03                  yes              0
other registers        17.1          17.07                  yes              0
=====================  ============  =====================  ===============  ===========

Endpoints joined, and endpoints in one dump only

=====  ======  =====  ======  ================
stage  corner  mode   joined  in one dump only
=====  ======  =====  ======  ================
cts    SS      func   28413   0
cts    SS      shift  28413   0
cts    FF      func   28413   0
cts    FF      shift  28413   0
grt    SS      func   28413   0
grt    SS      shift  28413   0
grt    FF      func   28413   0
grt    FF      shift  28413   0
=====  ======  =====  ======  ================
