LAUDATION-DPT interface
=======================

The block talks to three neighbours and a register master. Rays come in from
the ray-transform unit and hits come back from the micro-triangle tester on
the west edge, leaf records go out to the tester on the east edge,
displacement heights arrive on the north edge, and the registers, clock,
resets and test ports sit on the south edge. Field layouts and fixed-point
formats of the data buses are given in the LAUDATION-DPT specification, and
this document gives what a testbench sees at the pins.

Every port is registered inside the block, inputs and outputs alike. No
combinational path crosses the block, and each interface costs one cycle of
latency in each direction. The valid/ready pairs follow the AXI4-Stream
handshake: a transfer takes place at a rising clock edge at which valid and
ready are both high, and a valid that has been raised stays high, with its
data unchanged, until that transfer.

Ports
-----

The budget is the external delay that the neighbour may take, counted from
the mean clock arrival at the block's port registers. For an input it is the
latest arrival after the clock edge, and for an output it is the time the
receiver needs before its edge. The minimum external delay is 0 for every
port.

Ray input and hit return (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 8 51

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ray_valid``
     - in
     - 1
     - ``core_clk``
     - 380 ps
     - A ray is offered on ``ray_data``.
   * - ``ray_ready``
     - out
     - 1
     - ``core_clk``
     - 380 ps
     - The intake can take a ray. Low during a core reset, while
       CONTROL.RAY_EN is 0, and while the intake holds a ray (see the
       specification, section Ray input).
   * - ``ray_data``
     - in
     - 256
     - ``core_clk``
     - 380 ps
     - Ray id, slot, generation, origin, slopes and interval, as in the
       specification, section Ray input.
   * - ``hit_valid``
     - in
     - 1
     - ``core_clk``
     - 470 ps
     - A hit word is offered on ``hit_data``.
   * - ``hit_ready``
     - out
     - 1
     - ``core_clk``
     - 470 ps
     - High whenever the core domain is out of reset.
   * - ``hit_data``
     - in
     - 32
     - ``core_clk``
     - 470 ps
     - Ray id, new ``t_max``, update and retire flags, as in the
       specification, section Hits and retire.

Leaf output (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 8 51

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``leaf_valid``
     - out
     - 1
     - ``core_clk``
     - 425 ps
     - A leaf record is offered on ``leaf_data``.
   * - ``leaf_ready``
     - in
     - 1
     - ``core_clk``
     - 425 ps
     - The tester can take a record. It may stay low for any time. The
       traversal goes on until the leaf FIFO has no credit left.
   * - ``leaf_data``
     - out
     - 64
     - ``core_clk``
     - 425 ps
     - Ray id, slot, leaf index, entry and exit, leaf-present, end-of-ray and
       error fields, as in the specification, section Leaf output.

Displacement stream (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 8 51

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``disp_tvalid``
     - in
     - 1
     - ``core_clk``
     - 330 ps
     - A beat is offered.
   * - ``disp_tready``
     - out
     - 1
     - ``core_clk``
     - 330 ps
     - The builder can take a beat. Low during a core reset, while
       CONTROL.DISP_EN is 0, and while a beat waits in the port register
       behind one that the builder holds (a first beat for a slot with
       resident rays, or a beat whose bank write buffer is full).
   * - ``disp_tdata``
     - in
     - 128
     - ``core_clk``
     - 330 ps
     - Six vertex heights, node number, slot, generation and level, as in the
       specification, section Displacement stream.
   * - ``disp_tlast``
     - in
     - 1
     - ``core_clk``
     - 330 ps
     - Last beat of a triangle.

Registers (south edge)
~~~~~~~~~~~~~~~~~~~~~~

The register port is an AXI4-Lite slave without the protection signals. It
runs on ``cfg_clk``, which is ``core_clk`` divided by two inside the block.
The master sees that clock's phase on ``csr_phase`` (see `Register clock
phase`_).

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 8 51

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``csr_awvalid``
     - in
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write address valid.
   * - ``csr_awready``
     - out
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write address taken. Rises together with ``csr_wready``.
   * - ``csr_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - 755 ps
     - Byte address of the write.
   * - ``csr_wvalid``
     - in
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write data valid.
   * - ``csr_wready``
     - out
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write data taken. Rises together with ``csr_awready``.
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 755 ps
     - Write data.
   * - ``csr_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - 755 ps
     - Byte strobes. Bit ``i`` enables bits ``8i + 7 : 8i``.
   * - ``csr_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write response valid.
   * - ``csr_bready``
     - in
     - 1
     - ``cfg_clk``
     - 755 ps
     - Write response taken.
   * - ``csr_bresp``
     - out
     - 2
     - ``cfg_clk``
     - 755 ps
     - Always 0 (OKAY).
   * - ``csr_arvalid``
     - in
     - 1
     - ``cfg_clk``
     - 755 ps
     - Read address valid.
   * - ``csr_arready``
     - out
     - 1
     - ``cfg_clk``
     - 755 ps
     - Read address taken.
   * - ``csr_araddr``
     - in
     - 12
     - ``cfg_clk``
     - 755 ps
     - Byte address of the read.
   * - ``csr_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - 755 ps
     - Read data valid.
   * - ``csr_rready``
     - in
     - 1
     - ``cfg_clk``
     - 755 ps
     - Read data taken.
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 755 ps
     - Read data.
   * - ``csr_rresp``
     - out
     - 2
     - ``cfg_clk``
     - 755 ps
     - Always 0 (OKAY).
   * - ``csr_phase``
     - out
     - 1
     - ``core_clk``
     - 755 ps
     - High in the core cycle that ends on a rising edge of ``cfg_clk``.
       The speed grade dpt_1g2 gives it 667 ps.

Clock, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 8 51

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - ``core_clk`` (0.943 ns, 0.833 ns in the speed grade dpt_1g2) in
       functional mode, ``scan_clk`` (10 ns) in shift mode.
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Core-domain reset, active low. Asserts at once and is released
       through a synchronizer.
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Register-domain reset, active low. Asserts at once and is released
       through a synchronizer.
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - High for scan test. Holds the reset synchronizer outputs inactive.
       Low in functional mode.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 50% (func), 40% (shift)
     - Shift enable of the scan chains. Also forces the ``cfg_clk`` clock
       gate open. Low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 40%
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 40%
     - Scan chain outputs, one per chain.

Percentages are of the clock period at the port in that mode.

Registers
---------

The register space has a 12-bit byte address and 32-bit data, and every
register is a word at a word-aligned address. Address bits 1:0 are ignored.
Reads of an unmapped address return 0 and writes to one are ignored. Writes
to a read-only register are ignored too. Every response is OKAY. On every
writable register (CONTROL, ERROR and COUNTER_CLEAR) a byte is written only
when its strobe is high.

A write is taken when the address and the data are both present:
``csr_awready`` and ``csr_wready`` rise together when ``csr_awvalid`` and
``csr_wvalid`` are both high and no write response is pending. The master may
raise the two valids in different cycles. One read is outstanding at a time,
so ``csr_arready`` stays low until the previous read data has been taken.

The counters, the sticky error bits, the slot registers and STATUS are
``core_clk`` flops beside the logic that they describe, and the register unit
only reads them and sends clear pulses. They are cleared by the core
reset and keep their values through a register reset. CONTROL is a
register-domain flop and is reset by the register reset only.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 14 12 39

   * - Offset
     - Name
     - Access
     - Reset value
     - Reset by
     - Content
   * - 0x000
     - ID
     - RO
     - 0x44505401
     - constant
     - Block identifier.
   * - 0x004
     - CONTROL
     - RW
     - 0x00000003
     - ``cfg_rst_n``
     - Port enables.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - ``rst_n``
     - Ids in use, builder and intake state.
   * - 0x00C
     - ERROR
     - RW1C
     - 0x00000000
     - ``rst_n``
     - Sticky error bits.
   * - 0x010
     - SLOT_STATE
     - RO
     - 0x00000000
     - ``rst_n``
     - State of each slot, two bits per slot.
   * - 0x014
     - SLOT_GEN
     - RO
     - 0x00000000
     - ``rst_n``
     - Generation of each slot, one bit per slot.
   * - 0x018
     - PARAMS
     - RO
     - see below
     - constant
     - Build parameters.
   * - 0x020
     - LOADED_CYCLES
     - RO
     - 0
     - ``rst_n``
     - Loaded cycles.
   * - 0x024
     - LOADED_STEPS
     - RO
     - 0
     - ``rst_n``
     - Steps issued in loaded cycles.
   * - 0x028
     - BUILD_CYCLES
     - RO
     - 0
     - ``rst_n``
     - Cycles in which a triangle is in progress.
   * - 0x02C
     - BUILD_TRIANGLES
     - RO
     - 0
     - ``rst_n``
     - Triangles whose slot became READY.
   * - 0x030
     - STEPS
     - RO
     - 0
     - ``rst_n``
     - Steps issued, including those of error rays.
   * - 0x034
     - LEAVES
     - RO
     - 0
     - ``rst_n``
     - Leaf records that carry a leaf.
   * - 0x038
     - RAYS
     - RO
     - 0
     - ``rst_n``
     - Rays accepted, including error rays.
   * - 0x03C
     - RESTARTS
     - RO
     - 0
     - ``rst_n``
     - Overflow restarts.
   * - 0x040
     - COUNTER_CLEAR
     - WO
     - reads 0
     -
     - Clears the counters.

The loaded-cycle, loaded-step, build-cycle and built-triangle counts are
defined in the specification, section Throughput and latency. The counters
at 0x020 to 0x03C are 32 bits wide.

ID
~~

The value 0x44505401 holds the characters "DPT" in bytes 3 to 1 and the
version 1 in byte 0.

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - RAY_EN
     - RW
     - 1
     - When 1, ``ray_ready`` may rise. When 0, ``ray_ready`` stays low and
       no ray is taken.
   * - 1
     - DISP_EN
     - RW
     - 1
     - When 1, ``disp_tready`` may rise. When 0, ``disp_tready`` stays low
       and no beat is taken.
   * - 31:2
     -
     - RO
     - 0
     - Read as 0.

Clearing RAY_EN or DISP_EN stops new transfers only. Rays already accepted
run to their end, and a triangle already started waits for its remaining
beats.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 6:0
     - IDS_IN_USE
     - 0
     - Number of ray ids held, 0 to 64. An id is held from the ray's
       acceptance to its retire.
   * - 7
     -
     - 0
     - Read as 0.
   * - 8
     - BUILDER_BUSY
     - 0
     - A triangle is in progress.
   * - 9
     - INTAKE_HOLDING
     - 0
     - The intake holds a ray, for example one that waits for its id or for
       its slot.
   * - 31:10
     -
     - 0
     - Read as 0.

ERROR
~~~~~

Each bit is a sticky ``core_clk`` flop that is set by a one-cycle event and
stays set until it is cleared. Writing 1 to a bit sends a clear pulse that
lasts one core cycle. Writing 0 has no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Set when (specification section)
   * - 0
     - BEAT_SLOT
     - A triangle's first beat names slot 12 to 15 (Displacement stream).
   * - 1
     - BEAT_LEVEL
     - A beat's node is not a leaf parent of its level (Displacement stream).
   * - 2
     - BEAT_ORDER
     - A beat's node is not the next one expected, or its slot, generation
       or level differs from the first beat's (Displacement stream).
   * - 3
     - BEAT_SHORT
     - ``disp_tlast`` comes before the last leaf parent (Displacement
       stream).
   * - 4
     - BEAT_LONG
     - The last leaf parent comes without ``disp_tlast`` (Displacement
       stream).
   * - 5
     - HIT_IDLE
     - A hit or retire names an id that is not in use (Hits and retire).
   * - 6
     - RETIRE_EARLY
     - A retire names a ray that has not ended (Hits and retire).
   * - 7
     - RAY_SLOT
     - A ray names slot 12 to 15 (Slots and generations).
   * - 8
     - RAY_EMPTY
     - A ray names an EMPTY or FAILED slot (Slots and generations).
   * - 9
     - RAY_STALE
     - A ray's generation differs from its READY or BUILDING slot's (Slots
       and generations).
   * - 10
     - RAY_RANGE
     - A ray's ``u0``, ``v0``, ``w0`` or ``h0`` is out of range (Ray input).
   * - 31:11
     -
     - Read as 0.

SLOT_STATE and SLOT_GEN
~~~~~~~~~~~~~~~~~~~~~~~

Slot ``i`` (0 to 11) takes bits ``2i + 1 : 2i`` of SLOT_STATE and bit ``i`` of
SLOT_GEN. Bits 31:24 of SLOT_STATE and 31:12 of SLOT_GEN read as 0. After a
core reset every slot is EMPTY with generation 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Slot state
   * - 0
     - EMPTY
   * - 1
     - BUILDING
   * - 2
     - READY
   * - 3
     - FAILED

For example, SLOT_STATE = 0x000000E4 means that slot 1 is BUILDING, slot 2 is
READY, slot 3 is FAILED, and slots 0 and 4 to 11 are EMPTY.

PARAMS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 15 15 42

   * - Bits
     - Field
     - Four lanes
     - Two lanes
     - Meaning
   * - 2:0
     - CLIP_LANES
     - 4
     - 2
     - Children clipped per cycle.
   * - 11:8
     - LOOP_CYCLES
     - 8
     - 9
     - Cycles of the node-step loop.
   * - 23:16
     - RAY_IDS
     - 64
     - 64
     - Ray ids.
   * - 27:24
     - SLOTS
     - 12
     - 12
     - Resident triangle slots.
   * - other
     -
     - 0
     - 0
     - Read as 0.

The register reads 0x0C400804 at four lanes and 0x0C400902 at two.

COUNTER_CLEAR
~~~~~~~~~~~~~

Writing 1 to bit 0 clears the eight counters at 0x020 to 0x03C with a pulse
that lasts one core cycle. Other bits are ignored, and the register reads
as 0.

Register clock phase
--------------------

The AXI4-Lite master runs on ``core_clk``, and ``cfg_clk`` rises on every
other core edge. ``csr_phase`` tells the master which edges those are. It is
high in the core cycle that ends on a rising edge of ``cfg_clk``, so the
master sees it high just before that edge.

At a core edge that ends a cycle with ``csr_phase`` high, the master samples
the block's ``csr_*`` outputs and may change its own. At the other core
edges it ignores the block's outputs and holds its own. Every ``csr_*``
signal then stays stable for two core cycles, which is one ``cfg_clk``
cycle, and the block samples the master's signals at the same edges at
which the master samples the block's.

.. list-table::
   :header-rows: 1

   * - Core cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``csr_phase``
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``cfg_clk`` edge at the end of the cycle
     - no
     - yes
     - no
     - yes
     - no
     - yes
   * - ``csr_*`` from the master
     - A
     - A
     - B
     - B
     - C
     - C

A master that samples or changes its signals at the other edges can count a
handshake that the block never sees.

Requests that meet
------------------

The table lists each pair of requests that can meet on one address or
resource, and the outcome. Where the outcome does not depend on the order,
it says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A hit update and a step read on one ``t_max`` row in one cycle
     - The step reads the new value. The write is forwarded to the read.
   * - Two hit updates for one id in consecutive cycles
     - Applied in order, so the later value stands.
   * - A builder write and a step read on one bank in one cycle
     - The read goes first. The word waits in its bank's write buffer and is
       written in a later cycle in which the bank is not read. A slot becomes
       READY only after its last word has been written, so no ray of that
       slot reads a stale word.
   * - Several words for one bank's write buffer
     - They wait in the buffer and drain in cycles when the bank is not
       read. Each word of a slot has its own row and is written once, so the
       order of the writes is free. While a buffer is full the builder
       holds the beat that needs it, and the port takes one more beat before
       ``disp_tready`` falls.
   * - A retire and a new ray on one id
     - The new ray waits at the port until the retire frees the id, and rays
       behind it wait too. A retire and the acceptance of the same id cannot
       fall in one cycle, because the id is busy until it is freed.
   * - A rebuild and the intake on one slot
     - When the slot check of a ray and the builder's start fall in one
       cycle, the ray wins. It is accepted and counted as resident, and the
       build waits until the resident count is back to zero.
   * - An AXI4-Lite read and write on one register in one ``cfg_clk`` cycle
     - The read returns the value before the write.
   * - A W1C clear and an error event on one ERROR bit in one core cycle
     - The bit stays set.
   * - A counter clear and a counted event in one core cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - Records of different rays on the leaf port
     - The order is free. Records of one ray leave in the order of its
       steps.

Resets at the ports
-------------------

Each reset port acts on its own domain only, and the other domain keeps
running. From the moment a reset port falls, the ready and valid outputs of
its domain are low. They stay low until the domain's internal reset has been
released, which is no earlier than the fourth rising edge of the domain's
clock after the port rises. A testbench should offer a transfer in the first
cycle in which ready is high again.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During ``rst_n`` low
     - During ``cfg_rst_n`` low
   * - ``ray_ready``, ``hit_ready``, ``disp_tready``
     - Low. Nothing is accepted.
     - Unchanged.
   * - ``leaf_valid``
     - Low. Records in the leaf FIFO are discarded.
     - Unchanged.
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
       ``csr_rvalid``
     - Unchanged. The registers can be read and written.
     - Low. A transaction in progress is lost.
   * - ``csr_phase``
     - Toggles. ``cfg_clk`` keeps running.
     - Toggles.

After a core reset every slot is EMPTY, no id is in use, the counters and
sticky error bits are 0, and CONTROL keeps its value. Rays in flight are
dropped without end-of-ray records, which is why the neighbours on the ray,
hit, leaf and stream ports must be reset with the core. After a register
reset CONTROL is 0x00000003, and the AXI4-Lite master must have been reset
with it. CONTROL has no defined value before its first register reset, so
after power-up no ray or beat is taken until ``cfg_rst_n`` has been released
once. The full effect of each reset is given in the specification, section
Resets.
