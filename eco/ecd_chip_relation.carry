# Registers whose next state the period relation change touches
u_core.ref_valid[[]*[]]$_DFF_PN0_
u_core.ref_zero[[]*[]]$_DFF_PN0_
u_core.ref_last[[]*[]]$_DFF_PN0_
u_core.ref_late[[]*[]]$_DFF_PN0_
u_core.u_period_relation.*
