# ECO 2 in spare gates on the routed netlist of release 1.3
#
# gate NAME CELL PIN=NET ...   a free spare of that cell, its inputs on the
#                              nets given and its output on the new net NAME
# move INSTANCE/PIN NET        the pin leaves its net for NET
#
# Bit 31 of the read data loads _019970_, the NAND of the two word selects
# of the trajectory store (_019969_ and _019968_), which is 0 whenever a
# status word is served. _011545_ is high while FLAG_LINE is served as a
# status word (serve_status with read word 6). The NAND of that and WINDOW
# (sticky_q[0]) gates _019968_, so the NAND gives 1 for a served FLAG_LINE
# with WINDOW set and is unchanged otherwise.
#
# The nearest spares lie about 300 um from the store's read NAND, which
# stands in a channel between banks. The gate goes on _019968_, the input
# with the more setup slack, as a NAND with an inverter of double drive for
# the wire back.

gate eco2_window_n sg13g2_nand2_1 A=_011545_ B=u_ahb_regs.u_core.sticky_q[0]
gate eco2_store_gated_n sg13g2_nand2_1 A=_019968_ B=eco2_window_n
gate eco2_store_select sg13g2_inv_2 A=eco2_store_gated_n
move _081577_/B eco2_store_select
