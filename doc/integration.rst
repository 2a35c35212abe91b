Integration notes
=================

Nzara-DIL is delivered as a hard block, ``nzara_dil``, with twelve SRAM macros inside. This note is for the chip team that places it. Port functions, formats and registers are in the interface document, and the structure in the specification.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``nzara_dil.gds``
     - kit cells and SRAMs merged in. No shape on TopMetal2
   * - Abstract
     - ``nzara_dil.lef``
     - signal pins at the edges, supply pins on the TopMetal1 straps
   * - Timing views
     - ``nzara_dil_slow.lib``, ``nzara_dil_fast.lib``
     - slow 1.08 V 125 C, fast 1.32 V -40 C, functional mode, each written in a session of its own
   * - Parasitics
     - ``nzara_dil_slow.spef``, ``nzara_dil_fast.spef``
     - from the layout tool's extraction, one nominal RC model scaled by corner
   * - Netlists
     - ``nzara_dil.v``, ``nzara_dil.power.v``
     - flat, scan chains stitched, without and with supply pins
   * - Constraints
     - ``nzara_dil.func.sdc``, ``nzara_dil.shift.sdc``
     - one file per mode

Clocks
------

``core_clk`` enters at the southwest corner and feeds the root mux, the two dividers and three clock trees. The block's ports on divided clocks (AXI on ``half_clk``, encoder on ``quarter_clk``) are timed against those clocks inside the block. Logic outside follows them with the phase outputs: a transfer happens only at the ``core_clk`` edge that ends a cycle in which ``half_phase`` (or ``quarter_phase``) was high. The chip must not derive its own divided clocks for these ports, since their phase would not be tied to the block's dividers.

Port budgets count from the mean clock arrival at the block's registers, so the chip's own insertion delay to ``core_clk`` adds to them in the usual way.

Resets and test
---------------

Each of the three resets is asynchronous at the port, active low, and must be held for at least 16 ``core_clk`` cycles while ``core_clk`` runs. The block synchronizes assertion and release, so a reset can come from any source. In test mode (``test_mode`` high) the block's resets are held inactive, ``scan_clk`` clocks every register, and the SRAMs are never written. The sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, their lengths are written by the flow with the chain order, and shift is timed at 25 MHz.

Power
-----

The supplies are ``VDD`` and ``VSS``. The grid uses Metal1 rails, Metal5 straps over the macros and TopMetal1 straps over the whole block, which the chip's grid contacts from TopMetal2. The requirements allow 3% of static drop per rail for the chip as a whole. The block's own share, fed at every one of its TopMetal1 straps, is 0.05% (sign-off run ``signoff-3``), and the chip's grid must keep its part within what is left.

Placement
---------

The die is 3300 x 2200 um (floorplan document). Pins are on the sides given in the interface document's port table: samples and resets on the west, AXI and ``half_phase`` on the north, the swath stream on the east, and encoder, scan and ``quarter_phase`` on the south. TopMetal2 over the block is free for the chip.
