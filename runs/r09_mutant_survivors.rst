Mutant survivors of run r07
===========================

Sign-off's mutation check in run r07 left five of its 54 mutants alive. We applied each one by hand to a scratch copy of the RTL,
built it with sign-off's own bench models, and ran all 12 bench runs of ``design.json`` with extra monitors in the scratch copy only.
One monitor folds every clk-cycle value of ``grid_tready``, ``res_tvalid``, ``res_tdata``, ``res_tlast`` and every ``ring_out`` word
into one hash a run, so that it also sees a change of timing alone.

===  ==========================================================  ================================================================
no   mutant                                                      effect at the ports
===  ==========================================================  ================================================================
6    ``sic_residual_ram.sv:71``, ``eng_owns[0] | eng_owns[1]``    none: hashes equal in all 12 runs
     stuck at 1 (``u_ram.read_q``)
16   ``sic_prs_gen.sv:365``, ``row_units_q[3]`` inverted           none: hashes equal in all 12 runs
31   ``sic_seq.sv:529``, bit 2 of ``hazard_age_q + 1`` inverted    records after a cancellation come out 3 cycles earlier each, in
                                                                 the 5 runs with 16-element grids; content unchanged
99   ``sic_seq.sv:569``, ``det_pass_first_q`` resets to 1          none: hashes equal in all 12 runs
105  ``sic_lane.sv:152``, ``det_valid && det_pass_first`` stuck    none: hashes equal in all 12 runs
     at 1 (``u_lane_3.det_inc_q``)
===  ==========================================================  ================================================================

Why each one is masked:

- 6. The sequencer never asks for a read while ``eng_busy`` is low. Cancellation reads end with the row that carries
  ``canc_last_read``, detection reads end with the last element of pass 7, and ``running_q`` drops only in S_FINISH after both.
  A monitor counted 0 engine reads while idle against 116,224 while busy in one run.
- 16. In the synthesized model the inverted output also feeds the flop's hold path, so the stored bit flips every cycle it is not
  loaded. The lane takes its unit only at tap 3, seven cycles after every row load, where the bit is right again (1,536 takes, none
  wrong). A steady inversion of the same bit is caught by 11 of the 12 runs, so the bench does check this bit.
- 31. The hazard age counts 0, 5, 2, 7, so the stall after a cancellation read lasts 3 cycles instead of 6. The write-back is issued
  3 cycles after the read and the RAM's register stage keeps the two in order, so a detection read at read + 4 already sees the
  written word. The interface page asks only that such a read waits until the word is written back, which both designs do.
- 99. The register differs only from reset to the first detection read, which sets it to 1 anyway, and nothing uses it in between.
- 105. ``det_pass_first`` is never high without ``det_valid`` (element 1 never stalls), and with the flag low the forced load keeps
  ``det_inc_q`` and ``det_step_q`` and writes ``next_inc_q`` with the value it already holds.

No test was added, because a test that failed on any of them would have to assert the RTL's own cycle timing, which the
specification does not give. Mutant 31 could be killed only once the interface page states the record latency after a
cancellation. The five stay listed as survivors. The mutation check itself was not run again, because the RTL, the bench and
``design.json`` are unchanged since run r07 and the draw would repeat.

The whole bench passed after this work (``signoff run ... --only lock,design,bench``: 16 of 16 bench items, all 12 runs).
