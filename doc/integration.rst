LAUDATION-DPT integration notes
===============================

LAUDATION-DPT is a flat hard block, placed once in each of the GPU's 96
ray-tracing cores. Its neighbours are the ray-transform unit and the
micro-triangle tester on the west, the tester's leaf input across a channel
on the east, the source of displacement heights on the north, and the
register master on the south. The ports and registers are specified in the
LAUDATION-DPT interface, and the behaviour behind them in the LAUDATION-DPT
specification. These notes give what the chip must provide around the block
and what it can take from the block's views. Every figure from the layout
names the run record that made it.

Neighbours
----------

In normal operation the transform unit sends rays, the tester returns hits
and retires, leaf records go to the tester, and the stream source loads
triangles into slots. The neighbours must follow these rules.

* The tester sends exactly one retire for each end-of-ray record, including
  records with the error flag. The retire comes with the ray's last hit
  update or after it, never before. A retire frees the id at once, so an
  update sent after it is dropped (HIT_IDLE) or, once the id is in use
  again, lowers ``t_max`` of the next ray with that id. A retire for a ray
  that has not ended is dropped and sets RETIRE_EARLY (the LAUDATION-DPT
  specification, section Hits and retire).
* Every ray must be retired. A ray holds its id until its retire, and a ray
  accepted for its slot also counts as resident there until then. A rebuild
  of the slot waits until the slot has no resident ray (the LAUDATION-DPT
  specification, section Slots and generations).
* A ray whose id is still in use waits at the port and holds up the rays
  behind it (the LAUDATION-DPT interface, section Requests that meet).
* Hits only lower ``t_max``.
* The stream source may reuse a slot's generation value only after every
  ray sent with the earlier use of that value has passed the intake's slot
  check. Rays held up in the transform unit count as not yet checked. The
  block's testbench asserts this rule (the LAUDATION-DPT specification,
  section Slots and generations).
* The transform unit sends rays of a new generation only once the stream
  source has sent the new triangle's first beat and the block has accepted
  it. A ray checked earlier still sees the old generation and is answered
  with an error end-of-ray (RAY_STALE).
* The ray-transform unit, the tester and the stream source share the core
  reset ``rst_n`` with the block. A core reset drops every ray without an
  end-of-ray record and empties every slot, so a neighbour that kept running
  would wait for records that never come, retire ids that are no longer in
  use, or send rays to slots that are gone.
* The AXI4-Lite master runs on the core clock and acts only at the core
  edges that end a cycle with ``csr_phase`` high (the LAUDATION-DPT
  interface, section Register clock phase). It must be reset with
  ``cfg_rst_n``, because a transaction in progress when that reset falls is
  lost.

Clocks
------

The block has one clock port, ``clk``, and one clock tree behind it. In
functional mode ``clk`` carries ``core_clk`` at 0.943 ns. The register
clock ``cfg_clk`` is made inside the block by a clock gate near the root of
the tree, which passes every other ``core_clk`` pulse. Its enable comes from
a flop that toggles on every core edge, so ``cfg_clk`` rises with every
second rising edge of ``core_clk`` and never leaves the block. In shift mode
``clk`` carries ``scan_clk`` at 10 ns, and ``scan_en`` holds the gate open.

``csr_phase`` is a ``core_clk`` flop output that is high in the core cycle
that ends on a rising edge of ``cfg_clk``. The AXI4-Lite master changes and
samples its ``csr_*`` signals only at those edges, so every ``csr_*``
signal is stable for two core cycles. The timing views know only ``clk``,
so at the top the register ports (all ``csr_*`` ports except ``csr_phase``)
must be timed as two-cycle paths on ``core_clk``. With the block placed as
``u_dpt``:

.. code-block:: tcl

   set csr_pins [get_pins {u_dpt/csr_aw* u_dpt/csr_w* u_dpt/csr_b* u_dpt/csr_ar* u_dpt/csr_r*}]
   set_multicycle_path -setup 2 -through $csr_pins
   set_multicycle_path -hold 1 -through $csr_pins

The exception holds only for a master that follows the rule above. Over a
single core period the register outputs would miss their 755 ps budget by
about 130 ps at SS, since their clock-to-output is up to 566 ps from the
clock pin.

The divider stops only while both reset ports are low, and it starts from a
known phase when they are released. A reset of one domain alone leaves
``cfg_clk`` and ``csr_phase`` running (the LAUDATION-DPT specification,
section Resets).

