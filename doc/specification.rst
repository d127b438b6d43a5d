LAUDATION-DPT specification
===========================

LAUDATION-DPT walks a ray down the displacement min-max pyramid of one base
triangle and hands every micro-triangle that the ray may hit to the
micro-triangle tester. Rays come from the ray-transform unit already in the
triangle's prism space: barycentric coordinates ``u``, ``v`` and
``w = 1 - u - v``, and a height ``h``. Displacement heights for up to twelve
resident triangles come from the north on a stream, and the builder reduces
them into pyramids held in four SRAM banks. The block is flat, runs on one
1.06 GHz core clock with a register clock divided from it, and is
implemented in ASAP7.

This document is the specification that the reference model, the RTL and the
testbench follow. The port and register tables, and the outcome of every pair
of requests that can meet on one resource, are in the LAUDATION-DPT
interface. The floorplan and clocking are in the chapters at the end.

Number formats
--------------

All values are two's complement or unsigned integers with an implied binary
point. We write ``Qm.f`` for a value with ``f`` fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Range used
   * - Position ``u0``, ``v0``, ``h0`` and derived ``w0``
     - 16, signed
     - Q2.13, value / 8192
     - [-2, 2), checked at the intake
   * - Slope ``du``, ``dv``, ``dh``
     - 16, signed
     - Q2.13, change per unit of t
     - [-4, 4)
   * - Derived slope ``dw = -(du + dv)``
     - 17, signed
     - Q3.13
     - (-8, 8]
   * - Ray parameter ``t`` (entry, exit, ``t_min``, ``t_max``)
     - 16, unsigned
     - Q6.10, value / 1024
     - 0 to 0xFFFE; 0xFFFF means "beyond 64"
   * - Vertex height ``H``
     - 11 in a 16-bit lane
     - unsigned integer, height ``h = H / 2048``
     - 0 to 2047
   * - Stored min and max height
     - 16, unsigned
     - same as ``H`` (upper five bits zero)
     - 0 to 2047

A height ``H`` is the position ``H * 4`` in Q2.13. Heights keep their format
from the stream to the pyramid words, so no format narrows and no rounding
arises in the builder. Every rounding happens in the clip array, where each
bound is rounded outward (entries down, exits up).

Pyramid layout
--------------

A base triangle of subdivision level ``L`` (1 to 4) has ``4^L``
micro-triangles. Its pyramid has interior nodes at depths 0 to ``L - 1``,
numbered breadth first: the root is node 0, and the children of node ``n`` are
``4n + 1`` to ``4n + 4``. The first node of depth ``d`` is
``first(d) = (4^d - 1) / 3``, that is 0, 1, 5 and 21. Nodes at depth
``L - 1`` are the leaf parents, whose children are micro-triangles (leaves).
A level-4 triangle has 85 interior nodes and 64 leaf parents.

Child ``k`` of a node is, for ``k`` = 0, 1 and 2, the corner child at the
node's ``u``, ``v`` or ``w`` corner, and for ``k`` = 3 the centre child.

Each interior node has one 128-bit node word that holds the height bounds of
its four children. Child ``k`` takes bits ``32k + 31 : 32k``, with its
minimum in the lower 16 bits and its maximum in the upper 16 bits. The
minimum and maximum of a leaf are taken over its three vertex heights. Those
of an interior child are the minimum of its four minima and the maximum of its
four maxima.

Node geometry
~~~~~~~~~~~~~

Each node is a triangle bounded by three lines ``u = B_u``, ``v = B_v`` and
``w = B_w``, given in sixteenths. An upright node (``s = +1``) is the region
``u >= B_u, v >= B_v, w >= B_w``. An inverted node (``s = -1``) is the region
``u <= B_u, v <= B_v, w <= B_w``. A node at depth ``d`` has a half size of
``8 >> d`` sixteenths, and its midlines are ``m_c = B_c + s * (8 >> d)`` for
each axis ``c``.

