r12: power baseline of release 1.0
==================================

Release 1.0 (run r12) draws 103.78 mW at TT on the testbench's workload. This record splits that figure by group as the baseline for
the power recovery of release 1.1 (architecture plan, section "After release 1.0: power recovery for release 1.1"). Every figure below
was made by ``flow/scripts/power_breakdown.py`` from run r12's sign-off output, which is not in the repository because build folders
are not committed. It was run on r12's sign-off folder (``signoff/dulcimer_sic-r12`` under that run's build folder)::

    python3 flow/scripts/power_breakdown.py BUILD/signoff/dulcimer_sic-r12

The script reads ``power/instances.tsv`` (per instance power at TT with the workload's activity) and ``activity/activity.tcl``
(transitions per second and duty on every pin of the final netlist). A tree buffer is running when its input toggles at more than half
the clock's 2e9 transitions per second, and gated otherwise. A register rarely changes when its clock is running and its output changes
in fewer than 1% of cycles, which is below 1e7 transitions per second. The cell mix of the tree and the dummy loads, and the
delay buffers' connections, were read separately from the same ``instances.tsv`` and from the final netlist (``layout/final.v``).

Groups
------

=========================================  ========  =========
group                                      cells     mW
=========================================  ========  =========
SRAMs, with the 4.0 mW access charge       8         54.57
clock network                              2,820     18.85
registers                                  14,036    11.90
combinational logic                        88,888    18.46
tap, decap, filler and tie cells           156,691   0.00
standard cells                             262,435   49.21
total                                      262,443   103.78
leakage, all cells                                   1.47
leakage, SRAMs                                       1.03
=========================================  ========  =========

``instances.tsv`` holds the SRAMs without the access charge: 22.57 mW for the eight, each 2.69 mW of internal power and 0.13 mW of
leakage from the fakeram's Liberty (its output nets add 0.01 mW in all). Sign-off adds the statement of work's 4.0 mW to each, so
6.82 mW an SRAM and 54.57 mW in ``macro_power_mw``. The SRAM figures are estimates, because the fakeram model is abstract and typical only.

Clock network
-------------

The tree builder names every buffer after the net it was built for, so the script sorts the running buffers by that net. The four
SRAM clock buffers (``sram_clock_buffer_*``) are the flow's own.

==============================================  =======  =======
branch                                          buffers  mW
==============================================  =======  =======
ungated register tree (``clk_regs``)            296      7.17
trunk to the gates (``clk``)                    92       2.28
delay buffers on ``clk`` (``delaybuf``)         21       0.47
below the 128 run-gate copies (``run_clk``)     384      7.78
SRAM clock buffers                              4        0.15
running, all                                    797      17.86
below clock gates                               921      0.24
``ring_clk`` tree (100 MHz)                     33       0.07
gated, all                                      954      0.31
dummy loads (``clkload``)                       704      0.32
gate copies (``ICGx1``)                         365      0.36
==============================================  =======  =======

Of the 1,751 tree buffers, 1,749 are BUFx24 in SLVT and the other two are BUFx12f SRAM clock buffers. The dummy loads are
696 inverters and 8 BUFx24. The run gates are open in 99.58% of the workload (their branches toggle at 1.99161e9 a second), so
each of the 128 copies keeps a root and two leaves running almost all the time. In the final netlist three of the 21 delay buffers sit in
series between ``clk`` and the root of the register tree (``delaybuf_18_clk`` to ``delaybuf_20_clk``), and the rest sit inside the trunk.

Registers that rarely change
----------------------------

Of the 14,036 registers, 7,877 sit on running clocks. 5,280 of those change their outputs in fewer than 1% of cycles
and draw 6.16 mW of their own:

==================  =========  =================  ==============  ==========
unit                registers  on running clocks  rarely change   their mW
==================  =========  =================  ==============  ==========
``u_peak``          1,623      1,623              1,623           1.87
``u_seq``           3,404      991                897             1.06
``u_result``        596        596                596             0.70
``u_lane_0``        1,278      958                427             0.50
``u_lane_1``        1,277      957                419             0.49
``u_lane_2``        1,277      957                420             0.49
``u_lane_3``        1,277      957                418             0.49
``u_prs_gen``       1,320      417                231             0.27
``u_ingest``        433        304                175             0.21
``u_ram``           602        90                 50              0.06
``u_ring``          941        23                 20              0.02
``u_reset_core``    4          4                  4               0.00
``u_reset_ring``    4          0                  0               0.00
all                 14,036     7,877              5,280           6.16
==================  =========  =================  ==============  ==========

Where the power sits
--------------------

Just over half of the 103.78 mW is the SRAMs, and none of it is a lever. 32 mW is the access charge, and nearly all of the rest is the
fakeram's clock pin in every cycle, while the plan keeps the SRAM clocks ungated. Of the 49.21 mW of standard cells, the clock network
takes 18.85 mW and almost all of it (17.86 mW) sits in the 797 buffers that run in every cycle. The 921 buffers below the closed gates draw 0.24 mW, about 0.26 uW each
against 20 to 25 uW for a running one, so thinning the gated sub-trees can gain at most 0.24 mW. The first lever is therefore the running
branches: the 296 register-tree buffers (7.17 mW), the 384 below the run-gate copies (7.78 mW) and the trunk (2.28 mW), every one a
BUFx24. Release 1.1 must bring the standard cells to 41.8 mW, which is 7.4 mW below this baseline.

The second lever is the registers that hold their value on a running clock, 6.16 mW in all. The peak detector is the largest case,
since every one of its 1,623 registers is on the ungated tree and none changes in 1% of cycles. Gating such registers also removes
leaves from the register tree. Combinational logic (18.46 mW) is not a lever on this workload, and standard-cell leakage is only
0.44 mW, so threshold-voltage swaps gain little.

Against sign-off's report
-------------------------

================================================  =====================  =====================
figure                                            report and plan        this breakdown
================================================  =====================  =====================
``power_mw``                                      103.78                 103.78
``macro_power_mw``                                54.57                  54.57
``clock_power_mw``                                18.85                  18.85
``sequential_power_mw``                           11.90                  11.90
``combinational_power_mw``                        18.46                  18.46
standard cells                                    49.21                  49.21
leakage, of it SRAMs                              1.47, 1.03             1.47, 1.03
BUFx24 in the tree                                1,729                  1,749
dummy loads                                       about 700              704
buffers below closed gates                        about 920, 0.25 mW     921, 0.24 mW
running buffers                                   about 800, 17 to 18    797, 17.86 mW
register tree, trunk, run-gate copies             296, 92, 384           296, 92, 384
the same in mW                                    7.2, 2.3, 7.8          7.17, 2.28, 7.78
registers that rarely change                      about 5,460, 6.4 mW    5,280, 6.16 mW
of them in ``u_peak``                             1,623, 1.9 mW          1,623, 1.87 mW
================================================  =====================  =====================

The report's groups agree to the rounding. The figures that differ come from what was counted:

- The 1,721 buffers named ``clkbuf_*`` and the 8 BUFx24 dummy loads make 1,729, so that count most likely went by name. The breakdown
  also counts the builder's 21 ``delaybuf_*_clk`` and 5 ``delaybuf_*_ring_clk`` buffers and the 2 BUFx24 SRAM clock buffers as tree buffers.
- The plan's 772 running buffers (296, 92 and 384) leave out the 21 delay buffers and 4 SRAM clock buffers, 0.62 mW together, which
  the breakdown keeps as rows of their own.
- The ``ring_clk`` tree runs freely at 100 MHz but falls under the rate rule as gated. It is a row of its own, apart from the 921.
- With the threshold at 1% of the clock's transition rate (2e7 a second, so 2% of cycles, ``--rare-percent 2``) the script gives 5,463
  registers and 6.37 mW, so the 5,460 and 6.4 mW were most likely counted against transitions rather than cycles. This record keeps 1% of cycles.

Not checked
-----------

The figures are those of the TT power run that sign-off made on r12 with the workload's activity. No other corner, and no static
estimate, was compared with them here. The script was checked to stop with a message on a missing file, on a broken line of
``instances.tsv``, on an activity line that it cannot parse, on text after the activity table's closing loop, on a latch cell and on a
clock cell that no group takes.