The port budgets count from the mean clock arrival at the block's port
registers, which was 272.6 ps after ``clk`` at SS in run record "Sign-off
of revision A". The parent should balance its clock so that its own flops at
the block's interfaces are clocked together with those registers, that is,
the clock reaches ``clk`` earlier than those flops by the block's insertion
delay. The timing views give that delay as the clock tree path of ``clk``:

.. list-table::
   :header-rows: 1

   * - Figure at ``clk``, zero input slew
     - SS
     - FF
   * - Latest clock arrival (``max_clock_tree_path``, rising)
     - 275.4 ps
     - 182.8 ps
   * - Earliest clock arrival (``min_clock_tree_path``, rising)
     - 164.2 ps
     - 104.4 ps
   * - Minimum period
     - 918.5 ps
     - 536.3 ps

The figures are from run record "Hand-off views of revision A read back".

Resets
------

Both reset ports are active low and asynchronous at the pins. Each clears a
two-flop synchronizer at once and is released on the second clock edge after
the port rises, and two more flops give the domain's internal reset. The
ready and valid outputs of the domain are low from the moment its port
falls until that internal reset has released, no earlier than the fourth
rising edge of the domain's clock after the port rises. In ``test_mode``
the synchronizer outputs are held inactive.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What it does alone
   * - ``rst_n``
     - Resets the core domain. Every ray is dropped without an end-of-ray
       record, every id is freed, every slot becomes EMPTY with generation 0,
       the builder stops, the leaf FIFO is cleared, and the counters and
       sticky error bits are cleared. CONTROL keeps its value and the
       registers stay readable. Shared with the transform unit, the tester
       and the stream source.
   * - ``cfg_rst_n``
     - Resets the register domain. CONTROL returns to 0x00000003 and an
       AXI4-Lite transaction in progress is lost, while traffic on the ray,
       hit, leaf and stream ports goes on. Shared with the AXI4-Lite master.

At power-up both resets are held together, which starts the divider from a
known phase. The full effect of each reset is given in the LAUDATION-DPT
specification, section Resets. What the ports show, and when traffic can
start after power-up, is given in the LAUDATION-DPT interface, section
Resets at the ports.

Port budgets and loads
----------------------

The budget is the external delay that the parent may take, counted from the
mean clock arrival at the block's port registers: for an input the latest
arrival after the edge, for an output the time the receiver needs before its
edge. The minimum external delay is 0 on every port. The block was closed
with a ``BUFx2_ASAP7_75t_L`` driving every input and the loads below on the
outputs, which stand in for the parent's wiring.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Budget
     - Output load
     - Remark
   * - ``ray_*``
     - ``core_clk``
     - 380 ps
     - 5 fF
     -
   * - ``hit_*``
     - ``core_clk``
     - 470 ps
     - 5 fF
     -
   * - ``leaf_*``
     - ``core_clk``
     - 425 ps
     - 10 fF
     - across the channel to the tester
   * - ``disp_*``
     - ``core_clk``
     - 330 ps
     - 5 fF
     -
   * - ``csr_*`` except ``csr_phase``
     - ``cfg_clk``
     - 755 ps
     - 5 fF
     - two core cycles at the top
   * - ``csr_phase``
     - ``core_clk``
     - 755 ps
     - 5 fF
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 471.5 ps (half the period)
     - 5 fF
     - 4 ns on ``scan_clk`` in shift mode
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 471.5 ps from the port to the synchronizers
     -
     - assertion only, no hold

