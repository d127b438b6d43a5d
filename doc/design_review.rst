LAUDATION-DPT design review
===========================

The block plan was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. Each finding below
comes with a case that fails, and each fix is now part of the LAUDATION-DPT
specification. Findings R1 to R11 and the bank-mapping point come from that
first review. C1 to C6 come from a second reading of the plan against the
requirements.

Testbench runs are named by their ``+test=`` argument. A finding is closed
when every run or check that covers it passes in the whole sign-off of
revision A (run record "Sign-off of revision A") and the fix is in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The reset synchronizer asserted on a clock edge and the ready
       outputs were registered, so ``ray_ready``, ``hit_ready`` and
       ``disp_tready`` stayed high for up to three edges after ``rst_n``
       fell. An AXI4-Lite write accepted in that window lost its response.
     - high
     - Synchronizers assert at once, and the asserted reset gates the ready
       and valid outputs. A transaction in flight when ``cfg_rst_n`` falls is
       lost, and the master is reset with it.
     - ``reset_core``, ``reset_cfg``
     - closed: ``reset_core`` and ``reset_cfg`` pass, also on both netlists
   * - R2
     - A core reset on its own left ids in flight at the tester and slots
       that the stream source would not resend. The intake could hang, or a
       late hit could lower the ``t_max`` of a reused id.
     - high
     - A core reset flushes every ray and slot, and the transform unit,
       tester and stream source share it. Hits for ids not in use are
       dropped with HIT_IDLE.
     - ``reset_core``
     - closed: ``reset_core`` passes
   * - R3
     - Only leaf-parent steps reserved leaf FIFO entries. A ray that missed
       at the root while ``leaf_ready`` was low had no room for its
       end-of-ray record, and its id was never retired. A leaf-parent step
       that also ended the ray needed five entries.
     - high
     - A step reserves four entries at a leaf parent and one wherever the
       queue is empty and no restart is pending. The end-of-ray flag rides
       on the last leaf.
     - ``stall``
     - closed: ``stall`` passes
   * - R4
     - A beat for slot 12 to 15 wrapped into slot 0's rows, a short stream
       left upper words stale, an out-of-order stream could not be folded,
       and rays for an empty slot waited without end.
     - high
     - Beats are checked at the port, and a bad stream marks the slot
       FAILED with a sticky error. Rays for an empty, failed or invalid slot
       get an error end-of-ray at once.
     - ``errors``
     - closed: ``errors`` passes
   * - R5
     - A ray accepted for slot 3 just before the first beat of a new
       triangle for slot 3 could traverse a mix of the two pyramids, and a
       ray meant for the old triangle could wait and traverse the new one.
     - high
     - Rays and beats carry a 1-bit slot generation. A ray accepted for its
       slot is resident from its slot check, which wins against the
       builder's start in the same cycle, and a stale generation is rejected.
     - ``rebuild``
     - closed: ``rebuild`` passes
   * - R6
     - The ``t_max`` row of a reused id still held the previous ray's hit,
       so the new ray culled its own hits.
     - high
     - The initial ``t_max`` is kept in the ray-state word, and a hit-seen
       flop per ray selects the regfile value. A hit to the row being read
       in the same cycle is forwarded.
     - ``hits``
     - closed: ``hits`` passes
   * - R7
     - Counters and sticky bits on ``cfg_clk`` saw events in alternate core
       cycles only, so at two lanes the throughput ratio read 0 or 2.0.
     - high
     - Counters and sticky bits are ``core_clk`` flops beside their events.
       The register unit reads them and sends clear pulses.
     - ``workload``, ``csr``
     - closed: ``workload`` and ``csr`` pass, and the throughput goal reads 1.0
   * - R8
     - At two or three lanes the second pass moved select and next-address
       a cycle later, for a ten-cycle loop against the limit of nine. Three
       lanes could never reach one step per 4/3 cycles.
     - high
     - Lanes are 4 or 2. The four-lane loop is eight cycles with scaling
       folded into the second multiply cycle, which leaves the ninth cycle
       for the second pass at two lanes.
     - ``latency``, cell counts at synthesis and placement at four and at
       two lanes
     - closed: step latency 9 cycles at two lanes; counts in the run record "First synthesis and placement of the RTL"
   * - R9
     - M2 rails were stacked up to horizontal M8 straps, which lie over a
       few rails only, so most rails were unconnected. The IR estimate also
       left out the cells and had no margin at 3%.
     - high
     - M9 vertical straps are stacked down to the rails at every crossing,
       and M8 joins them into a mesh. The estimate includes about 19 mW of
       cells, and each bump is modelled over its 16 um pad.
     - sign-off grid and IR checks of the first full pass
     - closed: fed from the bump array, the grid and the regfiles' places follow the bumps, and the drop is 2.42% on VDD and 2.16% on VSS on revision A, 2.39% and 2.24% on revision B (run records "Static IR drop of revision A" and "Release sign-off of revisions A and B")
   * - R10
     - About 1,462 SRAM inputs with 55 ps of hold after derating, and the
       scan paths, needed roughly 9,800 hold buffers that were in neither
       the cell count nor the outline.
     - medium
     - SRAM clock pins hang on a tap about 60 ps ahead of the register
       sinks. The remaining hold and clock-tree cells are a separate line of
       the count and area, and the lane choice uses the first placement's
       count.
     - cell counts at synthesis, placement, and after the clock tree and
       hold repair
     - closed: 58,632 cells at synthesis, 63,778 placed, 70,797 after the tree and hold repair (run record "Revision A at the freeze outline")
   * - R11
     - Utilization counted macro halos as free area, so 50% was really 63%
       of the placeable area, and revision B would have started near 72%.
     - medium
     - Free area excludes the macros with their halos and any hard
       blockage. The core grew to about 25,200 um2 (125 x 201 um), and the
       revision B strip to about 11 um.
     - floorplan check
     - closed: the floorplan check passes at 51.7% placed; the core is 139.104 x 225.18 um (31,323 um2)
   * - Bank map
     - With bank = (node + slot) mod 4, the four words completed by a
       triangle's last beat (nodes 84, 20, 4 and 0) fell in one bank, which
       added three cycles before the slot became READY.
     - low
     - The bank number also adds the node's depth.
     - model unit tests, ``workload``
     - closed: model tests and ``workload`` pass
   * - C1
     - A slot could become READY while its root word still sat in a write
       buffer behind bank reads, so the first ray of the slot read a stale
       root.
     - high
     - A slot becomes READY only after its last word has been written, with
       no write for it left in the builder or the buffers.
     - ``rebuild``, ``workload``
     - closed: ``rebuild`` and ``workload`` pass
   * - C2
     - After an overflow, the restart root step admitted every child whose
       entry was not earlier than the recorded time. With tied entry times
       the finished children came back, the stack overflowed again, and the
       ray looped for ever.
     - high
     - The restart root step admits only the dropped child, so a ray
       overflows at most once. The RTL asserts this.
     - ``overflow``, model unit tests, exact-intersection check
     - closed: ``overflow`` and the model tests pass
   * - C3
     - A corner child was clipped to its midline only, so the node's exit
       was lost and rays were traced through leaves outside the node.
     - high
     - Each corner child is also clipped to the node's two other edges.
       Their crossings come from the midline products plus or minus the
       reciprocal shifted by the depth, with no extra multiplier.
     - exact-intersection check, model unit tests, ``levels``
     - closed: ``levels``, the exact-intersection check and the model tests pass
   * - C4
     - A register reset asserted asynchronously into flops that drive core
       logic, so core flops could capture a value that changed between
       clock edges while traffic was running.
     - high
     - In both domains the asynchronous assertion gates the ready and valid
       outputs, and internal flops are reset from a copy delayed by two more
       flops, which asserts and releases on clock edges. In revisions A, B
       and B1 and the speed grade the gated ready and valid still carry the
       assertion into internal flops (a take, the apply of a register
       write). Revision C and the derivatives drive those flops from the
       two delay flops instead.
     - ``reset_cfg``, ``reset_core``, and for revision C and the
       derivatives the reset-race run (``make reset-race``, run record "RTL
       mends of revision C and the derivatives")
     - open (listed in the README) for revisions A, B and B1 and the
       grade; closed for revision C and the derivatives: reset-race passes
   * - C5
     - A ray held up at the transform unit across two rebuilds of its slot
       carried the same 1-bit generation as the newest triangle and was
       traversed against it.
     - high
     - Interface rule: the stream source may reuse a generation value only
       after every ray of its earlier use has passed the intake's slot
       check. The testbench asserts the rule.
     - ``rebuild``
     - closed: ``rebuild`` passes with the rule asserted
   * - C6
     - It was not defined whether an error end-of-ray holds its id. If the
       block freed the id while the tester also retired it, the retire could
       land on a new ray with the same id.
     - high
     - Every accepted ray, rejected or not, holds its id until it is
       retired, and the tester sends exactly one retire for each end-of-ray
       record.
     - ``errors``
     - closed: ``errors`` passes

Model unit tests and the exact-intersection check are tests of the reference
model. The cell counts, grid and IR checks and the floorplan check are flow
runs, recorded in runs/.

Speed grade dpt_1g2
-------------------

The section of the plan on the speed grade and the grade's draft limits were
reviewed once before the limits were locked, by a reviewer who had no part in
them. Four findings were taken into the plan and the specification (section
Speed grade dpt_1g2). Each is closed by the grade's own sign-off and checks
(run record "Speed grade dpt_1g2").

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The draft shrank every port budget with the period (leaf 375 ps for
       425). The tester across the channel still needs 425 ps, so a leaf
       path that reached the pin 430 ps after the mean clock arrival would
       have passed with only 380 ps left in silicon. The hidden shortfalls
       were 38 to 88 ps on every interface.
     - high
     - Port budgets keep their released values in ps. Only ``csr_phase``,
       which the master samples on ``core_clk`` in every cycle, keeps its
       share of the core period (667 ps), in an entry of its own ahead of
       ``csr_*``.
     - the grade's sign-off slack on every port item at SS and FF, and the
       delivered constraints read back
     - closed: every port item passes at SS, TT and FF, the worst being
       ``csr_phase`` at +47.3 ps (SS); the delivered constraints hold each
       port's slack within 0.01 ps
   * - S2
     - Revision B's outline sits at the die-cost ceiling of about 56% with
       55.5% used, which leaves about 80 um2. A resynthesis at a 12% shorter
       period would have overrun it unseen.
     - high
     - Starting utilization stays at most 56% on revision B's outline. Vt
       swaps, placement and sizing come first, and resynthesis only as far
       as its area allows.
     - the floorplan check's ceiling on the grade's scan netlist
     - closed: 55.70%; synthesis at the default effort gave 56.03% and was
       not used
   * - S3
     - With the same RTL and a locked testbench the mutants check keeps its
       five survivors (25 of 30, 26 needed), so the grade cannot reach
       ``SIGNOFF PASS`` for a reason that is not the grade's.
     - high
     - The grade inherits the mutants 'tool:' row and ends ``SIGNOFF OPEN``,
       and its release says that it is not signed off.
     - the grade's mutants run, its survivors compared with release 1.0.1's
     - closed: the same 30 mutants, the same five survivors and the same
       tool lines; row ``dpt_1g2:mutants``
   * - S4
     - The cell limit is the planned size, and the synthesized netlist may
       hold 1.5 times it, so a ceiling of twice the estimate was really three
       times the estimate.
     - medium
     - The grade's limits hold the synthesized netlist itself to 100,000
       cells, twice the estimate. The released limits keep their setting.
     - the sign-off's size check on the grade
     - closed: 58,533 cells, buffers and ties aside (58,766 in all)

Revision B1
-----------

Revision B1 adds spare cells to revision B's base and then makes version 2
of the register map (ID 0x44505402 and CONTROL.LEAF_HOLD) as a metal-only
change on that base. The section of the plan on revision B1 was reviewed
once, by a reviewer who had no part in it and worked from the requirements,
the plan and the project's RTL, specification and run records. Five
findings were reported, all of high severity, and all five were taken into
the plan and the specification.

A finding is closed when the runs and checks that cover it pass and its fix
is in revision B's flow or in revision B1's patches. The status gives what
the runs of run record "Revision B1" showed. The testbench on both netlists
and the rest of the sign-off of ``dpt-b1`` are in run record "Release 1.2
sign-off of revisions A, B and B1 and the speed grade".

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - The draft's bit was LEAF_EN, reset to 1, with 0 stopping the leaf
       port. Software written for version 1 writes 0 to the reserved bits,
       and so does the testbench when it writes 0x3 after a stop. Such a
       write stopped the port, no record left, and no ray ever ended.
     - high
     - The bit is LEAF_HOLD, reset 0, and a 1 holds the port. A 0 written
       to the formerly reserved bit keeps release 1.1's behaviour. The
       patched testbench that ``dpt-b1`` runs expects the new ID and
       CONTROL read-back.
     - ``csr`` and ``leaf_hold`` of the patched testbench. ``leaf_hold``
       writes CONTROL as version 1 software does and checks that records
       keep flowing, then sets and clears LEAF_HOLD with a record presented.
     - closed: all twelve runs pass on the patched RTL (``make
       function-b1``), and ``leaf_hold`` was seen failing on copies that
       ignore the hold or drop ``leaf_valid`` under it
   * - E2
     - The draft cut the patch out of a synthesis of the changed RTL. That
       synthesis uses cells that no island holds (AND2, OR2, AO21, OA21),
       and it matches revision B's sized and repaired netlist nowhere gate
       for gate, so no patch can be taken from it.
     - high
     - The patch is written against revision B's own netlist, as
       connections to spare NAND2, NOR2, AOI22, OAI22, inverter, buffer and
       flop cells. Equivalence with a synthesis of the changed RTL proves
       it. The hold gates the leaf FIFO's empty term, so the ``leaf_ready``
       input path, revision B's worst setup path at TT and FF, is left as
       it is.
     - ``equiv`` and ``rtl`` of ``dpt-b1`` on the final netlist, and the
       ECO's table of used spares in run record "Revision B1"
     - open: ``rtl`` passes, and ``equiv`` leaves 1 of 14,451 registers
       undecided (``u_engine.u_scheduler.loaded_step``, outside the
       change), which is listed as a miss. The patch uses 13 spares and
       adds, moves or resizes no cell.
   * - E3
     - Spare flops of the scan type break revision B's chain order file,
       which lists fewer flops than the netlist then holds, or fail the
       scan check as flops on no chain. A chain through flops with tied
       clocks cannot shift. A CONTROL bit 2 flop taken from the spares also
       breaks the rule that every functional flop is scanned.
     - high
     - Spare flops are plain ``DFFHQNx1`` cells inserted after the scan
       flop swap, and the scan checks leave ``spare_*`` out with that
       reason. Revision B1's specification names the LEAF_HOLD flop as the
       one functional flop on no chain.
     - the scan shift check on revision B's new base and on revision B1,
       and the count of spare flops off the chains
     - closed: the scan shift check passes on both, 16 chains of up to 903
       flops, with 94 spare flops off the chains
   * - E4
     - The draft's use of the bit was to reset the tester alone while the
       block kept its rays. The tester had taken an end-of-ray record that
       it then never retired, so the next ray with that id waited at the
       intake and held up the ray port, and the hits that the tester held
       were lost.
     - high
     - LEAF_HOLD stops the leaf port at a record boundary and does no more.
       The tester still answers every record that it took with its hits and
       retire, and it is still reset with the core.
     - ``leaf_hold``, in which every id retires and the results match the
       reference model
     - closed: ``leaf_hold`` passes on the patched RTL, as for E1
   * - E5
     - About 70 islands of 12 cells with scan flops needed 100 to 122 um2,
       where the 56% ceiling leaves 82 um2 on revision B. The 20 um grid was
       drawn over the macros too.
     - high
     - About 45 islands on a 20 um grid over the free area only, with
       plain ``DFFHQNx1`` flops, for about 72 um2. The floorplan adds up the
       spare area from the cell views and stops above 56%.
     - the starting-utilization check on revision B's new base, seen
       failing once at a lower ceiling
     - closed: 47 islands, 62.4 um2 in all, give 55.89% against 56%. At a
       55% ceiling the floorplan stopped with "starting utilization 55.89%
       is over the ceiling of 55.00%".

The review also weighed the three risks that the plan named and found none
of them serious. It judged that the new path from the LEAF_HOLD flop on
``cfg_clk`` to the leaf FIFO on ``core_clk``, about 160 um of route from the
south band to mid-height on the east edge, fits well inside a core period
even with a spare buffer on it. It expected ordinary hold at FF into and
out of the new flop, and a ``cfg_clk`` skew far from its 30 ps limit with
one more sink. The routed layout bears this out (run record "Revision B1").
Setup through the hold into the leaf FIFO has +309.5 ps at SS, and hold
into the FIFO has +103.4 ps at FF. The worst hold through the change is
+47.1 ps at FF, on the new flop's own feedback, and the ``cfg_clk`` skew is
3.5 ps over 90 registers.

Revision C
----------

Revision C takes version 2 of the register map into the RTL as ordinary
logic, puts a clock gate in front of each of the 15 SRAM clock pins, enabled
by its macro's own enable, and is laid out again on revision B's outline and
pins. The section of the plan on revision C was reviewed once. Three
findings were reported, one of high and two of medium severity, and all
three were taken into the plan and the specification (section Revision C).
Their ids belong to this section, and the findings C1 to C6 of the block
plan above are others.

A finding is closed when the runs and checks that cover it pass on revision
C's routed layout and its fix is in revision C's patches or flow. The
figures of those runs are from release 1.5, on the layout with the RTL
mends (run records "Revision C" and "RTL mends of revision C and the
derivatives").

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - An ``ICGx1`` gate driving a macro clock pin of about 25 fF gives a
       transition of about 325 ps at SS (209 ps at TT), over the views'
       limit of 227 ps and the gate's own 320 ps. Clock gates are kept out
       of repair, and the macro clock pins are hung on taps after the tree,
       so no step of the flow would mend it. With 157 ps inside the gate at
       SS, the tap would also have to arrive about 205 ps ahead of the
       registers.
     - high
     - The wrapper instantiates the gate at a size that meets the pin
       (``ICGx5``, about 72 ps of transition and 54 ps of delay at SS), or
       follows it with the tap buffer. The specification derives the tap
       target with the gate's delay at SS and FF.
     - the sign-off's slew and capacitance checks on ``dpt-c``, and the
       project's clock check with each SRAM clock's arrival against the
       registers' at SS and FF
     - closed: the gates are ``ICGx5`` and take the tap themselves; the
       sign-off's electrical checks pass on ``dpt-c`` in release 1.5, and
       the SRAM clocks lead the registers by 46.3 to 75.1 ps at SS and 34.6
       to 57.6 ps at FF
   * - C2
     - The draft asked for at most 6,000 hold buffers and at most
       11,300 um2 of cells. 6,000 buffers land at about 11,470 to
       11,580 um2, so 11,300 um2 would need about 3,700 buffers.
     - medium
     - The targets are derived together: at most 6,000 hold buffers and at
       most 11,500 um2.
     - the ``cell_area_um2`` goal of ``dpt-c``, and the project's count of
       hold buffers on revisions B and C
     - closed: 11,150.8 um2 of cells (goal met in release 1.5) and 4,692
       hold buffers, against revision B's 12,074
   * - C3
     - The draft had revision C's bench check each macro clock's edges
       against its enable. The sign-off's bench may not reach inside the
       design, the final netlist is flat, and revision B1's bench already
       has the twelve runs that the configuration allows. Enable logic of
       the gates' own would also add mutants that only the power would
       show.
     - medium
     - Each gate's enable is the same net as its macro's enable pin, an
       enable registered early that feeds both. The gated share of each
       clock is measured by the project's own script from the power check's
       activity. A mutant at a gate's enable alone is replaced by the
       sign-off when its proof decides it, and one left undecided is a
       listed survivor. Listing the SRAM wrappers under ``mutants.keep``
       was proposed and not taken, because it would take release 1.2's
       survivor at the register file's read enable out of the draw, and the
       draw is never changed to remove a survivor.
     - the mutants check on revision C's RTL and bench, with its draw and
       survivors compared with release 1.2's
     - open: the gates share their macros' enable nets, and the power
       check's activity gives each pin 0.0 to 46.6% of the edges (23.7% on
       average); the mutants check catches 25 of 30, with a survivor at a
       gate's test pin that only power shows (row ``dpt-c:mutants``)

Derivative dpt_wide
-------------------

The derivative ``dpt_wide`` lays revision C's synthesized netlist out again
on a landscape outline, 1.6 times as wide east-west as it is tall, for the
GPU's compact part. The section of the plan on the derivative was reviewed
once. Three findings of high severity were reported, and all three were
taken into the plan and into revision C's specification (section Derivative
dpt_wide). A finding is closed when the runs and checks that cover it pass
on the derivative's routed layout; the figures are in run record "Derivative
dpt_wide".

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - The draft sized the outline by the floorplan's rule for revision A,
       which rounds rows up. Revision C's 10,072.1 um2 with spares needs a
       core 139.08 um tall (515.09 rows), and 516 rows give a die of
       229.824 x 143.64 um, 33,011.9 um2, over the 32,916 um2 that the
       requirements allow. One row moves this die by about 124 um2.
     - high
     - 515 rows: core 225.072 x 139.050 um, die 229.392 x 143.370 um
       (32,887.9 um2). The floorplan script rounds the rows down for the
       landscape outline and stops on a die over the limit, and the
       project's floorplan check holds the starting utilization within half
       a point of 50%.
     - the sign-off's die-area and outline goals on ``dpt_wide``, and
       ``make check-start-utilization FLOW_VARIANT=wide``
     - closed: 515 rows, die 229.392 x 143.370 um, 32,887.9 um2 (goal met in release 1.5); starting utilization 50.04%, and the check was seen failing on revision C's 55.55%
   * - D2
     - The draft's frozen table kept ``logic`` against revision C's final
       layout. The derivative's chains are stitched by its own placement,
       the repair swaps pins, and its spare islands fall on a 12 by 7 grid
       in place of 7 by 11, so spare flops appear and vanish by name.
       Revision B's trial of the same item against revision A gave 10,314
       to 14,351 changes.
     - high
     - The frozen table keeps ``ports`` and ``pin_order`` only, and the
       sign-off's ``equiv`` against revision C's synthesis and ``rtl``
       against revision C's RTL prove the logic, as on ``dpt-c``.
     - ``frozen``, ``equiv`` and ``rtl`` on ``dpt_wide`` in the whole
       sign-off
     - closed: frozen 0 changes on ports and pin order against revision C; equiv proves 14,503 of 14,503 registers, and rtl passes (release 1.5)
   * - D3
     - The draft kept the intake, the ray-state SRAM and ``t_max`` at the
       west pins and put clip, sort and queue east of a centred bank row,
       which leaves about 25 um beneath the banks. Every step reads the
       ray-state SRAM and ``t_max`` in cycle 1, so those wires ran at least
       114 um (0 to 40 um on revision C), and bank 0 to sort about 133 um, on
       a netlist with 36.3 ps of setup slack at SS.
     - high
     - All ten loop memories sit around the clip array in the middle of the
       die, the bank pairs flanking a central column. Port registers stay at
       their edges, and the ray bus and the leaf link cross inside their
       port budgets. The run record compares each loop stage's longest
       distance at placement with revision C's, and a stage that is longer
       with less slack is fixed in the floorplan before routing.
     - ``make loop-distances FLOW_VARIANT=wide``, and the worst setup paths
       by class at placement and in the sign-off
     - open: the loop memories sit around the central column and setup is +30.2 ps at SS in release 1.5, but three loop stages are longer with less slack at placement (six before the RTL mends, when two floorplan changes did not fix them; run records "Derivative dpt_wide" and "RTL mends of revision C and the derivatives")

