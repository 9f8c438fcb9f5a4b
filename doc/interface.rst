Dulcimer-SIC interface
======================

This page defines what is seen at the ports and in the registers of ``dulcimer_sic``.
Everything here is binding for the RTL, the reference model and the testbench.
The arithmetic behind the reported figures is in the specification (``specification.rst``).

Ports
-----

===================  ====  =====  ========  ===============================================
port                 dir   width  clock     use
===================  ====  =====  ========  ===============================================
``clk``              in    1      --        core clock, 1.0 GHz
``rst_n``            in    1      async     core reset, active low
``ring_clk``         in    1      --        register ring clock, 100 MHz
``ring_rst_n``       in    1      async     ring reset, active low
``grid_tdata``       in    128    clk       grid beat, four elements
``grid_tvalid``      in    1      clk       grid beat valid
``grid_tlast``       in    1      clk       last beat of a grid
``grid_tready``      out   1      clk       ingest can take a beat
``res_tdata``        out   64     clk       result beat
``res_tvalid``       out   1      clk       result beat valid
``res_tlast``        out   1      clk       last beat of a record
``res_tready``       in    1      clk       positioning engine takes the beat
``ring_in_valid``    in    1      ring_clk  ring word valid
``ring_in_data``     in    16     ring_clk  ring word
``ring_out_valid``   out   1      ring_clk  forwarded ring word valid
``ring_out_data``    out   16     ring_clk  forwarded ring word
``scan_en``          in    1      --        scan shift enable, also the clock gates' test enable
``scan_in``          in    8      --        scan chain inputs
``scan_out``         out   8      --        scan chain outputs
===================  ====  =====  ========  ===============================================

Both streams follow the AXI4-Stream handshake: a beat moves on a rising ``clk`` edge where valid and ready are both high.
A sender never waits for ready before raising valid, and holds data, last and valid until the beat moves.
The scan outputs are tied low in the RTL and are stitched to the chains in the flow.

Grid ingest
-----------

A grid is one positioning occasion's de-staggered PRS grid, sent symbol by symbol.
It holds ``NSYM`` symbols of ``M`` resource elements each, so ``N = NSYM * M`` elements and ``N / 4`` beats.
``grid_tlast`` marks the last beat.

===========  ===========================
bits         element in the beat
===========  ===========================
31:0         element 4b, I in 15:0 and Q in 31:16
63:32        element 4b + 1
95:64        element 4b + 2
127:96       element 4b + 3
===========  ===========================

I and Q are 16-bit two's complement.
Element ``e`` of the grid is element ``e mod M`` of symbol ``e / M``.

The residual buffer has two halves, A and B, and each holds one grid.
Ingest fills them in turn, A first after a core reset, and writes beat ``b`` into word ``b[9:2]`` of SRAM slot ``b[1:0]`` of the half being filled.
It counts the beats written into the half and stops writing at 1,024.
A beat that arrives after 1,024 have been written is dropped, and the half's overrun flag is set.
The beat with ``grid_tlast`` closes the grid and marks the half full.
``grid_tready`` is high except while the core is in reset and while the half next in turn is still full or in use.
It falls one cycle after the beat with ``grid_tlast`` that leaves no free half, so one more beat can move, and the block holds that beat until its half is free.
For example, when halves A and B hold grids that wait for a commit and a third grid follows at full rate, the third grid's first beat moves at the edge after B's last beat.
It waits in the block until A is released and then goes into A as the grid's beat 0, unless a core reset drops it first.

When an occasion starts on a full half, the sequencer checks the grid against the shape of the pending configuration.
The grid is accepted when the beat count equals ``N / 4``, the overrun flag is clear, and the configuration is valid:
``M`` a multiple of 4, ``NSYM`` from 1 to 12, ``N`` from 16 to 4,096, ``NCAND`` at most 16, the first PRS symbol plus ``NSYM`` at most 14,
``COMB`` from 1 to 12, and every used symbol's k' below ``COMB``.
Otherwise the occasion does not run. The grid error count in status goes up by one, the half is released, and the pending configuration is consumed,
so that the next grid waits for the next commit. No record is sent for a rejected grid.

Every closed grid takes an occasion number, rejected ones and those with ``NCAND = 0`` too, so a gap in the numbers of the records shows a grid that sent none.

Examples: a grid of 1,020 beats for a 1,024-beat shape is rejected; so is a 1,124-beat stream made of the last 100 beats of a grid cut by a demodulator reset
followed by a complete grid, because its 1,025th beat sets the overrun flag.

Result stream
-------------

The block sends one record per candidate cell, in rank order, strongest first.
A record is two header beats followed by one beat per tap, and ``res_tlast`` marks its last beat.

Beat 0, record header:

