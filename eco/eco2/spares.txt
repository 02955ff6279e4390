# ECO 2 in spare gates on the routed netlist of release 1.3
#
# gate NAME CELL PIN=NET ...   a free spare of that cell, its inputs on the
#                              nets given and its output on the new net NAME
# move INSTANCE/PIN NET        the pin leaves its net for NET
#
# Bit 31 of the read data loads the NAND (_081577_) of two store word
# selects, each an AOI of two capture bits and their word selects, and reads
# 0 whenever a status word is served. _011545_ is high while FLAG_LINE is
# served as a status word (serve_status with read word 6), and sticky_q[0]
# is WINDOW. The spares rebuild the AOI of bank 0 (_081575_) with the
# window term added, so its copy is low for a served FLAG_LINE with WINDOW
# set and the NAND gives 1.
#
# The AOI stands in a channel between banks, about 300 um from the nearest
# spare group, but its word selects are made next to that group by
# _073143_ and _073137_, and copied there by the inverters rebuffer8806
# (net8798, word 0) and rebuffer8802 (net8794, word 1). The copy therefore
# starts from those inverters, and only the capture bits, which settle
# early, and its output cross the distance.

gate eco2_window_n sg13g2_nand2_1 A=_011545_ B=u_ahb_regs.u_core.sticky_q[0]
gate eco2_window sg13g2_inv_2 A=eco2_window_n
gate eco2_high_n sg13g2_a21oi_1 A1=u_traj_store.bank[0].capture[63] A2=net8794 B1=eco2_window
gate eco2_low_n sg13g2_nand2_1 A=u_traj_store.bank[0].capture[31] B=net8798
gate eco2_store_select sg13g2_and2_1 A=eco2_high_n B=eco2_low_n
move _081577_/B eco2_store_select

# The nearest pins on the capture bits' nets, recorded_q[31]'s D and
# _087639_'s B1, and the AOI's own pins sit beside held wires of other nets
# (recorded_q[61], net8286, _011531_) that a new access to them would touch.
# The branches start at the flip-flops' outputs instead.
anchor u_traj_store.bank[0].capture[31] u_traj_store.bank[0].capture[31]$_DFF_P_/Q
anchor u_traj_store.bank[0].capture[63] u_traj_store.bank[0].capture[63]$_DFF_P_/Q

# net8794 lies in Metal1 to Metal3 alone and is routed afresh, because a
# branch to rebuffer8802's output closed a loop with its held wire.
reroute net8794
