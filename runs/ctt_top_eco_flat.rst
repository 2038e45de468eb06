Top ECO across the hierarchy
============================

Two of the project's own checks missed on the release run's layouts (commit 48efcc7, runs/release.rst), both at the top and both after routing: hold at FF in flat timing, and clk_half skew across the block. The top's ECO stage (flow/ctt_top/eco.tcl) now works on the same view of the block that those checks take, and this record gives the cause, the fix and the figures before and after.

Hold at FF across the hierarchy
-------------------------------

Cause. The top's hold ECO listed hold on the partition's timing views, and sign-off at the top reads the same views. The views carry no on-chip variation (doc/integration.rst, Agreement with flat timing), so a path from a host port into a partition register keeps less hold in flat timing than the views show. On the release layouts, flat timing (``make flat-timing``) read::

   flat_timing        flat func FF hold u_chan0/clk_half                   -0.7       >= 0.0  FAIL
   Startpoint: h0_treq_desc[6] (input port clocked by clk_half)
   Endpoint: u_chan0/u_allocator.fn_req_func[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by u_chan0/clk_half)

while sign-off's top run read the top's hold at +8.1 ps.

Fix. flow/ctt_top/eco_flat_hold_list.tcl times the top across the hierarchy in the ECO itself: the top's netlist and SPEF of the stage, with the routed partition's netlist (flow/ctt_top/eco_chan_netlist.tcl, written without fill, decap and taps) and SPEF in each of its four places, in func and in shift at FF, through the same session script as flat timing (scripts/timing_session.tcl). Each endpoint under 3 ps is mapped to the pin where the delay can go: the endpoint itself at the top, else the partition pin where its path last enters the partition. The list joins the one taken on the views (8 ps margin), and each pin gets the larger shortfall. Tried on the release run's final layouts in func at FF, the list named 22 partition pins, u_chan0/treq_desc[6] with the largest shortfall (3.7 ps). There the flow's extraction and sign-off's gave the same flat figures in func at FF (-0.7 ps at the same endpoint, every group equal), so the 3 ps margin covers no extraction difference, only the rounding of the delay steps; the other corner and mode were not compared.

Clock skew across the block
---------------------------

Cause. Each level's clk_half registers spread over about 100 ps between their early and their late arrival (5% derate each way on some 450 ps of insertion), and two registers at different levels share only the clock root, whose spread of 8.4 ps is credited back. The block's skew is the latest arrival at one level against the earliest at another, so it stays under 100 ps only when the four partitions and the top's clk_half tree start within a few picoseconds of each other. After routing they did not: the flat clock arrivals at SS on the release layouts were

.. list-table::
   :header-rows: 1

   * - level
     - clk_half registers
     - earliest (ps)
     - latest (ps)
   * - top
     - 3,552
     - 409.6
     - 509.8
   * - u_chan0
     - 576
     - 421.1
     - 523.1
   * - u_chan1
     - 576
     - 417.6
     - 519.3
   * - u_chan2
     - 576
     - 416.6
     - 517.6
   * - u_chan3
     - 576
     - 409.9
     - 510.2

so u_chan0 (latest) against the top and u_chan3 (earliest) gave 105.1 ps. The partitions are identical, so the 13 ps between u_chan0 and u_chan3 is the trunk's (clock_root, clock_branch_west and _east, clock_leaf0 to 3), whose routed wires differ from the estimates that the clock tree stage balanced them on, and the top's clk_half registers came out about 10 ps early against the partitions'.

Earlier attempts. 137.2 ps with the tree below the top's gate left to the tree builder (runs/ctt_top_final.rst), 108.2 ps with that tree balanced against the partitions' clk_half arrival at the clock tree stage (runs/ctt_top_closure.rst, commit ae18c2a), and 105.1 ps after a further change to that balance (commit d611e74, release run). All three worked at the clock tree stage, on placement estimates.

