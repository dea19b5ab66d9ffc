Hand-off timing reports
=======================

``make handoff`` writes the extracted timing reports beside the views, from
the final database of run ``clock_split`` (the database of run
``clean_signoff`` through the ECO round of 21c54d7),
read with the hand-off constraints and the parasitics at each corner:
setup at SS and hold at FF for each mode, the worst path of each clock and
each port group, and the slew, capacitance and fanout violators. Their
summaries follow, in ps, as written (``build/flow/views/reports/MODE.summary``).
The full path reports stay in the build folder. SRAM paths rest on the
typical-only views and are estimates. The reports of earlier runs
are in the history of this file.

Functional mode::

    mode check corner group worst_slack_ps endpoint
    func setup slow clock:core_clk 7.9 u_bank[3].u_logic.u_buffer.u_head_gate.u_icg/ENA
    func setup slow clock:reg_clk 980.9 u_register_file.u_port.reg_rdata[16]$_SDFFE_PN0P_/D
    func setup slow scheduler_in 104.5 g_queue[1].u_queue.drfm_req[18]$_DFFE_PP_/D
    func setup slow scheduler_out 449.1 act1_hold
    func setup slow reset_in 48.5 u_register_file.g_statistic[10].count_q[28]$_SDFF_PN0_/D
    func setup slow data_path_in 182.1 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    func setup slow data_path_out 360.2 fill_req_valid
    func setup slow register_in 4404.5 u_register_file.u_port.port_addr[1]$_SDFFE_PP0P_/D
    func setup slow register_out 4530.7 reg_rdata[15]
    func setup slow scan_in - -
    func setup slow scan_out - -
    func hold fast clock:core_clk 9.6 u_bank[2].u_logic.allocate_counter[1]$_DFF_P_/D
    func hold fast clock:reg_clk 11.4 u_register_file.u_port.reg_rdata[18]$_SDFFE_PN0P_/SI
    func hold fast scheduler_in 28.3 g_queue[0].u_queue.drfm_valid$_SDFF_PN0_/D
    func hold fast scheduler_out 33.5 drfm1_req[18]
    func hold fast reset_in 19.0 u_register_file.u_port.port_req$_SDFF_PN0_/D
    func hold fast data_path_in 25.7 u_fill_writeback.port_data_q[108]$_DFF_P_/D
    func hold fast data_path_out 30.0 wb_data[95]
    func hold fast register_in 13.9 u_register_file.u_port.port_wdata[29]$_SDFFE_PP0P_/D
    func hold fast register_out 43.1 reg_rdata[1]
    func hold fast scan_in 14.0 u_register_file.u_port.port_addr[1]$_SDFFE_PP0P_/SI
    func hold fast scan_out 15.9 scan_out[15]
    func slew all violators 0 -
    func capacitance all violators 0 -
    func fanout all violators 0 -

Shift mode::

    mode check corner group worst_slack_ps endpoint
    shift setup slow clock:core_clk 356.7 u_register_file.rdata_q[19]$_SDFFE_PN0P_/D
    shift setup slow clock:reg_clk 980.9 u_register_file.u_port.reg_rdata[16]$_SDFFE_PN0P_/D
    shift setup slow scheduler_in 4032.0 g_queue[1].u_queue.drfm_req[18]$_DFFE_PP_/D
    shift setup slow scheduler_out 4376.6 act1_hold
    shift setup slow reset_in 3976.0 u_register_file.g_statistic[10].count_q[28]$_SDFF_PN0_/D
    shift setup slow data_path_in 4294.6 u_fill_writeback.fills_q[4]$_SDFF_PN0_/D
    shift setup slow data_path_out 4472.7 fill_req_valid
    shift setup slow register_in 4404.5 u_register_file.u_port.port_addr[1]$_SDFFE_PP0P_/D
    shift setup slow register_out 4530.7 reg_rdata[15]
    shift setup slow scan_in 3618.7 u_bank[3].u_logic.c_reserve_q[0]$_DFF_P_/SE
    shift setup slow scan_out 4396.5 scan_out[2]
    shift hold fast clock:core_clk 9.6 u_bank[2].u_logic.allocate_counter[1]$_DFF_P_/D
    shift hold fast clock:reg_clk 11.4 u_register_file.u_port.reg_rdata[18]$_SDFFE_PN0P_/SI
    shift hold fast scheduler_in 28.3 g_queue[0].u_queue.drfm_valid$_SDFF_PN0_/D
    shift hold fast scheduler_out 33.5 drfm1_req[18]
    shift hold fast reset_in 19.0 u_register_file.u_port.port_req$_SDFF_PN0_/D
    shift hold fast data_path_in 25.7 u_fill_writeback.port_data_q[108]$_DFF_P_/D
    shift hold fast data_path_out 30.0 wb_data[95]
    shift hold fast register_in 13.9 u_register_file.u_port.port_wdata[29]$_SDFFE_PP0P_/D
    shift hold fast register_out 43.1 reg_rdata[1]
    shift hold fast scan_in 14.0 u_register_file.u_port.port_addr[1]$_SDFFE_PP0P_/SI
    shift hold fast scan_out 15.9 scan_out[15]
    shift slew all violators 0 -
    shift capacitance all violators 0 -
    shift fanout all violators 0 -

The scan input group has no setup path in functional mode, where case
analysis holds ``scan_en`` low and the chains are not searched. In shift
mode ``scan_en`` is launched by the virtual tester clock (run
``shift_enable``), and its worst path, into a ``core_clk`` flop, meets setup
with 3,618.7 ps. The other groups of shift mode meet their budgets with
356.7 ps of setup slack or more. These are the flow's own reports of the
views. Sign-off's figures for the same database are in
``runs/clock_split.rst``.
