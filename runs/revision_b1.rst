Revision B1
===========

Revision B1 is revision B's routed layout changed in metal only, for version
2 of the register map: ID reads 0x44505402, and CONTROL gains bit 2,
LEAF_HOLD, which holds the leaf link at a record boundary. It took two steps.
Revision B's base first gained spare cells and was laid out, closed and
judged again. The change was then written against revision B's own routed
netlist as connections to those spares and made by a scripted ECO stage on
its routed database (``make FLOW_VARIANT=b1 gds``, ``flow/eco_b1.mk``). The
RTL, testbench and document changes are the patches in ``eco/b1``, which make
applies to a copy in the build folder.

.. image:: ../doc/layout_b1.png
   :width: 320
   :alt: Revision B1 over its cells, spare cells in green, the nets of the change in yellow

Figures come from the release 1.2 run (run record "Release 1.2 sign-off of
revisions A, B and B1 and the speed grade") unless a paragraph names another
run. The earlier runs named here were made on the same commits' flow and
gave the same layouts.

Spare cells in revision B's base
---------------------------------

The spares are placed by the power grid's hook, after the scan flop swap, so
their flops stay plain DFFHQNx1 off the chains. There are 47 islands on a
20 um grid over the free core area, each at the nearest legal place within
1.08 um of its grid point that is clear of macro halos, placement blockages
and tap cells; the other 30 points of the 7 x 11 grid had no room. An island
holds two DFFHQNx1, two INVx1, two NAND2xp5, two NOR2xp33, an AOI22xp5, an
OAI22xp5, an XOR2xp5, a BUFx2 and a TIELOx1, all LVT, 1.327 um2 in all, with
every input and the flops' clock pins on its tie cell. That is 611 cells and
62.4 um2, listed island by island in the generated table "Spare cells"
(``make spare-report``). We took the smallest width of each kind, so the
islands are smaller than the plan's 1.6 um2.

The floorplan adds up the spare area from the cell views and stops above the
ceiling. With the spares the starting utilization is 55.89% (10,071.6 um2 of
scan netlist and 62.4 um2 of spares on 18,132.0 um2 of free area), under the
56% ceiling. In a trial variant at a 55% ceiling the floorplan stopped:

.. code-block:: text

   Error: pdn.tcl, 9 spare_cells: starting utilization 55.89% is over the ceiling of 55.00%

and ``check_floorplan.py --ceiling 0.55`` failed on revision B's floorplan too.

Revision B was then laid out again from its floorplan. The tree builder did
not meet the dont_touch trap of spare flops (ODB-0370), because their clock
pins are on the tie net and on no clock net. The repair warns at every stage
that the 47 tie cells drive 25 pins each and leaves them, as they are
dont_touch (the warning is quoted in the notes of ``tools/``). The frozen
check of ``dpt-b`` against revision A lists ``spare_*`` as its one
exception and passes with 94 changes allowed (the spare flops, which it
counts as added registers).

.. list-table:: Revision B before and after the spare cells (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Setup, SS
     - +26.9 ps
     - +33.4 ps
   * - Hold, FF, functional and shift
     - +6.3 ps, +5.8 ps
     - +7.8 ps, +7.8 ps
   * - Hold, SS
     - +27.2 ps
     - +18.0 ps
   * - Cell area
     - 11,699.8 um2
     - 11,859.8 um2
   * - Wire
     - 536,572 um
     - 535,907 um
   * - ``core_clk`` skew and insertion (own check)
     - 17.9 ps, 278.4 ps
     - 22.0 ps, 280.1 ps

The worst hold path is now ``scan_in[10]`` to
``u_ray_table/row[3].row_position[50]/SI`` at every corner. No flow setting
was changed.

The patch
---------

No tool computes a functional patch, and a fresh synthesis of the changed
RTL matches revision B's sized and repaired netlist nowhere gate for gate.
``scripts/eco_patch.py`` therefore finds the nets that the change joins in
revision B's own netlist. It starts from named registers (``ray_enable``,
``rdata_q[0..2]``, the leaf FIFO's ``pop``) and checks each net by a
bit-parallel simulation of the cells' Liberty functions: the CONTROL write
select and its inverse, write data bit 2, the register reset inverted, the
FIFO's empty term (write pointer equal to read pointer, or core reset) and
two partial decodes each for read addresses 0 and 1. It takes only nets that
have no wire on M6 or above. The one exception, ``cfg_started``'s QN, is
taken through a spare buffer beside its driver. Each new gate is the nearest
free spare of its kind to the cells it joins. A lookup that does not find
exactly what it expects stops the script; on revision B's release 1.1
netlist, which has no spares, it stopped with ``no spare cells named
spare_*``.

The change in gates:

* LEAF_HOLD: ``hold_next = OAI22(!select, NAND2(wdata[2], !cfg_rst), select,
  hold_n)`` into the spare flop ``spare_0_2_dff_1``, whose QN is ``hold_n``
  and whose clock joins the nearest leaf net of the ``cfg_clk`` tree,
  ``clknet_leaf_0__015538_``.
* Into the leaf FIFO: ``hold_core = NOR2(hold_n, cfg_started_n)``, and the
  empty term becomes ``INV(NOR2(empty, hold_core))`` at the pop register's
  NOR2 and at both factors of the read pointer's hold select. The
  ``leaf_ready`` path is not touched.
* Read-back: bit 0 of ``rdata_q`` is cleared for the ID through the read
  pending factor of its read gate, ``INV(NAND2(pending, NAND2(decode_a,
  decode_b)))``; bit 1 is set for the ID, ``NAND2(!value_1, !read_id)``; bit
  2 is LEAF_HOLD at CONTROL, ``OAI22(NAND2(control_a, control_b), hold_n,
  !value_2, !value_2)``.

.. list-table:: Spares used (``build/flow/results/asap7/dpt/b1/eco_patch.tsv``)
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Function
   * - ``spare_0_2_dff_1``
     - DFFHQNx1
     - 53.1, 7.6
     - LEAF_HOLD flop
   * - ``spare_0_2_oai22``
     - OAI22xp5
     - 52.2, 7.6
     - its next state
   * - ``spare_0_3_nand2_0``
     - NAND2xp5
     - 70.3, 7.3
     - write data bit 2 and not reset
   * - ``spare_4_3_buf``
     - BUFx2
     - 71.9, 87.2
     - tap of ``cfg_started``'s QN
   * - ``spare_2_3_nor2_0``
     - NOR2xp33
     - 70.5, 47.3
     - hold for the core (LEAF_HOLD and ``cfg_started``)
   * - ``spare_3_4_nor2_0``, ``spare_3_4_inv_1``
     - NOR2xp33, INVx1
     - 90.6, 67.2 and 92.5, 67.2
     - empty term or hold
   * - ``spare_5_4_nand2_1``
     - NAND2xp5
     - 92.9, 107.2
     - read address 0, inverted
   * - ``spare_5_4_nand2_0``, ``spare_5_4_inv_1``
     - NAND2xp5, INVx1
     - 90.3, 107.2 and 92.5, 107.2
     - ID bit 0 cleared
   * - ``spare_5_5_nand2_0``
     - NAND2xp5
     - 110.3, 107.2
     - ID bit 1 set
   * - ``spare_5_5_nand2_1``
     - NAND2xp5
     - 112.9, 107.2
     - read address 1, inverted
   * - ``spare_5_4_oai22``
     - OAI22xp5
     - 92.2, 107.2
     - CONTROL bit 2 read-back

Six pins of revision B's gates moved to new nets: ``_062185_/A2``,
``_062186_/A1`` and ``_062187_/A1`` (the read gates of ``rdata_q[0..2]``),
``_099910_/A`` (the pop register's NOR2) and ``_099911_/A2`` and ``/A3`` (the
read pointer's hold select). The ECO touched 37 nets: 13 new ones, 16 of
revision B's logic nets that gained or lost a pin, the clock leaf net and
the tie nets of the 7 islands used.

Routing and masks
-----------------

``flow/scripts/eco_b1.tcl`` reads revision B's final database, releases each
used spare and its tie net from dont_touch for the edit, reconnects the
pins, and routes in an incremental session of the global router followed by
the detailed router. The touched nets keep their wires; the new branches are
held to M2 to M5 by the layout tool's per-net layer range, a hook in
``tools/``. It takes seconds. Four tries led there, each judged by comparing
every wire and via on M6 and above with revision B's DEF:

.. list-table::
   :header-rows: 1

   * - Try
     - Routing of the touched nets
     - Nets changed on M6 and above
   * - 1
     - wires destroyed and routed again, layer range set after the session starts
     - 6 (four lost M6 wires, two new nets took M6)
   * - 2
     - the block's layer range lowered to M5 before the session
     - 5,736 (every net with M6 or M7 wire was routed again; 3,092 violations; stopped)
   * - 3
     - wires kept, per-net layer range on every touched net
     - 4 (those with M6 wires were routed again)
   * - 4
     - as 3, the per-net range only on nets below M6, nets found below M6, one tap buffer
     - 0

The sign-off's frozen check of ``dpt-b1`` against revision B's final DEF
then reads:

.. code-block:: text

   PASS  frozen  base_layers 0 changes, ports 0, pins 0, outline 0,
                 layer/M6 0, M7 0, M8 0, M9 0, V5 0, V6 0, V7 0, V8 0
   figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 37

So only the masks of M1 to M5 and V1 to V4 change. The wire grew by 512 um
(M2 +52, M3 +131, M4 +217, M5 +112 um); M6 and M7 are 87,479.3 and 46,154.6
um, as in revision B. The detailed router left no violation.

Timing before and after the change
----------------------------------

The sign-off's figures of revision B1 equal revision B's: setup +33.4 ps at
SS, hold +7.8 ps at FF in both modes, +18.0 ps at SS. By path class, with
the layout tool's timer (``make timing-classes``), the change moves three
figures by 0.2 ps and adds one endpoint, the LEAF_HOLD flop:

.. list-table:: Path classes that changed (worst slack, ps; endpoints under 30 ps)
   :header-rows: 1

   * - Corner and class
     - Revision B
     - Revision B1
   * - SS setup, port out
     - 27.9 (1)
     - 28.1 (1)
   * - SS hold, all and port in
     - 16.9 (2)
     - 17.0 (2)
   * - FF hold, all
     - 4.7 (13,962)
     - 4.7 (13,963)
   * - FF hold, intake, scheduler and counters
     - 13.3 (7,681)
     - 13.3 (7,682)

Every other class is the same to 0.1 ps. The paths through the change
(``make eco-paths``, the worst setup and hold path through each new net):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, FF
   * - ``cfg_clk`` registers to the LEAF_HOLD flop
     - +1,471.0 ps
     - +47.1 ps
   * - LEAF_HOLD to the leaf FIFO's pointer and pop registers (``cfg_clk`` to ``core_clk``, about 160 um)
     - +309.5 ps
     - +149.9 ps
   * - FIFO pointers through the held empty term
     - +272.8 ps
     - +103.4 ps
   * - Read-back into ``rdata_q[0..2]``
     - +453.0 ps or more
     - +67.1 ps or more

The check fails on a net it cannot find: with one wrong name it printed
``eco_paths: FAIL, no net eco_b1_no_such_net``.

Equivalence
-----------

The sign-off's ``rtl`` check proves the final netlist against the patched
RTL (7 of 7 items; 14,072 of 14,451 registers' next states proved, the other
379 resting on 20,000 random cycles, as 379 do for revision B).
``u_engine.u_scheduler.loaded_step`` is one of the 379. Its ``equiv`` check,
against a plain synthesis of the patched RTL, leaves that one register
undecided:

.. code-block:: text

   ERROR equiv  5 of 6 items passed
         error registers: 1 of 14451 registers' next states are undecided: u_engine.u_scheduler.loaded_step

``loaded_step`` is set when at least nine of the 64 rays can step. The change
does not touch that logic. The final netlist comes from revision A's
synthesis, and the new synthesis builds the count with a different adder
tree. The proof of the two trees does not finish within the solver's
conflict limit. ``patience = 4`` gave the same result. Our own equivalence run
(``make equiv`` with revision B1's settings) did not decide the final netlist
against the patched RTL, with the synthesis hints of either synthesis and
with none. With the two resets named it ran out of its 600 s budget. On
revision B's final netlist against the unchanged RTL it proves the two equal
in under a minute.

We tried two more routes, each on the final netlist of the flow's
``make FLOW_VARIANT=b1 gds``. In the first, the patched RTL is synthesized
with revision A's operators. The synthesis tool can build each operator of a
new run as an earlier run built it, from a record of that run's choices.
``make synth-like-b1`` runs revision A's synthesis again to write the record,
stops unless the netlist is revision A's byte for byte, and synthesizes the
patched RTL with the record into ``build/eco/b1/synth/like``. All 213
operators followed the record. The second route proves the register's logic
alone. ``make equiv-cone-b1`` writes the next-state logic of ``loaded_step``
from the plain synthesis and from the final netlist as two combinational
modules (``scripts/netlist_cone.py``). Their 193 inputs are the outputs of
the ray table's state registers, the scheduler's ``blocked`` registers and the
core reset register, each named by its register, so our own checker
compares the two modules with nothing to pair.

.. list-table:: Routes to the undecided register
   :header-rows: 1

   * - Route
     - Command
     - Result
   * - Sign-off, plain synthesis as ``files.synth``
     - ``signoff/dpt-b1.toml`` (release 1.2 run, and at ``patience = 4``)
     - 1 of 14,451 registers undecided
   * - Own run, whole final netlist against the patched RTL
     - ``make equiv FLOW_VARIANT=b1``
     - undecided (600 s budget)
   * - Synthesis with revision A's operators as ``files.synth``
     - ``make synth-like-b1``, then ``signoff run`` with ``files.synth`` set to
       ``build/eco/b1/synth/like/dpt.v``, ``--only equiv,rtl``
     - equiv: 14,451 of 14,451 registers proved (94 s), rtl: 7 of 7 (418 s)
   * - Own run, next-state logic of ``loaded_step`` alone
     - ``make equiv-cone-b1``
     - equal (27.4 s, 4 threads)
   * - The same, with one NAND2 of the final netlist's cone changed to an AND2
     - ``make equiv-cone-b1 EQUIV_CONE_CANDIDATE=...``
     - not equal (2.2 s)
   * - Sign-off, plain synthesis, ``loaded_step`` under ``[[retimed]]``
     - ``signoff run`` of a copy of ``signoff/dpt-b1.toml`` with a
       ``[[retimed]]`` entry that names the register, ``--only equiv,rtl``
     - 1 of 14,451 registers undecided (109 s), rtl 7 of 7

The synthesis with revision A's operators has 58,535 cells (14,450 of them
registers), against 58,677 for the plain synthesis and 58,632 for revision
A. By the synthesis estimate it meets the clock with 17 ps to spare. The
sign-off run on it reads:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 94 s
           fail pending/*: nothing fails under the pending row dpt-b1:equiv: remove the row
   PASS  rtl          7 of 7 items passed, 418 s

All six items of the check pass: ports, 110 of 110 outputs, 14,451 of 14,451
registers' next states, clocks, resets, and 1,541 of 1,541 macro inputs. The
seventh item fails only because the pending row now covers no failure. The
``rtl`` check is unchanged, and ``loaded_step`` still rests on its random
cycles there. ``signoff/dpt-b1.toml`` now names this synthesis as
``files.synth``, and the row ``dpt-b1:equiv`` is gone.

The cone proof also settles the plain synthesis, because the sign-off
proves the other 14,450 registers. The sign-off has no way to take that
proof in, though. With the register under ``[[retimed]]``, ``equiv`` still
leaves it undecided, and ``rtl`` rests 375 points on random cycles in place of 379.

Testbench and own checks
------------------------

The patched bench runs release 1.1's eleven runs with the version 2
expectations and the run ``+test=leaf_hold``; all twelve take 0.43 s in the
sign-off's bench check. The new run writes CONTROL as software for version 1
does, then sets and clears LEAF_HOLD with a record presented and with the
leaf FIFO full, during traffic and across a register reset, and checks that
every id retires and the records match the model. It failed on copies of the
RTL that ignore the hold (86 records left under it) and that drop
``leaf_valid`` under the hold (``leaf_valid`` fell before ``leaf_ready``).

Own checks of revision B1 (``make own-checks-b1``): SLVT 5.4% of 77,365
cells; ``core_clk`` skew 22.0 ps and insertion 280.1 ps, ``cfg_clk`` skew
3.5 ps and insertion 267.4 ps over 90 registers, one more than revision B;
scan shift through all 16 chains of revision B's order, with the 94 spare
flops, the LEAF_HOLD flop among them, off the chains; the four-state reset run passes on the patched RTL and its
synthesized netlist. The utilization is revision B's: 55.89% at the start
with the spares, 57.9% placed and 65.4% final (11,859.8 um2 of cells
on 18,132.0 um2 of free core area).

On the routed netlist the four-state run reports ``scan_out`` unknown. There
each chain ends on a data register with no reset, while the RTL ties
``scan_out`` low; the bench prints only its first 20 unknown samples, all on
``scan_out``, so that run is not counted as a pass.

Not checked
-----------

* DRC runs on samples of the die's windows. The windows that further seeds
  reached and those that none reached are in the section DRC on further
  samples of the release 1.2 record.
* Our own equivalence run did not settle the final netlist (above).
* The spare cells left unused are not tested in any way beyond the sign-off's
  LVS, which traces their pins to their tie nets.
