Revision B1 patches
===================

Revision B1 is revision B's layout changed in metal only for version 2 of
the register map. ID reads 0x44505402, and CONTROL gains bit 2, LEAF_HOLD
(RW, reset 0 by ``cfg_rst_n``). While the bit is 1 no new record enters the
leaf output register, and a record already presented stays on
``leaf_valid`` until ``leaf_ready`` takes it. The RTL, testbench and
documents of revision B stay as they are, so that make rebuilds revision B's
base, and the change lives in the three patches in this folder.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``dpt_regs.sv`` holds LEAF_HOLD beside RAY_EN and DISP_EN, reads it
       back in CONTROL and returns the new ID. ``dpt.sv`` gates it with
       ``cfg_started`` as it does the port enables, and ``dpt_engine.sv``
       passes it to ``dpt_leaf_fifo.sv``, where it joins the FIFO's empty
       term. The ``leaf_ready`` path is not touched.
   * - ``bench.patch``
     - ``dpt_tb.sv`` expects the new ID and the CONTROL read-back with bit
       2, and adds the run ``+test=leaf_hold`` on the stall case.
       ``unit/engine_tb.sv`` ties the new engine input to 0.
   * - ``doc.patch``
     - Specification, sections Leaf output, Clocking and Throughput and
       latency. Interface, sections Register map, ID, CONTROL and Resets at
       the ports.

The reference model has no register map, so it needs no patch. The bench
reads its cases from the copy, which holds ``tests/cases`` unchanged.

``make eco-b1`` copies ``rtl``, ``tb``, ``doc``, ``model`` and ``tests``
into ``build/eco/b1`` and applies the patches there with ``patch -p1`` and
no fuzz. A hunk that does not apply stops make. The copy is made again when
a patch or an original file changes. ``design_b1.json`` names the patched
copy, and ``make function-b1`` runs the sign-off's design and testbench
checks on it with ``signoff/dpt-b1.toml``.

The new run writes CONTROL as software for version 1 does and checks that
records keep flowing. It then sets and clears LEAF_HOLD with a record
presented and the leaf FIFO full, during traffic and across a register
reset. A monitor checks that only the record presented when the write
completed may leave while the bit is 1. The run was seen to fail on two
scratch copies of the patched ``dpt_leaf_fifo.sv``, built as the sign-off
builds the bench. With the hold left out of ``load``, records left under the
hold (7 errors), while release 1.1's eleven runs still passed. With
``leaf_valid`` gated by the hold, ``leaf_valid`` fell before ``leaf_ready``
(21 errors).

A patch is remade from an edited copy with ``diff -u``, labelled
``a/PATH`` and ``b/PATH`` relative to the repository root.
