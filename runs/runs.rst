Runs
====

One row per run that reached a stage. Figures are at SS with 5% OCV unless a row says otherwise. Areas are in um2 and count standard cells without taps, fill and decap. Each run that decided something has a record of its own in this folder.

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
     - area (um2): standard cells, memories, die
   * - ctt_chan_place (runs/ctt_chan_place.rst)
     - ctt_chan
     - f920f0f
     - detailed placement, ideal clocks
     - -11.3 (treq_phase); clk_core +63.0, clk_half +90.0, clk_qtr +114.7
     - -0.011
     - not read
     - not routed
     - not routed
     - 5,806 after the scan swap, 1,685, not recorded
   * - ctt_top_place (runs/ctt_top_place.rst)
     - ctt_top
     - f920f0f
     - detailed placement, partitions by their placed views
     - -884.1 (treq ports, on the partition's view)
     - -13.6
     - +18.1 at FF
     - not routed
     - not routed
     - 2,699 (top cells only), 2,064, not recorded
   * - ctt_chan_place, second pass (runs/ctt_chan_place.rst)
     - ctt_chan
     - 429dede
     - detailed placement, ideal clocks
     - +37.2 (clk_root); clk_core +54.1, clk_half +54.6, clk_qtr +99.5
     - 0
     - not read
     - not routed
     - not routed
     - 5,784 after the scan swap, 1,685, 15,555
   * - ctt_chan_cts (runs/ctt_chan_cts.rst)
     - ctt_chan
     - 407a7d4 flow, 429dede RTL
     - clock tree and hold repair, placement parasitics
     - +8.4 (treq_phase); clk_core +32.7, clk_half +16.4, clk_qtr +10.1
     - 0
     - +0.9 at FF, fast corner alone
     - not routed
     - not routed
     - 6,335, 1,685, 15,555
   * - ctt_chan_route, first sign-off (runs/ctt_chan_route.rst)
     - ctt_chan
     - 84df49c
     - routed, fill, GDS; signoff run
     - +0.3
     - 0
     - -5.6 at FF (blk_rst)
     - none at global route
     - 1 router marker; DRC deck clean
     - 6,355, 1,685, 15,555
   * - ctt_chan_route, after the ECO (runs/ctt_chan_route.rst)
     - ctt_chan
     - 873a466
     - ECO, fill, GDS; signoff run
     - -21.7 (lookup_index to early_state)
     - -0.035
     - -5.1 at FF (scan_in[1])
     - none
     - 1 router marker; DRC deck clean
     - 6,357, 1,685, 15,555
   * - ctt_chan_eco (runs/ctt_chan_eco.rst)
     - ctt_chan
     - this record's commit, layout of 873a466 to 5_route
     - second ECO round, fill, GDS; flow's extraction
     - +11.7 (clk_root); clk_core +26.4, clk_half +16.2, clk_qtr +34.8
     - 0
     - +8.1 at FF, fast corner alone
     - none
     - 1 router marker
     - 6,358, 1,685, 15,555
   * - ctt_top_route (runs/ctt_top_route.rst)
     - ctt_top
     - cdcd182 flow, views of the placed partition
     - routed, fill, GDS with a stand-in partition
     - -322.9 (treq_tag on the view, before the multicycle paths)
     - -10.4
     - -5.3 at FF (scan input)
     - none
     - 0
     - not recorded
   * - ctt_top_final (runs/ctt_top_final.rst)
     - ctt_top
     - ba6e4c7
     - routed, fill, GDS; signoff run
     - met on the partition's views; flat -21.7 (partition clk_core)
     - 0 (flat -0.035 per partition)
     - met; flat +1.7 at FF
     - none
     - 53 router markers
     - 3,241 (top cells only), 2,106, 98,987
   * - ctt_chan_synth_names (runs/ctt_chan_synth_names.rst)
     - ctt_chan
     - c8fa22b
     - detailed placement, ideal clocks; rtl check on the synthesized netlist passes
     - +37.1 (clk_root); clk_core +66.4, clk_half +98.3, clk_qtr +102.1
     - 0
     - +10.4 at FF, ideal clocks
     - not routed
     - not routed
     - 5,878 after the scan swap, 1,685, 15,729 (an outline solved at 52%, before the outline was frozen)
   * - ctt_chan_rebuild, release run (runs/ctt_chan_rebuild.rst, runs/release.rst)
     - ctt_chan
     - 48efcc7
     - routed, two ECO rounds, fill, GDS; signoff run: SIGNOFF PASS
     - +1.0 (treq_phase, clk_root); TT +35.2, FF +54.4
     - 0
     - +8.7 at FF (cpl_hdr[8]); SS +33.6, TT +16.1
     - none
     - 0 router markers, 0 deck markers
     - 6,397 standard cells as sign-off counts them, 1,685 memories, 15,555 die
   * - ctt_top_release, release run (runs/release.rst)
     - ctt_top
     - 48efcc7, on the partition of the row above
     - routed, hold ECO, fill, GDS; signoff run: SIGNOFF PASS
     - +31.9 (h0_cpl_valid into u_chan0); TT +69.8, FF +89.5; flat +5.9 (clk_root)
     - 0
     - +8.1 at FF on the partition's views; flat -0.7 at FF (u_chan0, 4 endpoints)
     - none
     - 0 router markers, 0 deck markers
     - 3,262 top cells as sign-off counts them, 64,326 memories and partitions, 98,987 die
   * - ctt_top release 1.0 (runs/release_1_0.rst, runs/ctt_top_eco_flat.rst)
     - ctt_top
     - 04e5208, on the partition of the release run (48efcc7)
     - ECO with clock balance across the hierarchy and flat hold list, fill, GDS; signoff run: SIGNOFF PASS
     - +39.1 (h1_treq_phase output); TT +75.3, FF +94.7; flat +28.3 (clk_root)
     - 0
     - +8.1 at FF on the partition's views; flat +4.2 at FF (u_chan1)
     - none
     - 0 router markers, 0 deck markers
     - 3,262 top cells as sign-off counts them, 64,326 memories and partitions, 98,987 die
   * - ctt_chan release 1.1 (runs/release_1_1.rst, runs/ctt_chan_spares.rst)
     - ctt_chan
     - a5893f7, on release 1.0's routed partition
     - spare cells and their tie nets routed, fill, GDS; signoff run: SIGNOFF PASS, frozen against 1.0
     - +1.0 (treq_phase, clk_root); TT +35.2, FF +54.4
     - 0
     - +8.6 at FF (cpl_hdr[8]); SS +33.6, TT +16.0
     - none
     - 0 router markers, 0 deck markers
     - 6,455 standard cells as sign-off counts them, 1,685 memories, 15,555 die
   * - ctt_top release 1.1 (runs/release_1_1.rst, runs/ctt_top_eco_function.rst)
     - ctt_top
     - bf5a843, on release 1.0's routed top and the partition of the row above
     - functional ECO, spare cells, clock balance and hold ECO, slew repair, fill, GDS; signoff run: SIGNOFF PASS, frozen against 1.0
     - +33.2 (h3_treq_phase output); TT +72.0, FF +94.4; flat +28.4 (clk_root)
     - 0
     - +8.1 at FF on the partition's views; flat +6.3 at FF (u_chan1)
     - none
     - 0 router markers, 0 deck markers
     - 3,415 top cells as sign-off counts them, 64,326 memories and partitions, 98,987 die
   * - ctt_chan release 1.2 (runs/release_1_2.rst)
     - ctt_chan
     - be3d5c0, clean clone, every stage built from an empty folder
     - release 1.0 to GDS, release 1.1's stages; signoff run --release: SIGNOFF PASS, 32 passed
     - +1.0 (treq_phase, clk_root); TT +35.2, FF +54.4
     - 0
     - +8.6 at FF (cpl_hdr[8]); SS +33.6, TT +16.0
     - none
     - 0 router markers, 0 deck markers
     - 6,455 standard cells as sign-off counts them, 1,685 memories, 15,555 die
   * - ctt_top release 1.2 (runs/release_1_2.rst)
     - ctt_top
     - be3d5c0, the same run, on the partition of the row above
     - release 1.0 to GDS, release 1.1's stages; signoff run --release: SIGNOFF PASS, 33 passed
     - +33.2 (h3_treq_phase output); TT +72.0, FF +94.4; flat +28.4 (clk_root)
     - 0
     - +8.1 at FF on the partition's views; flat +6.3 at FF (u_chan1)
     - none
     - 0 router markers, 0 deck markers
     - 3,415 top cells as sign-off counts them, 64,326 memories and partitions, 98,987 die
   * - ctt_chan release 1.3, functional ECO runs 1 and 2 (runs/ctt_chan_eco_function.rst)
     - ctt_chan
     - def3ca5, before the patch's buffers
     - detailed route of the ECO on release 1.2's partition
     - -9.3 and -34.6 (divider count and QUARANTINE into expire_data[62])
     - -0.05 and -0.08
     - +8.6 at FF
     - none
     - 0 router markers
     - not recorded
   * - ctt_chan release 1.3 (runs/release_1_3.rst, runs/ctt_chan_eco_function.rst)
     - ctt_chan
     - 4df6893, in the working checkout, releases 1.0 and 1.1 built from an empty folder
     - functional ECO, fill, GDS; signoff run --record: SIGNOFF PASS, 30 passed; --release: SIGNOFF PASS, 32 passed
     - +0.8 (treq_phase, clk_root), +24.5 into the deadline registers; TT +35.1, FF +54.4
     - 0
     - +8.7 at FF; SS +33.8, TT +16.2
     - none
     - 0 router markers, 0 deck markers
     - 6,480 standard cells as sign-off counts them, 1,685 memories, 15,555 die
   * - ctt_top release 1.3 (runs/release_1_3.rst)
     - ctt_top
     - 4df6893, the same run, release 1.1's layout on the partition of the row above
     - signoff run --record and --release: SIGNOFF PASS, 33 passed
     - +33.0 (h3_treq_phase output); TT +71.9, FF +94.3; flat +24.7 (each partition's clk_core); partition-to-top clk_half at one period, +958.8
     - 0
     - +8.1 at FF on the partition's views; flat +6.3 at FF (u_chan1)
     - none
     - 0 router markers, 0 deck markers
     - 3,415 top cells as sign-off counts them, 64,326 memories and partitions, 98,987 die
   * - release 1.4 rebuild (runs/release_1_4.rst)
     - both
     - 1fe1a7f, make signoff CORES=8 SIGNOFF_RECORD=1 in a clean clone with an empty build folder
     - releases 1.0, 1.1 and 1.3 built again to the same 6_final.odb byte for byte; --release: ctt_chan_1_3 SIGNOFF PASS, 32 passed; ctt_top_1_3 SIGNOFF PASS, 33 passed
     - as release 1.3: ctt_chan +0.8, ctt_top +33.0; flat +24.7
     - 0
     - as release 1.3: ctt_chan +8.7 at FF; flat +6.3 at FF
     - none
     - as release 1.3
     - as release 1.3
