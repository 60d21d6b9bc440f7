[[mode]]
name = "func"
sdc = ["constraints/deint_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deint_top_shift.sdc"]

# Scan ports in functional mode are timed against their chain's clock at half its period, and every
# port in shift mode at 30% of the scan clock's period; the specification gives no budget for either.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "deint_part"
lef = "build/deint_part/deint_part.lef"
gds = "build/deint_part/6_filled.gds"
lib = { slow = "build/deint_part/deint_part_slow.lib", typical = "build/deint_part/deint_part_typ.lib", fast = "build/deint_part/deint_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL has the scan ports with outputs tied low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["carrier_i[0]", "carrier_i[1]", "carrier_i[2]", "carrier_i[3]", "carrier_q[0]", "carrier_q[1]", "carrier_q[2]", "carrier_q[3]", "carrier_csi[0]", "carrier_csi[1]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]"]
reason = "the quantizer rounds I and Q to 5 bits (floor((x + 16) / 32)), so bits 3:0 never change a cell; the CSI class is carrier_csi[3:2]; no register is wider than 13 bits (specification, Quantization and Registers)"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_eq_path.u_link_eq.done_toggle", "u_eq_path.u_link_eq.link_state[1]", "u_eq_path.u_link_eq.tmcc_toggle", "u_link_core.config_toggle", "u_link_core.core_up", "u_link_core.release_toggle", "u_register_port.request", "u_registers.acknowledge"]
reason = "the link levels eq_up and core_up, the symbol-done, TMCC-report, configuration and release toggles, and the four-phase register request and acknowledge each enter the other domain through a two-flop synchronizer (specification, Clock-domain crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_eq_path.u_link_eq.done_info"]
to = ["u_link_core.queue_data"]
reason = "the symbol-done record is written one eq_clk cycle before the done toggle and held until the next toggle; core captures it on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_eq_path.u_link_eq.tmcc_report"]
to = ["u_link_core.tmcc_current"]
reason = "the TMCC report is held from before its toggle until the next one, at least eight eq_clk cycles later; core captures it on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_link_core.config_data"]
to = ["u_eq_path.u_link_eq.pending_config"]
reason = "the configuration record is held by core from before its toggle; eq captures it on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_data", "u_register_port.request_address", "u_register_port.request_write"]
reason = "the register request's write flag, address and data are held by the reg_clk front end while the request is high; core acts on them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_register_port.ctl_rdata"]
reason = "read data is held by core while its acknowledge is high; the front end loads ctl_rdata on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "eq_rst_n", "reg_rst_n"]
reason = "each asynchronous reset reaches only reset synchronizers, which release on their own clock: eq_rst_n and reg_rst_n their domain's, core_rst_n core_clk's and a second one on reg_clk (u_reset_sync_core_reg) that lets the register port take core's acknowledge only while core is out of reset (specification, Symbol hand-over)"
