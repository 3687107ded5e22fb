# Release 2.0 offset trials at 909 ps on run trial-3's layout, written by scripts/offset_trial.py; the skew schedule of release 2.1 does not read them
trial,link_period_ps,cluster,count,cell,flow_offset_ps,signoff_offset_ps,setup_in_ps,setup_in_path,setup_out_ps,setup_out_path,setup_in_shift_ps,setup_out_shift_ps,hold_in_func_ps,hold_in_shift_ps,hold_out_func_ps,hold_out_shift_ps,setup_func_ss_ps,setup_shift_ss_ps,hold_func_ff_ps,hold_shift_ff_ps,hold_buffer_pct,router_violations,slack_check,clocks_check,clocks_note
baseline,909,credit_input,0,,7.9,5.1,35.1,phy_credit[13] to u_credit_mgr.credit_in[13]$_DFF_P_/D,664.5,u_credit_mgr.credit_in[15]$_DFF_P_/QN to u_tx_format.bypass_second[278]$_DFF_P_/SI,2653.5,4632.8,9.7,9.8,27.5,27.5,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_0,0,,-8.4,,259.1,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/ren_in,,,4227.4,,52.2,52.2,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_1,0,,1.2,,271.7,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/ren_in,,,4240.0,,45.4,45.4,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_2,0,,3.0,,289.1,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/ren_in,,,4257.4,,43.5,43.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_3,0,,2.7,,314.9,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/ren_in,,,4283.2,,36.7,36.7,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_4,0,,2.6,,322.8,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/ren_in,,,4291.1,,25.6,25.6,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_5,0,,0.3,,265.6,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/ren_in,,,4233.9,,47.5,47.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_6,0,,3.1,,281.0,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/ren_in,,,4249.3,,48.2,48.2,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_7,0,,0.6,,291.4,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/ren_in,,,4259.7,,43.1,43.1,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_read_8,0,,3.3,,331.1,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/ren_in,,,4299.4,,25.5,25.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_0,0,,10.1,,222.9,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/wen_in,,,4191.2,,16.1,16.1,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_1,0,,4.7,,221.4,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/wen_in,,,4189.7,,15.7,15.7,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_2,0,,-0.5,,224.4,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/wen_in,,,4192.7,,15.5,15.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_3,0,,3.9,,242.0,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/wen_in,,,4210.3,,15.7,15.7,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_4,0,,-2.5,,353.2,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/wen_in,,,4321.5,,14.5,14.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_5,0,,11.2,,245.4,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/wen_in,,,4213.7,,17.0,17.0,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_6,0,,9.6,,245.0,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/wen_in,,,4213.3,,16.5,16.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_7,0,,5.3,,249.6,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/wen_in,,,4217.9,,16.4,16.4,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,fifo_write_8,0,,3.2,,354.2,u_fab_credit.input_header[0]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/wen_in,,,4322.5,,19.5,19.5,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_0,0,,7.4,,356.0,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[0].u_macro/waddr_in[3],,,4324.3,,20.4,20.4,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_1,0,,14.0,,337.1,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[3],,,4305.4,,20.6,20.6,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_2,0,,15.7,,384.3,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[0],,,4352.6,,21.3,21.3,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_3,0,,19.9,,188.6,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[0],,,4156.9,,21.2,21.2,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_4,0,,15.0,,174.2,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[0],,,4142.5,,23.7,23.7,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_5,0,,8.9,,346.1,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[5].u_macro/waddr_in[3],,,4314.4,,21.3,21.3,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_6,0,,17.2,,277.6,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[6].u_macro/waddr_in[1],,,4245.9,,23.6,23.6,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_7,0,,8.6,,185.0,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[0],,,4153.3,,20.0,20.0,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,queue_8,0,,19.0,,178.9,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[0],,,4147.2,,20.8,20.8,,,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
baseline,909,tx_register,0,,-0.5,-2.7,239.0,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[0]$_DFF_P_/D,61.8,u_tx_format.phy_tx_flit[374]$_DFF_P_/QN to phy_tx_flit[374],4207.3,2679.8,18.2,18.2,17.5,17.5,35.1,584.8,9.7,9.8,6.04,0,pass,pass,
credit_late_6,909,credit_input,0,BUFx3_ASAP7_75t_R,14.3,9.6,34.5,phy_credit[12] to u_credit_mgr.credit_in[12]$_DFF_P_/D,660.8,u_credit_mgr.credit_in[11]$_DFF_P_/QN to u_tx_format.bypass_second[273]$_DFF_P_/SI,2652.6,4629.1,17.4,17.5,24.6,24.6,34.5,590.2,11.7,11.7,6.05,0,pass,not run,
tx_early_6,909,tx_register,0,ICGx1_ASAP7_75t_L,-5.9,-8.5,250.0,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[10]$_DFF_P_/D,69.4,u_tx_format.phy_tx_flit[341]$_DFF_P_/QN to phy_tx_flit[341],4218.3,2669.0,18.6,18.6,17.4,17.4,32.7,588.7,11.6,11.6,6.05,0,pass,not run,
tx_early_10,909,tx_register,0,ICGx2_ASAP7_75t_L,-11.9,-13.6,248.6,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[1]$_DFF_P_/D,48.6,u_tx_format.phy_tx_flit[142]$_DFF_P_/QN to phy_tx_flit[142],4216.9,2666.3,19.3,19.3,17.7,17.7,38.0,590.7,12.4,12.4,6.28,0,pass,not run,
fifo_read_early,909,fifo_read_0,-1,-,-41.9,,245.2,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/ren_in,,,4213.5,,77.2,77.2,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_1,-1,-,-38.6,,251.6,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/ren_in,,,4219.9,,75.8,75.8,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_2,-1,-,-19.0,,284.7,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/ren_in,,,4253.0,,63.9,63.9,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_3,-1,-,-17.8,,302.6,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/ren_in,,,4270.9,,50.7,50.7,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_4,-1,-,-16.3,,311.5,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/ren_in,,,4279.8,,24.6,24.6,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_5,-1,-,-37.0,,247.5,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/ren_in,,,4215.8,,70.1,70.1,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_6,-1,-,-19.1,,276.2,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/ren_in,,,4244.5,,64.9,64.9,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_7,-1,-,-20.5,,286.8,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/ren_in,,,4255.1,,59.5,59.5,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
fifo_read_early,909,fifo_read_8,-1,-,-25.0,,313.5,u_ingress_fifo.read_binary[1]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/ren_in,,,4281.8,,34.7,34.7,,,-2.1,591.9,12.1,11.2,7.22,0,fail,not run,
queue_early,909,queue_0,-1,-,-25.2,,394.5,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[0].u_macro/waddr_in[1],,,4362.8,,23.5,23.5,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_1,-1,-,-23.3,,379.3,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[1],,,4347.6,,22.4,22.4,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_2,-1,-,-15.1,,346.7,u_enqueue.allocate_entry[6]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[6],,,4315.0,,23.6,23.6,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_3,-1,-,-17.4,,233.7,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[2],,,4202.0,,21.1,21.1,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_4,-1,-,-20.5,,223.1,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[2],,,4191.4,,25.6,25.6,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_5,-1,-,-21.4,,381.8,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[5].u_macro/waddr_in[1],,,4350.1,,23.1,23.1,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_6,-1,-,-14.8,,286.8,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[6].u_macro/waddr_in[1],,,4255.1,,23.6,23.6,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_7,-1,-,-22.6,,238.7,u_enqueue.allocate_entry[2]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[2],,,4207.0,,21.5,21.5,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
queue_early,909,queue_8,-1,-,-17.9,,227.3,u_enqueue.allocate_entry[6]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[6],,,4195.6,,20.5,20.5,,,-9.4,588.7,12.3,12.2,6.20,0,fail,not run,
