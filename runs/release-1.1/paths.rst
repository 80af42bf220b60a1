Worst timing paths
==================

The five worst paths of each mode at the corner that limits it, from the timing
reports of the sign-off command. A report holds up to five paths per path
group, one per endpoint, so the tables give the five worst endpoints over all
groups.

func, slow_1p08V_125C, setup
----------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Startpoint
     - Endpoint
     - Launch clock
     - Capture clock
   * - 1.1923
     - setup
     - ``u_fifo0.u_sram_lo.u_macro/B_DOUT[24]``
     - ``u_fifo0.rd_data[24]$_DFF_P_/D``
     - clk_core
     - clk_core
   * - 1.1967
     - setup
     - ``u_fifo0.u_sram_lo.u_macro/B_DOUT[23]``
     - ``u_fifo0.rd_data[23]$_DFF_P_/D``
     - clk_core
     - clk_core
   * - 1.1969
     - setup
     - ``u_fifo0.u_sram_lo.u_macro/B_DOUT[26]``
     - ``u_fifo0.rd_data[26]$_DFF_P_/D``
     - clk_core
     - clk_core
   * - 1.2029
     - setup
     - ``u_fifo0.u_sram_lo.u_macro/B_DOUT[27]``
     - ``u_fifo0.rd_data[27]$_DFF_P_/D``
     - clk_core
     - clk_core
   * - 1.2075
     - setup
     - ``u_fifo0.u_sram_lo.u_macro/B_DOUT[25]``
     - ``u_fifo0.rd_data[25]$_DFF_P_/D``
     - clk_core
     - clk_core

func, fast_1p32V_m40C, hold
---------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Startpoint
     - Endpoint
     - Launch clock
     - Capture clock
   * - 0.1204
     - hold
     - ``u_demux.wr_data[40]$_DFF_P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_DIN[8]``
     - clk_core
     - clk_core
   * - 0.1218
     - hold
     - ``u_demux.wr_data[40]$_DFF_P_/Q``
     - ``u_fifo3.u_sram_hi.u_macro/A_DIN[8]``
     - clk_core
     - clk_core
   * - 0.1426
     - hold
     - ``u_demux.wr_data[22]$_DFF_P_/Q``
     - ``u_fifo1.u_sram_lo.u_macro/A_DIN[22]``
     - clk_core
     - clk_core
   * - 0.1439
     - hold
     - ``u_demux.wr_data[22]$_DFF_P_/Q``
     - ``u_fifo0.u_sram_lo.u_macro/A_DIN[22]``
     - clk_core
     - clk_core
   * - 0.1585
     - hold
     - ``u_demux.wr_data[48]$_DFF_P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_DIN[16]``
     - clk_core
     - clk_core

shift, slow_1p08V_125C, setup
-----------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Startpoint
     - Endpoint
     - Launch clock
     - Capture clock
   * - 6.4837
     - max delay
     - ``u_error.err_req$_DFFE_PP0P_/Q``
     - ``u_regs.u_sync_err_req.sync_q1$_DFF_PN0_/D``
     - clk_core
     - clk_cfg
   * - 6.7130
     - max delay
     - ``u_link_fifo.g_entry[7].word[35]$_DFF_P_/Q``
     - ``u_demux.wr_data[35]$_DFF_P_/D``
     - clk_link
     - clk_core
   * - 7.1805
     - max delay
     - ``u_regs.err_ack$_DFF_PN0_/Q``
     - ``u_error.u_sync_err_ack.sync_q1$_DFF_PN0_/D``
     - clk_cfg
     - clk_core
   * - 7.2160
     - max delay
     - ``u_sequencer.busy$_DFFE_PP0P_/Q``
     - ``u_link_fifo.u_sync_started.sync_q1$_DFF_PP0_/D``
     - clk_core
     - clk_link
   * - 7.2626
     - max delay
     - ``u_link_fifo.g_entry[1].word[37]$_DFF_P_/Q``
     - ``u_demux.wr_data[37]$_DFF_P_/D``
     - clk_link
     - clk_core

shift, fast_1p32V_m40C, hold
----------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Startpoint
     - Endpoint
     - Launch clock
     - Capture clock
   * - 0.1204
     - hold
     - ``u_demux.wr_data[40]$_DFF_P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_DIN[8]``
     - clk_core
     - clk_core
   * - 0.1218
     - hold
     - ``u_demux.wr_data[40]$_DFF_P_/Q``
     - ``u_fifo3.u_sram_hi.u_macro/A_DIN[8]``
     - clk_core
     - clk_core
   * - 0.1426
     - hold
     - ``u_demux.wr_data[22]$_DFF_P_/Q``
     - ``u_fifo1.u_sram_lo.u_macro/A_DIN[22]``
     - clk_core
     - clk_core
   * - 0.1440
     - hold
     - ``u_demux.wr_data[22]$_DFF_P_/Q``
     - ``u_fifo0.u_sram_lo.u_macro/A_DIN[22]``
     - clk_core
     - clk_core
   * - 0.1585
     - hold
     - ``u_demux.wr_data[48]$_DFF_P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_DIN[16]``
     - clk_core
     - clk_core
