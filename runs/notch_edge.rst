Notch edge
==========

The floorplan check found wires inside the notch on run A: 107 wire shapes and 10 router patches on 21 nets, among them ``m_axi_arid[5]`` and ``m_axi_arlen[0]``, reaching up to 95 nm past the notch edges. The routing obstructions over the notch then started 0.144 um inside it, so that they would not touch the pins on its edges, and the router used that strip to reach the pins' outer ends. The notch must hold no routing of this block.

Runs D and E moved the obstructions and the pins in two steps:

.. list-table::
   :header-rows: 1

   * - Run
     - Obstruction on M1 to M6
     - Notch pins
     - Router violations left
   * - A
     - 0.144 um inside the notch
     - ending on the notch edge
     - 0 (wires reach into the notch)
   * - D
     - from the notch edge
     - ending on the notch edge
     - 2,225 (end-of-line spacing, pin to obstruction)
   * - E
     - from the notch edge
     - ending 0.048 um short of the edge
     - 949 (943 metal spacing on M6, 6 end-of-line keep-out)
   * - F
     - from the notch edge
     - ending 0.144 um short of the edge
     - 0

The technology LEF counts an obstruction as wide metal, which needs 0.072 um to a minimum-width wire on M4 and M6, so the 0.048 um of run E was too little. Run F keeps the 0.144 um that run A had between pin and obstruction, with the gap now outside the notch. The pins then stand 0.144 um inside the block's outline on the notch edges, and a wire at the top level reaches them across that strip.

On run F the floorplan check finds no row, cell, strap or wire in the notch, on the floorplan, placed and final layouts.
