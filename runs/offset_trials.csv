# Written by scripts/offset_trial.py from the sign-off runs of the offset trials
trial,link_period_ps,cluster,count,cell,flow_offset_ps,signoff_offset_ps,setup_in_ps,setup_in_path,setup_out_ps,setup_out_path,setup_in_shift_ps,setup_out_shift_ps,hold_in_func_ps,hold_in_shift_ps,hold_out_func_ps,hold_out_shift_ps,setup_func_ss_ps,setup_shift_ss_ps,hold_func_ff_ps,hold_shift_ff_ps,hold_buffer_pct,router_violations,slack_check,clocks_check,clocks_note
