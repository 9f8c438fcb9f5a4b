Dulcimer-SIC specification
==========================

Dulcimer-SIC is the PRS successive interference canceller of the handset modem's positioning subsystem.
It takes one positioning occasion's de-staggered PRS grid, finds up to four taps for each candidate cell,
subtracts the strongest cells from the grid in turn, and reports every cell's ID, taps and power.
The block is a single ASAP7 hard macro at 1.0 GHz with eight 256x128 single-port SRAMs and ``LANES = 4`` rotator-MAC lanes.
Ports, registers and record formats are in ``interface.rst``. This page gives the arithmetic, the operation and the implementation plan.

Arithmetic
----------

The reference model (``model/``) follows this section bit for bit, and so does the RTL.
``>>>`` is an arithmetic shift right (a floor division by a power of two).
``sat16`` and ``sat32`` clamp to the signed range of that width.

PRS sequence
~~~~~~~~~~~~

The sequence is the length-31 Gold sequence of TS 38.211, section 5.2.1:

- ``x1(0) = 1``, ``x1(n) = 0`` for n = 1 to 30, ``x1(n+31) = x1(n+3) xor x1(n)``
- ``x2(n)`` = bit n of ``c_init`` for n = 0 to 30, ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``
- ``c(n) = x1(n+1600) xor x2(n+1600)``

For symbol ``s`` of the grid, with slot number ``n_slot``, first PRS symbol ``l_start`` and sequence ID ``nid``,
the symbol number is ``l = l_start + s`` and (TS 38.211, section 7.4.1.7.2)::

    c_init = (2^22 * (nid / 1024) + 2^10 * (14 * n_slot + l + 1) * (2 * (nid mod 1024) + 1) + (nid mod 1024)) mod 2^31

Element ``k`` of a symbol (k = 0 to M-1) uses sequence index ``m = m0 + k`` and the bits ``a = c(2m)``, ``b = c(2m+1)``.
The generator therefore starts each symbol with both registers advanced by ``1600 + 2 * m0`` steps.

Descrambling
~~~~~~~~~~~~

The PRS symbol is ``((1-2a) + j(1-2b)) / sqrt(2)``, which is a unit ``u`` times ``exp(j pi/4)``:

=====  =====  =====
a      b      u
=====  =====  =====
0      0      1
1      0      j
1      1      -1
0      1      -j
=====  =====  =====

The descrambler multiplies an element ``x = xI + j xQ`` by ``conj(u)`` with signs and swaps only,
giving a 17-bit pair ``d``: ``(xI, xQ)``, ``(xQ, -xI)``, ``(-xI, -xQ)`` or ``(-xQ, xI)`` for u = 1, j, -1, -j.
The missing ``exp(-j pi/4)`` is put back in the rotator, whose phase starts an eighth of a turn (8,192) ahead.
Reported gains therefore have the phase that TS 38.211's symbols give, not one rotated by 45 degrees.

Rotator
~~~~~~~

