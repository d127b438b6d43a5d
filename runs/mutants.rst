Mutants of the all-modules draw
===============================

The sign-off's mutants check draws 30 mutants over every module of the RTL and needs 26 of them caught
by the testbench, so at most four may survive. The whole sign-off of commit ``059f2c8`` caught 25 of
30, with the control draw at 18 of 20 (passing). We took the five survivors of the all-modules draw one
by one, read each change in the RTL, and looked for an input that makes any port of ``dpt`` differ in
any cycle. None exists for any of the five, so no bench run was added or changed.

We then read what the check itself leaves for each survivor. Its proof and its analysis of RAM pins
run under fixed CPU limits of 20 s and 23 s, which ``patience = 24`` does not lengthen, and the RAM-pin
analysis of survivor 23 reports a difference in the very cycle of the unused read. The units' own
assertions are not compiled into the mutant runs at all. The check stays open at 25 of 30, and its
rows in ``signoff/pending`` are now tool rows with the port-trace comparison below standing in.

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

Port-trace comparison
---------------------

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

On commit ``7c0191e`` the sign-off's own proof was then tried with more time. A scratch copy of
``signoff/dpt.toml`` in the build folder with ``patience = 24`` at the top level ran ``--only mutants``
into ``build/signoff/mut_p24``. Its command lines carried the same CPU limits as those of the first
run, the proof logs of the five survivors were empty in both runs, and all five survived again. Note
that the proof cuts instances out, so for mutant 0 the exponent comes from the ray-state RAM macro and
is unconstrained in the proof's model, where exponents of 27 to 29 do change a port. More time cannot
turn that one into a proof.

What the check ran on each survivor
-----------------------------------

Three runs were made on commit ``dac84a8``, whose RTL and testbench are those of the release. The
second is a scratch copy of ``signoff/dpt.toml`` in the build folder with ``patience = 24`` at the top
level. It ends ``FAIL`` rather than ``OPEN`` only because the pending row's key names the file
``dpt`` and not the copy. The third is revision B's configuration.

.. code-block:: text

   signoff run signoff/dpt.toml --only mutants -j 4 --out build/signoff/mut
   OPEN  mutants      1 of 2 items passed, 486 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   signoff run build/cfg/dpt_p24.toml --only mutants -j 4 --out build/signoff/mut_p24
   FAIL  mutants      1 of 2 items passed, 486 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   signoff run signoff/dpt-b.toml --only mutants -j 4 --out build/signoff/mut_b
   OPEN  mutants      1 of 2 items passed, 511 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Each ``mutants.csv`` names the same five survivors as before. The height rounding term now sits on
line 287 of ``rtl/dpt_clip.sv``, since the reset guard of the clip array's check moved it. The three
files agree on the verdict of all 51 mutants (the replaced one included), and the two of revision A
differ only in which bench run caught 23 of them first. Revision B's folder carries the same limits,
and its analyses of the five survivors end in the same way as those shown below.

