# Ponderosa-RTB sign-off settings shared by the base layout and its ECOs

# Modes
[[mode]]
name = "full"
sdc = ["constraints/rtb_full.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/rtb_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtb_shift.sdc"]

# Memories with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Activity for power over the workload's measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.taken_gray", "u_output_fifo.write_gray", "u_output_fifo.taken_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per beat, into two-flop synchronizers, and the output FIFO's taken pointer is zeroed in a reset only while the core holds its view of it in reset"

[[crossing]]
scheme = "synchroniser"
from = ["header_gray"]
reason = "count of the page headers accepted at wp_in, in Gray code with one bit changing per header, into a two-flop synchronizer on core_clk; an nfi reset does not clear it, and the core compares it with its own count only six core cycles into that reset, when no header has been accepted for at least as long"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_level", "u_apb_regs.acknowledge_level"]
reason = "request and acknowledge levels of the register handshake between pclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_idle", "u_core_regs.core_irq"]
reason = "idle and interrupt levels read back on pclk, each a single bit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_nfi_n", "rst_apb_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_nfi_reset.first_stage", "u_nfi_reset.second_stage", "u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "each reset input is taken by its own synchronizer, which asserts at once and releases on two edges of its clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_nfi_reset.second_stage"]
reason = "a domain's synchronized reset seen in another domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_nfi_n", "rst_apb_n"]
reason = "the reset synchronizers assert their outputs at once, so the assertion reaches the synchronous resets of their domain without a clock edge; a register that samples it as it falls is held in reset for the 50 ns minimum reset length and settles on the next edge, and release is synchronous (bench runs reset_core, reset_nfi, reset_apb, reset_min)"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.side_bits", "u_output_fifo.side_bits"]
reason = "FIFO header flags, read only at entries that the synchronized write pointer has released"

[[crossing]]
scheme = "qualified"
from = ["u_header_ring.slot_page"]
reason = "indices of the page headers accepted at wp_in, each slot written only with the Gray header count and none while the nfi domain is in reset; ingress loads the slot after the last header it took on core_clk only when the synchronized count, six core cycles into an nfi reset, shows a header that it never took"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.creg_write", "u_apb_regs.creg_addr", "u_apb_regs.creg_wdata", "u_apb_regs.creg_strb"]
reason = "register request held on pclk from the request level's rise until the acknowledge returns, and taken on core_clk only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_data", "u_apb_regs.core_error"]
reason = "register response held on core_clk until the next request, and taken on pclk only with the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_hmb_base", "u_apb_regs.cfg_spill_beats"]
reason = "configuration is written only while the block is stopped and is copied into the core's shadow registers only by a START command, which arrives through the register handshake"

[[crossing]]
scheme = "other"
from = ["core_clk_sel", "u_clock_mux.sys_enable", "u_clock_mux.lp_enable"]
to = ["u_clock_mux.sys_request_sync", "u_clock_mux.lp_request_sync"]
reason = "glitch-free clock mux: each leg's request is the select gated by the other leg's enable, so at most one input of the gate changes at a time, into a two-flop synchronizer on the leg's falling edge (bench run mode_switch)"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arid", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "fixed AXI fields: one write ID and one read ID, 32-byte beats, INCR bursts and whole beats written"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "every burst starts on a 512-byte boundary"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most 16 beats long"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]"]
reason = "no writable register field lies in write data bits 10 to 24, since HMB_BASE_LO keeps only bits 31 to 25"
