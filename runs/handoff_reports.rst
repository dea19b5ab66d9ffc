Hand-off timing reports
=======================

``make handoff`` writes the extracted timing reports beside the views, from
the final database of run ``trunk_keepouts`` (release 1.1, a414837), read
with the hand-off constraints and the parasitics at each corner:
setup at SS and hold at FF for each mode, the worst path of each clock and
each port group, and the slew, capacitance and fanout violators. Their
summaries follow, in ps, as written (``build/flow/views/reports/MODE.summary``).
The full path reports stay in the build folder. SRAM paths rest on the
typical-only views and are estimates. The reports of earlier runs
are in the history of this file.

Functional mode::

    mode check corner group worst_slack_ps endpoint
    func setup slow clock:core_clk 12.0 u_bank[3].u_logic.u_buffer.u_head_gate.u_icg/ENA
    func setup slow clock:reg_clk 928.9 u_register_file.u_port.reg_rdata[1]$_SDFFE_PN0P_/D
    func setup slow scheduler_in 106.3 g_queue[0].u_queue.drfm_req[20]$_DFFE_PP_/D
    func setup slow scheduler_out 433.3 act1_hold
    func setup slow reset_in 53.7 u_register_file.g_statistic[10].count_q[29]$_SDFF_PN0_/D
    func setup slow data_path_in 183.4 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    func setup slow data_path_out 340.4 fill_req_valid
    func setup slow register_in 4404.6 u_register_file.u_port.port_addr[2]$_SDFFE_PP0P_/D
    func setup slow register_out 4545.6 reg_rdata[25]
    func setup slow scan_in - -
    func setup slow scan_out - -
    func hold fast clock:core_clk 7.4 u_bank[2].u_logic.handoff_mask_q[7]$_SDFFE_PN0P_/SI
    func hold fast clock:reg_clk 12.4 u_register_file.u_port.port_wdata[23]$_SDFFE_PP0P_/D
    func hold fast scheduler_in 27.7 g_intake[1].u_intake.a_addr_q[7]$_SDFFE_PN0P_/D
    func hold fast scheduler_out 28.9 drfm1_req[3]
    func hold fast reset_in 18.7 u_register_file.u_port.port_req$_SDFF_PN0_/D
    func hold fast data_path_in 26.0 u_register_file.increment_q[0][21]$_SDFF_PN0_/D
    func hold fast data_path_out 31.1 wb_data[51]
    func hold fast register_in 12.4 u_register_file.u_port.port_wdata[23]$_SDFFE_PP0P_/D
    func hold fast register_out 41.6 reg_rdata[1]
    func hold fast scan_in 22.4 u_fill_writeback.g_slot[0].data_q[112]$_DFF_P_/SI
    func hold fast scan_out 18.5 scan_out[5]
    func slew all violators 0 -
    func capacitance all violators 0 -
    func fanout all violators 0 -

Shift mode::

    mode check corner group worst_slack_ps endpoint
    shift setup slow clock:core_clk 360.2 u_register_file.rdata_q[20]$_SDFFE_PN0P_/D
    shift setup slow clock:reg_clk 928.9 u_register_file.u_port.reg_rdata[1]$_SDFFE_PN0P_/D
    shift setup slow scheduler_in 4033.8 g_queue[0].u_queue.drfm_req[20]$_DFFE_PP_/D
    shift setup slow scheduler_out 4360.8 act1_hold
    shift setup slow reset_in 3981.2 u_register_file.g_statistic[10].count_q[29]$_SDFF_PN0_/D
    shift setup slow data_path_in 4295.9 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    shift setup slow data_path_out 4452.9 fill_req_valid
    shift setup slow register_in 4404.6 u_register_file.u_port.port_addr[2]$_SDFFE_PP0P_/D
    shift setup slow register_out 4545.6 reg_rdata[25]
    shift setup slow scan_in 3566.1 u_bank[3].u_logic.c_reserve_q[3]$_DFF_P_/SE
    shift setup slow scan_out 4409.1 scan_out[21]
    shift hold fast clock:core_clk 7.4 u_bank[2].u_logic.handoff_mask_q[7]$_SDFFE_PN0P_/SI
    shift hold fast clock:reg_clk 12.4 u_register_file.u_port.port_wdata[23]$_SDFFE_PP0P_/D
    shift hold fast scheduler_in 27.7 g_intake[1].u_intake.a_addr_q[7]$_SDFFE_PN0P_/D
    shift hold fast scheduler_out 28.9 drfm1_req[3]
    shift hold fast reset_in 18.7 u_register_file.u_port.port_req$_SDFF_PN0_/D
    shift hold fast data_path_in 26.0 u_register_file.increment_q[0][21]$_SDFF_PN0_/D
    shift hold fast data_path_out 31.1 wb_data[51]
    shift hold fast register_in 12.4 u_register_file.u_port.port_wdata[23]$_SDFFE_PP0P_/D
    shift hold fast register_out 41.6 reg_rdata[1]
    shift hold fast scan_in 22.4 u_fill_writeback.g_slot[0].data_q[112]$_DFF_P_/SI
    shift hold fast scan_out 18.5 scan_out[5]
    shift slew all violators 0 -
    shift capacitance all violators 0 -
    shift fanout all violators 0 -

The scan input group has no setup path in functional mode, where case
analysis holds ``scan_en`` low and the chains are not searched. In shift
mode ``scan_en`` is launched by the virtual tester clock (run
``shift_enable``), and its worst path, into a ``core_clk`` flop, meets setup
with 3,566.1 ps. The other groups of shift mode meet their budgets with
360.2 ps of setup slack or more. These are the flow's own reports of the
views. Sign-off's figures for the same database are in
``runs/trunk_keepouts.rst``.
