# Registers whose next state ECO 2 changes, as instance patterns of the netlist
u_ahb_regs.u_core.read_data_q[31]*
