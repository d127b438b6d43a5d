Four-state reset run on the final netlists
==========================================

The four-state reset run simulates the block with every port idle, both
reset ports low from time zero for 16 core cycles, and then 400 cycles after
both ports rise together. Until now it ran on the RTL and on the synthesized
netlist. This run adds the routed netlist that the views hand off
(``6_final.v`` of each configuration), with ``make FLOW_VARIANT=<variant>
xcheck-final``. The routed netlist has a bench of its own,
``tb/xcheck_final_tb.sv``, which lists every unknown sample instead of the
first 20. The RTL and the synthesized netlist keep the project's bench
``tb/xcheck_tb.sv``, which is locked. The new target is part of ``make own-checks`` and of revision B1's
``make own-checks-b1``.

Judged outputs
--------------

The bench judges the outputs named in the interface, section Resets at the
ports. The specification, section Resets, gates the ready and valid
outputs from the moment a reset port falls, and the interface holds them low
until the domain's internal reset releases, no earlier than the fourth rising
edge of the domain's clock after the port rises. They are therefore judged at
every falling clock edge from the rise of the reset ports on, that window
included. ``csr_phase`` keeps toggling through both resets and starts from a
known phase when both are held.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - Low while
   * - ``ray_ready``, ``hit_ready``, ``disp_tready``
     - core
     - ``rst_n`` is low or its internal reset is not yet released
   * - ``leaf_valid``
     - core
     - the same
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
       ``csr_rvalid``
     - register
     - ``cfg_rst_n`` is low or its internal reset is not yet released
   * - ``csr_phase``
     - core
     - never, it toggles

``scan_out`` is sampled and counted but never judged. It is a test output on
``scan_clk``, and in a routed netlist each bit is the output of the last flop
of a chain, in 14 of the 16 chains a data register without reset, so it is
unknown after a functional reset by design. The RTL and the synthesized netlist tie it low,
which is why it passed there. The chains themselves are covered by the scan
shift simulation (``make scan-sim``). Revision B1's record had counted this
as an unknown control output, and its routed-netlist run was not counted.

Every unknown sample goes to ``final_unknowns.tsv`` beside the log (phase,
cycle, time, port, value, judged), samples during the reset hold too. Those
are listed but not judged, because the bench drives the reset ports low from
time zero, with no falling edge. Each judged unknown sample is also an error
line in the log, and the run ends ``XCHECK FAIL`` with the count. A run with
fewer than 400 samples after reset fails as well.

Results
-------

Each configuration's netlist is the flow's ``6_final.v`` in
``build/flow/results/asap7/dpt/<variant>``, from the layouts built on
23 December 2026 on commit ``47be1b0`` with the working tree's changes. The
make command ran with ``-o`` on the netlist, so that make took the layout as
it was and started no flow stage. The simulation is untimed (the kit's cell
models without specify blocks), so the bench's 0.943 ns clock stands for the
speed grade's 0.833 ns too. Each run took under a second at four threads.

Revision A
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Netlist
     - ``build/flow/results/asap7/dpt/a/6_final.v``
   * - Outputs judged
     - the 10 of the table above, 400 samples each
   * - Unknown judged samples
     - 0 (0 during the hold)
   * - ``scan_out``, not judged
     - unknown in all 400 samples, 14 of 16 bits
   * - Verdict
     - PASS
   * - Command
     - ``make FLOW_VARIANT=a -o build/flow/results/asap7/dpt/a/6_final.v xcheck-final``

Revision B
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Netlist
     - ``build/flow/results/asap7/dpt/b/6_final.v``
   * - Outputs judged
     - the 10 of the table above, 400 samples each
   * - Unknown judged samples
     - 0 (0 during the hold)
   * - ``scan_out``, not judged
     - unknown in all 400 samples, 14 of 16 bits
   * - Verdict
     - PASS
   * - Command
     - ``make FLOW_VARIANT=b -o build/flow/results/asap7/dpt/b/6_final.v xcheck-final``

Revision B1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Netlist
     - ``build/flow/results/asap7/dpt/b1/6_final.v``, with the macro models of
       revision B1's copy of the RTL
   * - Outputs judged
     - the 10 of the table above, 400 samples each
   * - Unknown judged samples
     - 0 (0 during the hold)
   * - ``scan_out``, not judged
     - unknown in all 400 samples, 14 of 16 bits
   * - Verdict
     - PASS
   * - Command
     - ``make FLOW_VARIANT=b1 -o build/flow/results/asap7/dpt/b1/6_final.v xcheck-final``

