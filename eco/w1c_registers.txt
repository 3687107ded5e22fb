# Registers of release 1.0 whose next state the patch changes: the clears, and bit 0 of the read
# snapshot, which takes the new ID value
u_cfg.write_accept
u_cfg.bvalid
u_credit_mgr.credit_overflow
u_fab_credit.error_sticky[0]
u_fab_credit.error_sticky[1]
u_cfg.local_value[0]
