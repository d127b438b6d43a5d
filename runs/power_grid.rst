Power grid: M8 straps over the rows
===================================

The grid joins the M1 and M2 rails to vertical M9 straps by via stacks at every crossing, and M8
straps are meant to tie the M9 straps into a mesh. Our first grid put the M8 straps in the standard-cell
grid, 0.288 um wide and each centred on a rail of its own net, so that a stack to a rail of the other net
would pass beside the strap. The power grid step stopped on the first pass of the RTL:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 4.0410) - (143.2620, 5.4090) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 9.1710) - (143.2620, 10.5390) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 14.8410) - (143.2620, 16.2090) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each of the 123 channels is a band of about 1.4 um, five rails, around one M8 strap, and most run the
full width of the core. M2 and M8 both run east-west, so an M8 strap lies over the whole length of the
rails beneath it, and the grid builder makes no stack next to it for those rails. They were left with no
path to M9.

We moved the M8 straps into the macro grids. Over a macro there are no rails, so the straps there block
nothing, and the bank row and the south macros between them cover most of the core's width. Every rail
now reaches M9 through its own stacks. The M9 pitch stays at 5.4 um for each net, because the 8 um
channels between facing macros (12 um less two halos) must each hold a strap of both nets, or their
rails are cut off in the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 straps
     - M9 straps
     - Result
   * - Before
     - core grid, 0.288 um on rails, 10.8 um pitch
     - 0.8 um, 5.4 um pitch
     - PDN-0179, 123 channels
   * - After
     - macro grids, 0.8 um, 5.4 um pitch
     - 0.8 um, 5.4 um pitch
     - ``All shapes on net VDD are connected``, the same for VSS

With the grid in the macros the mesh is complete only where macros are. Between the bank row and the
south macros the M9 straps are joined by the rails alone. The static drop has not been analysed yet, so
whether that is enough at 3% per rail is still open, and so is the router's DRC on the stacks.
