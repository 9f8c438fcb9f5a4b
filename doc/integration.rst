Integration notes
=================

The modem carries one ``dulcimer_sic`` macro. This page lists what the chip's integration must provide and what it can rely on.
The hand-off views (GDS, LEF, Liberty for each corner, the netlist, SPEF and the SDC of each mode) come from the routed database, which no run has produced yet.

Placement and pins
------------------

The ingest port is on the west edge, towards the OFDM demodulator, and the result stream is on the east edge, towards the positioning engine.
The register ring, the clocks, the resets and the scan ports are on the north edge.
Signals use M2 to M7 inside the block. M8 and M9 are free for the chip's power grid over the whole macro.

Power
-----

``VDD`` and ``VSS`` are M7 straps across the macro. The chip's M8 straps must cross them and drop vias onto every strap they cross.
The block's static drop analysis feeds each net at those crossings, and its share of the 3% drop budget is stated with the run in ``runs/``.
Each SRAM is counted at 4 mW, as if it were accessed every cycle.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other. The block synchronizes ``rst_n`` and ``ring_rst_n`` itself,
so either may be asserted and released at any time. ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
The block does not assume that ``clk`` is running while the ring is used, but a commit is copied only while it is.

Two rules fall to the surrounding logic:

- The OFDM demodulator's grid stream must restart at a grid boundary whenever the block's core reset is applied. The block counts beats per grid and rejects a grid whose length differs from the configured shape, but the tail of a grid cut by a reset is accepted when its length happens to match the next shape.
- The ring master sends at least one idle cycle after power-up and after a ring reset, and treats a frame that comes back without its acknowledge bit as refused.

Timing
------

The port budgets are 650 ps outside the block on the ingest port (data, valid and last in, ready out), 450 ps on the result stream in both directions,
and half the ``ring_clk`` period on the ring. They count from the mean arrival of ``clk`` at the block's registers, which the Liberty views include.

Scan
----

There are eight chains, seven on ``clk`` and one on ``ring_clk``, between ``scan_in[i]`` and ``scan_out[i]``. ``scan_en`` selects shift and also enables the clock gates.
ASAP7's scan flops have only an inverted output, so a chain inverts its data once per flop, and a chain of odd length returns the complement of what went in.