In shift mode every port has 4 ns, 40% of the 10 ns ``scan_clk`` period.
The timing views give each input's capacitance (up to 12 fF, on
``ray_data[118]``) and each output's largest load (23 to 92 fF), which the
parent's wiring must stay within.

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep, on a 0.24 um pitch
within a bus. West and east pins are on M4, north and south pins on M5.
Coordinates are from the die's lower left corner, along the edge, and give
the pin centres of revision A as written in its abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 26 26

   * - Pins
     - Edge
     - Layer
     - Revision A (um)
     - Order
   * - ``ray_valid``, ``ray_ready``
     - west
     - M4
     - y 145.596, 145.356
     -
   * - ``ray_data[0:255]``
     - west
     - M4
     - y 145.116 to 83.916
     - bit 0 at the north end
   * - ``hit_valid``, ``hit_ready``
     - west
     - M4
     - y 81.660, 81.420
     -
   * - ``hit_data[0:31]``
     - west
     - M4
     - y 81.180 to 73.740
     - bit 0 at the north end
   * - ``leaf_valid``, ``leaf_ready``
     - east
     - M4
     - y 122.556, 122.316
     -
   * - ``leaf_data[0:63]``
     - east
     - M4
     - y 122.076 to 106.956
     - bit 0 at the north end
   * - ``disp_tvalid``, ``disp_tready``, ``disp_tlast``
     - north
     - M5
     - x 56.124, 56.364, 56.604
     -
   * - ``disp_tdata[0:127]``
     - north
     - M5
     - x 56.844 to 87.324
     - bit 0 at the west end
   * - ``csr_awaddr``, ``csr_awready``, ``csr_awvalid``, ``csr_wdata``,
       ``csr_wready``, ``csr_wstrb``, ``csr_wvalid``
     - south
     - M5
     - x 54.540 to 66.780
     - in this order, bit 0 of each bus at the west end
   * - ``csr_bready``, ``csr_bresp``, ``csr_bvalid``, ``scan_in``
     - south
     - M5
     - x 67.020 to 71.580
     - in this order
   * - ``rst_n``, ``cfg_rst_n``, ``clk``, ``test_mode``, ``scan_en``
     - south
     - M5
     - x 71.820, 72.060, 72.300, 72.540, 72.780
     -
   * - ``scan_out``, ``csr_araddr``, ``csr_arready``, ``csr_arvalid``,
       ``csr_rdata``, ``csr_rready``, ``csr_rresp``, ``csr_rvalid``,
       ``csr_phase``
     - south
     - M5
     - x 73.020 to 88.860
     - in this order

The north pins sit on the top edge of the die, at y 229.5 in revision A.
Revision B moves the north edge down to make room for a larger BVH traversal
unit (the LAUDATION-DPT specification, section Revision B). West, east and
south pins keep their coordinates, and north pins keep their order, layer
and x coordinates and move down with the edge. The strip takes one tenth of
revision A's free core area, about 14.5 um over the 139.104 um core width if
no macro stands in it. ``make views-check FLOW_VARIANT=b`` holds revision B's abstract
to this rule against revision A's and prints how far the north pins moved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Die (um)
     - 143.424 x 229.500
     - 143.424 x 214.920
   * - North pins, y (um)
     - 229.500
     - 214.920
   * - North pins, x of ``disp_tvalid`` and ``disp_tdata[127]`` (um)
     - 56.124, 87.324
     - 56.124, 87.324
   * - West, east and south pins
     - as in the table above
     - as in the table above, unmoved
   * - Supply straps on M9, y span (um)
     - 2.12 to 227.38
     - 2.12 to 212.80

The strip is 54 rows, 14.58 um, which the pin comparison of the two routed
layouts confirms pin by pin (``doc/revision_comparison.rst``, written by
``make comparison``).

Revision B's base also holds spare cells, so that a late change can be made
in metal alone. They are 611 gates and plain flops in 47 islands on a 20 um
grid, named ``spare_<row>_<column>_<cell>`` (the LAUDATION-DPT
specification, section Spare cells). Their inputs and the flops' clock pins
are tied low by each island's tie cell, their outputs are open, and they
are fixed in place. They drive nothing and are on no scan chain. The
hand-off netlist and GDS of revision B hold them, so a check at the top
that lists cells without loads will find them.

Power
-----

The block's supply pins are its M9 vertical straps, 25 for ``VDD`` and 26
for ``VSS``, each 1.6 um wide and running the height of the core. M8 copies
of the cell rails and the macros' M8 straps join them into a mesh, and via
stacks reach down to the M1 and M2 cell rails at every crossing. The block's
signals use M1 to M7. Its abstract obstructs every layer from M1 to M9 over
the whole die except the straps themselves, which are left open on M9. The
parent does not route across the block, and connects to the straps on M9 or
from above.

For the static IR-drop analysis each rail is fed from bumps on a 50 um pitch.
The VDD bumps form a square grid centred on revision A's die, and the VSS
bumps the same grid shifted by 25 um east and north. Each bump is modelled as
eight points, 2 um apart north to south, on every M9 strap of its net under
its 16 um pad (``make bumps`` writes them into the sign-off configuration).
The straps are placed so that VSS straps lie under the pads at both die
edges, and the queue regfiles sit on the VSS bump columns (the LAUDATION-DPT
specification, section Power grid). The parent must place its bumps over the
block on that array. Revision B keeps the south-west corner, so it is fed
from the same bumps at revision A's coordinates, less the points that its
shorter die no longer holds.

