vtx
===

.. toctree::
   :maxdepth: 1

   plan
   interface
   units
   commit
   floorplan
   testbench
   integration
   design_review
