Integration notes
=================

These notes are for you when you place ``jtp`` in the baseband chip. The block precodes one carrier,
so the chip holds three instances, one for each carrier of the sector. Each instance is a hard macro
with its own clock tree, power grid and scan chains.

Views
-----

``make views`` rebuilds every view from a clean checkout and writes them to ``build/final/views/``.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - View
     - File
     - Notes
   * - Layout
     - jtp.gds
     - merged with the kit's cell and SRAM layouts
   * - Abstract
     - jtp.lef
     - signal pins on Metal2 and Metal3, supply pins on TopMetal1
   * - Timing
     - jtp_slow.lib, jtp_fast.lib
     - one view per corner, each written in a session with that corner alone
   * - Netlist
     - jtp.v
     - with scan flops and stitched chains
   * - Parasitics
     - jtp.spef
     - extracted from the routed block
   * - Constraints
     - jtp_func.sdc, jtp_shift.sdc
     - the constraints that the block was closed with

Placement in the chip
---------------------

The signal pins stand on three edges. The west edge carries the estimate and symbol streams, the east
edge the chip output and the front end's strobes, and the north edge the register port, the clocks,
the resets and the scan ports. The south edge has no pins. Place the block so that the west edge faces
the channel estimator and the symbol source and the east edge faces the transmit front end.

The block uses Metal1 to Metal5 for signals and carries its supply on TopMetal1 straps, which are its
VDD and VSS pins. Join them from TopMetal2, which the block leaves free. The block's static IR drop is
held to 2% of the supply from its TopMetal1 pins inward, so the chip's grid above must stay within its
own share of the chip's drop budget.

Clocks and resets
-----------------

===========  ===========  ==================================================================
Clock        Period       Notes
===========  ===========  ==================================================================
clk          9.765625 ns  80 times the chip rate, the same source as the front end's strobes
reg_clk      40 ns        asynchronous to clk
===========  ===========  ==================================================================

Port budgets are external delays counted from the mean clock arrival at the block's registers. The
block's insertion delay on clk is at most 2.7 ns, so you balance the chip's tree to the block's clock
pin with that figure.

Both resets are asynchronous and active low, and each is released through a synchronizer inside the
block. You can reset either domain alone. A core reset clears the start bit (CONTROL.ENABLE), so
software must write the slot parameters, commit them and set ENABLE again before the streams can
deliver a slot.

Test
----

In scan shift, scan_en and test_mode are 1 and both clocks run at 25 MHz. The eight chains go from
scan_in[i] to scan_out[i]. test_mode selects the raw resets in place of the synchronized ones, so the
tester controls them. Every clock gate in the block takes scan_en as its test enable.

The SRAMs' BIST ports are tied off inside the block. Memory test is not reachable from the chip.

Known points
------------

The kit's SRAM Liberty gives the A_DOUT pins a maximum capacitance of 6.4e-14 pF, which no cell can
meet. Each A_DOUT drives only the capture register beside it, so the limit is set in the constraints
instead and the pins are listed as exceptions in the sign-off configuration.