The IR-drop limit of the specification is 3% of the 0.7 V supply per rail,
21 mV. The block is flat, so the whole of it is the block's share, measured
from the modelled pads down to the cell rails and the macros' supply pins.
Any drop in the package, the bumps or the parent's metal above the M9 straps
is not in that figure and adds to it. The release sign-off gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - Revision A
     - Revision B
   * - ``VDD``
     - 17.0 mV (2.42%)
     - 16.7 mV (2.39%)
   * - ``VSS``
     - 15.2 mV (2.16%)
     - 15.7 mV (2.24%)

The worst point of each rail is a node of a regfile's M4 supply strips,
where the analysis draws that regfile's current.

On the sign-off's workload test the block draws 91.3 mW in revision A
and 91.6 mW in revision B, of which about 65.2 mW is in the ten macros.
The macro power is the Liberty power of the kit's fake SRAM views, which
have a typical corner only, plus the specification's assumption for each
macro, so it is an overestimate (the LAUDATION-DPT specification, section
Power). The IR-drop figures rest on the same power.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/views/`` under the revision's name (``FLOW_VARIANT``), and
``make views-check`` reads them back. The timing models and the constraints
are written one corner at a time, each in a session of its own. The models
are written from the functional constraints without their input driving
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
     - The abstract (``dpt.lef``): outline, 633 signal pins, ``VDD`` and
       ``VSS`` as pins made of their M9 straps, and obstructions over the
       whole die on M1 to M9 and the Vt layers, with the straps cut out of
       the M9 obstruction.
   * - Liberty
     - A timing model of the functional mode at the slow and the fast
       corner (``dpt_slow.lib``, ``dpt_fast.lib``): setup and hold of every
       input that reaches a register, clock-to-output of every output that
       moves, the clock tree path, minimum period and pulse width of
       ``clk``.
   * - Netlist
     - The routed Verilog netlist, with scan chains.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - The constraints of each mode at each corner (``dpt_func_slow.sdc``,
       ``dpt_func_fast.sdc``, ``dpt_shift_slow.sdc``,
       ``dpt_shift_fast.sdc``), with the clocks ``core_clk``, ``cfg_clk``
       and ``scan_clk``, and every port budget as a number against its
       clock.

The files named ``*.written.*`` beside them are the layout tool's own
output before our changes, and the logs and tables are the sessions' own.
None of them is part of the hand-off.

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints place each port budget at the mean clock arrival
of its port registers, through procedures of our sign-off tool that the
integration team does not have. The delivered files need nothing else. Each
holds the budget plus the clock arrival at the register that the sign-off
timing took as the reference, as a plain ``set_input_delay`` or
``set_output_delay`` on the port's clock. That arrival differs by corner, so
each file is for one corner, and the number is right only with the block's
own clock tree, with propagated clocks. Read a file after the corner's
Liberty files, the netlist and the parasitics, as sign-off does:

.. code-block:: tcl

   read_verilog dpt.v
   link_design dpt
   read_spef dpt.spef
   read_sdc dpt_func_slow.sdc

For example, ``ray_valid`` has a budget of 380 ps in revision A. At SS the
clock reaches the reference register 249.0 ps after ``clk`` at the earliest
and 291.7 ps at the latest, so ``dpt_func_slow.sdc`` gives the port 671.7 ps
late and 249.0 ps early. ``dpt_func_fast.sdc`` gives it 565.0 and 163.1 ps. The output numbers are the budget
less that arrival and also hold the clock reconvergence credit of the port's
worst path, so that each port keeps the slack of the sign-off. The outputs of
one interface therefore differ by up to 18 ps. The read-back holds every
port's slack under a delivered file to its slack under the block's own
constraints within 0.01 ps (run record "Hand-off views of revision A read
back", section Self-contained constraints, open supply straps and output
load points).

Reading the abstract
~~~~~~~~~~~~~~~~~~~~

The abstract is a ``CLASS BLOCK`` that reads with the kit's technology LEF
alone. Signal pins sit on M4 at the west and east edges and on M5 at the
north and south edges. ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide,
and the M9 obstruction is cut around them, in 108 rectangles. Every other
layer is one obstruction over the die. The parent connects to the straps on
M9 or by vias from above, and routes nowhere else over the block.

Using the models
~~~~~~~~~~~~~~~~

