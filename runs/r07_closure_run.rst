r07: closure run
================

Run r07 carries the fixes for run r04's misses through a full build: the packed tag pipeline for the RTL check (``d9822ce``), port pins at
the minimum width for DRC (``09923a3``), scan chains stitched one clock-gate group at a time for hold (``45ae9e3``), electrical repair 15%
under the limits (``01f4d05``), clock gate copies for the tree (``5c9867b``) and the swap-only ECO (``481cf32``).

How it ran
----------

It started at ``01f4d05`` in a fresh clone with an empty ``build/``, as ``make signoff FLOW_VARIANT=r07 NUM_CORES=10``. Each ORFS stage
reads ``flow/config.mk`` and its scripts when it starts, and the commits for the tree and the ECO (``0aa4325``) were pulled into the clone
during global placement, before the tree stage began. Nothing that an earlier stage read changed.

Detailed routing was killed by the kernel 29 minutes in, when ECO trial e2 ran beside it and the machine ran out of memory
(``Out of memory: Killed process 27358 (openroad.bin)``, see ``r07_eco_trials.rst``). The route was started again as ``make finish`` at
``4c06508`` on the same global-routed database, and the swap-only ECO (``481cf32``) was pulled before the finish stage. After the ECO crashed, finish was run once more at ``9ee28a1``. Sign-off, the
project's checks and the views then ran side by side rather than one after another as ``make signoff`` orders them. So r07 is not the
single clean ``make signoff`` that closure asks for.

The floorplan still sized the core from the netlist: the packed pipeline's 25 um2 of cells made the die 278.856 x 175.230 um
(48,864 um2), over the locked goal of 48,700 to 48,780 um2. ``FIXED_CORE_SIZE`` holds r04's core from ``caf5a7f`` on.

Placement to global route
-------------------------

==============================================  ============  ============
figure                                          r04           r07
==============================================  ============  ============
scan steps between clock-gate groups            not counted   194
clock gates (copies)                            126 (0)       126 (239)
hold buffers, tree stage                        7,772         3,355
hold buffers, global route stage                about 840     167
global route overflow                           0             0
global route wirelength                         --            756,808 um
==============================================  ============  ============

Route and sign-off
------------------

Detailed routing took 3 h 21 min on ten threads (38.4 GB) and ended with 0 violations and 0 antenna violations, 582,264 um of wire.
The ECO stage then crashed (signal 11 in ``sta::Path::vertex``, a path object used after a swap had updated timing) and left the stage's
copy of the routed database as ``6_1_fill.odb``, which the restarted finish took as built. So r07's final database has no ECO. Both
faults are fixed after the run (``eco_swap.tcl`` reads each path into names first, and removes the copy before it starts), but the fixed
stage has not run on r07. The ECO's first extraction had read setup +2.9 ps, hold -9.1 ps and three slew misses at SS, and found no
driver with a faster twin.

Sign-off (``signoff run ... -D variant=r07 --record``, 47 minutes on twelve jobs) gave SIGNOFF FAIL with 25 checks passed, goals failed and
slack and electrical open::

    SIGNOFF FAIL dulcimer_sic (not signed off): 25 passed; failed: goals; open: slack, electrical; ...
    PASS  rtl          7 of 7 items passed, 2808 s
    PASS  drc          3 of 3 items passed, 1930 s
    fail setup/func/SS: -0.006653 ns (at least 0), grid_tdata[124] to u_ingest/port_data[124]$_DFF_P_/D; 6 of 29533 endpoints miss
    fail hold/func/FF: -0.00911 ns (at least 0), u_lane_2/wr_word[86]$_SDFF_PN1_/QN to u_ram/u_sram_a2/u_mem/wd_in[86]; 22 of 28678 endpoints miss
    fail die_area_um2/max: 48864 (at most 48780)

The goals check also failed its pending row, whose key named the figure without its bound; the key is corrected after the run.
A first attempt to record and release in one run was refused (``CI and releases compare figures with the record; write it in a run of
your own``), so no release run was made. Power was 98.7 mW and the static drop 0.80% on VDD and 0.91% on VSS with the crossing feed points.

==============================================  ====================  ====================
figure                                          r04                   r07
==============================================  ====================  ====================
setup at SS, ``func``                           +13.7 ps              -6.7 ps (6 endpoints)
hold at FF                                      -4.3 ps (2)           -9.1 ps (22)
pins over the slew limit, SS / FF               33 / 16               3 / 0
DRC                                             58 errors             passed
RTL check                                       2,407 unproved        passed
hold buffers                                    8,613                 3,510
``clk`` insertion / skew at SS                  583.7 / 154.1 ps      517.3 / 118.9 ps
SRAM clock lead at SS                           44.0 to 69.2 ps       14.9 to 98.0 ps
standard cells, routed                          112,598               106,929
routed utilization                              55.89%                55.75%
==============================================  ====================  ====================

The stitching and the gate copies cut the hold buffers by 59% and the tree's skew by a quarter, and the electrical margin took the slew
misses from 33 to 3. DRC passed with the port pins at the minimum width. Three things got worse. The six setup misses run from
``grid_tdata`` into ``u_ingest/port_data`` and depend on the port's clock arrival, which the tree now sets differently. The 22 hold misses
are SRAM write-data pins (``u_lane_2/wr_word[86]`` to ``u_sram_a2/wd_in[86]``), whose clock lead moved out of its 40 to 80 ps window
with the new tree: the SRAM taps are chosen from the tree's arrivals before repair, and pair 3's SRAMs now lead by 98 ps while pairs 0 to 2
lead by only 15 to 25 ps. The remaining slew misses are scan-in pins driven by ``SDFHx1`` outputs in ``u_seq``, which only a stronger flop
or a buffer fixes.

Not run on r07: the fixed ECO stage, the release run of sign-off, and a second build from a clean checkout with the outline fixed.

