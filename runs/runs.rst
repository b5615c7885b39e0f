Runs
====

Every run that decided something has a record below. Figures are from the
flow's own reports at SS with ideal clocks unless a record says otherwise.
WNS and TNS are setup figures in ps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_first_synthesis`
     - astc_lane
     - synthesis
     -
     -
     -
     -
     -
     - 7,860 cells
   * - :doc:`r01_first_synthesis`
     - astc_encoder
     - synthesis
     -
     -
     -
     -
     -
     - 8,197 with SRAMs
   * - :doc:`r02_lane_place`
     - astc_lane
     - detailed placement
     - -112.5
     - -25,946
     - not run
     - not run
     - not run
     - 8,934 cells in 14,595 core
   * - :doc:`r03_top_place`
     - astc_encoder
     - detailed placement
     - -2,036
     - -3,299,012
     - not run
     - not run
     - not run
     - 269,000 die
   * - :doc:`r04_lane_clock_tree`
     - astc_lane
     - clock tree
     - -23.9 (placed), +0.02 (tree)
     - -535 (placed)
     - +15 (tree)
     - not run
     - not run
     - 59,912 cells in 14,095 core
   * - :doc:`r05_top_place_tree_views`
     - astc_encoder
     - detailed placement
     - -171
     - -5,977
     - not run
     - not run
     - not run
     - 260,200 die
   * - :doc:`r06_lane_place_landed`
     - astc_lane
     - detailed placement
     - -79.6
     - -13,537
     - not run
     - not run
     - not run
     - 58,079 cells synthesized

.. toctree::
   :hidden:

   r01_first_synthesis
   r02_lane_place
   r03_top_place
   r04_lane_clock_tree
   r05_top_place_tree_views
   r06_lane_place_landed
