# Release 1.3 gate-level change: STATUS[6] RSV_REFUSED on spare cells of release 1.2
#
# RTL (patched trv_cfg): reserve_refused_seen is cleared by cfg_reset_n, set by write_execute and
# reserve_refused, cleared by write_status and wdata_q[6], and read as link_mux[6] of STATUS. A
# spare SDFH holds it inverted on QN, like every flop of the design.
#
#   next  = cfg_reset_n & (set | (state & !(write_status & wdata_q[6])))
#   set   = write_execute & reserve_refused
#   D'(link_value[6]) = D(link_value[6]) | (read_accept & status_read & state)

# Signals of the release 1.2 netlist, found by their function (scripts/eco_map.py defines each)
signal  write_execute_n  not write_execute
signal  accepted         not reserve_refused
signal  write_status     is write_status
signal  data_6           is wdata_q6
signal  reset_n          is cfg_reset_n
signal  read_accept      is read_accept
signal  status_read      is status_read
signal  read_data_6      pin u_cfg.link_value[6]*/D

# Cells on spares: name, function, output pin and net, input pins and nets
cell  state_flop  sdfh   QN=state_n  CLK=clock  D=next
cell  set_gate    nor2   Y=set       A=write_execute_n  B=accepted
cell  keep_gate   aoi21  Y=kept      A1=write_status  A2=data_6  B=state_n
cell  next_gate   ao22   Y=next      A1=reset_n  A2=set  B1=reset_n  B2=kept
cell  state_inv   inv    Y=state     A=state_n
cell  read_gate   ao32   Y=read_next_6  A1=read_accept  A2=status_read  A3=state  B1=read_data_6  B2=high

# The snapshot register of bit 6 takes the new data net
move  u_cfg.link_value[6]*/D  read_next_6

# Revision byte 0x02 to 0x03
revision  0  high
