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
   release_1.3
   release_1.2
   release_1.1
   release_1.0
   design_review
