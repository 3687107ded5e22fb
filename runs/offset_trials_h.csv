# Written by scripts/offset_trial.py from the sign-off runs of the offset trials
trial,link_period_ps,cluster,count,cell,flow_offset_ps,signoff_offset_ps,setup_in_ps,setup_in_path,setup_out_ps,setup_out_path,setup_in_shift_ps,setup_out_shift_ps,hold_in_func_ps,hold_in_shift_ps,hold_out_func_ps,hold_out_shift_ps,setup_func_ss_ps,setup_shift_ss_ps,hold_func_ff_ps,hold_shift_ff_ps,hold_buffer_pct,router_violations,slack_check,clocks_check,clocks_note
h-baseline,909,credit_input,0,,30.1,28.0,23.1,phy_credit[1] to u_credit_mgr.credit_in[1]$_DFF_P_/D,32.4,u_credit_mgr.credit_in[13]$_DFF_P_/QN to u_credit_mgr.advertised_total[8]$_SDFF_PP0_/D,2643.4,4000.7,12.8,12.8,31.5,31.5,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_0,0,,12.3,,316.0,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/ren_in,531.2,u_ingress_fifo.u_ram.g_slice[0].u_macro/rdata_out[59] to u_ingress_fifo.head_flit[59]$_DFFE_PP_/D,4284.3,4499.5,11.9,11.9,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_1,0,,11.8,,305.3,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/ren_in,549.1,u_ingress_fifo.u_ram.g_slice[1].u_macro/rdata_out[26] to u_ingress_fifo.head_flit[90]$_DFFE_PP_/D,4273.6,4517.4,19.6,19.6,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_2,0,,23.9,,277.4,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/ren_in,508.4,u_ingress_fifo.u_ram.g_slice[2].u_macro/rdata_out[29] to u_ingress_fifo.head_flit[157]$_DFFE_PP_/D,4245.7,4476.7,18.9,18.9,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_3,0,,34.3,,272.3,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/ren_in,,,4240.6,,18.9,18.9,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_4,0,,39.7,,260.4,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/ren_in,,,4228.7,,28.5,28.5,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_5,0,,41.4,,256.6,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/ren_in,,,4224.9,,30.4,30.4,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_6,0,,42.7,,253.7,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/ren_in,,,4222.0,,31.9,31.9,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_7,0,,4.0,,228.6,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/ren_in,,,4196.9,,49.5,49.5,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_read_8,0,,35.4,,263.4,u_ingress_fifo.read_binary[2]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/ren_in,,,4231.7,,27.3,27.3,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_0,0,,2.3,,318.3,u_fab_credit.input_header[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/wen_in,,,4286.6,,10.4,10.4,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_1,0,,0.9,,242.5,u_fab_credit.input_header[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/wen_in,,,4210.8,,12.0,12.0,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_2,0,,2.0,,232.4,u_fab_credit.input_header[1]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/wen_in,,,4200.7,,10.4,10.4,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_3,0,,6.5,,230.2,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/wen_in,,,4198.5,,10.5,10.5,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_4,0,,11.2,,221.5,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/wen_in,,,4189.8,,11.3,11.3,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_5,0,,10.9,,220.4,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/wen_in,,,4188.7,,13.4,13.4,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_6,0,,7.5,,266.7,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/wen_in,,,4235.0,,11.7,11.7,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_7,0,,6.1,,263.7,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/wen_in,,,4232.0,,13.7,13.7,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,fifo_write_8,0,,8.9,,223.0,u_fab_credit.g_reserve[11].g_used.held[6]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/wen_in,,,4191.3,,10.3,10.3,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_0,0,,22.6,,218.0,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[0].u_macro/waddr_in[3],,,4186.3,,22.4,22.4,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_1,0,,23.8,,219.6,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[3],,,4187.9,,21.1,21.1,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_2,0,,19.2,,218.8,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[3],,,4187.1,,20.9,20.9,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_3,0,,48.2,,245.7,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[3],,,4214.0,,17.2,17.2,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_4,0,,24.9,,341.2,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[3],,,4309.5,,21.3,21.3,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_5,0,,25.5,,397.5,u_enqueue.allocate_entry[4]$_DFF_P_/QN to u_queue.g_slice[5].u_macro/waddr_in[4],,,4365.8,,20.3,20.3,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_6,0,,27.3,,383.0,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[6].u_macro/waddr_in[3],,,4351.3,,21.7,21.7,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_7,0,,24.0,,380.6,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[3],,,4348.9,,22.2,22.2,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,queue_8,0,,39.7,,385.2,u_enqueue.allocate_entry[5]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[5],,,4353.5,,25.7,25.7,,,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
h-baseline,909,tx_register,0,,0.8,-4.4,289.6,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[36]$_DFF_P_/D,78.5,u_tx_format.phy_tx_flit[260]$_DFF_P_/QN to phy_tx_flit[260],4257.9,2692.8,11.1,11.1,10.2,10.2,23.1,589.6,10.0,10.0,5.64,0,pass,pass,
