Clock arrivals at crossing registers
====================================

The requirements ask for the clock arrival difference at every pair of registers that crosses between clk_core, clk_half and clk_qtr, and between the partitions and the top on clk_half. ``make clock-report`` (scripts/clock_report.tcl) traces every timed path whose launch and capture clocks differ, flat across the top and the four partitions, and takes for each register pair the late arrival of one clock pin against the early arrival of the other, with the 5% derate and less the spread of the last clock pin that both share. The limit is 100 ps.

This run read the sign-off outputs of the ctt_top_final run (commit ba6e4c7, runs/ctt_top_final.rst) on the ECO'd partition of the ctt_chan_route run (commit 873a466), in func at SS. The figures will be refreshed from the final full run.

Totals
------

25,873 capturing registers were traced, giving 706,430 pairs.

.. list-table::
   :header-rows: 1

   * - launch clock
     - capture clock
     - pairs
     - worst difference (ps)
   * - partition clk_core
     - partition clk_half
     - 12,228
     - 52.6
   * - partition clk_core
     - partition clk_qtr
     - 535,136
     - 51.3
   * - partition clk_core
     - partition clk_root
     - 2,632
     - 67.8
   * - partition clk_half
     - partition clk_core
     - 133,136
     - 56.0
   * - partition clk_half
     - partition clk_qtr
     - 344
     - 39.5
   * - partition clk_half
     - partition clk_root
     - 784
     - 65.1
   * - partition clk_half
     - top clk_half
     - 344
     - 88.7
   * - partition clk_qtr
     - partition clk_core
     - 2,092
     - 46.8
   * - partition clk_qtr
     - partition clk_half
     - 928
     - 38.3
   * - partition clk_qtr
     - partition clk_root
     - 56
     - 66.0
   * - partition clk_root
     - partition clk_core
     - 18,092
     - 73.5
   * - partition clk_root
     - partition clk_half
     - 236
     - 69.2
   * - partition clk_root
     - partition clk_qtr
     - 184
     - 67.0
   * - top clk_half
     - partition clk_half
     - 136
     - 112.5 (over the limit)
   * - top clk_half
     - partition clk_qtr
     - 96
     - 65.2
   * - top clk_root
     - partition clk_root
     - 4
     - 68.3
   * - top clk_root
     - top clk_half
     - 2
     - 59.7

Every crossing inside a partition is within 74 ps. The one class over the limit is the top's clk_half registers that feed the partitions, and it comes from the spread of the top's own clk_half tree (98.3 ps across its 3,552 registers, 412.4 to 544.5 ps), not from the partitions.

Excerpt
-------

The worst pairs, from build/checks/clock_report/func.SS/clock_report.rpt::

   difference   launch           capture           launch, capture and the last shared clock pin
               early     late    early     late
      112.5    476.6    544.5    423.7    487.2  top clk_half to partition clk_half
            u_log.u_buffer3.ev_ready$_SDFF_PP0_/CLK
            u_chan3/u_event_queue.ready_q$_DFF_P_/CLK
            clock_root/Y, credit 8.4
       89.7    456.7    522.5    424.4    488.1  top clk_half to partition clk_half
            u_log.u_buffer2.ev_ready$_SDFF_PP0_/CLK
            u_chan2/u_event_queue.ready_q$_DFF_P_/CLK
            clock_root/Y, credit 8.4
       88.7    421.8    485.2    451.1    518.8  partition clk_half to top clk_half
            u_chan0/u_allocator.fn_req_tag[2]$_DFF_P_/CLK
            u_table.u_replica0.request_tag[2]$_DFF_P_/CLK
            clock_root/Y, credit 8.4

The two worst pairs start at the event log's ready registers, the latest leaves of the top's clk_half tree (544.5 ps). They are the same registers as the clock slew miss at TT in signoff/pending.

What was not run
----------------

Shift mode was run but not judged. OpenSTA gives every gated clock 0 ps of source latency while test_mode holds the gates open, so crossings to and from clk_root read the whole gate insertion apart (up to 327.6 ps), and the report fails every gated clock's source latency. Run-time copies of the SEQ Liberty files without the clock gates' "(ENA) + (!ENA * SE)" condition (scripts/icg_liberty.sh) restore the latency. The FF corner was not run for crossings.
