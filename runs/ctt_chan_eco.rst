ctt_chan second ECO round
=========================

The partition's first ECO (runs/ctt_chan_route.rst) fixed hold and slew but left setup at SS 21.7 ps short on two endpoints, hold at FF 5.1 ps short on scan_in[1], and one router marker by record bank A. A second round on the routed database now follows it (``make chan-eco``, flow/ctt_chan/eco_timing.tcl, stage 5_eco2). Figures are from that stage on the flow of the commit that adds this record, built on 5_route of the 873a466 layout.

The round
---------

The stage works in a session of the slow corner and times hold in sessions of the fast corner alone, which it starts itself (flow/ctt_chan/eco_hold_list.tcl), since with both corners loaded the gated clocks take the slow latency at the fast corner. Each fast session extracts the database as sign-off does, writes the SPEF for the slow session, and lists every endpoint under 8 ps of hold slack in func and shift. The slow session repairs slew and load with a 15% margin, then setup with a 20 ps margin, puts delay cells ahead of the listed endpoints, places only new and resized cells, and reroutes the changed nets. It then extracts and times both corners again, and repeats while endpoints remain on the hold list (at most three rounds). The stage fails if setup or hold came out worse than its input.

Cause of the setup miss
-----------------------

The worst path runs from u_record_pipe.lookup_index[0] through seven buffer stages of the index's decode fanout to a 256-entry AO21 select chain and u_record_pipe.early_state[1]. The first ECO's slew repair had put a BUFx10 (load_slew5378, 65 ps) on that fanout. The decode's buffers were placed wherever their loads pulled them, so the net crosses the partition twice (runs/ctt_chan_path_before.png, the path in red over the placed cells and the memories in blue).

.. image:: ctt_chan_path_before.png

Setup repair on the extracted parasitics took the path to +53.2 ps by sizing alone: place4344 from RVT to LVT, place4049 from BUFx5 to BUFx12f and place4028 from BUFx5 to BUFx6f (8 cells resized in all, no buffer added). The cells stay where they were (runs/ctt_chan_path_after.png), so the detour remains, and a later change to the tag array's logic would meet it again. A duplicated index register per half of the tag array would shorten it, but that is an RTL change that the reports do not call for now.

.. image:: ctt_chan_path_after.png

Cause of the hold miss
----------------------

The hold list of the first round was taken before that round's reroute, and its sessions read the constraints before the parasitics. The port budgets count from the mean clock arrival at the registers, so those sessions chose another reference register (a lockup latch at 176.3 ps instead of u_clock_ctrl.reset_hold[2] at 165.6 ps at FF), and scan_in[1] read +5.6 ps where sign-off read -5.1 ps. The hold sessions now read the SPEF first, as sign-off does, and the figures agree exactly (-5.1 ps at the input of this round). The first round's list then grew from 3 to 4 endpoints (block_reset's D and SI among them), and this round put two delay cells ahead of slot[231][2]/SI.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO (sign-off run of 873a466)
     - second round, flow's extraction
   * - setup WNS at SS
     - -21.7 ps, 2 endpoints
     - +11.7 ps (clk_root); clk_core +26.4, clk_half +16.2, clk_qtr +34.8
   * - hold WNS at FF, func and shift
     - -5.1 ps (scan_in[1])
     - +8.1 ps
   * - cells changed
     - 7 slew buffers, 3 delay cells, 2 clock buffers
     - 8 resized, 7 delay cells (first round now 5)
   * - nets rerouted
     - 21
     - 45, in 24 minutes of detailed routing on 6 threads
   * - router markers
     - 1
     - 1

Log lines of the stage::

   eco: input setup -20.8 ps (slow), hold -5.1 ps (fast)
   [INFO RSZ-0051] Resized 8 instances: 6 up, 0 up match, 0 down, 2 VT
   eco: round 1, 7 delay cells, 45 nets rerouted
   eco: round 1, setup 11.7 ps (slow), hold 8.1 ps (fast), 0 endpoints under 8.0 ps, 1 router markers

The remaining marker
--------------------

The marker sits where the wheel RAM stands on record bank A. The floorplan places the wheel RAM right on top of the bank with no gap, and its lowest pin (rdata_out[0], on M4 48 nm above its bottom edge) is 48 nm from the bank's M4 obstruction, so any wire on that pin breaks the spacing rule::

   violation type: Metal Spacing
       srcs: inst:u_record_pipe.u_bank_a.u_ram net:u_wheel.read_data\[0\]
       bbox = (10.4960, 44.1600) - (10.6130, 44.2080) on Layer M4

An attempt with M4 blockages one track wide along the top and bottom edges of every memory made it worse (5 markers): the wire to that pin became a short with the blockage, and the banks' corner pins (a_read_data[0], b_read_data[0]) lost their access. The fix is a gap of at least one row between the wheel RAM and bank A in the floorplan, which needs a rebuild of the partition from its floorplan. It was not run in this round.

Not checked here
----------------

Sign-off's own figures for this database are in the next whole run of the partition. The TT corner was not timed by the stage.