The read-back timed each model under a scratch top against the routed
block's own timing at the same corner. On the release layouts every port
agrees within 0.14 ps, except the reset ports. The models are exact at the
output loads of the constraints (5 fF, 10 fF on ``leaf_*``), because each
output table has a point there. Between points the model interpolates, and
one output of revision B was up to 0.56 ps optimistic at 10 to 15 fF.
Using the models at the top takes three rules.

* Apply the parent's OCV derate to the block's cell as well. The setup and
  hold arcs already hold the block's 5% derate, but the clock-to-output arcs
  hold none, and without the derate they read up to 28 ps early at SS.
* Time the register ports over two core cycles, as given under Clocks.
* The reset ports have a recovery arc against ``clk`` that counts the clock
  latency of the reset synchronizers (250 ps at SS in revision A, 223 ps in
  revision B), where the block's own budget ignores that latency. Their
  figures at the top are looser than the block's by that much.

The models cover the functional mode only. ``test_mode`` and ``scan_en``
have no arcs, because the constraints hold them at 0. There is no model of
shift mode. The scan ports' arcs in the functional models describe the same
paths, and the netlist, SPEF and shift SDCs give the block flat. Ports that
the block never reads or that it drives with a constant have no arcs
either. They are listed in the sign-off configuration.

What is an estimate: the SRAM views of the kit have a typical corner only,
so every timing figure inside the block that passes through an SRAM, the
block's power and its IR drop are estimates. The SRAM cells get twice the
cell derate in the constraints for that reason.

Speed grade dpt_1g2
-------------------

The speed grade ``dpt_1g2`` takes revision B's place in the GPU core at a
1.2 GHz core clock. Its outline, every signal pin and both supply pins are
revision B's, shape for shape, so the parent's floorplan, channel wiring and
bumps stay as they are for revision B. The RTL and the function are the
same. The netlist is synthesized again from that RTL at the shorter period,
so the grade has its own netlist, cell placement, scan chain order and clock
tree. The macros stand where revision B has them. Its hand-off views are built and read
back as for the revisions (``make views views-check FLOW_VARIANT=1g2``).

What changes for the parent:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision B
     - dpt_1g2
   * - ``core_clk`` at ``clk``
     - 0.943 ns
     - 0.833 ns
   * - ``cfg_clk``
     - 1.886 ns
     - 1.666 ns
   * - ``csr_phase`` budget
     - 755 ps
     - 667 ps, the same share of the core period
   * - Other port budgets
     - ray 380, hit 470, leaf 425, displacement 330, AXI4-Lite 755 ps
     - the same in ps
   * - Test and reset port budgets
     - 471.5 ps (half the period)
     - 416.5 ps (half the period)
   * - Setup slack at SS
     - +26.9 ps
     - +30.1 ps
   * - Hold slack at FF (functional, shift)
     - +6.3 ps, +5.8 ps
     - +11.2 ps, +10.1 ps
   * - Hold buffers in the routed block
     - 11,537
     - 12,424
   * - Power on the workload (TT)
     - 91.6 mW
     - 103.8 mW, 73.7 mW of it in the macros
   * - Static IR drop, ``VDD`` and ``VSS``
     - 2.39% and 2.24%
     - 2.70% (18.9 mV) and 2.49% (17.4 mV)
   * - Supply pins (M9 straps)
     - 25 ``VDD``, 26 ``VSS``
     - unchanged
   * - SLVT share of the cells
     - 5.3%
     - 6.2%

The register ports keep their two-core-cycle window on ``cfg_clk``, so the
multicycle exception of section Clocks holds at the top as it is. The IR
drop rises with the macro power, which the specification scales with the
clock (3.4 mW per pyramid bank, 1.7 mW per other macro), and stays under the
3% limit from revision B's bumps. The grid was not changed. The hold buffers
are on the SRAM inputs and the scan paths, as in revision B, and are part of
the block.

The grade's timing models differ from the routed block in one arc. At SS the
hold arc of ``disp_tvalid`` in the model is 3.4 ps pessimistic (2.6 ps at FF),
so a parent timed with the model sees up to 3.4 ps less hold slack on that
port than the block has. Every other port agrees within 0.31 ps (run record
"Speed grade dpt_1g2").

Revision B1
-----------

Revision B1 is revision B with a change in metal only, for version 2 of the
register map. It takes revision B's place in the GPU core as it is. Its
outline, every signal pin and both supply pins are revision B's, shape for
shape, and so are its base layers, cells and scan chains. The change wires
13 of revision B's spare cells into the register unit and the leaf FIFO.
Port budgets, loads and the rules for the neighbours are those of revision
B.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Version 1 (revisions A and B, ``dpt_1g2``)
     - Version 2 (revision B1)
   * - ID at 0x000
     - 0x44505401
     - 0x44505402
   * - CONTROL bit 2 at 0x004
     - reserved, reads 0
     - LEAF_HOLD, RW, reset 0 by ``cfg_rst_n``
   * - CONTROL reset value
     - 0x00000003
     - 0x00000003

