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
of requests that can meet on one resource, are in the interface description
(``interface.rst``). The floorplan and clocking are in the chapters at the end.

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

After a failure the rest of the triangle, up to its ``disp_tlast``, is taken
and discarded. Words of a failed triangle that were already written stay in
the banks but are never read, since no ray is accepted for a FAILED slot.

Slots and generations
---------------------

Each slot has a state (EMPTY, BUILDING, READY or FAILED), a 1-bit generation
and a count of resident rays. After a core reset every slot is EMPTY with
generation 0.

When the first beat of a triangle for slot ``S`` reaches the builder, the slot
takes the new generation at once, and stops accepting rays of the old one.
Its state becomes BUILDING. The builder then holds the beat (``disp_tready``
low) until the slot's resident count is zero, and builds the triangle from the
next cycle on. The slot becomes READY only when the last word of the triangle
has been written into its bank, with no write for that slot left in the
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

A ray counts as resident from the cycle of its slot check until its retire.
If the slot check and the builder's start fall in one cycle, the ray wins: it
is counted, and the build waits for it. The stream source may reuse a slot's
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

The intake takes at most one ray every four cycles. A ray whose id is still in
use waits at the port, and so does every ray behind it. ``w0 = 8192 - u0 -
v0``. A ray with ``u0``, ``v0``, ``w0`` or ``h0`` outside [-16384, 16383]
gets an error end-of-ray (RAY_RANGE). A ``t_max`` of 0xFFFF is taken as
0xFFFE.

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
recorded child. Its other children were finished when the stack emptied.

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
been applied. The ray's first step after acceptance uses the ray's own
``t_max`` until its first update arrives.

A hit or retire for an id that is not in use is dropped and sets HIT_IDLE. A
retire for a ray that has not yet ended is dropped and sets RETIRE_EARLY.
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
too. In ``test_mode`` the synchronizer outputs are held inactive.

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
triangles (those that became READY).
