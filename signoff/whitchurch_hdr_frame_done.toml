# Whitchurch-HDR sign-off configuration, frame_done ECO

include = "signoff/whitchurch_hdr.limits.toml"
design = "design.json"

# lite_clk is divided from clk outside the block with its rising edges on clk's
related_clocks = [["clk", "lite_clk"]]

# Run from the root of the patched copy (make frame-done-bench), whose flow folder sits beside it
[files]
synth = "../flow/results/asap7/whitchurch_hdr/base/1_2_yosys.v"
odb = "../flow/results/asap7/whitchurch_hdr/base/6_final.odb"
gds = "../flow/results/asap7/whitchurch_hdr/base/6_final.gds"

# The project's own model: a write replaces the word, and rd_out is unknown after a cycle with ce_in low
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/whitchurch_hdr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitchurch_hdr.sdc"]

# Scan flops and chains are added after synthesis, so functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# The chain that passes from clk flops to lite_clk flops holds its value over the clk edge in one latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch on the clock of the last clk flop, ahead of the lite_clk flops of the same scan chain"

# The register file's responses and read data that the interface specification fixes at 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "no register is wider than 16 bits and bits that the register table does not name read 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and bits 1:0 of an address are ignored (Whitchurch-HDR interface, Registers)"

# Port budgets left open by the interface specification

# rst_n comes from a register on clk outside the block, so it gets half the clk period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# lite_rst_n comes from a register on lite_clk outside the block, so it gets half the lite_clk period.
[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_en is a tester input held low in func, given half the clk period like the resets.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_in is a tester input on clk with no functional use, given half the clk period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_out is a tester output on clk with no functional use, given half the clk period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The clocks arrive from the top's clock tree, whose last stage is taken as the same BUFx4 as the data
# inputs' driver; the SDC sets it on every input.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lite_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# In shift every port gets half the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