========  =====================================================
bits      field
========  =====================================================
63        record start, always 1
62:59     rank, 0 for the strongest cell
58:55     candidate index in the configuration
54:43     PRS sequence ID of the cell
42:40     tap count, 0 to 4
39:32     occasion number (low 8 bits, counted from 0 after a core reset)
31:0      peak power of the reported detection
========  =====================================================

Beat 1, detection figures:

========  =====================================================
bits      field
========  =====================================================
63:33     0
32        1 when the taps come from the first pass on the untouched grid
31:16     cycles of the cancellation just before this redetection, 0 if none
15:0      cycles of the reported detection
========  =====================================================

Beats 2 and on, one per tap, in order of decreasing tap power:

========  =====================================================
bits      field
========  =====================================================
63:37     0
36:32     delay bin, 0 to 31
31:16     gain Q, 16-bit two's complement
15:0      gain I, 16-bit two's complement
========  =====================================================

Only beat 0 has bit 63 set, so a receiver can drop a record cut short by a core reset.
The cycle counts saturate at 65,535.
A detection is counted from its first residual read to the cycle in which its taps and gains are final.
A cancellation is counted from its first residual read to its last write-back.

``res_tready`` drives the load enable of the output register directly. ``res_tvalid``, ``res_tdata`` and ``res_tlast`` come from that register.
Back-pressure holds up to eight beats of records in the block's result buffer, behind the beat in the output register, and the occasion pauses in a report while that buffer is full.
An occasion whose last records are short can therefore end while they are still held.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A frame is two words on consecutive cycles with valid high: a header and a data word.
Frames may follow each other without a gap, and a cycle with valid low starts the pairing afresh.
The ring master sends at least one idle cycle after power-up and after it resets the ring.

Header word:

========  =====================================================
bits      field
========  =====================================================
15        1 for a write, 0 for a read
14        acknowledge, set by the node that executed the frame
13:8      node address; this block answers to 13
7:0       register address
========  =====================================================

Every word goes from ``ring_in`` to ``ring_out`` exactly two ``ring_clk`` cycles later.
A frame addressed to this block whose acknowledge bit is clear is executed, unless it is refused below.
The block sets the acknowledge bit of an executed frame, and for a read it replaces the data word with the register's value.
Other frames, and refused ones, pass unchanged, so the ring master sees a frame that comes back with its acknowledge bit clear as refused.

A frame is refused when its register address is not in the table, when it writes a read-only register,
when it writes a configuration register or ``COMMIT`` while a commit is in progress (``COMMIT`` bit 0 reads 1),
and when either of its words arrives while the ring node is in reset.
After a ring reset the node executes nothing until it has seen an idle cycle, so a data word is never taken for a header.
An idle cycle at or after the release of ``ring_rst_n`` counts, even while the node still sees the reset, so the master's one idle cycle right after the release is enough.

=======  ===========  ======  ========================================================
address  name         access  contents
=======  ===========  ======  ========================================================
0x00     ID           R       0x51C1
0x01     COMMIT       R/W     writing bit 0 as 1 starts a commit; bit 0 reads 1 while the commit is in progress
0x02     STATUS       R       core status, see below
0x03     SHAPE_M      R/W     12:0 elements per symbol, ``M``
0x04     SHAPE_NSYM   R/W     3:0 symbols in the grid, ``NSYM``
0x05     SHAPE_M0     R/W     10:0 PRS sequence start index ``m0``
0x06     SLOT         R/W     7:0 slot number in the frame, 11:8 first PRS symbol in the slot
0x07     NCAND        R/W     4:0 candidate count, 0 to 16
0x08     THR_LO       R/W     tap threshold, bits 15:0
0x09     THR_HI       R/W     tap threshold, bits 31:16
0x0A     GAIN_SCALE   R/W     unsigned gain scale
0x0B     COMB         R/W     3:0 comb size, 1 to 12
0x0C     KOFF0        R/W     subcarrier offset k' of symbols 0 to 3, four bits each, symbol 0 in 3:0
0x0D     KOFF1        R/W     k' of symbols 4 to 7
0x0E     KOFF2        R/W     k' of symbols 8 to 11
0x20+4i  CAND_ID      R/W     11:0 PRS sequence ID of candidate i (i = 0 to 15)
0x21+4i  CAND_INC     R/W     phase increment per subcarrier of delay bin 0
0x22+4i  CAND_STEP    R/W     phase increment per subcarrier from one bin to the next
=======  ===========  ======  ========================================================

Unused bits read as 0 and are ignored on writes. Writing a value out of range (``NCAND`` above 16, say) is taken as written, and the occasion check decides.

STATUS, refreshed from the core about every 8 ``ring_clk`` cycles:

========  =====================================================
bits      field
========  =====================================================
0         a committed configuration is pending
1         an occasion is running, until its last record has entered the result buffer
2         configured: a commit has been copied since the last core reset
7:4       grid error count, modulo 16
15:8      occasions ended since the last core reset, modulo 256, those with ``NCAND = 0`` included (rejected grids count in bits 7:4)
========  =====================================================

