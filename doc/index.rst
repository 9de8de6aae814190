Tarnow-PSE
==========

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   clocking
   floorplan
   power
   constraints
   integration
   design_review
   verification
   release_notes
