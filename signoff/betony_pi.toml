include = "signoff/betony_pi.limits.toml"
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/betony_pi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betony_pi.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit ships only an empty stub of this one
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = [
    "reg_addr[0]", "reg_addr[1]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
    "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
    "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
    "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "registers are 32-bit words, so the byte address bits are not decoded, and no register holds more than 11 bits of write data (the format entries)"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_to_core"]
reason = "the register port's request, taken into clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_to_reg"]
reason = "the core's acknowledge, taken back into reg_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_address", "u_regs.hold_write_data"]
reason = "the access is loaded before the request rises and held until the acknowledge returns, and the core uses it only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_result"]
reason = "the core loads the read data once, before it raises the acknowledge, and reg_clk takes it into reg_rdata only when the synchronized acknowledge answers the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers in clk and in reg_clk"

# the shift mode needs no entry of its own: with scan_en at 1 every flop takes its chain, and
# sign-off searches no crossing there

[power]
workload = "test=workload,seed=1"
# the chip's grid above is assumed to run straps of each rail every 50 um across the block, VDD and
# VSS 25 um apart, and to join every M9 strap of its rail that it crosses; the specification gives
# no pitch for it. The points below are printed by scripts/power_sources.py from the base layout.
sources.VDD = [
    ["M9", 6.800, 25.000], ["M9", 6.800, 75.000], ["M9", 6.800, 125.000], ["M9", 6.800, 175.000],
    ["M9", 28.400, 25.000], ["M9", 28.400, 75.000], ["M9", 28.400, 125.000], ["M9", 28.400, 175.000],
    ["M9", 50.000, 25.000], ["M9", 50.000, 75.000], ["M9", 50.000, 125.000], ["M9", 50.000, 175.000],
    ["M9", 71.600, 25.000], ["M9", 71.600, 75.000], ["M9", 71.600, 125.000], ["M9", 71.600, 175.000],
    ["M9", 93.200, 25.000], ["M9", 93.200, 75.000], ["M9", 93.200, 125.000], ["M9", 93.200, 175.000],
    ["M9", 114.800, 25.000], ["M9", 114.800, 75.000], ["M9", 114.800, 125.000], ["M9", 114.800, 175.000],
    ["M9", 136.400, 25.000], ["M9", 136.400, 75.000], ["M9", 136.400, 125.000], ["M9", 136.400, 175.000],
    ["M9", 158.000, 25.000], ["M9", 158.000, 75.000], ["M9", 158.000, 125.000], ["M9", 158.000, 175.000],
    ["M9", 179.600, 25.000], ["M9", 179.600, 75.000], ["M9", 179.600, 125.000], ["M9", 179.600, 175.000],
    ["M9", 201.200, 25.000], ["M9", 201.200, 75.000], ["M9", 201.200, 125.000], ["M9", 201.200, 175.000],
    ["M9", 222.800, 25.000], ["M9", 222.800, 75.000], ["M9", 222.800, 125.000], ["M9", 222.800, 175.000],
    ["M9", 244.400, 25.000], ["M9", 244.400, 75.000], ["M9", 244.400, 125.000], ["M9", 244.400, 175.000],
    ["M9", 266.000, 25.000], ["M9", 266.000, 75.000], ["M9", 266.000, 125.000], ["M9", 266.000, 175.000],
    ["M9", 287.600, 25.000], ["M9", 287.600, 75.000], ["M9", 287.600, 125.000], ["M9", 287.600, 175.000],
    ["M9", 309.200, 25.000], ["M9", 309.200, 75.000], ["M9", 309.200, 125.000], ["M9", 309.200, 175.000],
    ["M9", 330.800, 25.000], ["M9", 330.800, 75.000], ["M9", 330.800, 125.000], ["M9", 330.800, 175.000],
]
sources.VSS = [
    ["M9", 4.160, 50.000], ["M9", 4.160, 100.000], ["M9", 4.160, 150.000], ["M9", 4.160, 200.000],
    ["M9", 25.760, 50.000], ["M9", 25.760, 100.000], ["M9", 25.760, 150.000], ["M9", 25.760, 200.000],
    ["M9", 47.360, 50.000], ["M9", 47.360, 100.000], ["M9", 47.360, 150.000], ["M9", 47.360, 200.000],
    ["M9", 68.960, 50.000], ["M9", 68.960, 100.000], ["M9", 68.960, 150.000], ["M9", 68.960, 200.000],
    ["M9", 90.560, 50.000], ["M9", 90.560, 100.000], ["M9", 90.560, 150.000], ["M9", 90.560, 200.000],
    ["M9", 112.160, 50.000], ["M9", 112.160, 100.000], ["M9", 112.160, 150.000], ["M9", 112.160, 200.000],
    ["M9", 133.760, 50.000], ["M9", 133.760, 100.000], ["M9", 133.760, 150.000], ["M9", 133.760, 200.000],
    ["M9", 155.360, 50.000], ["M9", 155.360, 100.000], ["M9", 155.360, 150.000], ["M9", 155.360, 200.000],
    ["M9", 176.960, 50.000], ["M9", 176.960, 100.000], ["M9", 176.960, 150.000], ["M9", 176.960, 200.000],
    ["M9", 198.560, 50.000], ["M9", 198.560, 100.000], ["M9", 198.560, 150.000], ["M9", 198.560, 200.000],
    ["M9", 220.160, 50.000], ["M9", 220.160, 100.000], ["M9", 220.160, 150.000], ["M9", 220.160, 200.000],
    ["M9", 241.760, 50.000], ["M9", 241.760, 100.000], ["M9", 241.760, 150.000], ["M9", 241.760, 200.000],
    ["M9", 263.360, 50.000], ["M9", 263.360, 100.000], ["M9", 263.360, 150.000], ["M9", 263.360, 200.000],
    ["M9", 284.960, 50.000], ["M9", 284.960, 100.000], ["M9", 284.960, 150.000], ["M9", 284.960, 200.000],
    ["M9", 306.560, 50.000], ["M9", 306.560, 100.000], ["M9", 306.560, 150.000], ["M9", 306.560, 200.000],
    ["M9", 328.160, 50.000], ["M9", 328.160, 100.000], ["M9", 328.160, 150.000], ["M9", 328.160, 200.000],
]

[files]
synth = "build/betony_pi/synth.v"
def = "build/betony_pi/final.def"
gds = "build/betony_pi/final.gds"