Derivative dpt_4l
-----------------

The derivative ``dpt_4l`` is revision C at four clip lanes on a portrait
outline of its own, for the GPU's high-end part. The section of the plan on
the derivative was reviewed once. Three serious findings and one small slip
were reported, and all four were taken into the plan and into the
derivative's specification (section Derivative dpt_4l). A finding is closed
when the runs and checks that cover it pass on the derivative; the figures
are in run record "Derivative dpt_4l".

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 17 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The draft set ``CLIP_LANES`` to 4 by the design file. The sign-off's
       design file takes no parameters, the testbench may not override
       them, and ``dpt`` defaults to two lanes. The bench, coverage, mutants
       and ``rtl`` would have run two lanes against a four-lane netlist:
       PARAMS reads 2, the lane goal fails, the step rate is measured at
       half rate and ``rtl`` fails.
     - high
     - The derivative's own patch sets the default to 4 in a copy, as
       revision C's patches do, with a design file of its own that the
       derivative's synthesis reads too.
     - ``bench_clip_lanes`` = 4 and ``node_step_rate`` in the derivative's
       sign-off, and ``rtl`` against the patched RTL
     - closed: PARAMS and the bench read four lanes, ``node_step_rate`` 1.0 and ``rtl`` passes against the patched RTL (release 1.5)
   * - F2
     - The leaf FIFO kept 32 entries. At four lanes up to ten steps hold
       leaf credit (eight in the loop, the pick and the park slot), four
       entries each at a leaf parent, and the pick looks for 8 more, so in
       the leaf-parent part of a level-4 traversal with ``leaf_ready`` high
       the loop cannot issue every cycle. Rays short of credit leave the
       loaded cycles, so the rate can read 1.0 while the block stalls
       itself.
     - high
     - The specification derives the depth for four lanes (48: 32 in the
       loop, 8 in the slots, 8 that the pick leaves), set in the
       derivative's patch and counted in the outline's cell area. The FIFO's
       pointers now wrap at any multiple of four. The run record counts the
       cycles with nine or more rays traversing and none issued.
     - the throughput goals on ``dpt_4l``, and ``make step-stalls
       FLOW_VARIANT=4l`` in the derivative's own checks
     - closed: 48 entries; with nine rays traversing no step is lost to credit held in flight in any run, against 13 on the workload at 32 entries (run record "Derivative dpt_4l")
   * - F3
     - The draft allowed the specification's fallback of a nine-cycle loop
       with scaling in a cycle of its own. ``dpt_regs`` reads 8 cycles at
       four lanes, the locked csr run accepts PARAMS only as four lanes with
       8 cycles or two lanes with 9, and the locked engine unit bench runs
       an 8-cycle loop at four lanes.
     - medium
     - No fallback for this part. Cycle 4 (multiply and scale) closes by
       Vt, sizing and placement, or stays a listed miss.
     - the csr run at four lanes, and setup by loop stage at SS in the run
       record
     - closed: the csr run passes at four lanes with 8 cycles, and the routed layout with the RTL mends meets setup at SS with +37.8 ps on its worst path, so the multiply-and-scale stage meets too (release 1.5; +39.2 ps on that stage before the mends); the engine unit bench fails on its own race after the core reset, on every RTL (listed in the run record)
   * - F4
     - The draft's die "near 146 x 232 um" has a height over width of
       1.589, outside the locked goal of 1.59 to 1.61.
     - low
     - The floorplan script sizes the die from the measured netlist at
       1.6:1.
     - the locked aspect goal on ``dpt_4l``
     - closed: die 147.42 x 235.98 um, height over width 1.6007
