Runs
====

Every layout run of the block at full size, newest last. Slack is at the
slow corner in the ``func`` constraints of the flow (``WNS`` and ``TNS``
setup, ``hold`` the worst hold slack), ``overflow`` the worst channel mouth
in tracks over the global router's adjusted capacity, ``DRC`` the router's
violations after its final check over all nets, and ``area`` the
standard-cell area in mm2. Rows that reached sign-off give its slack, with
hold at the worst corner. A dash is a figure that the stage does not give.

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
   * - :doc:`004_macro_clock_branch`
     - after a2dd62a
     - global route
     - 0.08
     - 0.00
     - -
     - 27
     - -
     - 1.89
   * - :doc:`005_supply_grid_drc`
     - after a2dd62a
     - detailed route
     - -
     - -
     - -
     - 27
     - 1222
     - 1.89
   * - :doc:`005_supply_grid_drc`
     - after a2dd62a
     - detailed route
     - -
     - -
     - -
     - 26
     - 4670
     - 1.89
   * - :doc:`005_supply_grid_drc`
     - after a2dd62a
     - detailed route
     - -
     - -
     - -
     - 30
     - 146
     - 1.89
   * - :doc:`006_first_routed_gds`
     - after a2dd62a
     - GDS, sign-off timing
     - -0.29
     - -1.82
     - 0.047
     - 26
     - 0
     - 1.88
   * - :doc:`007_setup_margin`
     - after a2dd62a
     - GDS, sign-off timing
     - -0.48
     - -1.15
     - 0.045
     - 28
     - 0
     - 1.89
   * - :doc:`008_route_repair`
     - after a2dd62a
     - GDS, sign-off timing
     - -0.10
     - -0.19
     - 0.040
     - 21
     - 0
     - 1.87
   * - :doc:`008_route_repair`
     - after a2dd62a
     - GDS, sign-off timing
     - -0.18
     - -0.48
     - 0.071
     - 21
     - 0
     - 1.89
   * - :doc:`008_route_repair`
     - after a2dd62a
     - GDS, sign-off timing
     - -0.18
     - -0.48
     - 0.068
     - 21
     - 0
     - 1.89
   * - :doc:`009_fit_result_copies`
     - 21b832c
     - GDS, sign-off timing
     - -0.05
     - -
     - 0.025
     - -
     - 0
     - 1.86
   * - :doc:`010_edge_limit`
     - after 21b832c
     - global route
     - -
     - -
     - -
     - 84
     - 95 (stopped)
     - 1.92
   * - :doc:`011_signoff_extraction`
     - a43372e
     - GDS, sign-off timing
     - -0.49
     - -
     - -
     - -
     - 0
     - -
   * - :doc:`011_signoff_extraction`
     - c93ac49
     - GDS, sign-off timing
     - -0.29
     - -0.51
     - 0.031
     - -
     - 0
     - -
   * - :doc:`011_signoff_extraction`
     - f662b0b
     - GDS, sign-off timing
     - 0.73
     - 0.00
     - 0.019
     - -
     - 0
     - 1.88
   * - :doc:`012_whole_signoff`
     - 6c27b5d
     - GDS, whole sign-off
     - 0.53
     - 0.00
     - 0.048
     - -
     - 0
     - 1.87
   * - :doc:`012_whole_signoff`
     - d43a22a
     - GDS, whole sign-off
     - 0.53
     - 0.00
     - 0.048
     - -
     - 0
     - 1.87
   * - :doc:`012_whole_signoff`
     - 2e9148e
     - GDS, whole sign-off
     - 0.28
     - 0.00
     - 0.047
     - -
     - 0
     - 1.90
   * - :doc:`012_whole_signoff`
     - 497f8c6
     - GDS, whole sign-off
     - 0.50
     - 0.00
     - 0.0006
     - -
     - 0
     - 1.91
   * - :doc:`012_whole_signoff`
     - 0ae6725
     - GDS, whole sign-off
     - 0.50
     - 0.00
     - 0.0006
     - -
     - 0
     - 1.91
   * - :doc:`013_hold_margin`, :doc:`014_clock_trunk` (run A)
     - before 411f6d5
     - GDS, sign-off timing
     - 0.53
     - 0.00
     - 0.072
     - -
     - 0
     - 1.88
   * - :doc:`014_clock_trunk` (run B)
     - before 251b147
     - GDS, flow timing
     - 0.11
     - 0.00
     - 0.051
     - -
     - 0
     - 1.88
   * - :doc:`014_clock_trunk` (run C), :doc:`015_crossed_wires`
     - 251b147
     - GDS, whole sign-off
     - 0.66
     - 0.00
     - 0.067
     - -
     - 0
     - 1.88
   * - :doc:`016_clean_build`
     - ceca43f (release 1.0)
     - clean clone, ``make signoff``
     - 0.66
     - 0.00
     - 0.067
     - -
     - 0
     - 1.88
   * - :doc:`022_unloaded_cells`
     - 7e85c3e
     - GDS, flow timing
     - 0.11
     - 0.00
     - 0.067
     - 20
     - 0
     - 1.92
   * - :doc:`023_eco_trial`
     - 6820b15
     - metal-only edit of the routed database
     - -
     - -
     - -
     - -
     - 0
     - 1.92
   * - :doc:`024_whole_deck`
     - 6618e47
     - whole DRC deck
     - -
     - -
     - -
     - -
     - -
     - 1.92
   * - :doc:`025_clean_build_1_1`
     - 6618e47 (first cut of release 1.1)
     - clean clone, ``make signoff``
     - 0.50
     - 0.00
     - 0.068
     - -
     - 0
     - 1.92
   * - :doc:`026_tap_patch`
     - 5017ecc
     - whole sign-off
     - 0.39
     - 0.00
     - 0.068
     - -
     - 0
     - 1.93
   * - :doc:`024_whole_deck`
     - 5017ecc
     - whole DRC deck
     - -
     - -
     - -
     - -
     - -
     - 1.93
   * - :doc:`027_release_1_1`
     - 0ab18c3 (release 1.1)
     - clean clone, ``make signoff``
     - 0.39
     - 0.00
     - 0.068
     - -
     - 0
     - 1.93
   * - :doc:`028_line_error_eco`
     - aff130f (release 1.2)
     - metal-only edit of release 1.1, clean clone, ``make signoff``
     - 0.39
     - 0.00
     - 0.068
     - -
     - 0
     - 1.93
   * - :doc:`029_repair_trace`
     - 6618e47, clean clone
     - ``make gds``
     - 0.11
     - 0.00
     - 0.067
     - 20
     - 0
     - 1.92
   * - :doc:`029_repair_trace`
     - 5017ecc, clean clone
     - ``make gds``
     - 0.13
     - 0.00
     - 0.051
     - 25
     - 0
     - 1.93
   * - :doc:`029_repair_trace`
     - 5017ecc, tap patch 28 um deep
     - ``make gds``, the routed layout of 5017ecc but the patches
     - 0.13
     - 0.00
     - 0.051
     - 25
     - 0
     - 1.93
   * - :doc:`029_repair_trace`
     - 5017ecc, detailed placement seed 2
     - sign-off ``slack``
     - 0.46
     - 0.00
     - 0.055
     - 24
     - 0
     - 1.94
   * - :doc:`029_repair_trace`
     - 5017ecc, detailed placement seed 3
     - sign-off ``slack``
     - 0.46
     - 0.00
     - 0.022
     - 24
     - 1
     - 1.95
   * - :doc:`029_repair_trace`
     - 6618e47 or 5017ecc, no routing-room aim in detailed placement
     - sign-off ``slack``
     - 0.45
     - 0.00
     - 0.053
     - 22
     - 0
     - 1.92
   * - :doc:`029_repair_trace`
     - 6618e47, patches of 5017ecc drawn after detailed placement
     - sign-off ``slack``
     - 0.50
     - 0.00
     - 0.068
     - 20
     - 0
     - 1.92
   * - :doc:`030_rail_pin_current`
     - after 0757f8d
     - GDS of release 1.1's RTL with the Metal4 feeds and top Metal5 straps, sign-off ``ir``
     - 0.27
     - 0.00
     - -
     - 23
     - 0
     - 1.95
   * - :doc:`031_setup_paths`
     - aff130f (release 1.2)
     - path classes on sign-off's parasitics
     - 0.39
     - 0.00
     - 0.068
     - -
     - 0
     - 1.93

   * - :doc:`032_setup_margin_2_0`
     - 03904c2 (r1)
     - sign-off ``slack``
     - 0.45
     - 0.00
     - 0.043
     - -
     - 0
     - -

   * - :doc:`032_setup_margin_2_0`
     - 7609a77 (r2)
     - sign-off ``slack``
     - 0.86
     - 0.00
     - 0.086
     - -
     - 0
     - -

   * - :doc:`032_setup_margin_2_0`
     - 30d35fa (r3)
     - sign-off ``slack``, ``ir``
     - 0.84
     - 0.00
     - 0.078
     - -
     - 0
     - -

   * - :doc:`032_setup_margin_2_0`
     - 93b6c36 (r4)
     - whole sign-off, failed crossings, electrical, clocks
     - 0.84
     - 0.00
     - 0.078
     - -
     - 0
     - 1.92

   * - :doc:`032_setup_margin_2_0`
     - 13ce544 (r5)
     - sign-off ``slack``, ``clocks``, ``crossings``, ``ir``
     - 0.89
     - 0.00
     - 0.069
     - -
     - 0
     - -
   * - :doc:`030_rail_pin_current`
     - 13ce544 and 24 pairs of fine straps (r6)
     - routed repair, stopped (not converging)
     - -
     - -
     - -
     - 125
     - 15,587 at the first pass
     - -
   * - :doc:`030_rail_pin_current`
     - 220218a (r7)
     - sign-off ``slack``, ``electrical``, ``ir``
     - 0.89
     - 0.00
     - 0.069
     - 45
     - 0
     - 1.97
   * - :doc:`030_rail_pin_current`
     - 7181856 (r8)
     - sign-off ``slack``, ``electrical``, ``ir``
     - 0.74
     - 0.00
     - 0.066
     - 46
     - 0
     - 1.98
   * - :doc:`033_release_2_0`
     - 220218a
     - whole sign-off, passed
     - 0.89
     - 0.00
     - 0.069
     - 45
     - 0
     - 1.97
   * - :doc:`033_release_2_0`
     - 1cfe477 (r9)
     - whole sign-off, passed
     - 0.74
     - 0.00
     - 0.072
     - 46
     - 0
     - 1.98
   * - :doc:`034_power_baseline`
     - 9973671, reports at 95bf415
     - sign-off run's power and slack, accesses counted on the RTL
     - 0.74
     - 0.00
     - 0.072
     - -
     - 0
     - 1.98
   * - :doc:`035_release_2_1`
     - 960d6b1 (r1)
     - whole sign-off, ``record`` failed
     - 0.71
     - 0.00
     - 0.084
     - 66
     - 0
     - 1.95
   * - :doc:`035_release_2_1`
     - 960d6b1, tree of two buffer sizes (e2)
     - sign-off slack
     - 0.53
     - 0.00
     - 0.073
     - -
     - 0
     - 2.02
   * - :doc:`035_release_2_1`
     - 960d6b1, launch buffers on own rows (r2)
     - sign-off slack and drop
     - 0.72
     - 0.00
     - 0.081
     - 115
     - 0
     - 1.95
   * - :doc:`035_release_2_1`
     - 960d6b1, three cells moved after routing (e3)
     - sign-off slack and drop
     - 0.71
     - 0.00
     - 0.084
     - 66
     - 0
     - 1.95
   * - :doc:`035_release_2_1`
     - 960d6b1, placement density 0.69 (e4)
     - sign-off slack
     - 0.44
     - 0.00
     - 0.082
     - 108
     - 0
     - -
   * - :doc:`035_release_2_1`
     - 3139baa (r3)
     - sign-off slack and drop
     - 0.71
     - 0.00
     - 0.084
     - 66
     - 0
     - 1.95
   * - :doc:`036_release_2_1_repairs`
     - 5973577 (m1)
     - sign-off slack and drop
     - 0.05
     - 0.00
     - 0.077
     - -
     - -
     - -
   * - :doc:`036_release_2_1_repairs`
     - clock tree of buffers (m2)
     - sign-off slack and drop
     - 0.79
     - 0.00
     - 0.080
     - -
     - -
     - -
   * - :doc:`036_release_2_1_repairs`
     - 696318d (m3)
     - sign-off slack and drop
     - 0.68
     - 0.00
     - 0.079
     - -
     - -
     - -
   * - :doc:`036_release_2_1_repairs`
     - fbb4b28 (m4)
     - whole sign-off
     - 0.68
     - 0.00
     - 0.079
     - 79
     - 0
     - 1.95
   * - :doc:`036_release_2_1_repairs`
     - 3177a15 (m5)
     - whole sign-off
     - 0.68
     - 0.00
     - 0.079
     - 79
     - 0
     - 1.95
