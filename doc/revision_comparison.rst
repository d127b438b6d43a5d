Pins and utilization of revisions A and B
=========================================

Revision B is revision A's netlist placed and routed again on an outline without the north strip
that the BVH traversal unit takes. West, east and south pins must keep their coordinates, and north
pins their order and layer, moving down with the edge. This page compares the two routed layouts pin
by pin and gives the utilization of each.

It was written by ``scripts/compare_revisions.py`` (``make comparison`` on commit 0a370f0, whose
flow built both layouts), and is not edited by hand.

Outline and utilization
-----------------------

Utilization is the standard-cell area, without taps, fill and decap cells, over the free area, which
is the core less every macro grown by its halo.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - Revision B
     - B less A
   * - Die (um)
     - 143.424 x 229.500
     - 143.424 x 214.920
     - 
   * - Die area (um2)
     - 32,915.8
     - 30,824.7
     - -2,091.1
   * - Core (um)
     - 139.104 x 225.180
     - 139.104 x 210.600
     - 
   * - Core area (um2)
     - 31,323.4
     - 29,295.3
     - -2,028.1
   * - Free area (um2)
     - 20,160.1
     - 18,132.0
     - -2,028.1
   * - Cell area of the scan netlist (um2)
     - 10,071.6
     - 10,071.7
     - +0.0
   * - Cell area of the placed design (um2)
     - 10,415.8
     - 10,422.3
     - +6.4
   * - Cell area of the final design (um2)
     - 11,675.8
     - 11,699.8
     - +24.0
   * - Utilization of the scan netlist
     - 50.0%
     - 55.5%
     - +5.6 points
   * - Utilization of the placed design
     - 51.7%
     - 57.5%
     - +5.8 points
   * - Utilization of the final design
     - 57.9%
     - 64.5%
     - +6.6 points

Pins
----

Each group is given with its edge, its layer and the span of its pins along the edge in die
coordinates. The last column gives the largest distance that one pin of the group moved.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 18 18 18

   * - Pins
     - Edge
     - Layer (A, B)
     - Span in A (um)
     - Span in B (um)
     - Largest move (x, y) (um)
   * - ``ray_*`` (258)
     - west
     - M4 / M4
     - y 83.916 to 145.596
     - y 83.916 to 145.596
     - 0.000, 0.000
   * - ``hit_*`` (34)
     - west
     - M4 / M4
     - y 73.740 to 81.660
     - y 73.740 to 81.660
     - 0.000, 0.000
   * - ``leaf_*`` (66)
     - east
     - M4 / M4
     - y 106.956 to 122.556
     - y 106.956 to 122.556
     - 0.000, 0.000
   * - ``disp_*`` (131)
     - north
     - M5 / M5
     - x 56.124 to 87.324
     - x 56.124 to 87.324
     - 0.000, 14.580
   * - ``csr_*`` (107)
     - south
     - M5 / M5
     - x 54.540 to 88.860
     - x 54.540 to 88.860
     - 0.000, 0.000
   * - ``scan_*`` (33)
     - south
     - M5 / M5
     - x 67.980 to 76.620
     - x 67.980 to 76.620
     - 0.000, 0.000
   * - ``clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode`` (4)
     - south
     - M5 / M5
     - x 71.820 to 72.540
     - x 71.820 to 72.540
     - 0.000, 0.000

The west-to-east order of the 131 north pins (``disp_*``) in revision B is the same as revision A's,
and they moved by -14.580 um in y.

The 502 west, east and south pins kept their coordinates exactly.

Result
------

The comparison passes: no west, east or south pin moved, and the north pins kept their edge, layer
and order.
