Hand-off timing reports
=======================

``make handoff`` writes the extracted timing reports beside the views, from
the final database of run ``pin_openings`` (release 1.2, 86b9c63), read
with the hand-off constraints and the parasitics at each corner:
setup at SS and hold at FF for each mode, the worst path of each clock and
each port group, and the slew, capacitance and fanout violators. Their
summaries follow, in ps, as written (``build/flow/views/reports/MODE.summary``).
The full path reports stay in the build folder. SRAM paths rest on the
typical-only views and are estimates. The reports of earlier runs
are in the history of this file.

Functional mode::

    mode check corner group worst_slack_ps endpoint
    func setup slow clock:core_clk 5.7 u_bank[3].u_logic.u_buffer.u_head_gate.u_icg/ENA
    func setup slow clock:reg_clk 929.8 u_register_file.u_port.reg_rdata[1]$_SDFFE_PN0P_/D
    func setup slow scheduler_in 104.2 g_queue[0].u_queue.drfm_req[20]$_DFFE_PP_/D
    func setup slow scheduler_out 433.8 act1_hold
    func setup slow reset_in 56.0 u_register_file.g_statistic[8].u_gate.u_icg/ENA
    func setup slow data_path_in 184.5 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    func setup slow data_path_out 339.7 fill_req_valid
    func setup slow register_in 4402.9 u_register_file.u_port.port_wdata[29]$_SDFFE_PP0P_/D
    func setup slow register_out 4538.6 reg_rdata[25]
    func setup slow scan_in - -
    func setup slow scan_out - -
    func hold fast clock:core_clk 7.1 u_bank[0].u_logic.c_addr_q[13]$_DFF_P_/D
    func hold fast clock:reg_clk 12.4 u_register_file.u_port.port_write$_SDFFE_PP0P_/D
    func hold fast scheduler_in 27.3 g_intake[1].u_intake.a_addr_q[9]$_SDFFE_PN0P_/D
    func hold fast scheduler_out 29.3 drfm1_req[3]
    func hold fast reset_in 20.0 u_register_file.u_port.port_req$_SDFF_PN0_/D
    func hold fast data_path_in 25.4 u_register_file.increment_q[0][21]$_SDFF_PN0_/D
    func hold fast data_path_out 31.5 wb_data[51]
    func hold fast register_in 12.4 u_register_file.u_port.port_write$_SDFFE_PP0P_/D
    func hold fast register_out 41.5 reg_rdata[1]
    func hold fast scan_in 25.1 u_register_file.key_q[8][8]$_SDFFCE_PN0P_/SI
    func hold fast scan_out 18.5 scan_out[5]
    func slew all violators 0 -
    func capacitance all violators 0 -
    func fanout all violators 0 -

Shift mode::

    mode check corner group worst_slack_ps endpoint
    shift setup slow clock:core_clk 357.2 u_register_file.rdata_q[21]$_SDFFE_PN0P_/D
    shift setup slow clock:reg_clk 929.8 u_register_file.u_port.reg_rdata[1]$_SDFFE_PN0P_/D
    shift setup slow scheduler_in 4031.7 g_queue[0].u_queue.drfm_req[20]$_DFFE_PP_/D
    shift setup slow scheduler_out 4361.3 act1_hold
    shift setup slow reset_in 3983.5 u_register_file.g_statistic[8].u_gate.u_icg/ENA
    shift setup slow data_path_in 4297.0 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    shift setup slow data_path_out 4452.2 fill_req_valid
    shift setup slow register_in 4402.9 u_register_file.u_port.port_wdata[29]$_SDFFE_PP0P_/D
    shift setup slow register_out 4538.6 reg_rdata[25]
    shift setup slow scan_in 3563.4 u_bank[3].u_logic.c_reserve_q[3]$_DFF_P_/SE
    shift setup slow scan_out 4410.1 scan_out[30]
    shift hold fast clock:core_clk 7.1 u_bank[0].u_logic.c_addr_q[13]$_DFF_P_/D
    shift hold fast clock:reg_clk 12.4 u_register_file.u_port.port_write$_SDFFE_PP0P_/D
    shift hold fast scheduler_in 27.3 g_intake[1].u_intake.a_addr_q[9]$_SDFFE_PN0P_/D
    shift hold fast scheduler_out 29.3 drfm1_req[3]
    shift hold fast reset_in 20.0 u_register_file.u_port.port_req$_SDFF_PN0_/D
    shift hold fast data_path_in 25.4 u_register_file.increment_q[0][21]$_SDFF_PN0_/D
    shift hold fast data_path_out 31.5 wb_data[51]
    shift hold fast register_in 12.4 u_register_file.u_port.port_write$_SDFFE_PP0P_/D
    shift hold fast register_out 41.5 reg_rdata[1]
    shift hold fast scan_in 25.1 u_register_file.key_q[8][8]$_SDFFCE_PN0P_/SI
    shift hold fast scan_out 18.5 scan_out[5]
    shift slew all violators 0 -
    shift capacitance all violators 0 -
    shift fanout all violators 0 -

The scan input group has no setup path in functional mode, where case
analysis holds ``scan_en`` low and the chains are not searched. In shift
mode ``scan_en`` is launched by the virtual tester clock (run
``shift_enable``), and its worst path, into a ``core_clk`` flop, meets setup
with 3,563.4 ps. The other groups of shift mode meet their budgets with
357.2 ps of setup slack or more. These are the flow's own reports of the
views. Sign-off's figures for the same database are in
``runs/pin_openings.rst``.
