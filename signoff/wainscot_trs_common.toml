# WAINSCOT-TRS sign-off configuration: the part that both grades share
#
# signoff/wainscot_trs.toml (125 MHz) and signoff/wainscot_trs_133.toml
# (133 MHz) include this file beside their own locked limits. Each grade keeps
# its own design description, functional-mode period and power goal.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan flip-flops, chains and lockup latches come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

# Crossings between core_clk and fabric_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.settled"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req_q", "u_ahb_regs.read_req_q", "u_ahb_regs.u_core.cfg_ack_q", "u_ahb_regs.u_core.cfg_busy_q", "u_ahb_regs.u_core.needed_q", "u_ahb_regs.u_core.read_ack_q", "u_ahb_regs.u_core.read_busy_q", "u_ahb_regs.u_core.alive_q"]
reason = "request, acknowledge, busy and level signals of the configuration and read-back handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_word[*].value_q", "u_ahb_regs.start_q", "u_ahb_regs.cor_enable_q", "u_ahb_regs.gate_force_q"]
to = ["u_ahb_regs.u_core.holding_q"]
reason = "the holding register loads in the first cycle of the synchronized request; the words change only while the request is low or at a fabric reset, which drops it, and the core accepts its copy only if the request stays high four more cycles, while the fabric raises no new request before the core's busy level shows the old one seen low"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.read_addr_q"]
to = ["u_ahb_regs.u_core.read_word_q"]
reason = "the read address register loads only when the fabric raises the read request, which waits for the core's busy level to show the previous request seen low, and has no reset, so it is stable whenever the core's synchronized request is high; the core takes it in the first cycle of that request and decodes only its copy"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core.read_data_q"]
to = ["u_ahb_regs.hrdata_q"]
reason = "the read answer loads only when the core serves a read and then stays as it is until the next request, which waits for the core's busy level to fall; it has no reset, so a core reset leaves it stable while the AHB read register may still load it behind the synchronized acknowledge"

# A chain that ends in the fabric domain drives its core-timed scan output
[[crossing]]
scheme = "other"
from = ["u_ahb_regs.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "in the functional mode a scan output only repeats the last flip-flop of its chain and carries no data; the constraints bound that path to the core period"

# Scan shift drives the core reset straight from its port
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode selects the reset port in place of the synchronizer"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to fabric_clk"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection signals carry nothing the slave needs, and NONSEQ and SEQ are served alike"

# Power from the workload's steady window
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# White-box bench: the idle run with a watch on every bank macro, for the
# rule that a bank is selected only in a cycle that reads or writes it
[[extra_bench]]
top = "wainscot_trs_tb"
files = ["model/wtrs_model_pkg.sv", "tb/wtrs_tb_if.sv", "tb/wtrs_bench_pkg.sv", "tb/wainscot_trs_tb.sv", "tb/wtrs_bank_watch.sv"]
plusargs = ["+test=idle +bank_watch"]

# The FLAG_LINE run of the testbench, beside the design description's twelve
# runs, which are the most that sign-off allows
[[extra_bench]]
top = "wainscot_trs_tb"
files = ["model/wtrs_model_pkg.sv", "tb/wtrs_tb_if.sv", "tb/wtrs_bench_pkg.sv", "tb/wainscot_trs_tb.sv"]
plusargs = ["+test=flag_line"]

# Fabric resets against the crossings of the configuration transfer and the
# core reads, with the core at 9.0 ns. The run at 32 ns, where the core is
# slower than the fabric, is one of the design description's twelve. The
# run's own period comes first, so it wins over the one sign-off appends.
[[extra_bench]]
top = "wainscot_trs_tb"
files = ["model/wtrs_model_pkg.sv", "tb/wtrs_tb_if.sv", "tb/wtrs_bench_pkg.sv", "tb/wainscot_trs_tb.sv"]
plusargs = ["+test=crossings +period_ns=9.0"]
