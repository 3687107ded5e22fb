# Release 1.x offset trials with clk_link at 1.0 ns, written by scripts/offset_trial.py in its columns of then; the skew schedule of release 2.0 does not read them
trial,cluster,count,cell,flow_offset_ps,signoff_offset_ps,setup_in_ps,setup_in_path,setup_out_ps,setup_out_path,hold_in_ps,hold_out_ps,setup_func_ss_ps,setup_shift_ss_ps,hold_func_ff_ps,hold_shift_ff_ps,hold_buffer_pct,router_violations,slack_check,clocks_check,clocks_note
baseline,credit_input,0,,2.0,-1.3,107.7,phy_credit[10] to u_credit_mgr.credit_in[10]$_DFF_P_/D,741.8,u_credit_mgr.credit_in[1]$_DFF_P_/QN to u_tx_format.phy_tx_flit[276]$_DFF_P_/SI,14.3,30.8,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_0,0,,-10.2,,351.7,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/ren_in,,,62.4,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_1,0,,-3.2,,359.8,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/ren_in,,,60.2,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_2,0,,-3.9,,367.5,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/ren_in,,,38.6,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_3,0,,-8.3,,380.2,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/ren_in,,,36.4,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_4,0,,-2.7,,406.9,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/ren_in,,,26.2,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_5,0,,-5.1,,353.8,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/ren_in,,,62.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_6,0,,0.2,,363.2,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/ren_in,,,57.4,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_7,0,,-2.9,,372.4,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/ren_in,,,48.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_read_8,0,,-7.0,,405.1,u_ingress_fifo.read_binary[5]$_DFFE_PP_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/ren_in,,,29.7,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_0,0,,10.1,,240.6,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[0].u_macro/wen_in,,,15.2,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_1,0,,8.6,,244.9,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[1].u_macro/wen_in,,,14.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_2,0,,11.3,,258.6,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[2].u_macro/wen_in,,,16.3,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_3,0,,8.7,,280.0,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[3].u_macro/wen_in,,,16.6,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_4,0,,14.2,,359.8,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[4].u_macro/wen_in,,,15.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_5,0,,10.5,,242.0,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[5].u_macro/wen_in,,,16.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_6,0,,13.5,,251.5,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[6].u_macro/wen_in,,,17.3,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_7,0,,6.8,,264.8,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[7].u_macro/wen_in,,,17.2,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,fifo_write_8,0,,15.6,,358.3,u_fab_credit.g_reserve[5].g_used.held[7]$_DFF_P_/QN to u_ingress_fifo.u_ram.g_slice[8].u_macro/wen_in,,,16.0,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_0,0,,8.7,,364.2,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[0].u_macro/waddr_in[0],,,20.9,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_1,0,,6.6,,361.6,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[0],,,20.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_2,0,,13.5,,380.3,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[3],,,20.2,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_3,0,,10.4,,316.3,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[0],,,20.1,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_4,0,,11.2,,308.3,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[0],,,20.9,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_5,0,,6.9,,355.7,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[5].u_macro/waddr_in[0],,,21.4,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_6,0,,5.8,,333.0,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[6].u_macro/waddr_in[0],,,20.7,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_7,0,,13.3,,327.2,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[0],,,22.1,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,queue_8,0,,13.7,,310.5,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[0],,,19.8,,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
baseline,tx_register,0,,-3.7,-4.2,314.5,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[16]$_DFF_P_/D,141.1,u_tx_format.phy_tx_flit[366]$_DFF_P_/QN to phy_tx_flit[366],13.8,13.0,64.0,601.7,6.2,6.8,5.05,0,pass,pass,
tx_early,tx_register,-1,-,-46.6,-46.2,299.0,u_tx_format.read_bypass$_DFFE_PP_/QN to u_tx_format.phy_tx_flit[0]$_DFF_P_/D,133.3,u_tx_format.phy_tx_flit[441]$_DFF_P_/QN to phy_tx_flit[441],16.6,16.6,53.7,619.8,8.3,8.3,5.78,0,pass,pass,
credit_late_one,credit_input,1,BUFx2_ASAP7_75t_R,27.7,24.1,96.9,phy_credit[0] to u_credit_mgr.credit_in[0]$_DFF_P_/D,718.5,u_credit_mgr.credit_in[1]$_DFF_P_/QN to u_tx_format.phy_tx_flit[276]$_DFF_P_/SI,19.7,41.5,62.6,622.4,6.3,6.8,5.08,0,pass,pass,
credit_late_two,credit_input,2,BUFx2_ASAP7_75t_R,50.6,46.8,45.2,phy_credit[0] to u_credit_mgr.credit_in[0]$_DFF_P_/D,689.4,u_credit_mgr.credit_in[1]$_DFF_P_/QN to u_tx_format.phy_tx_flit[276]$_DFF_P_/SI,30.7,43.4,45.2,618.5,7.8,7.8,5.13,0,pass,pass,
queue_early,queue_0,-1,-,-30.9,,281.7,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[0].u_macro/waddr_in[0],,,20.1,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_1,-1,-,-25.2,,284.4,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[1].u_macro/waddr_in[0],,,20.7,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_2,-1,-,-23.5,,357.1,u_enqueue.allocate_entry[3]$_DFF_P_/QN to u_queue.g_slice[2].u_macro/waddr_in[3],,,21.1,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_3,-1,-,-24.2,,246.6,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[3].u_macro/waddr_in[1],,,21.3,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_4,-1,-,-26.0,,235.6,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[4].u_macro/waddr_in[1],,,19.2,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_5,-1,-,-23.1,,278.1,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[5].u_macro/waddr_in[0],,,22.5,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_6,-1,-,-25.1,,284.5,u_enqueue.allocate_entry[0]$_DFF_P_/QN to u_queue.g_slice[6].u_macro/waddr_in[0],,,24.1,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_7,-1,-,-23.9,,254.8,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[7].u_macro/waddr_in[1],,,24.0,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
queue_early,queue_8,-1,-,-24.2,,237.3,u_enqueue.allocate_entry[1]$_DFF_P_/QN to u_queue.g_slice[8].u_macro/waddr_in[1],,,17.2,,50.5,623.5,8.6,8.6,4.58,0,pass,pass,