Speed grade dpt_1g2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Netlist
     - ``build/flow/results/asap7/dpt/1g2/6_final.v``
   * - Outputs judged
     - the 10 of the table above, 400 samples each
   * - Unknown judged samples
     - 0 (0 during the hold)
   * - ``scan_out``, not judged
     - unknown in all 400 samples, 14 of 16 bits
   * - Verdict
     - PASS
   * - Command
     - ``make FLOW_VARIANT=1g2 -o build/flow/results/asap7/dpt/1g2/6_final.v xcheck-final``

Revision C
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Netlist
     - ``build/flow/results/asap7/dpt/c/6_final.v``, with the macro models of
       revision C's copy of the RTL and the kit's model of the 15 ``ICGx5``
       SRAM clock gates
   * - Outputs judged
     - the 10 of the table above, 400 samples each
   * - Unknown judged samples
     - 0 (0 during the hold)
   * - ``scan_out``, not judged
     - unknown in all 400 samples, 14 of 16 bits
   * - Verdict
     - PASS
   * - Command
     - ``make FLOW_VARIANT=c -o build/flow/results/asap7/dpt/c/6_final.v
       -o build/revision_c/patched.stamp xcheck-final``

The second ``-o`` takes revision C's copy as it is. The copy is made again
whenever the originals change, and a new copy would be newer than the
synthesized netlist that the layout was built from, so a later flow command
would synthesize and lay out revision C once more. The copy's macro models
are the same files as the originals'.

Revision B's log, as the other passing runs print it:

.. code-block:: text

   XCHECK csr_bvalid: judged, 0 of 400 samples unknown after reset, 0 during the hold
   XCHECK csr_phase: judged, 0 of 400 samples unknown after reset, 0 during the hold
   XCHECK scan_out: not judged, 400 of 400 samples unknown after reset (cycles 16 to 415), 15 during the hold
   XCHECK reset ports rise in cycle 16, unknown samples listed in .../checks/b/xcheck/final_unknowns.tsv
   XCHECK PASS: 400 cycles after reset with no unknown control output, 10 outputs judged

In every routed netlist ``scan_out`` bit 15 reads 1 from cycle 20, and one
more bit reads 1 from cycle 3, during the hold (bit 3 in revisions A, B and
B1 and the speed grade, bit 2 in revision C). The other 14 bits stay
unknown.

Seen failing
------------

A copy of revision B's ``6_final.v`` had the D input of
``u_regs/bvalid_q$_DFFE_PP_``, the flop behind ``csr_bvalid``, taken from an
added inverter on its own QN, so that the flop keeps its power-up value and
no reset reaches it. The run on that copy failed:

.. code-block:: text

   ERROR: tb/xcheck_final_tb.sv:176: XCHECK cycle 415 (391.760 ns): csr_bvalid is x
   XCHECK csr_bvalid: judged, 390 of 400 samples unknown after reset (cycles 26 to 415), 0 during the hold
   XCHECK FAIL: 390 unknown samples of 10 judged outputs in 400 cycles after reset

All 390 samples are in the list file and in the log, not only the first 20.
The same cut on revision C's netlist gave the same 390 samples, so the
clock gates in front of the SRAMs do not hide an unknown there.
``csr_bvalid`` stays low for ten cycles after the ports rise, while the
register domain's internal reset still gates it, as the interface requires.
The command was ``make FLOW_VARIANT=b
XCHECK_FINAL_NETLIST=<copy> XCHECK_BUILD=<scratch folder> xcheck-final``.
The checks' own tests (``tests/test_checks.py``) pass under pytest with the
locked bench on the RTL and synthesized netlist.

Not checked
-----------

* Only idle ports and one reset of both domains together. A reset of one
  domain alone, and unknowns that only traffic brings out, are not covered.
* Samples during the reset hold are listed, not judged.
* ``scan_out`` is not judged. The scan shift simulation takes the placed
  netlist, except in revision B1's own checks, which give it the routed one,
  so the chains of the routed netlists of revisions A, B and C and the speed
  grade are not shifted by the project's own checks.
* The runs are untimed.
