include = "signoff/betony_pi.limits.toml"
design = "design.json"
# the constraint audits trace every port's paths twice and ran past 180 minutes on run 34's layout
patience = 6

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
reason = "both resets are asynchronous at the pins, and their assertion and release each pass through two-flop synchronizers in clk and in reg_clk"

# the shift mode needs no entry of its own: with scan_en at 1 every flop takes its chain, and
# sign-off searches no crossing there

[power]
workload = "test=workload,seed=1"
# the chip's grid above is assumed to run straps of each rail every 50 um across the block, VDD and
# VSS 25 um apart, and to join every M9 strap of its rail that it crosses; the specification gives
# no pitch for it. The points below are printed by scripts/power_sources.py from the revised layout.
sources.VDD = [
    ["M9", 6.800, 25.000], ["M9", 6.800, 75.000], ["M9", 6.800, 125.000], ["M9", 6.800, 175.000],
    ["M9", 12.200, 25.000], ["M9", 12.200, 75.000], ["M9", 12.200, 125.000], ["M9", 12.200, 175.000],
    ["M9", 17.600, 25.000], ["M9", 17.600, 75.000], ["M9", 17.600, 125.000], ["M9", 17.600, 175.000],
    ["M9", 23.000, 25.000], ["M9", 23.000, 75.000], ["M9", 23.000, 125.000], ["M9", 23.000, 175.000],
    ["M9", 28.400, 25.000], ["M9", 28.400, 75.000], ["M9", 28.400, 125.000], ["M9", 28.400, 175.000],
    ["M9", 33.800, 25.000], ["M9", 33.800, 75.000], ["M9", 33.800, 125.000], ["M9", 33.800, 175.000],
    ["M9", 39.200, 25.000], ["M9", 39.200, 75.000], ["M9", 39.200, 125.000], ["M9", 39.200, 175.000],
    ["M9", 44.600, 25.000], ["M9", 44.600, 75.000], ["M9", 44.600, 125.000], ["M9", 44.600, 175.000],
    ["M9", 50.000, 25.000], ["M9", 50.000, 75.000], ["M9", 50.000, 125.000], ["M9", 50.000, 175.000],
    ["M9", 55.400, 25.000], ["M9", 55.400, 75.000], ["M9", 55.400, 125.000], ["M9", 55.400, 175.000],
    ["M9", 60.800, 25.000], ["M9", 60.800, 75.000], ["M9", 60.800, 125.000], ["M9", 60.800, 175.000],
    ["M9", 66.200, 25.000], ["M9", 66.200, 75.000], ["M9", 66.200, 125.000], ["M9", 66.200, 175.000],
    ["M9", 71.600, 25.000], ["M9", 71.600, 75.000], ["M9", 71.600, 125.000], ["M9", 71.600, 175.000],
    ["M9", 77.000, 25.000], ["M9", 77.000, 75.000], ["M9", 77.000, 125.000], ["M9", 77.000, 175.000],
    ["M9", 82.400, 25.000], ["M9", 82.400, 75.000], ["M9", 82.400, 125.000], ["M9", 82.400, 175.000],
    ["M9", 87.800, 25.000], ["M9", 87.800, 75.000], ["M9", 87.800, 125.000], ["M9", 87.800, 175.000],
    ["M9", 93.200, 25.000], ["M9", 93.200, 75.000], ["M9", 93.200, 125.000], ["M9", 93.200, 175.000],
    ["M9", 98.600, 25.000], ["M9", 98.600, 75.000], ["M9", 98.600, 125.000], ["M9", 98.600, 175.000],
    ["M9", 104.000, 25.000], ["M9", 104.000, 75.000], ["M9", 104.000, 125.000], ["M9", 104.000, 175.000],
    ["M9", 109.400, 25.000], ["M9", 109.400, 75.000], ["M9", 109.400, 125.000], ["M9", 109.400, 175.000],
    ["M9", 114.800, 25.000], ["M9", 114.800, 75.000], ["M9", 114.800, 125.000], ["M9", 114.800, 175.000],
    ["M9", 120.200, 25.000], ["M9", 120.200, 75.000], ["M9", 120.200, 125.000], ["M9", 120.200, 175.000],
    ["M9", 125.600, 25.000], ["M9", 125.600, 75.000], ["M9", 125.600, 125.000], ["M9", 125.600, 175.000],
    ["M9", 131.000, 25.000], ["M9", 131.000, 75.000], ["M9", 131.000, 125.000], ["M9", 131.000, 175.000],
    ["M9", 136.400, 25.000], ["M9", 136.400, 75.000], ["M9", 136.400, 125.000], ["M9", 136.400, 175.000],
    ["M9", 141.800, 25.000], ["M9", 141.800, 75.000], ["M9", 141.800, 125.000], ["M9", 141.800, 175.000],
    ["M9", 147.200, 25.000], ["M9", 147.200, 75.000], ["M9", 147.200, 125.000], ["M9", 147.200, 175.000],
    ["M9", 152.600, 25.000], ["M9", 152.600, 75.000], ["M9", 152.600, 125.000], ["M9", 152.600, 175.000],
    ["M9", 158.000, 25.000], ["M9", 158.000, 75.000], ["M9", 158.000, 125.000], ["M9", 158.000, 175.000],
    ["M9", 163.400, 25.000], ["M9", 163.400, 75.000], ["M9", 163.400, 125.000], ["M9", 163.400, 175.000],
    ["M9", 168.800, 25.000], ["M9", 168.800, 75.000], ["M9", 168.800, 125.000], ["M9", 168.800, 175.000],
    ["M9", 174.200, 25.000], ["M9", 174.200, 75.000], ["M9", 174.200, 125.000], ["M9", 174.200, 175.000],
    ["M9", 179.600, 25.000], ["M9", 179.600, 75.000], ["M9", 179.600, 125.000], ["M9", 179.600, 175.000],
    ["M9", 185.000, 25.000], ["M9", 185.000, 75.000], ["M9", 185.000, 125.000], ["M9", 185.000, 175.000],
    ["M9", 190.400, 25.000], ["M9", 190.400, 75.000], ["M9", 190.400, 125.000], ["M9", 190.400, 175.000],
    ["M9", 195.800, 25.000], ["M9", 195.800, 75.000], ["M9", 195.800, 125.000], ["M9", 195.800, 175.000],
    ["M9", 201.200, 25.000], ["M9", 201.200, 75.000], ["M9", 201.200, 125.000], ["M9", 201.200, 175.000],
    ["M9", 206.600, 25.000], ["M9", 206.600, 75.000], ["M9", 206.600, 125.000], ["M9", 206.600, 175.000],
    ["M9", 212.000, 25.000], ["M9", 212.000, 75.000], ["M9", 212.000, 125.000], ["M9", 212.000, 175.000],
    ["M9", 217.400, 25.000], ["M9", 217.400, 75.000], ["M9", 217.400, 125.000], ["M9", 217.400, 175.000],
    ["M9", 222.800, 25.000], ["M9", 222.800, 75.000], ["M9", 222.800, 125.000], ["M9", 222.800, 175.000],
    ["M9", 228.200, 25.000], ["M9", 228.200, 75.000], ["M9", 228.200, 125.000], ["M9", 228.200, 175.000],
    ["M9", 233.600, 25.000], ["M9", 233.600, 75.000], ["M9", 233.600, 125.000], ["M9", 233.600, 175.000],
    ["M9", 239.000, 25.000], ["M9", 239.000, 75.000], ["M9", 239.000, 125.000], ["M9", 239.000, 175.000],
    ["M9", 244.400, 25.000], ["M9", 244.400, 75.000], ["M9", 244.400, 125.000], ["M9", 244.400, 175.000],
    ["M9", 249.800, 25.000], ["M9", 249.800, 75.000], ["M9", 249.800, 125.000], ["M9", 249.800, 175.000],
    ["M9", 255.200, 25.000], ["M9", 255.200, 75.000], ["M9", 255.200, 125.000], ["M9", 255.200, 175.000],
    ["M9", 260.600, 25.000], ["M9", 260.600, 75.000], ["M9", 260.600, 125.000], ["M9", 260.600, 175.000],
    ["M9", 266.000, 25.000], ["M9", 266.000, 75.000], ["M9", 266.000, 125.000], ["M9", 266.000, 175.000],
    ["M9", 271.400, 25.000], ["M9", 271.400, 75.000], ["M9", 271.400, 125.000], ["M9", 271.400, 175.000],
    ["M9", 276.800, 25.000], ["M9", 276.800, 75.000], ["M9", 276.800, 125.000], ["M9", 276.800, 175.000],
    ["M9", 282.200, 25.000], ["M9", 282.200, 75.000], ["M9", 282.200, 125.000], ["M9", 282.200, 175.000],
    ["M9", 287.600, 25.000], ["M9", 287.600, 75.000], ["M9", 287.600, 125.000], ["M9", 287.600, 175.000],
    ["M9", 293.000, 25.000], ["M9", 293.000, 75.000], ["M9", 293.000, 125.000], ["M9", 293.000, 175.000],
    ["M9", 298.400, 25.000], ["M9", 298.400, 75.000], ["M9", 298.400, 125.000], ["M9", 298.400, 175.000],
    ["M9", 303.800, 25.000], ["M9", 303.800, 75.000], ["M9", 303.800, 125.000], ["M9", 303.800, 175.000],
    ["M9", 309.200, 25.000], ["M9", 309.200, 75.000], ["M9", 309.200, 125.000], ["M9", 309.200, 175.000],
    ["M9", 314.600, 25.000], ["M9", 314.600, 75.000], ["M9", 314.600, 125.000], ["M9", 314.600, 175.000],
    ["M9", 320.000, 25.000], ["M9", 320.000, 75.000], ["M9", 320.000, 125.000], ["M9", 320.000, 175.000],
    ["M9", 325.400, 25.000], ["M9", 325.400, 75.000], ["M9", 325.400, 125.000], ["M9", 325.400, 175.000],
]
sources.VSS = [
    ["M9", 4.160, 50.000], ["M9", 4.160, 100.000], ["M9", 4.160, 150.000], ["M9", 4.160, 200.000],
    ["M9", 9.560, 50.000], ["M9", 9.560, 100.000], ["M9", 9.560, 150.000], ["M9", 9.560, 200.000],
    ["M9", 14.960, 50.000], ["M9", 14.960, 100.000], ["M9", 14.960, 150.000], ["M9", 14.960, 200.000],
    ["M9", 20.360, 50.000], ["M9", 20.360, 100.000], ["M9", 20.360, 150.000], ["M9", 20.360, 200.000],
    ["M9", 25.760, 50.000], ["M9", 25.760, 100.000], ["M9", 25.760, 150.000], ["M9", 25.760, 200.000],
    ["M9", 31.160, 50.000], ["M9", 31.160, 100.000], ["M9", 31.160, 150.000], ["M9", 31.160, 200.000],
    ["M9", 36.560, 50.000], ["M9", 36.560, 100.000], ["M9", 36.560, 150.000], ["M9", 36.560, 200.000],
    ["M9", 41.960, 50.000], ["M9", 41.960, 100.000], ["M9", 41.960, 150.000], ["M9", 41.960, 200.000],
    ["M9", 47.360, 50.000], ["M9", 47.360, 100.000], ["M9", 47.360, 150.000], ["M9", 47.360, 200.000],
    ["M9", 52.760, 50.000], ["M9", 52.760, 100.000], ["M9", 52.760, 150.000], ["M9", 52.760, 200.000],
    ["M9", 58.160, 50.000], ["M9", 58.160, 100.000], ["M9", 58.160, 150.000], ["M9", 58.160, 200.000],
    ["M9", 63.560, 50.000], ["M9", 63.560, 100.000], ["M9", 63.560, 150.000], ["M9", 63.560, 200.000],
    ["M9", 68.960, 50.000], ["M9", 68.960, 100.000], ["M9", 68.960, 150.000], ["M9", 68.960, 200.000],
    ["M9", 74.360, 50.000], ["M9", 74.360, 100.000], ["M9", 74.360, 150.000], ["M9", 74.360, 200.000],
    ["M9", 79.760, 50.000], ["M9", 79.760, 100.000], ["M9", 79.760, 150.000], ["M9", 79.760, 200.000],
    ["M9", 85.160, 50.000], ["M9", 85.160, 100.000], ["M9", 85.160, 150.000], ["M9", 85.160, 200.000],
    ["M9", 90.560, 50.000], ["M9", 90.560, 100.000], ["M9", 90.560, 150.000], ["M9", 90.560, 200.000],
    ["M9", 95.960, 50.000], ["M9", 95.960, 100.000], ["M9", 95.960, 150.000], ["M9", 95.960, 200.000],
    ["M9", 101.360, 50.000], ["M9", 101.360, 100.000], ["M9", 101.360, 150.000], ["M9", 101.360, 200.000],
    ["M9", 106.760, 50.000], ["M9", 106.760, 100.000], ["M9", 106.760, 150.000], ["M9", 106.760, 200.000],
    ["M9", 112.160, 50.000], ["M9", 112.160, 100.000], ["M9", 112.160, 150.000], ["M9", 112.160, 200.000],
    ["M9", 117.560, 50.000], ["M9", 117.560, 100.000], ["M9", 117.560, 150.000], ["M9", 117.560, 200.000],
    ["M9", 122.960, 50.000], ["M9", 122.960, 100.000], ["M9", 122.960, 150.000], ["M9", 122.960, 200.000],
    ["M9", 128.360, 50.000], ["M9", 128.360, 100.000], ["M9", 128.360, 150.000], ["M9", 128.360, 200.000],
    ["M9", 133.760, 50.000], ["M9", 133.760, 100.000], ["M9", 133.760, 150.000], ["M9", 133.760, 200.000],
    ["M9", 139.160, 50.000], ["M9", 139.160, 100.000], ["M9", 139.160, 150.000], ["M9", 139.160, 200.000],
    ["M9", 144.560, 50.000], ["M9", 144.560, 100.000], ["M9", 144.560, 150.000], ["M9", 144.560, 200.000],
    ["M9", 149.960, 50.000], ["M9", 149.960, 100.000], ["M9", 149.960, 150.000], ["M9", 149.960, 200.000],
    ["M9", 155.360, 50.000], ["M9", 155.360, 100.000], ["M9", 155.360, 150.000], ["M9", 155.360, 200.000],
    ["M9", 160.760, 50.000], ["M9", 160.760, 100.000], ["M9", 160.760, 150.000], ["M9", 160.760, 200.000],
    ["M9", 166.160, 50.000], ["M9", 166.160, 100.000], ["M9", 166.160, 150.000], ["M9", 166.160, 200.000],
    ["M9", 171.560, 50.000], ["M9", 171.560, 100.000], ["M9", 171.560, 150.000], ["M9", 171.560, 200.000],
    ["M9", 176.960, 50.000], ["M9", 176.960, 100.000], ["M9", 176.960, 150.000], ["M9", 176.960, 200.000],
    ["M9", 182.360, 50.000], ["M9", 182.360, 100.000], ["M9", 182.360, 150.000], ["M9", 182.360, 200.000],
    ["M9", 187.760, 50.000], ["M9", 187.760, 100.000], ["M9", 187.760, 150.000], ["M9", 187.760, 200.000],
    ["M9", 193.160, 50.000], ["M9", 193.160, 100.000], ["M9", 193.160, 150.000], ["M9", 193.160, 200.000],
    ["M9", 198.560, 50.000], ["M9", 198.560, 100.000], ["M9", 198.560, 150.000], ["M9", 198.560, 200.000],
    ["M9", 203.960, 50.000], ["M9", 203.960, 100.000], ["M9", 203.960, 150.000], ["M9", 203.960, 200.000],
    ["M9", 209.360, 50.000], ["M9", 209.360, 100.000], ["M9", 209.360, 150.000], ["M9", 209.360, 200.000],
    ["M9", 214.760, 50.000], ["M9", 214.760, 100.000], ["M9", 214.760, 150.000], ["M9", 214.760, 200.000],
    ["M9", 220.160, 50.000], ["M9", 220.160, 100.000], ["M9", 220.160, 150.000], ["M9", 220.160, 200.000],
    ["M9", 225.560, 50.000], ["M9", 225.560, 100.000], ["M9", 225.560, 150.000], ["M9", 225.560, 200.000],
    ["M9", 230.960, 50.000], ["M9", 230.960, 100.000], ["M9", 230.960, 150.000], ["M9", 230.960, 200.000],
    ["M9", 236.360, 50.000], ["M9", 236.360, 100.000], ["M9", 236.360, 150.000], ["M9", 236.360, 200.000],
    ["M9", 241.760, 50.000], ["M9", 241.760, 100.000], ["M9", 241.760, 150.000], ["M9", 241.760, 200.000],
    ["M9", 247.160, 50.000], ["M9", 247.160, 100.000], ["M9", 247.160, 150.000], ["M9", 247.160, 200.000],
    ["M9", 252.560, 50.000], ["M9", 252.560, 100.000], ["M9", 252.560, 150.000], ["M9", 252.560, 200.000],
    ["M9", 257.960, 50.000], ["M9", 257.960, 100.000], ["M9", 257.960, 150.000], ["M9", 257.960, 200.000],
    ["M9", 263.360, 50.000], ["M9", 263.360, 100.000], ["M9", 263.360, 150.000], ["M9", 263.360, 200.000],
    ["M9", 268.760, 50.000], ["M9", 268.760, 100.000], ["M9", 268.760, 150.000], ["M9", 268.760, 200.000],
    ["M9", 274.160, 50.000], ["M9", 274.160, 100.000], ["M9", 274.160, 150.000], ["M9", 274.160, 200.000],
    ["M9", 279.560, 50.000], ["M9", 279.560, 100.000], ["M9", 279.560, 150.000], ["M9", 279.560, 200.000],
    ["M9", 284.960, 50.000], ["M9", 284.960, 100.000], ["M9", 284.960, 150.000], ["M9", 284.960, 200.000],
    ["M9", 290.360, 50.000], ["M9", 290.360, 100.000], ["M9", 290.360, 150.000], ["M9", 290.360, 200.000],
    ["M9", 295.760, 50.000], ["M9", 295.760, 100.000], ["M9", 295.760, 150.000], ["M9", 295.760, 200.000],
    ["M9", 301.160, 50.000], ["M9", 301.160, 100.000], ["M9", 301.160, 150.000], ["M9", 301.160, 200.000],
    ["M9", 306.560, 50.000], ["M9", 306.560, 100.000], ["M9", 306.560, 150.000], ["M9", 306.560, 200.000],
    ["M9", 311.960, 50.000], ["M9", 311.960, 100.000], ["M9", 311.960, 150.000], ["M9", 311.960, 200.000],
    ["M9", 317.360, 50.000], ["M9", 317.360, 100.000], ["M9", 317.360, 150.000], ["M9", 317.360, 200.000],
    ["M9", 322.760, 50.000], ["M9", 322.760, 100.000], ["M9", 322.760, 150.000], ["M9", 322.760, 200.000],
]

[files]
synth = "build/betony_pi/synth.v"
def = "build/betony_pi_revised/final.def"
gds = "build/betony_pi_revised/final.gds"