The root is upright with ``B = (0, 0, 0)``. Child ``k < 3`` of a node keeps
the node's orientation and bounds, except that ``B_k`` becomes ``m_k``. The
centre child has the opposite orientation and ``B = m``. For example node 1
(the root's ``u`` corner) is upright with ``B = (8, 0, 0)``, and node 4 (the
root's centre) is inverted with ``B = (8, 8, 8)``. The geometry is a fixed
function of the node number, so it is not stored.

In Q2.13 a bound of ``b`` sixteenths is the position ``512 * b``, and the
half size of a depth-``d`` node is ``4096 >> d``.

Bank mapping
~~~~~~~~~~~~

The twelve slots of 85 words are spread over four banks of 256 words, so that
consecutive nodes of one depth fall into different banks and the four words
that a triangle's last beat completes (nodes 84, 20, 4 and 0 at level 4) fall
into four banks. For node ``n`` at depth ``d`` in slot ``S``:

* bank = ``(n + d + S) mod 4``;
* for ``d >= 1``, row = ``21 * S + offset(d) + ((n - first(d)) >> 2)``, with
  offset(1) = 0, offset(2) = 1 and offset(3) = 5;
* for the root, row = ``252 + (S >> 2)``.

Rows 0 to 251 hold the non-root words, rows 252 to 254 the roots, and row 255
is unused. For any slot, a bank gets at most 22 words, and each bank holds 255
words when all twelve slots are loaded.

Displacement stream
-------------------

The stream is AXI4-Stream with ``disp_tvalid``, ``disp_tready``,
``disp_tdata[127:0]`` and ``disp_tlast``. Each beat carries one leaf-parent
node.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``16i + 10 : 16i`` for lane ``i`` = 0 to 5
     - vertex height ``H`` (bits ``16i + 15 : 16i + 11`` are ignored)
   * - 102:96
     - node number ``n`` of the leaf parent
   * - 106:103
     - slot ``S``
   * - 107
     - generation
   * - 109:108
     - subdivision level minus one
   * - 127:110
     - ignored

Lanes 0, 1 and 2 are the node's ``u``, ``v`` and ``w`` corner vertices. Lanes
3, 4 and 5 are the midpoints of the edges opposite the ``u``, ``v`` and ``w``
corners. The leaves then take their vertices from these lanes:

.. list-table::
   :header-rows: 1

   * - Leaf ``k``
     - Lanes
   * - 0 (``u`` corner)
     - 0, 5, 4
   * - 1 (``v`` corner)
     - 1, 5, 3
   * - 2 (``w`` corner)
     - 2, 4, 3
   * - 3 (centre)
     - 3, 4, 5

A triangle is the run of beats from the first beat after a ``disp_tlast`` (or
after reset) up to and including the next beat with ``disp_tlast``. Its slot,
generation and level are those of its first beat. Its leaf parents must come
in ascending order, ``first(L - 1)`` to ``first(L) - 1``, with ``disp_tlast``
on the last one. The builder forms each leaf parent's word, folds the node's
bounds into the words of its parent, grandparent and the root, and writes
every word of the slot exactly once.

A triangle fails, and its slot becomes FAILED with a sticky error bit set,
when:

* its slot is 12 to 15 (error BEAT_SLOT; no slot changes state);
* a node number is not a leaf parent of the level (BEAT_LEVEL);
* a node is not the next one expected, or a later beat changes the slot,
  generation or level (BEAT_ORDER);
* ``disp_tlast`` comes before the last leaf parent (BEAT_SHORT);
* the last leaf parent comes without ``disp_tlast`` (BEAT_LONG).

A triangle sets one error bit, the first that applies in the order of the
list. The level is the one of the triangle's first beat. After a failure the
rest of the triangle, up to its ``disp_tlast``, is taken and discarded.
Words of a failed triangle that were already written stay in the banks but
are never read, since no ray is accepted for a FAILED slot.

The builder checks a beat in the cycle after the port takes it, or later if
the beat waits behind a held beat or is itself a first beat held for
resident rays. A failing beat makes its slot FAILED at the end of the cycle
in which it is checked and sets its error bit one cycle later.

Slots and generations
---------------------

Each slot has a state (EMPTY, BUILDING, READY or FAILED), a 1-bit generation
and a count of resident rays. After a core reset every slot is EMPTY with
generation 0.

When the first beat of a triangle for slot ``S`` is accepted at the port, the
slot takes the new generation in the next cycle and stops accepting rays of
the old one. A slot check in that cycle still sees the old state.
Its state becomes BUILDING. The builder then holds the beat until the slot's
resident count is zero, and the port takes one more beat before
``disp_tready`` falls. The build starts in the cycle after the count reaches
zero. The slot becomes READY only when the last word of the triangle has
been written into its bank, with no write for that slot left in the
builder's pipeline or write buffers.

The intake decides a ray's slot check in one cycle. A ray for slot ``S`` and
generation ``g``:

.. list-table::
   :header-rows: 1

   * - Slot state
     - Generation
     - Outcome
   * - READY
     - ``g`` equals the slot's
     - accepted, resident count + 1
   * - BUILDING
     - ``g`` equals the slot's (the one being built)
     - waits at the intake
   * - READY or BUILDING
     - ``g`` differs
     - error end-of-ray, RAY_STALE
   * - EMPTY or FAILED
     - any
     - error end-of-ray, RAY_EMPTY
   * - ``S`` >= 12
     - any
     - error end-of-ray, RAY_SLOT

A ray accepted for its slot counts as resident from the cycle of its slot
check until its retire. A ray answered with an error end-of-ray is not
resident. If the slot check and the builder's start fall in one cycle, the
ray wins: it is counted, and the build waits for it. A ray of the new
generation that is checked before the switch is answered as stale, so the
transform unit sends rays of a new generation only once the stream source
has sent its first beat and the block has accepted it.

The checks of one ray are made in this order, and the first that applies
decides: RAY_SLOT, RAY_RANGE, RAY_EMPTY, RAY_STALE, wait, accept. The id
check comes before all of them, since a ray whose id is in use does not reach
the slot check. The stream source may reuse a slot's
generation value only after every ray sent with the earlier use of that value
has passed the intake's slot check. The testbench asserts this rule.

Rays
----

Ray input
~~~~~~~~~

Rays arrive on ``ray_valid``, ``ray_ready`` and ``ray_data[255:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ray id
   * - 9:6
     - slot
   * - 10
     - generation
   * - 15:11
     - ignored
   * - 31:16
     - ``u0``
   * - 47:32
     - ``v0``
   * - 63:48
     - ``h0``
   * - 79:64
     - ``du``
   * - 95:80
     - ``dv``
   * - 111:96
     - ``dh``
   * - 127:112
     - ``t_min``
   * - 143:128
     - ``t_max``
   * - 255:144
     - ignored

The intake takes at most one ray every four cycles. The port register is one
ray deep, so after an idle spell a second ray can be taken two cycles after
the first. A ray whose id is still in use is taken into the intake's port
register and waits there with ``ray_ready`` low, so every ray behind it
waits at the port. A ray's first step needs leaf FIFO credit like any other
step, so during a long ``leaf_ready`` stall the intake stops taking rays
once the credit is used up. ``w0 = 8192 - u0 - v0``. A ray with ``u0``,
``v0``, ``w0`` or ``h0`` outside [-16384, 16383] gets an error end-of-ray
(RAY_RANGE). A ``t_max`` of 0xFFFF is taken as 0xFFFE.

Every accepted ray, including one answered with an error end-of-ray, holds its
id until the tester retires it. The tester sends exactly one retire for every
end-of-ray record, with or without the error flag or hits.

Reciprocals
~~~~~~~~~~~

For each axis ``c`` in ``u``, ``v``, ``w`` and ``h``, the intake turns the
slope ``D`` into a reciprocal record: ``zero`` (``D = 0``), ``neg``
(``D < 0``), an exponent ``p`` and a mantissa ``M``. With ``A = |D|`` (at
most 65536):

* ``p`` is the position of the leading one of ``A`` (0 to 16);
* ``x = A << (15 - p)`` for ``p <= 15``, and ``x = A >> 1`` for ``p = 16``, so
  ``x`` lies in [32768, 65535];
* ``M = ceil(2^30 / x)``, which lies in [16385, 32768].

``M`` is an upper bound of the scaled reciprocal, and ``M - 1`` a lower bound.

Crossings
~~~~~~~~~

A crossing is the ``t`` at which the ray meets the line or plane ``c = K``.
With ``delta = K - c0`` (a signed 16-bit value, since ``K`` lies in [0, 8192]
and ``c0`` in [-16384, 16383]) the true crossing is ``delta / D``. For
``D != 0`` and ``delta != 0``:

* ``a = |delta|`` and ``P = a * M`` (31 bits);
* ``S = p + 5``;
* ``lo = (P - a) >> S`` and ``hi = (P + 2^S - 1) >> S``, so that
  ``lo <= 1024 * |delta / D| <= hi``;
* the crossing is positive when ``delta`` and ``D`` have the same sign, and
  negative otherwise.

A constraint ``c >= K`` or ``c <= K`` on a child becomes a bound on ``t``:

.. list-table::
   :header-rows: 1

   * - Constraint
     - ``D > 0``
     - ``D < 0``
   * - ``c >= K``
     - entry bound
     - exit bound
   * - ``c <= K``
     - exit bound
     - entry bound

An entry bound is 0 when the crossing is zero or negative, and
``min(lo, 0xFFFF)`` when it is positive. An exit bound makes the child empty
when the crossing is negative, is 0 when the crossing is zero, and is
``min(hi, 0xFFFF)`` when it is positive. For ``D = 0`` the constraint holds
for every ``t`` or for none: ``c >= K`` holds when ``delta <= 0``, and
``c <= K`` when ``delta >= 0``. A constraint that holds everywhere adds no
bound, and one that holds nowhere makes the child empty.

Node step
~~~~~~~~~

A step of a ray at node ``n`` of depth ``d`` reads the node word and clips its
four children. With the node's geometry ``(s, B)``:

* the midline crossings use ``K = 512 * m_c`` for ``c`` in ``u``, ``v``, ``w``
  (three multipliers);
* the edge crossings use ``K = 512 * B_c``; their products are the midline
  products minus or plus ``M << (12 - d)``, so they need no multiplier;
* the slab crossings use ``K = 4 * min_k`` and ``K = 4 * max_k`` of each
  child on the ``h`` axis (eight multipliers).

The constraints of each child are:

.. list-table::
   :header-rows: 1

   * - Child
     - Upright node (``s = +1``)
     - Inverted node (``s = -1``)
   * - corner ``k`` (0 to 2)
     - ``c_k >= m_k``; ``c_j >= B_j`` for the other two axes
     - ``c_k <= m_k``; ``c_j <= B_j`` for the other two axes
   * - centre
     - ``c_j <= m_j`` for all three axes
     - ``c_j >= m_j`` for all three axes
   * - every child
     - ``h >= 4 * min_k`` and ``h <= 4 * max_k``
     - the same

A child's entry is the largest of its entry bounds and the ray's current
``t_lo``. Its exit is the smallest of its exit bounds and the ray's current
``t_max``. It survives when no constraint makes it empty and entry <= exit.
The survivors are ordered by entry, and children with equal entries by child
number.

Traversal
~~~~~~~~~

Each ray keeps a current node, ``t_lo`` (the current node's entry time), a
stack of up to eight entries (node, entry time), and a restart record. A new
ray starts at the root with ``t_lo = t_min``.

At a node that is not a leaf parent, the nearest survivor becomes the current
node, with its entry as ``t_lo``. The other survivors are pushed, farthest
first, so that the nearest of them is on top. If there is no survivor, the
ray pops its top entry, which becomes the current node with its entry time as
``t_lo``.

At a leaf parent, every surviving leaf is sent to the tester in order of entry,
and the ray then pops its top entry.

When the stack is empty at a pop, the ray restarts if a restart is pending and
ends otherwise. The end-of-ray flag rides on the last leaf sent by the ray's
last step, or stands alone in a record without a leaf when that step sent
none.

Overflow and restart
~~~~~~~~~~~~~~~~~~~~

A push that would hold more than eight entries drops the bottom entry, and the
ray records that entry's child number at the root (0 to 3) and its entry time
as a pending restart. At a restart the ray steps the root again with
``t_lo`` set to the recorded entry time, and that root step keeps only the
recorded child. Its other children were finished when the stack emptied. The restart
record is cleared when the restart starts, so if a lowered ``t_max`` now
culls the recorded child, the ray ends.

Only a level-4 triangle can overflow, and each ray overflows at most once.
The stack holds only siblings of nodes on the current path, at most three from
each of the root, depth 1 and depth 2. Nine entries, so an overflow, need
three from each, and the bottom entry is then always a root child. Once it is
dropped, at most two root children remain, so the stack never holds more than
eight again. After the restart the root contributes no entry, so the stack
holds at most six. The RTL asserts that an overflow never drops more than one
entry and never happens to a ray that has already overflowed.

Leaf output
~~~~~~~~~~~

Leaf records leave on ``leaf_valid``, ``leaf_ready`` and
``leaf_data[63:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ray id
   * - 9:6
     - slot
   * - 17:10
     - leaf index, ``4 * (n - first(L - 1)) + k`` for leaf ``k`` of leaf
       parent ``n``
   * - 33:18
     - leaf entry ``t``
   * - 49:34
     - leaf exit ``t``
   * - 50
     - leaf present
   * - 51
     - end of ray
   * - 52
     - error
   * - 55:53
     - error cause: 0 none, 1 RAY_SLOT, 2 RAY_EMPTY, 3 RAY_STALE, 4 RAY_RANGE
   * - 63:56
     - zero

A record without a leaf has zero in bits 49:10. The records of one ray leave in
the order of its steps. Records of different rays may interleave in any order.

Hits and retire
~~~~~~~~~~~~~~~

The tester returns ``hit_valid``, ``hit_ready`` and ``hit_data[31:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ray id
   * - 21:6
     - new ``t_max``
   * - 22
     - update: the ``t_max`` field is valid
   * - 23
     - retire
   * - 31:24
     - ignored

An update writes the new ``t_max`` for the ray, and every step that reads
``t_max`` in the cycle of the write or later uses it. The tester only ever
lowers ``t_max``. A retire frees the ray's id after the update, if any, has
been applied. Until a ray's first update arrives, its steps use the
``t_max`` that came with the ray.

A hit word with neither the update nor the retire flag is ignored. A hit or
retire for an id that is not in use is dropped and sets HIT_IDLE. A retire
for a ray that has not yet ended is dropped and sets RETIRE_EARLY; an update
in the same hit is still applied. An update is written within two
cycles of its handshake, and a step that issues later uses it.
``hit_ready`` is high whenever the core is out of reset.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register domain. Both
are active low and asynchronous at their ports. Each reset alone has the
effect below, and the other domain keeps running.

A core reset discards every ray without end-of-ray records, frees every id,
empties every slot, stops the builder, clears the leaf FIFO, and clears the
counters and sticky error bits. The registers of the register domain keep
their values. The ray-transform unit, the tester and the stream source must be
reset with the core.

A register reset returns the registers to their defaults and leaves traffic
running. An AXI4-Lite transaction in progress when ``cfg_rst_n`` falls is
lost, and the master must be reset with it.

Each reset port clears a two-flop synchronizer asynchronously, and the
synchronizer releases on the second clock edge after the port rises. Its
output gates the domain's ready and valid outputs at once, so no port accepts
or offers a transfer from the moment its reset port falls. The domain's
flip-flops are reset synchronously from a copy of the synchronizer output
delayed by two more flops, so the internal reset asserts and releases on
clock edges. The ready and valid outputs stay gated until that copy releases
too. In ``test_mode`` the synchronizer outputs are held inactive. The two
delay flops of each domain are ordinary scanned flops.

The flop that divides the clock for ``cfg_clk`` toggles on every core cycle
and is forced low only while both reset ports are low, seen through a third
two-flop synchronizer on the core clock. A reset of one domain alone
therefore never stops, shortens or stretches ``cfg_clk``, and at power-up,
when both resets are held, the divider starts from a known phase.

Throughput and latency
----------------------

A ray's step takes eight cycles from the pyramid address register to that
ray's next address, at four clip lanes, SRAM read included. With at least nine
rays able to step, one step issues every cycle.

A ray is able to step when it is traversing (accepted and not yet ended) and
not waiting for leaf FIFO credit. A loaded cycle is one in which at least nine
rays are able to step. The block counts loaded cycles, steps issued in loaded
cycles, build cycles (cycles in which a triangle is in progress, from its
first beat's acceptance until its slot becomes READY or FAILED) and built
triangles (those that became READY). An error ray takes one issue slot of
the loop, to send its record, and counts as a step. Counters wrap at 2^32.

A write to CONTROL is applied at the ``cfg_clk`` edge at which ``csr_bvalid``
rises. From the second core edge after it, no ray or beat is taken while
RAY_EN or DISP_EN is 0.

Units
-----

The block is one flat module. Rays enter at the intake, the scheduler and
the engine run them through the node-step loop, and leaf records leave
through the leaf FIFO. The builder fills the banks from the stream alongside.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Unit
     - Work
     - Storage
   * - Clocking
     - Makes ``cfg_clk`` with a clock gate that opens on alternate core
       cycles, drives ``csr_phase``, and holds the reset synchronizers of
       both domains.
     - flops
   * - Registers
     - AXI4-Lite slave on ``cfg_clk``. Holds CONTROL, reads the status,
       slot, error and counter flops of the core, and sends them clear
       pulses one core cycle long.
     - flops
   * - Errors
     - Sticky error bits in ``core_clk`` flops, set by one-cycle events from
       the builder, the intake and the hit port.
     - flops
   * - Intake and reciprocal unit
     - Registers a ray, checks its id, slot, generation and range, writes
       its ray state and starts its first step from the intake registers.
       One pipelined reciprocal unit, shared by the four slopes, forms the
       reciprocal records. Takes at most one ray every four cycles.
     - ray-state RAM
   * - Builder and slot table
     - Checks each beat, forms the four leaf min/max pairs and folds them
       into the words of the parent, grandparent and root. The slot table
       holds the state, generation, resident count and seen mask of the
       twelve slots.
     - flops
   * - Banks and write buffers
     - The four pyramid banks behind one wrapper, the bank mux, and one
       write buffer per bank that drains when its bank is not read.
     - 4 x ``fakeram_256x128``, flops
   * - Engine and ray table
     - Holds the changing state of each ray (node, depth, ``t_lo``, stack
       pointer and count, overflow flag, restart record, hit-seen flag and
       status) and applies the outcome of each step.
     - flops, one clock gate per entry
   * - Scheduler
     - Picks the next ray to step among those able to step, and reserves
       its leaf FIFO entries at issue.
     - flops
   * - Ray-state RAM
     - Origin, reciprocal records, initial ``t_max`` and the slot fields of
       each ray. Written once at acceptance, read in cycle 1 of each step.
     - 1 x ``fakeram7_64x256``
   * - ``t_max`` regfile and hit port
     - Takes hits, writes ``t_max``, sets the hit-seen flag and frees ids
       on retire. A write is forwarded to a read of the same row in the same
       cycle.
     - 1 x ``fakeregfile_64x64``, mask tied high
   * - Queue manager
     - The stack of each ray, eight 32-bit entries of node, depth and entry
       time, two entries to a macro row, with the ray id as the row. Pushes
       up to three entries with the write mask, pops on a miss, and drops
       the bottom entry on overflow.
     - 4 x ``fakeregfile_64x64``
   * - Clip array, sort and select
     - Crossings, bounds and intervals of ``CLIP_LANES`` children a cycle,
       with eleven 16 x 16 multipliers at four lanes. Sort and select order
       the survivors, pick the nearest and form the queue write enables in
       one cycle.
     - none
   * - Leaf FIFO
     - Credited FIFO of leaf records for the leaf port.
     - flops

SRAMs, clock gates and synchronizers are instantiated only through wrappers.
The simulation models of the fakeram macros in the PDK cannot be used as
they are. Two of them OR the new data into the old word, the regfile model
has the pins of a single-port RAM, and the ``fakeram7_64x256`` model is an
empty black box. The wrappers therefore carry our own behavioural models with
the pin names of the LEF views.

Node-step loop
--------------

A step runs through eight pipeline stages at four clip lanes, one core cycle
each, from the pyramid address register to the ray's next address with the
SRAM read included. A ray is in the loop at most once, so the scheduler can
issue a step in every cycle whenever as many rays as the loop has cycles are
able to step.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - The pyramid address register (bank, row) and the ray id load. The
       addresses of the bank, the ray-state RAM, the ``t_max`` regfile and
       the queue row are driven.
   * - 1
     - Read
     - SRAM access, bank mux, node word registered. The ray's state word,
       ``t_max`` and whole queue row are read.
   * - 2
     - Operands
     - Bound minus origin height, midline minus origin coordinate,
       reciprocal record selected for each axis.
   * - 3
     - Multiply 1
     - Partial products of the eleven multipliers.
   * - 4
     - Multiply and scale
     - Final addition, edge products formed from the midline products,
       products shifted to ``t``, entry and exit ordered by the sign of the
       slope and rounded outward.
   * - 5
     - Intervals
     - Entry and exit of each child against [``t_lo``, ``t_max``], survive
       flags.
   * - 6
     - Select
     - Survivors ordered front to back, nearest child picked, queue write
       enables formed.
   * - 7
     - Next
     - Queue write, pop or restart. The next node's bank and row reach the
       issue mux, and the pyramid address register loads at the next edge.

At two lanes the clip array takes children 0 and 1 in one pass and children 2
and 3 one cycle later. Select then waits for the second pair, so select falls
in cycle 7, next in cycle 8, and the loop takes nine cycles. One step issues
every two cycles. If the multiply-and-scale stage does not close at the slow
corner at four lanes, scaling gets a cycle of its own and the four-lane loop
becomes nine cycles, and two lanes then need a new plan before they can be
chosen.

The loop shares its memories with the builder, the intake and the hit port
under these rules.

* The queue write of a step lands at the end of cycle 7, before the same
  ray's next read in cycle 1, because a ray is in the loop at most once. No
  step both pushes and pops.
* A new ray's first step issues straight from the intake registers in the
  cycle in which its state is written. The single-port ray-state RAM
  therefore never takes a read cycle away from the loop.
* Bank reads have priority over builder writes. A write waits in its bank's
  buffer. The builder holds a beat whose buffer is full, and the port takes
  one more beat before ``disp_tready`` falls.
* Until a ray's first hit, the loop takes ``t_max`` from the ray-state word.
  After it, the hit-seen flag selects the regfile, and a hit written in the
  cycle of the read is forwarded.
* A step reserves its leaf FIFO entries at issue (four at a leaf parent, one
  where the queue is empty and no restart is pending), so the loop never
  stalls once a step has issued.

Clocking
--------

The block has one clock port, ``clk``. In functional mode it carries
``core_clk`` at 0.943 ns (1.0604 GHz, which meets the 1.06 GHz target after
rounding). The register domain runs on ``cfg_clk`` at 1.886 ns, which a
clock gate near the root of the tree makes by passing every other
``core_clk`` pulse. The gate's enable comes from a flop that toggles on every
core edge. The constraints name the generated clock ``cfg_clk``, and any
further clock on the register branch keeps that prefix.

Both clocks come from one tree and their rising edges coincide, so the paths
between the domains are ordinary synchronous paths. They are timed within one
core period, with no exception.

``csr_phase`` is a ``core_clk`` flop output that is high in the core cycle
that ends on a rising edge of ``cfg_clk``. The AXI4-Lite master, which runs
on the core clock, uses it to find those edges.

In shift mode ``clk`` carries ``scan_clk`` at 10 ns, and ``scan_en`` forces
the ``cfg_clk`` gate open so that the register flops shift with the rest. The
16 scan chains are balanced to within one flop and ordered by placement. A
lockup latch sits wherever a chain passes between ``core_clk`` and
``cfg_clk`` flops, and no chain ends on the first stage of a synchronizer.
Every functional flop is scanned.

The reset synchronizers are described in the Resets chapter. The core
domain's synchronizer runs on ``core_clk`` and the register domain's on
``cfg_clk``. They sit in the south band beside the clock gate.

There is one clock tree from ``clk``. SRAM clock pins are left out when the
tree is built and are then hung on a tap about 60 ps ahead of the register
sinks. The early clock covers the SRAM input hold (50 ps in the macro views,
55 ps with the 10% derate) and gives the read paths through the bank mux the
same 60 ps. We aim for 30 ps of skew among the registers and 300 ps of
insertion delay at the slow corner. Cells are LVT, with SLVT on at most 28%
of the cells.

Sizing
------

The macro sizes come from the LEF views of the PDK. Each macro keeps a 2 um
halo on every side.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - With halo (um)
     - With halo (um2)
     - Total with halo (um2)
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - 1,404.5
     - 20.72 x 88.00
     - 1,823.4
     - 7,293.4
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1,556.1
     - 37.25 x 50.80
     - 1,892.3
     - 1,892.3
   * - ``fakeregfile_64x64``
     - 5
     - 8.36 x 28.00
     - 234.1
     - 12.36 x 32.00
     - 395.5
     - 1,977.6

The ten macros take 8,344 um2 (4 x 1,404.5 + 1,556.1 + 5 x 234.1), or
11,163 um2 with their halos.

Utilization is the standard-cell area of the scan-inserted netlist, without
taps and fill, over the free core area. The free area is the core less each
macro grown by its halo and less any hard blockage. The starting
utilization is 50%.

We estimate about 9,000 flops, a quarter of them in the ray table, and
eleven multipliers of about 800 cells each, for about 7,000 um2 of cell
area. At 50% the cells need 14,000 um2 of free area, so the core is
11,163 + 14,000 = 25,163 um2. With the north-south side 1.6 times the east-west side, that is
about 125 um wide and 201 um tall. The outline will be set from the measured
cell area of the first full pass, and it is frozen at RTL freeze.

The estimate was low. At RTL freeze, with two clip lanes, synthesis gives
58,632 cells with 14,449 registers, and the scan netlist holds 10,072 um2
of standard cells. At 50% that needs 20,144 um2 of free area. The core is
139.104 um wide and 225.18 um tall (31,323 um2), which gives 20,160 um2 of
free area once the rows are whole, and the die with its 2.16 um margin is
143.424 x 229.5 um (1.60:1).

Hold buffers and clock-tree cells are counted on a line of their own, in
cells and in area, because the scan-inserted netlist does not have them. Hold
buffers go on the scan paths and at the 1,462 SRAM inputs that are not
clocks. Those are 4 x 138 on the banks (128 data, 8 address, write and chip
enable), 264 on the ray-state RAM, 4 x 142 on the queue regfiles (64 data, 64
mask, two 6-bit addresses and two enables) and 78 on the ``t_max`` regfile,
whose mask is tied high.

The cell count is taken at the first synthesis and placement with
``CLIP_LANES`` = 4. ``CLIP_LANES`` is then set to 4 or 2, whichever comes
nearer to 50,000 placed cells. Three lanes are not used, because four
children would still take two passes. If the count is still far from 50,000
at the chosen lane count, the planned size is corrected here, and nothing is
padded or cut.

Each loop stage has the 0.943 ns period less 28 ps of setup uncertainty, so
915 ps at the slow corner with 5% OCV. The SRAM views give a read time of
218 ps from the clock and 50 ps of setup and hold on every input. They are
characterized at one typical corner only, so every figure below that uses
them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget with the SRAM clock 60 ps early
   * - Issue register to SRAM inputs (cycle 0)
     - 915 - 60 - 50 = 805 ps
   * - SRAM output through the bank mux to a register (cycle 1)
     - 915 - (218 - 60) = 757 ps, less the register's setup
   * - Hold at the SRAM inputs
     - 60 ps of early clock against 55 ps of derated hold

Power
~~~~~

Before layout we estimated about 40 mW: 21 mW in the macros (3 mW for each
pyramid bank and 1.5 mW for each other macro) and about 19 mW in the cells.
Over the 25,163 um2 core of that estimate it is 1.6 W/mm2, against an IR-drop
limit of 3% per rail.

The sign-off of revision A measured 90.5 mW on the workload run, with the
routed netlist and its extracted parasitics at the typical corner and the
0.943 ns clock (run record "Sign-off of revision A"). A rebuild of the same
layout gave the same total and the split below (run record "Weaknesses of
revision A").

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (mW)
     - Measured (mW)
   * - Macros
     - 21
     - 65.2
   * - Registers
     -
     - 12.7
   * - Clock network
     -
     - 5.8
   * - Logic
     -
     - 6.8
   * - Cells in all
     - 19
     - 25.3
   * - Total
     - 40
     - 90.5

Of the 50.5 mW between estimate and measurement, 44.2 mW are the macros'
and 6.3 mW the cells'. The sign-off takes each macro's power from its
Liberty view and adds the power that we assume for it here, so the 21 mW of
the estimate are counted in full and the views' own 44.2 mW come on top.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Assumed (mW each)
     - Liberty (mW each)
     - Measured (mW in all)
   * - ``fakeram_256x128``, pyramid banks
     - 4
     - 3.0
     - 2.99
     - 24.0
   * - ``fakeregfile_64x64``, queues and ``t_max``
     - 5
     - 1.5
     - 5.84
     - 36.7
   * - ``fakeram7_64x256``, ray state
     - 1
     - 1.5
     - 3.03
     - 4.5

Nearly all of the views' power is the energy that they give a clock pin,
1.345 pJ at each edge. A macro is clocked on every cycle, accessed or not, so
each clock pin draws 2.85 mW at 1.06 GHz. The banks and the ray-state RAM
have one clock pin and each regfile has two (read and write), which makes 15
pins and 42.8 mW. Leakage adds 0.13 mW a macro. The fourth queue's regfile
shows how little the accesses count: its outputs never switched in the run,
and it still drew 5.84 mW.

The cells draw 25.3 mW where we estimated 19 mW. Half of it is in the
registers, and synthesis gives 14,449 of them instead of the 9,000 that we
estimated above. At about 0.88 uW each, the extra registers account for
4.8 mW of the difference. Cell leakage is 0.15 mW at the typical corner.

The measured figure is pessimistic, and it is an estimate. The 21 mW that we
assumed for the macros were meant as their whole power, and the sign-off
counts them in addition to the views' own power. The views are typical-only
models of no real memory, and they charge the clock energy on every cycle
without regard to access. The cell figure is closer to a real one, but its
activity comes from a run without cell delays, so glitch power is left out.
At 90.5 mW over the frozen 31,323 um2 core the density is 2.9 W/mm2. The
static IR drop is computed from the same power, so at the macros' nodes it
is pessimistic for the same reasons.

Floorplan
---------

The floorplan follows the node-step loop, which runs from the banks through
the clip array and the queue regfiles back to the bank address. The banks
sit at the top, the clip array under them, and the queue regfiles under the
clip array, so the loop runs down the middle of the block and its return
path goes straight north.

All fakeram pins lie on one vertical edge on M4, and the macros block M1 to
M4 only. Each macro is placed R0 or MY with its pins facing the logic that
uses them, and signals cross the macros on M5 to M7.

* North band: the ``disp_*`` pins are centred on the north edge, with the
  builder in a band about 12 um tall beneath them.
* Bank row: beneath the builder, the four banks form two mirrored pairs. B0
  (MY) faces B1 (R0) across a channel of about 12 um, and B2 (MY) faces B3
  (R0) likewise. The first level of the bank mux sits in each channel and
  the last level below the row.
* Centre: the clip array under the bank row, with sort and select at its
  south end.
* South centre: the four queue regfiles as two facing pairs around the
  queue manager and the next-address logic, whose output runs north to the
  bank addresses. Each pair's channel lies on a VSS bump column, and each
  regfile overlaps the outermost VSS strap under that column's pads by
  0.3 um (see Power grid below).
* West: the ``ray_*`` pins in the middle third of the west edge with the
  intake beside them. The ray-state RAM is placed below the intake, about
  15 um in from the edge, MY so that its pins face the clip array. The
  ``t_max`` regfile is placed under it, back to back with the first queue
  regfile and with its pins facing the hit port logic to the west. The
  ``hit_*`` pins are on the west edge south of the ray pins.
* East: the leaf FIFO and the ``leaf_*`` pins at mid-height.
* South band: registers, clock gate, reset synchronizers and scan ports, with
  ``clk`` near the middle of the edge.

At the estimated outline the bank row is about 95 um wide (four banks of
16.72 um, two 12 um channels and 4 um of halo between B1 and B2) and 88 um
tall with its halos, which leaves about 15 um on each side of it.

Macros keep their 2 um halo. A channel between facing macros carries only
the logic of their own pins, and soft blockages keep the placer from filling
the mouths of those channels.

Power grid
~~~~~~~~~~

The parent feeds each rail from bumps on a 50 um pitch, with 16 um pads and
the VSS array offset by half a pitch from VDD, the VDD array centred on the
die (see the integration notes, section Power). On revision A that gives 15
VDD bumps (three columns of five) and 16 VSS bumps: two whole columns of four,
and two columns at the die's east and west edges whose pads cover only the
outer 4.7 um of the die. The block's share of the IR-drop limit is 3% of
0.7 V, 21 mV per rail, static, at the sign-off's power (91.3 mW, 130 mA a
rail). An average bump region of 2,500 um2 draws about 10 mA, but each
regfile alone draws 10.5 mA from one node of its supply pins, so the five
regfiles of the south row (52 mA) set the grid.

The grid has these layers:

* M1 and M2 rails along the cell rows, 0.018 um wide
* M9 vertical straps, 1.6 um wide, one of each net every 5.4 um, joined to
  the rails by via stacks of two cuts a level at every crossing
* over the rows, a 0.144 um M8 copy of each rail on the rail's own net
* a macro grid over each macro from its M4 supply pins through 0.12 um M5
  straps at a 2.7 um pitch to 1.6 um M8 straps, which meet the M9 straps
  over the macro

An M8 strap wider than one rail would cover rails of the other net and block
their stacks to M9, so the copies over the rows are kept as narrow as the
rail pitch allows. M2 and M8 both run horizontally, so only a vertical top
layer crosses every rail, which is why the rails are stacked to M9 and not
to M8. M1 to M7 carry signals, and the M9 straps are the block's supply pins.

Three rules tie the grid to the bump array:

* The M9 pattern starts 1.6 um from the core edge, which puts a VSS strap
  under the partial pads at both die edges. With the first pattern those
  pads fed nothing.
* Each queue regfile overlaps a VSS strap under a pad, and ``t_max`` and the
  middle banks join their neighbours' M8 straps across touching halos. A
  regfile's current then enters the bump straps without crossing the rows,
  where only the 0.144 um copies run east to west.
* Beside a stretch of rows 12 um wide or more, each macro M8 strap runs on
  over the rows to the next M9 strap of its net, with one full via array
  there. The other net's stacks under it lose their top cuts, and their
  rails keep the stacks further along the row.

The layers' resistances are those of the sign-off's analysis: 0.401 ohm a
square on M7 to M9, so 0.25 ohm/um on a 1.6 um strap and 2.8 ohm/um on a
rail copy, and 17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V3, V4 and V5, V6
and V7, and V8. A stack of two cuts a level from M2 to M9 is about 40 ohm,
and a rail (M1 and M2 in parallel) 28 ohm/um.

The budget below gives, for each part of the path, how much of the worst
drop disappears when that part is made ideal in the sign-off's own analysis
(the layer's resistance set to nearly zero, all else equal). The parts
overlap, so the shares add up to more than the drop. The first figure is
the worst cell, the second the worst node of a regfile's supply pin, on
revision A's routed layout (run record "Static IR drop of revision A").

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD (mV)
     - VSS (mV)
   * - Whole drop, cells and regfile node
     - 9.7 and 17.0
     - 11.3 and 15.1
   * - M9 straps, from the pads along the columns
     - 2.1 and 6.1
     - 3.8 and 5.3
   * - M8 copies and macro straps, east to west
     - 1.8 and 4.1
     - 3.1 and 5.4
   * - Via stacks and the macro grids' cuts
     - 4.7 and 9.8
     - 6.2 and 8.6
   * - Rails, to the stacks
     - 2.9 and 0.4
     - 4.8 and 0.8
   * - M3 to M7, which holds the macro grids' M5 straps
     - 0.3 and 3.7
     - 0.3 and 3.7

Both rails keep 4 mV or more in hand at the regfile nodes and about 10 mV at
the cells. The vias are the largest part at the cells: a rail's current
passes one stack of two cuts a level, which keeps each stack narrow for the
signal tracks on M3 to M7. In a trial on the earlier floorplan, four or six
cuts a level took at most 1.3 mV off the worst cell, so the stacks stay at
two.

Revision B
----------

In the next stepping the BVH traversal unit to the north grows, and revision
B fits the block to a shorter outline. The new unit takes a strip along the
north edge that removes one tenth of revision A's free core area. The strip
is cut in whole rows, and the block keeps its width and its south-west
corner.

The strip is derived from revision A's frozen outline:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Value
   * - Free area of revision A (core 139.104 x 225.18 um, 31,323.4 um2, less
       the macros with their halos, 11,163.3 um2)
     - 20,160.1 um2
   * - One tenth of it
     - 2,016.0 um2
   * - One row across the core (139.104 x 0.27 um)
     - 37.56 um2
   * - Rows for one tenth (2,016.0 / 37.56 = 53.7), rounded up
     - 54 rows, 14.58 um, which remove 2,028.1 um2
   * - Core of revision B
     - 139.104 x 210.60 um, 29,295.3 um2
   * - Die of revision B, with the 2.16 um margin
     - 143.424 x 214.92 um, 30,824.7 um2 (1.50:1)
   * - Free area of revision B
     - 18,132.0 um2
   * - Scan netlist (10,072 um2) over that free area
     - 55.5%

The strip takes 6.4% of the die's height. We round the row count up, so that
the new unit gets at least its tenth. 53 rows would leave it 25 um2 short.
The floorplan check holds revision B's placed design to 50% x 20,160.1 /
18,132.0 = 55.6% of the free area, within 5 points, which is the starting
utilization of revision A carried to the smaller free area.

The RTL, the constraints and the targets are frozen. Revision B starts from
revision A's synthesized netlist, the same file, and must stay equivalent to
it. The flow may only resize, buffer and place the cells again, and add the
spare cells described below. It floorplans, places, builds the clock tree
and routes the block afresh.

* Macros: the bank row keeps its 12 um builder band under the north edge, so
  it moves down with the edge, from y = 131.232 um to 116.640 um. Revision
  A's row lies 12 nm above the 131.220 um that its floorplan asks for, so
  the move is 14.592 um and not 14.58 um. The ray-state RAM, the ``t_max``
  regfile and the queue regfiles stay on the south band where revision A has
  them, so the clip array between the bank row and the queue regfiles is
  14.6 um shorter.
* Pins: west, east and south pins keep their exact coordinates. North pins
  keep their order, layer and x coordinates, and move down 14.58 um with the
  edge.
* Scan chains: the 16 chains keep revision A's order, flop for flop. A
  chain order taken from revision B's own placement would rewire the scan
  inputs, which is more than resizing and buffering.
* Clock tree: revision B builds its tree from ``BUFx16f`` in SLVT. With
  revision A's ``BUFx12`` its routed insertion delay came to 303 ps, over
  the 300 ps of the Clocking chapter. The taps of the SRAM clocks stay 45 to
  58 ps ahead of the registers.
* Bumps: the parent's bump array does not move. Revision B is fed from the
  bumps at revision A's coordinates, less those whose pads miss the shorter
  die. The top VDD row, 214.75 um above the south edge, now lies on the north
  edge and feeds only the straps below it.

Revision B has a sign-off configuration of its own. It shares revision A's
limits and settings, has its own bump feed points and goals for its die area
and outline, and adds a frozen table against revision A's routed layout. That
table holds the logic (sizes and buffers may differ), the ports and the order
of the pins along each edge. The page "Pins and utilization of revisions A
and B" compares the pin positions and the utilization of the two routed
layouts.

Spare cells
~~~~~~~~~~~

Revision B is the stepping that goes to tape-out, and a late change to it
must still be possible once its base layers are made. Its floorplan
therefore holds spare cells, which such a change can wire in with metal
alone.

The spares stand in islands on a grid of 20 um pitch, 7 points across and 11
up, centred in the core. Each island is placed at the nearest legal place
within 1.08 um of its grid point that is clear of the macro halos, the
placement blockages and the tap cells. 47 grid points have such a place,
and the other 30 get no island. An island is one row of 13 cells, west to
east:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Per island
   * - ``dff_0``, ``dff_1``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 2, at the two ends
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_L``
     - 2
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_L``
     - 2
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_L``
     - 1
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_L``
     - 1
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_L``
     - 1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1, in the middle

Each kind is the narrowest cell of its function in LVT. An island is
4.914 um wide and takes 1.327 um2, so the 47 islands hold 611 cells and
62.4 um2.

A spare is named ``spare_<row>_<column>_<cell>``, with row and column
counted from the grid's south-west point, for example ``spare_0_2_dff_1``.
Its inputs, the flops' clock pins included, are tied to the island's
``tie`` cell through the net ``spare_<row>_<column>_tie_lo``, and its
outputs are open. A spare flop therefore loads no clock tree, and a change
that uses one connects its clock to the nearest leaf of the tree. The
spares are fixed and dont_touch, so that no repair of the flow sizes,
buffers or moves them.

The spares are inserted with the power grid, after the scan flop swap. Their
flops stay plain ``DFFHQNx1`` cells on no scan chain, because the chains
keep revision A's order, and a chain through a flop with a tied clock could
not shift. The scan checks leave ``spare_*`` out for that reason. The spares
are the one addition to revision A's netlist, and they drive nothing, so
the frozen table against revision A lists ``spare_*`` as its one exception.

The spares count in the starting utilization, which must stay at most 56%,
the die-cost ceiling of revision B. That leaves this room on revision B's
free area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Value
   * - Ceiling, 56% of the 18,132.0 um2 of free area
     - 10,153.9 um2
   * - Scan netlist
     - 10,071.6 um2
   * - Room for spare cells
     - 82.3 um2
   * - 47 islands of 1.327 um2
     - 62.4 um2
   * - Starting utilization with the spares, 10,134.0 um2 over 18,132.0 um2
     - 55.89%

The room would take at most 62 islands of this kind. The floorplan adds up
the spare area from the cells' views and stops when the starting
utilization is over the ceiling. The page "Spare cells", generated from the
routed layout, lists each island with its place and the spares in use.

Speed grade dpt_1g2
-------------------

The GPU's faster bin runs the traverser's core clock at 1.2 GHz. The speed
grade ``dpt_1g2`` is a drop-in for revision B: the same RTL, ports, pins and
outline, closed again at the shorter period. Revisions A and B stay as
released. The grade has a sign-off configuration of its own, with its own
limits, its own functional constraints and a design file whose ``clk`` is
0.833 ns. Modes, clocks and port names are those of ``dpt``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - dpt_1g2
     - Reason
   * - ``core_clk``
     - 0.833 ns (1.2 GHz); setup at SS with 5% OCV and 28 ps of
       uncertainty, hold at SS and FF with 8 ps
     - The faster bin's clock. Neither jitter nor on-chip variation shrinks
       with the period, so uncertainty and derates stay as released.
   * - ``cfg_clk``, ``scan_clk``
     - ``core_clk`` divided by two inside the block (1.666 ns); scan shift
       10 ns, as released
     - The register clock keeps its two-core-cycle window, and the scan tester's
       shift clock does not change with the bin.
   * - Port budgets
     - ray 380, hit 470, leaf 425, displacement 330, AXI4-Lite 755 ps, as
       released; ``csr_phase`` 667 ps against ``core_clk``
     - The wires to the neighbours and their setup do not get faster with
       the bin, so each budget keeps its value in ps. ``csr_phase`` is sampled
       by the AXI4-Lite master on ``core_clk`` in every core cycle, so it keeps
       its share of the core period (667 of 833 ps, as 755 of 943). A budget
       of 755 ps would leave the block's own path to the pin 50 ps of the
       period, less the setup uncertainty.
   * - Clock, reset and test ports
     - 50% of their clock in functional mode, 40% in shift mode
     - As released.
   * - Outline and pins
     - revision B's die, 143.424 x 214.92 um; every signal pin in revision
       B's shape and place; macros may move
     - The grade drops into revision B's place in the core. A pin that the
       faster netlist would want elsewhere stays where revision B has it.
   * - Starting utilization
     - at most 56% (scan netlist over free core area)
     - The die-cost ceiling of revision B, which uses 55.5%. Vt swaps,
       placement and sizing after placement come first, and resynthesis only
       as far as its area fits under the ceiling.
   * - Power for IR analysis
     - 3.4 mW per pyramid bank and 1.7 mW per other macro; static IR drop at
       most 3% per rail
     - Macro power scales with the clock (3.0 and 1.5 mW at 1.06 GHz). The
       bump array and its feed points are revision B's.
   * - Vt mix, layers
     - LVT free, SLVT at most 28% of cells; signal M1 to M7, power M8 and M9
     - As released.
   * - Function
     - release 1.0.1's RTL at ``CLIP_LANES`` = 2, unchanged; throughput goals
       and the nine-cycle step loop as released; synthesized netlist at most
       100,000 cells
     - The grade changes no RTL, so the testbench and its cases are those of
       release 1.0.1. 100,000 cells is twice the estimate of the Sizing
       chapter, held on the synthesized netlist's logic cells (buffers and
       ties aside).
   * - Clock plan (own check)
     - ``core_clk`` register skew at most 30 ps and insertion at most 300 ps
       at SS
     - As released.

The grade starts from revision B's routed layout, whose worst setup path at
SS takes 916 ps with the uncertainty (+26.9 ps at 0.943 ns). At 0.833 ns that
leaves 83 ps, about 9% of the logic delay, to find in synthesis, Vt, sizing,
placement and the clock tree. The bank read (SRAM access and bank mux in
cycle 1) is the one path with a fixed part.

The grade's functional constraints are revision B's with the core period at
833 ps and the ``csr_phase`` budget at 667 ps. The shift constraints are the
same file. The supply grid and its M9 pins stay revision B's unless the IR
drop needs more, and any change to them is listed in the integration notes.
The grade's sign-off configuration holds a frozen table against revision B's
routed layout that keeps the ports, every pin's shape and the die and core.
Its netlist is its own. It is synthesized from the same RTL against the
grade's constraints, and the equivalence and RTL checks prove it. With the
same RTL and testbench the mutants check keeps release 1.0.1's five survivors
and its 'tool:' row, so the grade ends ``SIGNOFF OPEN`` as the revisions do.