For each survivor the folder holds its last bench run (``runs/N.log`` and ``.cmd``), the analysis that
sets aside changes of RAM pins (``proofs/spreadN.log``, ABC's ``pdr`` under ``prlimit --cpu=23``) and
the proof of equivalence (``proofs/proofN.log``, ABC's ``dprove`` under ``prlimit --cpu=20``). The
models of both are deleted after the run, so neither can be repeated from its ``.cmd``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Bench runs
     - RAM-pin analysis, last line of ``spreadN.log``
     - Proof, ``proofN.log``
     - Ended by
   * - 0, ``dpt_clip.sv:287``
     - 11 pass, the last ``test=rebuild``
     - ``9 : 0 16 13 10 7 6 5 24 238 1084  13  1375  15.68 sec``
     - empty
     - both CPU limits
   * - 3, ``dpt_banks.sv:218``
     - 11 pass
     - ``9 : 0 17 8 8 5 4 4 15 232 1046  9  1281  15.71 sec``
     - empty
     - both CPU limits
   * - 4, ``dpt_queue.sv:44``
     - 11 pass
     - ``10 : 0 62 149 368 234 69 417 465 382 21 157  391  807  19.86 sec``
     - empty
     - both CPU limits
   * - 9, ``dpt_reciprocal.sv:90``
     - 11 pass
     - ``8 : 0 114 256 245 144 90 380 307 858  98  824  20.16 sec``
     - empty
     - both CPU limits
   * - 23, ``dpt_regfile.sv:13`` on ``u_queue_1``
     - 11 pass
     - ``Output 0 of miter "spread" was asserted in frame 0.  Time =     0.06 sec``
     - empty
     - a difference in frame 0, then the proof's CPU limit

The ``pdr`` logs print one progress line per step of the search and end in a verdict when the search
ends, as for control mutant 96, which the same analysis replaced: ``Property proved.  Time =  0.08
sec``. The logs of survivors 0, 3, 4 and 9 stop in mid-search 15 to 20 s in, and each was written 22
to 23 s after its command file, which is the 23 s limit with ABC's reading of the model. An ABC run
that ends normally writes at least its command-line header, as in every proof log of a caught mutant.
The empty proof logs therefore mean that each ``dprove`` was stopped, by its 20 s limit, before it
wrote anything. These are our readings of the logs, since the check reports neither limit.

Survivor 23 is the case that the sign-off's help on function checks (section mutants) describes as
set aside: an extra read of a kit RAM whose data no output uses. The queue register files are the
platform's own ``fakeregfile_64x64``. The analysis found a difference in frame 0, which is the cycle
of the extra read itself. Read data reach the macro's output only one cycle later, so that
difference can only come from the changed ``ren_in`` pin. The help names the RAMs that it knows by
their pin names (fakeram, OpenRAM, IHP). This macro's LEF pins are ``wclk``, ``wen_in``, ``ren_in``,
``raddr_in`` and ``rdata_out``, where the kit's fakeram macros have ``clk``, ``ce_in``, ``we_in``,
``addr_in`` and ``rd_out``, and we take it that the analysis does not know these pins. The analysis
itself is not in the output folder, so this step was not seen.

Patience
--------

The sign-off's general help says that ``patience`` multiplies every tool's time-out. ``signoff validate
build/cfg/dpt_p24.toml`` accepts the copy (``The keys, types and limits are valid.``), but no command
line of the mutants check changes with it. All 141 command files of the two folders are the same,
apart from the folder name and the bench run that caught each of 23 mutants first.

.. list-table::
   :header-rows: 1

   * - Limit on the command line
     - Files
     - Without ``patience``
     - ``patience = 24``
   * - each proof (``proofN.log.cmd``)
     - 51
     - ``prlimit --cpu=20``
     - ``prlimit --cpu=20``
   * - each RAM-pin analysis (``spreadN.log.cmd``)
     - 9
     - ``prlimit --cpu=23``
     - ``prlimit --cpu=23``
   * - each bench run (``bench0/test=*.sh``)
     - 11
     - ``ulimit -S -t 10``
     - ``ulimit -S -t 10``
   * - the whole check
     -
     - 486.5 s
     - 485.6 s

The bench check shows nothing either. ``--only bench`` with both files (``build/signoff/bench_p1``
and ``build/signoff/bench_p24``, 280 s each, 14 of 14 items passed) wrote 14 command files each, the
same in both, and none of them carries a limit. Patience may still lengthen a wall-clock time-out that
the sign-off keeps to itself, but none can be seen in its output. The limits that stopped the
survivors' analyses are the CPU limits on the command lines, and patience leaves them as they are.

Assertions in the mutant runs
-----------------------------

Survivor 23's repeat command runs the bench binary of the check with the mutant's number:

.. code-block:: text

   prlimit --fsize=50000000 --core=0 --stack=1000000000 .../mutants/bench0/test=rebuild.sh
      +verilator+seed+1 +verilator+rand+reset+1 +test=rebuild +period_ns=0.943 +signoff_mutant=23

``bench0/build.log.cmd`` builds that binary from ``mutated.v``, which holds ``dpt`` as Yosys's flat
netlist with the candidate mutants behind ``+signoff_mutant``. Yosys read the RTL with
``read_slang ... --ignore-assertions`` and then ran ``chformal -remove`` (``read_slang.ys``), and
``mutated.v`` contains no assertion. The command also lists the unit files of ``rtl/``, but only for
a copy of the top under another name that the bench does not instantiate. Eight messages of the
units' checks that the bench check's own build contains, ``read and written in one cycle`` among them,
are in none of the mutant build's files, while the testbench's ``BENCH PASS`` is.

To see it run, we added a check to ``dpt_queue`` in a scratch copy of the RTL under
``build/scratch/probe`` that fails at the first queue read, and built it with both of the check's
compile commands. The mutant bench passed ``test=rebuild`` with ``+signoff_mutant=23`` and with no
mutant (``BENCH PASS``, no error). The bench check's build of the same copy failed at once:

.. code-block:: text

   [185000] %Error: dpt_queue.sv:127: Assertion failed in dpt_tb.dut.u_engine.u_queue: probe: queue row 0 read

The units' assertions therefore take no part in the mutants check, and a new one cannot catch a
survivor, so we added none and the RTL is unchanged. Only the testbench and the macro models in
``rtl/macros`` are compiled as written. A macro model sees its own pins but not whether a step takes
the data that it reads.

Ports
-----

We found no input that reaches a port through any survivor beyond the reasons given under
Survivors, so the bench is unchanged. The draw, its seed, the design and the bars are as they were.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reached by an input
     - Tried
     - Result
   * - 0, ``dpt_clip.sv:287``
     - no, needs a height exponent of 27 to 29
     - trace comparison, proof and RAM-pin analysis read
     - survivor
   * - 3, ``dpt_banks.sv:218``
     - no, only error steps see a held word
     - trace comparison, proof and RAM-pin analysis read
     - survivor
   * - 4, ``dpt_queue.sv:44``
     - no, the changed data are masked off
     - trace comparison, proof and RAM-pin analysis read
     - survivor
   * - 9, ``dpt_reciprocal.sv:90``
     - no, the extra writes repeat the stored record or are overwritten before use
     - trace comparison, proof and RAM-pin analysis read
     - survivor
   * - 23, ``dpt_regfile.sv:13`` on ``u_queue_1``
     - no, the extra reads are never captured
     - trace comparison, proof and RAM-pin analysis read
     - survivor

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (commit ``7c0191e``)
     - After (commit ``dac84a8``)
   * - All draw
     - 25 of 30, open
     - 25 of 30, open, the same five survivors
   * - Control draw
     - 18 of 20, pass
     - 18 of 20, pass
   * - What stopped the proofs
     - logs empty, not followed up
     - the 20 s CPU limit of each ``dprove``, the same at ``patience = 24``
   * - RAM-pin analysis
     - not read
     - survivors 0, 3, 4 and 9 stopped by the 23 s CPU limit, and 23 by a difference in frame 0
   * - Unit assertions in the mutant runs
     - not known
     - not compiled in
   * - Pending rows
     - a miss, with the proofs settling none
     - tool rows, with the port-trace comparison standing in

What is open
------------

The check stays at 25 of 30, one short of the bar, on both revisions. With the new rows, ``signoff
run signoff/dpt.toml --only mutants -j 4`` on commit ``aa38e4a`` ends ``OPEN`` in 488 s, and the
same with ``signoff/dpt-b.toml`` in 500 s. No RTL, testbench or case changed, so coverage,
``bench-random`` and synthesis were not run again, and the bench check ran only for the patience
comparison above. We did not run the proofs with longer limits ourselves, because their models are
deleted after each run. That survivor 23's analysis does not know the register file's pins is our
reading of its frame-0 line and of the pin names, and was not seen in the analysis. The two
survivors of the control draw (``dpt_scheduler.sv:159`` and ``dpt_engine.sv:785``) were not looked
at, since that draw passes at 18 of 20. The port-trace comparison covers the stimulus of the eleven
existing runs only, and the reasons under Survivors are what rule out other inputs.

Signoff 1.6d
------------

The sign-off command on the machine is now version 1.6d, so the check was run again on revisions A and B,
the grade and revision B1 (``--only mutants -j 4``). Revisions A and B and the grade give release 1.2's
verdicts survivor for survivor: 25 of 30, control 18 of 20, ``prlimit --cpu=20`` on 51 command files
and ``--cpu=23`` on 9, empty proof logs for the five survivors, RAM-pin analyses of survivors 0, 3, 4
and 9 that stop mid-search, and survivor 23's analysis ending ``Output 0 of miter "spread" was asserted
in frame 0``. Their rows stay 'tool:' rows. Revision B1 gives the same draw and survivors, but the
analysis of survivor 9 now ends ``Output 1 of miter "spread" was asserted in frame 17`` after 1.84 s,
a difference in the check's own model, which cuts the RAMs out and starts from zeros. Its run no
longer shows the lines of the row ``dpt:mutants``, so ``dpt-b1:mutants`` is now a plain listed miss.

Revision C's draw
-----------------

Revision C puts a clock gate in front of every SRAM clock pin, which gives the draw new places in the
SRAM wrappers. We ran the check on the patched copy that ``make revision-c`` builds, with signoff 1.6d,
and ran revision B1's configuration again for comparison.

.. code-block:: text

   signoff run signoff/dpt-c.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-c
   PASS  bench        15 of 15 items passed, 867 s
   FAIL  mutants      1 of 2 items passed, 1494 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

   signoff run signoff/dpt-b1.toml --only mutants -j 4 --out build/signoff/mutants-b1
   OPEN  mutants      1 of 2 items passed, 636 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Revision C's draw is B1's except at the two new clock gates. The other 28 mutants of the all draw have
B1's changes and verdicts (B1's 19 to 23 are 20 to 24 here, and 25 to 27 are 26 to 28). The control
draw is B1's number for number, with 18 of 20 caught and survivors 90 and 109.

.. list-table::
   :header-rows: 1

   * - Place
     - Revision B1 (release 1.2)
     - Revision C
   * - Ray-state memory
     - 28, ``valid_0`` stuck at 0 at ``ce_in``, caught
     - 19, ``scan_en`` inverted at the clock gate's SE pin, set aside and redrawn as 30
       (``dpt_clip.sv:315``, caught by ``test=latency``)
   * - Queue register files
     - 24, ``valid_0`` stuck at 1 at ``ren_in`` of ``u_queue_1``, survived
     - 25, ``scan_en`` inverted at the SE pin of ``u_queue_0``'s read clock gate, survived
   * - Survivors of the all draw
     - 0, 3, 4, 9 and 24
     - 0, 3, 4, 9 and 25

The proof logs of survivors 0, 3 and 4 are empty and their RAM-pin analyses stop mid-search, as
before. For survivor 9 the analysis ends ``Output 1 of miter "spread" was asserted in frame 8``
(frame 17 in B1's run). Its model cuts the RAMs out and starts from zeros rather than from reset, and
it is deleted after the run, so we could not tell which output that is. Survivor 25's proof ends
``SATISFIABLE`` at once, and its analysis ends in frame 0. The change shows on the register file's
read clock pin, which the analysis does not take for an idle RAM pin, although it set aside the same
change on the ray-state memory's gate (mutant 19).

We applied the five changes by hand to a scratch copy of revision C's RTL in the build folder, behind
plusargs, and ran the twelve bench runs at ``+seed=1``, 2 and 3 with every output of ``dpt`` traced in
every cycle.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Internal effect
     - Output lines that differ
   * - 0, ``dpt_clip.sv:287``
     - none, the largest height exponent in a step is 12
     - 0 of 97,763
   * - 3, ``dpt_banks.sv:223``
     - not counted
     - 0 of 97,763
   * - 4, ``dpt_queue.sv:45``
     - not counted
     - 0 of 97,763
   * - 9, ``dpt_reciprocal.sv:90``
     - not counted
     - 0 of 97,763
   * - 25, ``dpt_regfile.sv:25``
     - 24,250 extra read clock edges on queue register file 0 at seed 1, all with ``ren_in`` low
     - 0 of 97,763

Every run passed on every copy. Without a mutant, seeds 1 and 2 of ``test=workload`` differ in 4,388
lines, so the comparison does see a difference. Survivor 25 only opens a clock gate, so it costs
power and nothing else. No input reaches a port through any of the five, so we wrote no extra bench
(one under ``[[extra_bench]]`` would count for the check but not at a release), and ``dpt-c:mutants``
is a listed miss at 25 of 30. The scratch copy and its scripts are not in the repository. Gate
simulation of the mutants and the control draw's two survivors were not looked at.
