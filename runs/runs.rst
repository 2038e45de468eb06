Runs
====

One row per run that reached a stage. Figures are at SS with 5% OCV unless a row says otherwise. Each run that decided something has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - ctt_chan_place (runs/ctt_chan_place.rst)
     - ctt_chan
     - f920f0f
     - detailed placement, ideal clocks
     - -11.3 (treq_phase); clk_core +63.0, clk_half +90.0, clk_qtr +114.7
     - -0.011
     - not read
     - not routed
     - not routed
     - 5,806 cells after the scan swap, 1,655 memories
   * - ctt_top_place (runs/ctt_top_place.rst)
     - ctt_top
     - f920f0f
     - detailed placement, partitions by their placed views
     - -884.1 (treq ports, on the partition's view)
     - -13.6
     - +18.1 at FF
     - not routed
     - not routed
     - 2,699 top cells, 2,064 memories
   * - ctt_chan_place, second pass (runs/ctt_chan_place.rst)
     - ctt_chan
     - 429dede
     - detailed placement, ideal clocks
     - +37.2 (clk_root); clk_core +54.1, clk_half +54.6, clk_qtr +99.5
     - 0
     - not read
     - not routed
     - not routed
     - 5,784 cells after the scan swap, 1,655 memories
