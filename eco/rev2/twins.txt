# Registers of revision 2 and the release 1.1 registers whose uses they take over
# new register, start register, bit offset
u_peak.limit_athwart u_peak.limit_spread 0
u_apb.spread u_apb.spread 16
u_apb.bank_spread u_apb.bank_spread 16
u_apb.u_cdc.cfg_spread u_apb.u_cdc.cfg_spread 16
u_mf.res_spread u_mf.res_spread 16
u_angle.smp_spread u_angle.smp_spread 16
