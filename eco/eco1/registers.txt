# Registers whose next state ECO 1 changes, as instance patterns of the netlist
u_ahb_regs.u_core.flag_line_q*
u_ahb_regs.u_core.u_flag_line_gate.*
