# Written by scripts/offset_trial.py from the sign-off runs of the offset trials
trial,link_period_ps,cluster,count,cell,flow_offset_ps,signoff_offset_ps,setup_in_ps,setup_in_path,setup_out_ps,setup_out_path,setup_in_shift_ps,setup_out_shift_ps,hold_in_func_ps,hold_in_shift_ps,hold_out_func_ps,hold_out_shift_ps,setup_func_ss_ps,setup_shift_ss_ps,hold_func_ff_ps,hold_shift_ff_ps,hold_buffer_pct,router_violations,slack_check,clocks_check,clocks_note
release-2.1,909,credit_input,0,,7.1,6.0,29.7,phy_credit[3] to u_credit_mgr.credit_in[3]$_DFF_P_/D,679.0,u_credit_mgr.credit_in[2]$_DFF_P_/QN to u_tx_format.bypass_second[273]$_DFF_P_/SI,2648.0,4647.3,10.3,10.3,24.6,24.6,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_0,0,,28.7,,272.0,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/ren_in,,,4240.3,,31.2,31.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_1,0,,16.1,,260.2,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/ren_in,,,4228.5,,41.3,41.3,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_2,0,,34.1,,285.4,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/ren_in,,,4253.7,,20.2,20.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_3,0,,7.5,,303.0,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/ren_in,,,4271.3,,17.3,17.3,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_4,0,,5.8,,378.8,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/ren_in,,,4347.1,,23.3,23.3,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_5,0,,30.5,,271.0,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/ren_in,,,4239.3,,14.5,14.5,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_6,0,,18.1,,263.0,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/ren_in,,,4231.3,,24.3,24.3,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_7,0,,35.3,,289.3,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/ren_in,,,4257.6,,20.0,20.0,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_read_8,0,,8.4,,394.9,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/ren_in,,,4363.2,,17.1,17.1,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_0,0,,10.2,,172.1,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/wen_in,,,4140.4,,12.4,12.4,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_1,0,,4.6,,171.4,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/wen_in,,,4139.7,,12.7,12.7,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_2,0,,7.3,,179.8,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/wen_in,,,4148.1,,12.2,12.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_3,0,,5.3,,188.7,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/wen_in,,,4157.0,,12.8,12.8,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_4,0,,9.6,,192.6,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/wen_in,,,4160.9,,13.0,13.0,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_5,0,,12.5,,188.2,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/wen_in,,,4156.5,,14.5,14.5,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_6,0,,9.0,,188.6,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/wen_in,,,4156.9,,12.1,12.1,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_7,0,,3.8,,192.9,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/wen_in,,,4161.2,,12.8,12.8,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,fifo_write_8,0,,3.9,,241.0,u_fab_credit.g_reserve[9].g_used.held[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/wen_in,,,4209.3,,11.8,11.8,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_0,0,,17.2,,340.8,u_enqueue.grant_issued$_SDFF_PP0_/QN to u_queue.g_slice[0].u_macro/ren_in,,,4309.1,,23.0,23.0,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_1,0,,14.7,,344.6,u_enqueue.allocate_entry[4]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[4],,,4312.9,,20.2,20.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_2,0,,29.8,,281.1,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[2],,,4249.4,,20.6,20.6,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_3,0,,18.5,,257.0,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[2],,,4225.3,,19.2,19.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_4,0,,19.6,,250.6,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[2],,,4218.9,,22.3,22.3,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_5,0,,18.5,,344.3,u_enqueue.grant_issued$_SDFF_PP0_/QN to u_queue.g_slice[5].u_macro/ren_in,,,4312.6,,22.1,22.1,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_6,0,,13.8,,354.1,u_enqueue.grant_issued$_SDFF_PP0_/QN to u_queue.g_slice[6].u_macro/ren_in,,,4322.4,,21.6,21.6,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_7,0,,27.9,,274.7,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[2],,,4243.0,,20.5,20.5,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,queue_8,0,,19.1,,251.5,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[2],,,4219.8,,17.2,17.2,,,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
release-2.1,909,tx_register,0,,-0.8,-2.2,27.4,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[9]$_DFF_P_/D,60.4,u_tx_format.phy_tx_flit[2]$_DFF_P_/QN to phy_tx_flit[2],3995.7,2664.1,10.3,10.3,10.3,10.3,23.9,624.3,10.0,10.0,4.98,0,pass,not run,
