First route of revision A
=========================

This run took the two-lane RTL from synthesis to GDS with scan chains, the clock tree with its SRAM
tap, global and detailed routing, fill and the final extraction. The outline is the one set from the
four-lane placement (``CORE_WIDTH`` 141.102 um). Timing is in the functional mode, slow corner for
setup and fast corner for hold, with propagated clocks from the tree on.

Scan chains
-----------

The chains are stitched after the first global placement. All scan flops are put in one snake order
over the die, north to south in bands, with the ``cfg_clk`` flops at the end, and the order is cut into
16 chains. Only the chain that holds the last ``core_clk`` flops and the first ``cfg_clk`` flops
changes clock, so the block has one lockup latch (``scan_lockup_15``). The four synchronizer flops are
plain flops with an asynchronous clear and stay out of the chains. The flow writes the order to
``scan_chains.tsv`` and the stitched netlist to ``3_3_place_gp_scan.v`` beside the results.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Scan flops on ``core_clk``
     - 14,355
   * - Scan flops on ``cfg_clk``
     - 87
   * - Chains
     - 16, of 902 and 903 flops
   * - Lockup latches
     - 1

Scan enable in the flow
-----------------------

The functional SDC holds ``scan_en`` at 0, so the flow would never see hold on the shift paths into
the scan inputs. The tree's hook frees ``scan_en`` after reading the SDC again. In the first attempt it
was freed entirely, and repair then worked on setup from the port to every scan enable pin:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |     TNS     | Viol | Worst Endpt
      0 |       0 |       0 |        0 | ... | -661.692 | -2136599.6  | 10864 | u_banks/u_buffer_0/entry_data[1][63]$_DFFE_PP_/SE
     2r |     457 |   13126 |     2562 | ... | -111.184 |   -47451.1  |  1981 | u_clocking/u_cfg_gate/u_icg/SE

The enable switches only in scan mode, at the shift clock's 10 ns, so a setup budget of half a core
cycle for it is wrong, and the run was stopped. The hook now also sets a false path for setup from
``scan_en``. Hold from the port and on the shift paths stays timed. The committed constraints are
unchanged, so sign-off still reads the functional mode with ``scan_en`` at 0.

Clock tree and SRAM tap
-----------------------

The SRAM clock pins are taken off before the tree is built. The tree then holds 14,449 sinks under 850
buffers (``BUFx12``), with a latency of 265.6 to 287.1 ps and 21.5 ps of skew at the slow corner. The
``cfg_clk`` gate is moved beside the ``clk`` pin first. Each SRAM then gets a ``BUFx4`` beside its clock
pin, fed from the net of the register tree whose arrival puts the pin nearest 60 ps ahead of the
registers' mean (268.1 ps). The first choice guesses the buffer's delay, and four passes refine it from
the measured arrival. The levels of the tree are about 20 to 40 ps apart, so the result is coarse:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock arrival (ps)
     - Ahead of the registers (ps)
   * - ``u_banks/u_bank_0``, ``u_bank_1``
     - 238.5, 238.7
     - 29.6, 29.5
   * - ``u_banks/u_bank_2``, ``u_bank_3``
     - 215.9, 216.1
     - 52.2, 52.0
   * - ``u_engine/u_queue/u_queue_0`` to ``_3``
     - 211.4 to 212.3
     - 55.8 to 56.8
   * - ``u_engine/u_ray_state``
     - 224.8
     - 43.3
   * - ``u_engine/u_tmax``
     - 213.3
     - 54.9

That is enough for hold: of the 6,877 hold buffers in the final layout, none ends at an SRAM pin.
The chains ending at scan inputs hold 4,773 of the buffered ends and the rest end at data pins. The
plan's estimate of 9,800 hold buffers for SRAM inputs and shift paths together came out at 6,877.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup slow (ps)
     - Setup fast (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - Overflow
     - Router violations
   * - Synthesis
     - 58,617
     - 8,806
     -
     - +20 (estimate)
     -
     -
     -
     -
     -
   * - Placement (ideal clocks)
     - 63,575
     - 10,445
     - 49.6%
     - +18.7
     -
     -
     - -5.6
     - 0.100 (placer)
     -
   * - Clock tree and repair
     - 69,546
     - 11,065
     - 52.5%
     - +21.7
     - +96.5
     - +18.7
     - +5.6
     -
     -
   * - Global route and repair
     - 70,946
     - 11,187
     - 53.1%
     - +16.5
     - +94.0
     - +19.5
     - +6.0
     - 0 edges short of tracks
     -
   * - Final, extracted
     - 70,946
     - 11,187
     - 53.1%
     - +23.6
     - +97.4
     - +13.2
     - +4.5
     -
     - 0

Cells exclude taps (5,877), fill and the macros. Total negative slack is 0 at every stage after
placement. Global routing left 28 tracks over the adjusted capacity on 26 gcell edges near the
queue macros, all with free tracks, and detailed routing ended with no violations after 8 passes.
The final timing reads the extracted parasitics once for each corner, under the committed functional
constraints.

Routing gate
------------

Detailed routing starts only when no gcell edge is short of tracks after global route and the worst
setup slack there is above -5% of the core period (-47.2 ps). This run passed with 0 edges and
+16.5 ps. Fed a report of -80.2 ps and a log that ends with 14 edges short of tracks, the hook stops:

.. code-block:: text

   detail_route_pre: setup slack -80.20 ps at global route, below -47.2 ps; 14 gcell edges short of tracks at global route

Not checked here
----------------

The floorplan check counts the chains through buffers and inverters only, so it stops at the lockup
latch and reports chain 15 as 815 flops long. No scan shift simulation has run on the chain order yet.
The SRAM figures rest on the macros' typical-only views and are estimates.
