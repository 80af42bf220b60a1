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
   * - 0.4233
     - setup
     - ``u_window1.fill[6]$_DFF_PP0_/Q``
     - ``u_lane1.group_fields[25]$_DFFE_PP0P_/D``
     - clk_core
     - clk_core
   * - 0.4263
     - clock gating
     - ``out_ready``
     - ``u_output.g_skid[0].u_gate_skid.u_cell/GATE``
     - clk_core
     - clk_core
   * - 0.4622
     - setup
     - ``u_window2.fill[2]$_DFF_PP0_/Q``
     - ``u_lane2.group_fields[26]$_DFFE_PP0P_/D``
     - clk_core
     - clk_core
   * - 0.4688
     - setup
     - ``u_window3.fill[3]$_DFF_PP0_/Q``
     - ``u_window3.window[127]$_DFF_PP0_/D``
     - clk_core
     - clk_core
   * - 0.4801
     - setup
     - ``u_window1.fill[6]$_DFF_PP0_/Q``
     - ``u_window1.window[111]$_DFF_PP0_/D``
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
   * - 0.1329
     - hold
     - ``u_fifo0.wr_addr[2]$_DFFE_PP0P_/Q``
     - ``u_fifo0.u_sram_hi.u_macro/A_ADDR[2]``
     - clk_core
     - clk_core
   * - 0.1563
     - hold
     - ``u_fifo2.wr_addr[5]$_DFFE_PP0P_/Q``
     - ``u_fifo2.u_sram_lo.u_macro/A_ADDR[5]``
     - clk_core
     - clk_core
   * - 0.1622
     - hold
     - ``scan_in[5]``
     - ``u_window1.queue[3][26]$_DFFE_PP0P_/SCD``
     - clk_core
     - clk_core
   * - 0.1649
     - hold
     - ``u_fifo2.wr_addr[0]$_DFFE_PP0P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_ADDR[0]``
     - clk_core
     - clk_core
   * - 0.1668
     - hold
     - ``u_demux.wr_data[10]$_DFF_P_/Q``
     - ``u_fifo3.u_sram_lo.u_macro/A_DIN[10]``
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
   * - 17.7315
     - setup
     - ``cfg_addr[5]``
     - ``u_regs.cm_slice_blocks[7]$_DFFE_PP0P_/D``
     - clk_cfg
     - clk_cfg
   * - 17.7332
     - setup
     - ``cfg_addr[5]``
     - ``u_regs.cm_slice_blocks[8]$_DFFE_PP0P_/D``
     - clk_cfg
     - clk_cfg
   * - 17.7380
     - setup
     - ``cfg_addr[5]``
     - ``u_regs.cm_slice_blocks[2]$_DFFE_PP0P_/D``
     - clk_cfg
     - clk_cfg
   * - 17.7393
     - setup
     - ``cfg_addr[5]``
     - ``u_regs.cm_slice_blocks[10]$_DFFE_PP0P_/D``
     - clk_cfg
     - clk_cfg
   * - 17.7399
     - setup
     - ``cfg_addr[5]``
     - ``u_regs.cm_slice_blocks[13]$_DFFE_PP0P_/D``
     - clk_cfg
     - clk_cfg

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
   * - 0.1329
     - hold
     - ``u_fifo0.wr_addr[2]$_DFFE_PP0P_/Q``
     - ``u_fifo0.u_sram_hi.u_macro/A_ADDR[2]``
     - clk_core
     - clk_core
   * - 0.1563
     - hold
     - ``u_fifo2.wr_addr[5]$_DFFE_PP0P_/Q``
     - ``u_fifo2.u_sram_lo.u_macro/A_ADDR[5]``
     - clk_core
     - clk_core
   * - 0.1622
     - hold
     - ``scan_in[5]``
     - ``u_window1.queue[3][26]$_DFFE_PP0P_/SCD``
     - clk_core
     - clk_core
   * - 0.1650
     - hold
     - ``u_fifo2.wr_addr[0]$_DFFE_PP0P_/Q``
     - ``u_fifo2.u_sram_hi.u_macro/A_ADDR[0]``
     - clk_core
     - clk_core
   * - 0.1669
     - hold
     - ``u_demux.wr_data[10]$_DFF_P_/Q``
     - ``u_fifo3.u_sram_lo.u_macro/A_DIN[10]``
     - clk_core
     - clk_core
