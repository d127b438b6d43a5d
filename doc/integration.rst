LAUDATION-DPT integration notes
===============================

LAUDATION-DPT is a flat hard block, placed once in each of the GPU's 96
ray-tracing cores. Its neighbours are the ray-transform unit and the
micro-triangle tester on the west, the tester's leaf input across a channel
on the east, the source of displacement heights on the north, and the
register master on the south. The ports and registers are specified in the
LAUDATION-DPT interface, and the behaviour behind them in the LAUDATION-DPT
specification. These notes give what the chip must provide around the block.

Neighbours
----------

The neighbours must follow these rules.

* The ray-transform unit, the tester and the stream source share the core
  reset ``rst_n`` with the block. A core reset drops every ray without an
  end-of-ray record and empties every slot, so a neighbour that kept running
  would wait for records that never come, retire ids that are no longer in
  use, or send rays to slots that are gone.
* The tester sends exactly one retire for each end-of-ray record, after the
  last hit of that ray or in the same word as that hit. Records with the
  error flag are retired the same way. A retire that arrives before the ray
  has ended is dropped and sets RETIRE_EARLY.
* Hits only lower ``t_max``.
* The stream source may reuse a slot's generation value only after every ray
  sent with the earlier use of that value has passed the intake's slot
  check. Rays held up in the transform unit count as not yet checked.
* A ray of a new generation that reaches the slot check before the new
  triangle's first beat has reached the builder still sees the old
  generation, and is answered with an error end-of-ray (RAY_STALE).
* A ray whose id is still in use waits at the port and holds up the rays
  behind it.
* The AXI4-Lite master runs on the core clock. It uses ``csr_phase`` to act
  only at the rising edges of ``cfg_clk``, as given in the LAUDATION-DPT
  interface, section Register clock phase. It must be reset with
  ``cfg_rst_n``, because a transaction in progress when that reset falls is
  lost.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - At the boundary
   * - ``clk``
     - The core clock, ``core_clk``, with a period of 0.943 ns in functional
       mode, and ``scan_clk`` at 10 ns in shift mode. One clock tree inside
       the block starts at this pin.
   * - ``csr_phase``
     - A ``core_clk`` output that gives the phase of ``cfg_clk``, the
       register clock divided by two inside the block. ``cfg_clk`` itself
       does not leave the block.
   * - ``rst_n``
     - Core reset, active low. It asserts asynchronously, and the block
       releases it internally on clock edges. Shared with the transform
       unit, the tester and the stream source.
   * - ``cfg_rst_n``
     - Register reset, active low, with the same release. Shared with the
       AXI4-Lite master.
   * - ``test_mode``, ``scan_en``
     - Both low in functional mode. ``scan_en`` also forces the ``cfg_clk``
       clock gate open.

Port budgets are the specification's input and output delays and are listed
with the ports in the LAUDATION-DPT interface. The parent must deliver its
signals within them, measured from the mean clock arrival at the block's port
registers. The planned clock insertion delay is given in the LAUDATION-DPT
specification, section Clocking, and the measured value is written in the
Liberty view.

Power
-----

The block's supply pins are its M9 vertical straps, ``VDD`` and ``VSS``. M8
horizontal straps join them into a mesh, and via stacks reach down to the M1
and M2 cell rails at every crossing. The block's signals use M1 to M7, so
the parent should not route across the block.

For the static IR-drop analysis each rail is fed from bumps on a 50 um pitch.
The VDD bumps form a square grid centred on the die, and the VSS bumps the
same grid shifted by 25 um east and north. Each bump is modelled as three
points, 6 um apart north to south, on every M9 strap of its net under its
16 um pad (``make bumps`` writes them into the sign-off configuration). This model stands for the parent's bump array, and the parent should
place its bumps, or the straps of its own grid, over the block on that pitch
or finer.

The block is flat, so the whole 3% per rail of the specification's IR-drop
limit is its share, measured from the modelled pads down to the cell rails.
Any drop in the package or in the parent's metal above the M9 straps is not
in that figure and adds to it, so the chip's budget must leave room for both.

The estimate of the block's power, which the grid was sized for, is given in
the LAUDATION-DPT specification, section Sizing.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 38 10 52

   * - Pins
     - Edge
     - Placement
   * - ``disp_*``
     - north
     - Centred on the edge, above the builder.
   * - ``ray_*``
     - west
     - Middle third of the edge, beside the intake.
   * - ``hit_*``
     - west
     - South of the ray pins, beside the ``t_max`` regfile.
   * - ``leaf_*``
     - east
     - Mid-height, beside the leaf FIFO.
   * - ``csr_*``, ``csr_phase``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Beside the registers, clock gate, reset synchronizers and scan ports.
   * - ``clk``
     - south
     - Near the middle of the edge.

Revision B moves the north edge down to make room for a larger BVH traversal
unit. West, east and south pins keep their coordinates in revision B. North
pins keep their order and move down with the edge.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/views/`` under the revision's name. The timing models are written one
corner at a time, from the functional constraints without their input driving
cell, so that the parent's own drivers are not counted twice.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - The block's layout with the standard cells merged in. The kit has no
       layout for the SRAM macros, so they appear as empty cells under their
       macro names, to be replaced by the chip's memories.
   * - LEF
     - The abstract: outline, signal pins, M9 supply pins and obstructions.
   * - Liberty
     - Timing of the ports at the slow and fast corners, and the clock
       insertion delay.
   * - Netlist
     - The routed Verilog netlist, with scan chains.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - The constraints by mode, functional and shift, with the clocks
       ``core_clk``, ``cfg_clk`` and ``scan_clk`` and the port budgets.

The SRAM timing views of the kit have a typical corner only, so every timing
figure inside the block that passes through an SRAM is an estimate.

Figures from the layout
-----------------------

The figures that depend on the layout are not copied here. Each comes from a
run record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Run record
   * - Outline, cell count and utilization of revision A
     - Run records "Revision A at the freeze outline" and "RTL freeze"
   * - IR drop per rail and block power
     - Run record "Sign-off of revision A"
   * - Clock insertion delay and skew
     - Run record "Revision A at the freeze outline"
   * - Pin coordinates and layers
     - Run record "Revision A at the freeze outline" for revision A
   * - Outline, utilization and pin positions of revision B against
       revision A
     - The sign-off run of revision B