A phase is a 16-bit unsigned number, a full turn being 65,536. A delay bin has a phase increment ``f`` per subcarrier.
Element ``k`` of symbol ``s`` lies on subcarrier ``COMB * k + k'_s`` of the de-staggered grid, where ``k'_s`` is the symbol's comb offset, so its phase is::

    P = (8192 + (COMB * k + k'_s) * f) mod 65536

The phase restarts at every symbol with its start phase ``8192 + k'_s * f`` and steps by ``COMB * f`` from element to element.
Without the offset term, a staggered comb (for example comb 4 with offsets 0, 2, 1, 3) would give the symbols of one path phases 45 degrees apart and leave about 18% of the cell's power after cancellation.
Sine and cosine come from a quarter-wave table of 256 16-bit entries, ``T[i] = round(32767 * sin(2 pi i / 1024))``,
with ``Q(i) = T[i]`` for i below 256 and ``Q(256) = 32767``.
With ``a10 = P[15:6]``, quadrant ``q = a10[9:8]`` and index ``i = a10[7:0]``:

=====  ==============  ==============
q      sin             cos
=====  ==============  ==============
0      Q(i)            Q(256-i)
1      Q(256-i)        -Q(i)
2      -Q(i)           -Q(256-i)
3      -Q(256-i)       Q(i)
=====  ==============  ==============

Detection
~~~~~~~~~

A candidate has a sequence ID ``nid``, a bin-0 increment ``inc0`` and a bin step ``step``.
Bin ``b`` (0 to 31) uses ``f_b = (inc0 + b * step) mod 65536``. For each element ``e`` in order, with ``c``, ``s`` the cosine and sine of the element's phase for ``f_b``::

    pI = (dI*c + dQ*s + 1024) >>> 11
    pQ = (dQ*c - dI*s + 1024) >>> 11
    accI = sat32(accI + pI)
    accQ = sat32(accQ + pQ)

Both accumulators start at 0 for every bin, and the result is ``C_b = (accI, accQ)`` after the last element.
The order of the elements matters only through the saturation.

Power and taps
~~~~~~~~~~~~~~

The power of a bin is ``P_b = hI^2 + hQ^2`` with ``hI = accI >>> 16`` and ``hQ = accQ >>> 16``, a 32-bit unsigned number.
Bin ``b`` qualifies when ``P_b >= THR``, ``P_b > P_(b-1)`` (for b above 0) and ``P_b >= P_(b+1)`` (for b below 31).
The taps are the qualifying bins of highest power, at most four, in order of decreasing power, and the lower bin first when powers are equal.
The peak power of the detection is the first tap's power, or 0 without taps.

A tap's gain is::

    GI = sat16((accI * GAIN_SCALE + 2^23) >>> 24)
    GQ = sat16((accQ * GAIN_SCALE + 2^23) >>> 24)

A single path of gain ``g`` over ``N`` elements gives ``C`` close to ``16 * N * g``, so the host sets ``GAIN_SCALE = round(2^20 / N)`` to report ``g``.
For example a full grid of 4,096 elements uses 256.

Cancellation
~~~~~~~~~~~~

For each element and each tap ``t`` with gain ``G_t`` and increment ``f_t = (inc0 + b_t * step) mod 65536``, with ``c``, ``s`` from the element's phase for ``f_t``::

    reI_t = (GI*c - GQ*s + 16384) >>> 15
    reQ_t = (GI*s + GQ*c + 16384) >>> 15
    Y = sum over taps of (reI_t, reQ_t)

``y = u * Y`` uses the same sign-and-swap unit as the descrambler, forwards: ``(YI, YQ)``, ``(-YQ, YI)``, ``(-YI, -YQ)`` or ``(YQ, -YI)`` for u = 1, j, -1, -j.
The residual becomes ``rI = sat16(rI - yI)`` and ``rQ = sat16(rQ - yQ)``. Elements beyond ``N`` are not touched.

Occasion
~~~~~~~~

1. Detect candidates 0 to ``NCAND``-1, in index order, on the untouched grid.
2. Rank them by peak power, highest first, and the lower index first among equals.
3. Report rank 0 from its first-pass detection, then cancel it unless it is the only candidate or has no tap.
4. For each further rank, redetect on the current residual, report, and cancel unless it is the last or has no tap.

With ``NCAND = 0`` the occasion ends at once and sends no record.

Units
-----

=====================  ==========================================================================
module                 job
=====================  ==========================================================================
``dulcimer_sic``       top, ``LANES`` parameter, unit wiring
``sic_reset``          reset synchronizer and the port-then-datapath sequence of one clock domain
``sic_ingest``         input flops, skid buffer, beat count and overrun flag per half, write port
``sic_residual_ram``   eight ``sic_sram_256x128``, ping-pong halves, ingest and occasion access
``sic_sram_256x128``   wrapper of one ``fakeram_256x128``
``sic_prs_gen``        Gold sequence, symbol start states, QPSK units, row register for cancellation
``sic_lane``           rotator, complex multiplier, accumulators, residual read register, cancellation slice
``sic_peak``           bin powers, tap search, tap gains
``sic_seq``            pending and active configuration, occasion order, ranking, hazard check, records
``sic_result``         record buffer and the output register slice
``sic_ring``           ring node, configuration shadow, commit and status handshakes
``sic_sync``           synchronizer
``sic_clock_gate``     wrapper of one ``ICGx1_ASAP7_75t_R``
=====================  ==========================================================================

Size
~~~~

The statement of work estimated about 50,000 placed cells, from four lanes of about 10,000 cells and about 10,000 of shared logic.
Trial synthesis at four lanes counted 103,939 cells (``runs/r01_trial_synthesis.rst``), and sign-off counts 97,032 of run r04's
synthesized cells without buffers and ties.

======================  ====================================================
unit                    cells in trial synthesis
======================  ====================================================
each of four lanes      13,600 to 13,900 (1,400 of them the quarter-wave table)
``sic_seq``             13,187
``sic_peak``            12,074
``sic_prs_gen``         6,515
``sic_residual_ram``    4,634
``sic_ring``            3,471
``sic_result``          2,768
``sic_ingest``          1,650
======================  ====================================================

The lanes, the sequencer and the peak detector are each near twice their estimates. Three lanes would miss the 4,200-cycle cancellation bound, so four stay, and the planned size is
corrected to about 100,000 cells. The size check allows 1.5 times that. No function was cut or added to reach a count.

Reset sequence
~~~~~~~~~~~~~~

``sic_reset`` synchronizes its active-low input in two flops and gives two active-high outputs.
``rst_port`` rises with the synchronized reset and falls two cycles after it. ``rst_core`` rises one cycle after the synchronized reset and falls one cycle after it.
``rst_port`` holds the port handshakes low (``grid_tready``, ``res_tvalid`` and the ring node's execution), and ``rst_core`` clears the datapath.
Every flop other than the synchronizer's own has a synchronous reset or none.

Ingest to residual buffer and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sic_ingest`` writes through one port: ``wr_en``, ``wr_half``, ``wr_slot[1:0]``, ``wr_addr[7:0]`` and ``wr_data[127:0]``, at most one beat a cycle.
For each half it shows ``half_full``, ``half_beats`` (11 bits, the beats written) and ``half_overrun``, and it empties the half on a one-cycle ``half_release`` pulse from ``sic_seq``.
Halves are filled and consumed in turn, A first. ``half_full`` rises at least two cycles after the half's last write, which covers the write pipeline of ``sic_residual_ram``.

Sequencer to result
~~~~~~~~~~~~~~~~~~~

``sic_seq`` hands record beats to ``sic_result`` on ``rec_valid``, ``rec_data[63:0]``, ``rec_last`` and ``rec_ready``, with the stream handshake.
``sic_result`` buffers at least one whole record (six beats) and drives the ports from its output register.

Ring to core
~~~~~~~~~~~~

``sic_ring`` holds the shadow as a ``sic_pkg::cfg_t`` in the ring domain.
The commit crossing is a four-phase handshake through ``sic_sync``. On a rising synchronized request while its acknowledge is low,
the core side gives a one-cycle ``cfg_commit`` pulse in the ``clk`` domain, on which ``sic_seq`` copies the shadow into its pending set.
The shadow cannot change while the request or the acknowledge is high, so the copy is a qualified crossing.
The status crossing works the same way in the other direction: the ring side requests, the core side captures ``core_status[15:0]`` into a held register and acknowledges,
and the ring side copies the held register into STATUS on the rising synchronized acknowledge.

Reference model
---------------

``model/sic_model.py`` follows the Arithmetic section bit for bit in Python integers and numpy int64 arrays.
Floating point is used only to fill the quarter-wave table and to synthesize test grids.
The Gold generator jumps both registers ahead with power-of-two GF(2) matrices, the way the sequence generator does,
and ``model/test_model.py`` checks it against the bit-by-bit definition of TS 38.211 for several values of ``c_init``, ``m0`` and ``M``.
The rotator phase of every element is taken from its subcarrier ``COMB * k + k'_s``, in detection and in cancellation alike,
and a self-test checks it against a 16-bit accumulator that starts each symbol at ``8192 + k'_s * f`` and steps by ``COMB * f``.

The self-tests also cover the rotator at every phase, the descrambler, the tap rule, the occasion check, the packing of ``COMB`` and ``KOFF0`` to ``KOFF2``,
the occasion numbers, the occasion order and the record layout. Two of them synthesize grids from true TS 38.211 QPSK symbols,
with each element on its physical subcarrier of a staggered comb:

- A single path must be reported with the channel gain within 1 degree and 2%. With a start phase of 0 the test fails by 45 degrees.
- A three-path cell on comb 4 with k' = 0, 2, 1, 3, 0, 2, 1, 3 must be cancelled by more than 25 dB. The same grid detected and cancelled with every k' taken as 0 must stay below 15 dB and at least 10 dB short of that. The model reaches 55 dB with the offset term and 8 dB without it.

``python3 model/test_model.py`` runs them and exits non-zero on a failure.

The model writes the records as ``interface.rst`` lays them out, with the cycle counts of beat 1 (bits 31:0) as 0 because it does not predict timing.
It also counts every clamp of an accumulator, a tap gain and a residual component, so that a case can show that it exercises saturation.

``config_faults`` returns the rules of the occasion check that a configuration breaks, and ``OccasionSequence`` gives the occasion numbers from a core reset on.
A testbench hands it every closed grid in order, rejected ones too, and gets back the grid's occasion number and its expected result beats.
The number goes up by one for every grid, modulo 256, and ``core_reset`` starts it again at 0. The sequence also counts grid errors.

``model/gen_cases.py`` writes the testbench cases into ``tests/cases/`` from fixed seeds, and two runs give identical files.
Every case writes ``COMB`` and ``KOFF0`` to ``KOFF2``, and its records carry occasion number 0, as for the first grid after a core reset.
``tests/cases/MANIFEST.txt`` lists each case with its shape, comb, configuration, ranking and saturation counts.
Each case is held to the property in its purpose, and a case with a nonzero k' on a used symbol must give other records when the offset term is dropped.

============  ======  =====  ===============================  ==========  =======  ===========================================================
case          N       COMB   k' of the used symbols           candidates  records  purpose
============  ======  =====  ===============================  ==========  =======  ===========================================================
small_a       60      2      0, 1, 0                          3           3        ``m0`` = 24, symbol boundaries inside 16-element rows
small_b       60      1      0, 0, 0                          2           2        ``m0`` = 0, another configuration
small_c       60      6      3, 0, 5                          3           3        ``m0`` = 100, k' = 9 on unused symbol 3, which the check ignores
tiny          16      1      0                                3           3        redetection inside the 6-cycle hazard window
notap         40      3      2, 0                             2           2        a candidate below ``THR``, reported with no tap
gain          256     4      1, 3, 0, 2                       1           1        single path of known gain over true TS 38.211 symbols
workload      4,096   4      0, 2, 1, 3, 0, 2, 1, 3           4           4        four multipath cells, four-tap cancellations
saturate      4,096   12     11, 5, 0, 7, 2, 9, 4, 1          2           2        accumulator saturation in detection, residual saturation in cancellation
badshape      48      2      0, 1, 2                          2           0        a grid of the right length rejected by the occasion check
crowd_a       128     2      0, 1, 1, 0                       16          16       sixteen candidates, candidate 15 strongest
crowd_b       128     2      0, 1, 1, 0                       16          16       the same IDs and windows, candidate 15 ranked in the middle
============  ======  =====  ===============================  ==========  =======  ===========================================================

Where the text above leaves a choice, the model reads it as follows.

- Every rank after the first is redetected, even when nothing was cancelled before it, so beat 1 bit 32 is set only in the record of rank 0.
- The tap sum ``Y`` is kept at full width (19 bits for four taps) before the unit multiply, and only the residual is clamped.
- The phase of element ``k`` restarts at every symbol in cancellation as well as in detection.
- For N = 16 the rule ``round(2^20 / N)`` gives 65,536, which does not fit the 16-bit ``GAIN_SCALE``, so the tiny case uses 65,535 and its gains come out 0.002% low. Smaller grids report gains scaled down accordingly.
- A reported gain is the channel at subcarrier 0 of the de-staggered grid, the one that element 0 of a symbol with k' = 0 would occupy.
- The occasion check reads the k' of symbols 0 to ``NSYM`` - 1 only. A check on all twelve would reject small_c.
- ``COMB = 0`` breaks both the ``COMB`` range and the k' rule, so badshape breaks the k' rule alone, with k' = 2 on symbol 2 at ``COMB = 2``. Its grid has the configured length, and with k' = 0 on symbol 2 the same grid gives records.
- Grids take their occasion numbers in the order in which they close, which is the order in which halves are consumed. A grid still waiting at a core reset is emptied and takes no number.
- ``NCAND`` above 16 reads the candidates beyond 15 as zeros, since they have no registers, and the occasion check rejects the grid anyway.
- The expected records of a case carry occasion number 0. A testbench that plays a case later puts the number from ``OccasionSequence`` there, so a case played right after badshape carries 1.
