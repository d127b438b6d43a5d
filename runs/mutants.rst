Mutants of the all-modules draw
===============================

The sign-off's mutants check draws 30 mutants over every module of the RTL and needs 26 of them caught
by the testbench, so at most four may survive. The whole sign-off of commit ``059f2c8`` caught 25 of
30, with the control draw at 18 of 20 (passing). We took the five survivors of the all-modules draw one
by one, read each change in the RTL, and looked for an input that makes any port of ``dpt`` differ in
any cycle. None exists for any of the five, so the check stays open at 25 of 30 and no bench run was
added or changed.

Runs
----

Both runs were made on commit ``7c0191e``, whose RTL, testbench and cases are those of ``059f2c8``.

.. code-block:: text

   signoff run signoff/dpt.toml --only mutants -j 4 --out build/signoff/mut
   OPEN  mutants      1 of 2 items passed, 508 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   signoff run signoff/dpt.toml --only bench,coverage,mutants -j 4 --out build/signoff/mut2
   PASS  bench        14 of 14 items passed, 548 s
   PASS  coverage     3 of 3 items passed, 550 s
   OPEN  mutants      1 of 2 items passed, 1014 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The second run gives 99.8% of lines and 99.5% of branches, and all eleven runs together take 0.29 s
of simulation. Its ``mutants.csv`` has the same five survivors as the first:

.. code-block:: text

   0,all,survived,,"rtl/dpt_clip.sv:275: bit 5 of 'int'(exponent_h_3) + 5' inverted in 'bit_index < int'(exponent_h_3) + 5', in the logic of u_engine.u_clip.round_h (Yosys's $lt, pin B, bit 5 of 6)"
   3,all,survived,,"rtl/dpt_banks.sv:218: u_banks.bank_rd_word[69] stuck at 0 in 'bank_rd_word <= bank_rdata[read_bank_1];', in the logic of u_banks.bank_rd_word (Yosys's $mux, pin A, bit 69 of 128)"
   4,all,survived,,"rtl/dpt_queue.sv:44: 'offset[1:0] == 2'd3' stuck at 0, in the logic of u_engine.u_queue.data"
   9,all,survived,,"rtl/dpt_reciprocal.sv:90: u_intake.feed_active stuck at 1 in 'valid_0 <= 1'b0;', in the logic of u_intake.u_reciprocal.valid_0"
   23,all,survived,,rtl/dpt_regfile.sv:13: u_engine.valid_0 stuck at 1 at pin ren_in of u_engine.u_queue.u_queue_1.u_macro

Survivors
---------

Mutant 0 sits on the comparison for bit 2 of the height rounding term (the RTL as Yosys reads it
has one comparison for each bit). Bit 2 is set for every exponent from 0 to 26, with or without the
inverted bit, and the two differ only for exponents 27 to 29. The height exponent is the leading-one
position of ``|dh|``, a 16-bit slope, so it is at most 15 (the specification, section Reciprocals).

Mutant 3 clears bit 69 of the node-word register in every cycle without a bank read. A step reads its
node word in its cycle 0 unless it carries an error cause, so only error steps see a held word, and an
error step enters the clip array with a child mask of 0. Its entry and exit times are then never used,
because an error step ends the ray with a single error record built from its cause, slot and id.

Mutant 4 lets queue positions 3 and 7 take an entry index of 3 (outside the three pushed entries)
where the RTL takes 0. That index arises only when the position lies 3 or 7 above the push position,
and a push writes at most three positions (offsets 0 to 2), so the position's half of the register
file row is masked off in exactly those writes.

Mutant 9 sets the reciprocal unit's input valid in every cycle after reset. While the slope feed is
idle its index is 0, so each extra record rewrites record 0 of the last ray's buffer with the
reciprocal of that ray's ``du``, which is the value already there. The only extra writes that change a
stored record come right after a reset, into a buffer that the reset emptied. That buffer's next ray
writes its own record 0 later in the same pipeline, and it is handed to the engine only after its
record 3, so the stale value is overwritten before any use.

Mutant 23 reads queue register file 1 in every cycle. The read data are used only in cycle 1 of a
step, which always follows a cycle-0 read of the same row, so the extra reads are never captured.

Checks by hand
--------------

We applied each change by hand to a scratch copy of the RTL in the build folder, outside the
repository, and ran all eleven bench runs on it and on an unchanged copy with identical seeds. A
scratch copy of the testbench wrote every output of ``dpt`` in every cycle (``leaf_data`` and
``csr_rdata`` included, valid or not), together with a few internal signals, and the two traces were
compared line by line.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Internal effect in the eleven runs
     - Output lines that differ
   * - 0
     - none: the largest height exponent in a step is 12
     - 0 of 29,964
   * - 3
     - three steps saw the cleared bit (``rebuild`` twice, ``csr`` once), all error steps with mask 0
     - 0 of 29,964
   * - 4
     - none: pushes write one to three positions at offsets 0 to 2
     - 0 of 29,964
   * - 9
     - 26,728 extra record writes, of which 12 change a stored record (11 into an unused buffer after
       power-up, 1 after the core reset of ``reset_core``)
     - 0 of 29,964
   * - 23
     - none in the queue rows that steps take in cycle 1
     - 0 of 29,964

Every bench run passed on every copy.

Proofs with more time
---------------------

None of the five changes a port for any input, so the sign-off's own proof was tried with more time.
A scratch copy of ``signoff/dpt.toml`` in the build folder with ``patience = 24`` at the top level ran
``--only mutants`` into ``build/signoff/mut_p24``. Its proof command lines carry the same CPU limits
as those of the first run (20 s and 23 s for the two steps of each proof), the proof logs of the five
survivors are empty in both runs, and all five survived again. The setting changes no verdict and was
not kept. Note that the proof cuts instances out, so for mutant 0 the exponent comes from the ray-state
RAM macro and is unconstrained in the proof's model, where exponents of 27 to 29 do change a port. More
time cannot turn that one into a proof.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reached by an input
     - Tried
     - Result
   * - 0, ``dpt_clip.sv:275``
     - no, needs a height exponent of 27 to 29
     - trace comparison, proof with ``patience = 24``
     - survivor
   * - 3, ``dpt_banks.sv:218``
     - no, only error steps see a held word
     - trace comparison, proof with ``patience = 24``
     - survivor
   * - 4, ``dpt_queue.sv:44``
     - no, the changed data are masked off
     - trace comparison, proof with ``patience = 24``
     - survivor
   * - 9, ``dpt_reciprocal.sv:90``
     - no, the extra writes repeat the stored record or are overwritten before use
     - trace comparison, proof with ``patience = 24``
     - survivor
   * - 23, ``dpt_regfile.sv:13`` on ``u_queue_1``
     - no, the extra reads are never captured
     - trace comparison, proof with ``patience = 24``
     - survivor

What is open
------------

The check stays at 25 of 30, one short of the bar, and its row in ``signoff/pending`` now names this
run. The two survivors of the control draw (``dpt_scheduler.sv:159`` and ``dpt_engine.sv:785``) were
not looked at, since that draw passes at 18 of 20. The trace comparison covers the stimulus of the
eleven existing runs only. The reasons above are what rule out other inputs.