STATUS reads 0 after a ring reset until the first refresh, and after a core reset it shows the core unconfigured.
A refresh can be under way when a commit completes, so STATUS shows the new pending set at most 32 ``ring_clk`` cycles after ``COMMIT`` bit 0 has cleared.
A host that polls STATUS after a commit waits that long.

Configuration and occasions
---------------------------

The ring node keeps a shadow of the configuration registers. A commit copies the shadow into the core's pending set.
The start of an occasion moves the pending set into the active set, which the occasion uses to its end.
Requests that can meet are settled as follows.

- A commit during an occasion fills the pending set and changes nothing in the occasion in progress.
- A second commit before the pending set is used replaces it. Only the last one is used.
- A configuration write during a commit is refused, so the shadow that the core copies is the one that the commit found.
- An occasion starts only when a full half and a pending set are both present. A grid that arrives first waits for the commit, and a commit that arrives first waits for the grid.
- A rejected grid consumes the pending set, as described under grid ingest.
- An occasion start or a grid rejection in the same cycle as a commit uses the pending set as it stood before that cycle, and the commit becomes the new pending set.

Within an occasion the block detects every candidate on the untouched grid, ranks them by peak power (ties by the lower candidate index),
reports the strongest, and cancels it. Each further candidate is redetected on the cleaned residual, reported, and cancelled unless it is the last or has no tap.
The specification gives the arithmetic.

Cycle bounds for a 4,096-element grid:

======================================  =======
operation                               bound
======================================  =======
one detection (32 bins)                 32,800
one four-tap cancellation               4,200
a cancellation and the next detection   37,000
residual read to write-back             6
======================================  =======

The pair's bound is the time between the first beats of two consecutive records at the port, with ``res_tready`` high, so it
includes the bank lookup, the tap setup and the pipeline fill that the counts in beat 1 leave out.

Before its first detection an occasion prepares the first candidate's sequence, which takes ``P = 12 + NSYM * (27 + m0 / 32 + m0 mod 32)`` cycles,
and after the first pass the ranking takes ``NCAND * NCAND`` cycles. Each further candidate's sequence is prepared during the detection before it,
so the first-pass detections follow each other every ``8 * N + 27`` cycles, or every ``P + 3`` cycles where that is longer (only on grids of fewer than 180 elements).
With ``8 * N + 27`` cycles per detection, and with the configuration already pending and no occasion running, the first beat of the first record can move at
rising ``clk`` edge ``12 + P + NCAND * (8 * N + 27) + NCAND * NCAND`` after the one at which the beat with ``grid_tlast`` moved.
For example, a 4,096-element grid of 8 symbols with ``m0 = 2047`` takes ``P = 980`` cycles, and with 16 candidates the first record can move at the 525,968th edge.

The residual buffer serves requests that meet on one SRAM as follows.
Ingest writes only the half that no occasion uses. In the occasion's half, a cancellation write-back takes the SRAM port ahead of a detection read in the same cycle,
and a detection read of a word that the cancellation read within the last 6 cycles waits until that word has been written back.
A redetection therefore always reads the cancelled value.

Resets
------

Each reset is synchronized in its own clock domain. The block may see it up to three cycles late.

``rst_n`` low for at least 4 ``clk`` cycles resets the core.
``grid_tready``, ``res_tvalid`` and ``res_tlast`` go low first, and the core's datapath is reset one cycle later.
They stay low while the reset lasts, and ``res_tdata`` can change meanwhile.
On release the datapath leaves reset first. The first transfer after a core reset can move at the sixth rising ``clk`` edge after ``rst_n`` rises,
or at the seventh when the synchronizer resolves late.
A core reset ends any record in progress and any grid being ingested, empties both halves, clears the pending and active sets,
and the status then shows the core unconfigured. The tail of a grid cut by the reset is taken as a new grid. The occasion check rejects it when its length differs from the shape of the next configuration,
but a tail that happens to match is accepted, so the demodulator's stream must be restarted with the block's core reset (see the integration notes).
The core side of the commit and status handshakes is not reset, so a handshake in flight always completes its four phases.
A commit copied before ``rst_n`` rises, or at one of the first four rising ``clk`` edges after it, can be lost with the pending set.
STATUS bit 2 then reads 0, and the host commits again.

``ring_rst_n`` low for at least 4 ``ring_clk`` cycles resets the ring node.
It clears the shadow to zeros and STATUS, and drops a commit request.
A commit that the core had already copied stays in the pending set. One that it had not yet seen is not copied, so a commit is copied whole or not at all.
The core copies within a few ``clk`` cycles of the request, while the shadow stays unchanged for at least one ``ring_clk`` cycle after the reset stops execution.
Words keep passing from ``ring_in`` to ``ring_out`` during a ring reset, but no frame is executed.

Both resets may be applied together or apart, in any order.