Software can stop the leaf link at a record boundary with LEAF_HOLD, for
example while the tester is reconfigured. While the bit is 1 no new record
is presented on ``leaf_valid``. A record already presented stays until
``leaf_ready`` takes it, so ``leaf_valid`` still falls only after a
handshake. The records behind it wait in the leaf FIFO and hold back the
engine, just as ``leaf_ready`` held low does. The rules of section
Neighbours still apply during a hold. The tester answers every record that
it took with its hits and retire, and it is reset with the core and not on
its own. Software written for version 1 writes 0 to the reserved bits of
CONTROL, so it leaves LEAF_HOLD at 0 and sees release 1.1's leaf link. A
register reset clears the bit, and held records then leave again. Revision
B1's interface, sections ID and CONTROL, and its specification, section
Leaf output, give the full definition.

The LEAF_HOLD flop is a spare flop, ``spare_0_2_dff_1``, clocked from a leaf
of the ``cfg_clk`` tree. It is the one functional flop on no scan chain, so
a scan shift neither loads nor unloads it. The chains are revision B's, flop
for flop.

Only the masks of M1 to M5 and V1 to V4 are made again. The sign-off
compares revision B1 with revision B's routed layout and holds the rest
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layers and items
     - Revision B1 against revision B
   * - Base layers, cells, ports, pins and outline
     - unchanged
   * - M1 to M5, V1 to V4
     - changed, new masks
   * - M6 to M9, V5 to V8, with the supply straps on M9
     - unchanged

The new wires of the change run on M2 to M5. Timing is revision B's within a
fraction of a ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision B, release 1.1
     - Revision B, release 1.2
     - Revision B1
   * - Setup slack at SS
     - +26.9 ps
     - +33.4 ps
     - +33.4 ps
   * - Hold slack at FF, functional mode
     - +6.3 ps
     - +7.8 ps
     - +7.8 ps
   * - ``core_clk`` skew and insertion at SS
     - 17.9 ps, 278.4 ps
     - 22.0 ps, 280.1 ps
     - as revision B
   * - ``cfg_clk`` registers
     - 89
     - 89
     - 90

Release 1.2's revision B is the base with the spare cells, and its
``cfg_clk`` skew is 3.5 ps, as in revision B1. The paths that the change
adds keep large margins. Setup from LEAF_HOLD through the hold into the
leaf FIFO has +309.5 ps at SS, and hold into the FIFO has +103.4 ps at FF.
The worst hold through the change is +47.1 ps at FF, on the flop's own
feedback.

The hand-off views are built and read back as for the other revisions
(``make views views-check FLOW_VARIANT=b1``). The read-back holds revision
B1's abstract to revision B's, pin by pin and with both supply pins shape
for shape. The netlist holds the used spares under their ``spare_*`` names.

Figures from the layout
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Run record
   * - Outline, cell count and utilization of revision A
     - "Revision A at the freeze outline" and "RTL freeze"
   * - Timing, IR drop and block power
     - "Release sign-off of revisions A and B"
   * - Clock insertion delay and skew
     - "Revision A at the freeze outline" and "Sign-off of revision A"
   * - Pin coordinates, layers, supply pins and the views' timing
     - "Hand-off views of revision A read back", and its section
       Self-contained constraints, open supply straps and output load
       points for the delivered SDCs, the abstract's M9 and the models of
       both release layouts
   * - Outline, utilization and pin positions of revision B against
       revision A
     - "Revision B on the shorter outline" and the generated comparison
       "Pins and utilization of revisions A and B"
   * - Timing, IR drop, power, hold buffers and views of the speed grade
     - "Speed grade dpt_1g2"
   * - Spare cells of revision B, and the used spares, masks and new paths
       of revision B1
     - "Revision B1" and the generated page "Spare cells"
   * - Timing and clocks of revision B with the spare cells and of revision
       B1
     - "Release 1.2 sign-off of revisions A, B and B1 and the speed grade"
   * - Timing and clocks of revision B in release 1.1
     - "Release 1.1 sign-off of revisions A and B and the speed grade" and
       "Release 1.0.1 sign-off of revisions A and B"
