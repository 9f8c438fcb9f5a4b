r01: trial synthesis
====================

We synthesized the full RTL (four lanes, eight SRAMs) through ORFS with the hierarchy kept, in three variants of the adder and ABC settings,
and timed each netlist on the floorplan database with ideal clocks. The RTL was a snapshot taken at the first elaborating top.

=========  ========  =========  ===========  =======  =====  ====  ===============================================
variant    cells     area um2   logic um2    WNS ps   SLVT   LVT   worst path
=========  ========  =========  ===========  =======  =====  ====  ===============================================
noadder    103,939   24,380     13,144       +27.1    25.1%  3.6%  ``u_seq/comb[1]`` to ``u_lane_3/next_step_q[15]``
stock      94,790    22,755     11,519       -672.4   16.1%  1.9%  ``u_lane_3/cos_q[2]`` to ``u_lane_3/qc_low_q[23]``
abcarea    139,686   27,766     16,530       +212.6   39.4%  6.3%  ``u_seq/comb[2]`` to ``u_lane_3/lane_step0_q[15]``
=========  ========  =========  ===========  =======  =====  ====  ===============================================

The platform's adder map builds ripple chains in the lane multipliers and leaves them 670 ps short.
``ABC_AREA = 1`` breaks the 32% SLVT limit before any repair and adds 35,000 cells.
We chose ``noadder`` (empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``), now in ``flow/config.mk``.

Size. The netlist holds about 104,000 cells against the plan's 50,000, so the plan's estimate of 10,000 cells a lane and 10,000 of shared logic was low by half.

======================  =======
unit                    cells
======================  =======
each lane               13,600 to 13,900 (1,400 of it the quarter-wave tables)
``sic_seq``             13,187
``sic_peak``            12,074
``sic_prs_gen``         6,515
``sic_residual_ram``    4,634
``sic_ring``            3,471
``sic_result``          2,768
``sic_ingest``          1,650
======================  =======

The lanes' four 17 x 16 multipliers and their pipeline, the pending and active configuration sets (849 bits each with their muxes),
the peak detector's two streaming gain multipliers and the per-candidate power registers account for most of it.
Only four lanes meet the cycle bounds (three would need 5,461 cycles for a cancellation), so ``LANES`` stays at 4 and the outline follows the measured area.
This is listed as a miss in ``signoff/pending``.