Fix. flow/ctt_top/eco_clock_balance.tcl runs in the ECO on the routed and extracted top, across the hierarchy at SS as the clock report does. It measures every register's early and late clock arrival by level, then tries each of the trunk's buffers and the two first buffers of the top's clk_half delay chain in the flow's other threshold voltage and (the trunk's) in smaller sizes on the same sites, reading the shift that each option gives at the partitions' gate inputs and at the top gate's input. Options that add more than 10 ps of slew at their loads are left out. Every combination is judged on the measured arrivals plus those shifts, and among those within 1 ps of the lowest worst block skew the one with the fewest swaps wins. The ECO applies the swaps, reroutes the nets of the resized buffers, and only then takes its hold lists, since the swaps move hold at every crossing. The stage fails if the block skew comes out worse than its input.

The run
-------

The stage ran once, in ``make signoff SIGNOFF_RECORD=1`` on commit 04e5208 (runs/release_1_0.rst), on the release run's routed top (5_route, unchanged since 48efcc7) and the same partition. It took 58 minutes at 8 threads: six sessions across the hierarchy at FF (func and shift side by side), two clock balance sessions at SS, three extractions and two incremental detailed routes.

Clock balance on the routed top (build/ctt_top/reports/5_eco_balance_in.rpt)::

   block skew, between levels: clk_core 92.6 clk_half 105.2 clk_qtr 79.6 clk_root 70.4
   clock_branch_west -> BUFx12f_ASAP7_75t_L: u_chan0 -1.8/-2.4, u_chan1 -1.9/-2.4; slew at its loads 112.3 ps
   clock_leaf0 -> BUFx12f_ASAP7_75t_L: u_chan0 -3.5/-4.1; slew at its loads 53.2 ps
   clock_leaf3 -> BUFx10_ASAP7_75t_L: u_chan2 -0.7/-1.1, u_chan3 +5.2/+5.3; slew at its loads 56.6 ps
   clock_delay_gate_2_04468 -> BUFx4_ASAP7_75t_R: top_chain +6.8/+7.6; slew at its loads 15.0 ps
   combinations judged: 40000; lowest worst block skew 93.9 ps, chosen 93.9 ps (4 swaps), 105.2 ps now
   predicted block skew: clk_core 81.1 clk_half 93.9 clk_qtr 68.1 clk_root 64.1

The three resized buffers' five nets were rerouted without a marker. With the clocks moved, the list across the hierarchy was empty (every endpoint at FF over 3 ps in both modes), and the views gave 23 top endpoints under 8 ps; one round of 23 delay cells cleared them. The stage's check (build/ctt_top/reports/5_eco_check.rpt)::

   figure                        input     output
   setup WNS slow (ps)            33.8       39.1
   hold WNS fast (ps)              4.7        8.1
   hold WNS fast, flat (ps)       -2.7        4.2
   block skew slow (ps)          105.2       94.4
   clock swaps                       -          4
   router markers                    0          0
   delay cells                       -         23
   endpoints left for setup          -          0

The input figures are those of the routed top before any ECO; the release run's ECO had taken the same top to +8.1 ps on the views and -0.7 ps across the hierarchy. The arrivals after the stage (5_eco_balance_out.rpt) put the four partitions within 1.1 ps of each other:

.. list-table::
   :header-rows: 1

   * - level
     - clk_half earliest (ps)
     - clk_half latest (ps)
   * - top
     - 416.8
     - 517.8
   * - u_chan0
     - 414.9
     - 515.8
   * - u_chan1
     - 415.6
     - 516.6
   * - u_chan2
     - 416.0
     - 516.6
   * - u_chan3
     - 415.3
     - 515.6

After, from the run's own checks
--------------------------------

On the sign-off outputs of the same run (build/checks)::

   flat_timing   flat func FF hold u_chan1/clk_half      4.2   >= 0.0  pass   (h1_treq_desc[5] into u_chan1's allocator)
   flat_timing   flat shift FF hold u_chan1/clk_half     4.2   >= 0.0  pass
   flat_timing   flat func SS setup clk_root            28.3   >= 0.0  pass   (+5.9 ps on the release run)
   clock_skew    flat func SS block clk_core            81.0   <= 100  pass   (92.6)
   clock_skew    flat func SS block clk_half            94.4   <= 100  pass   (105.1)
   clock_skew    flat func SS block clk_qtr             68.0   <= 100  pass   (79.6)
   clock_skew    flat func SS block clk_root            64.2   <= 100  pass   (70.4)
   crossing_arrivals  flat func SS top clk_half to partition clk_half   80.9 <= 100 (136 pairs)  pass   (88.8)
   crossing_arrivals  flat func SS partition clk_half to top clk_half   78.4 <= 100 (344 pairs)  pass   (85.7)
   clock_insertion    flat func SS clk_core 517.4, clk_half 517.8, clk_qtr 511.9 (523.9, 523.1, 518.3)

Sign-off at the top on the partition's views: setup at SS +39.1 ps (h1_treq_phase output; +31.9 ps before), hold at FF +8.1 ps (the same top register pair as before), 0 router and 0 deck markers, IR drop 2.31%.

What limits it
--------------

The block's clk_half skew of 94.4 ps is 0.5 ps above the best that the balance's options could reach (93.9 ps predicted), and 1.9 ps above what level partitions alone would give: u_chan0's own clk_half registers spread over 100.9 ps between their earliest and latest arrival, less the shared root's 8.4 ps. Lower figures need a partition tree with less insertion, since 5% of each side of it counts. The trunk's branches already leave about 110 ps of slew at their loads at SS, which is why the balance takes no larger step there.

Weaknesses that stand: the balance judges the block skew only, so a swap moves every port's hold and setup against the chip by up to 6.5 ps (u_chan0's clocks, earlier), which the hold lists that follow then see; and a partition's clk_half hold at FF across the hierarchy keeps 4.2 ps (u_chan1), under the 8 ps that the views' list keeps at the top.
