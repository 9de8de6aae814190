Runs
====

Every layout run of the block at full size, newest last. Slack is at the
slow corner in the ``func`` constraints of the flow (``WNS`` and ``TNS``
setup, ``hold`` the worst hold slack), ``overflow`` the worst channel mouth
in tracks over the global router's adjusted capacity, and ``area`` the
standard-cell area in mm2. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`001_refit_count`
     - 3aad5a2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1.57
   * - :doc:`002_placement_test_mode`
     - before 4d1d866
     - placement
     - -0.85
     - -32.23
     - -0.60
     - -
     - -
     - 1.80
   * - :doc:`002_placement_test_mode`
     - b64db0a
     - placement
     - -0.14
     - -0.70
     - -0.60
     - -
     - -
     - 1.80
   * - :doc:`003_channel_mouths`
     - b64db0a
     - global route
     - 0.26
     - 0.00
     - 0.05
     - 28
     - -
     - 1.87
