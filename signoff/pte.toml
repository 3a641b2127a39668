include = ["signoff/pte.limits.toml", "signoff/$variant.toml"]
name = "pte-$variant"
patience = 2                   # the clock audit alone took 20 minutes at 60,000 cells

[vars]
variant = "a0"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the RTL only declares the ports"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the port and enter through two-flop synchronizers"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every access OKAY: unmapped reads return 0 and writes to read-only or unmapped addresses are dropped"

[[allow]]
what = "unread_input"
names = [
    "nic_time[0]", "nic_time[1]", "nic_time[18]", "nic_time[19]", "nic_time[20]", "nic_time[21]",
    "nic_time[22]", "nic_time[23]", "nic_time[24]", "nic_time[25]", "nic_time[26]", "nic_time[27]",
    "nic_time[28]", "nic_time[29]", "nic_time[30]", "nic_time[31]",
]
reason = "the engine keeps NIC time in 4 ns units over a 262 us wrap (bits 17:2); the port carries the PTP block's whole 32-bit count"

[[allow]]
what = "unread_input"
names = [
    "return0_data[12]", "return0_data[13]", "return0_data[14]", "return0_data[15]", "return0_data[16]",
    "return0_data[17]", "return0_data[18]", "return0_data[19]", "return0_data[20]", "return0_data[21]",
    "return0_data[22]", "return0_data[23]", "return0_data[24]", "return0_data[25]", "return0_data[26]",
    "return0_data[27]", "return0_data[44]", "return0_data[45]", "return0_data[46]", "return0_data[47]",
    "return1_data[12]", "return1_data[13]", "return1_data[14]", "return1_data[15]", "return1_data[16]",
    "return1_data[17]", "return1_data[18]", "return1_data[19]", "return1_data[20]", "return1_data[21]",
    "return1_data[22]", "return1_data[23]", "return1_data[24]", "return1_data[25]", "return1_data[26]",
    "return1_data[27]", "return1_data[44]", "return1_data[45]", "return1_data[46]", "return1_data[47]",
    "return2_data[12]", "return2_data[13]", "return2_data[14]", "return2_data[15]", "return2_data[16]",
    "return2_data[17]", "return2_data[18]", "return2_data[19]", "return2_data[20]", "return2_data[21]",
    "return2_data[22]", "return2_data[23]", "return2_data[24]", "return2_data[25]", "return2_data[26]",
    "return2_data[27]", "return2_data[44]", "return2_data[45]", "return2_data[46]", "return2_data[47]",
    "return3_data[12]", "return3_data[13]", "return3_data[14]", "return3_data[15]", "return3_data[16]",
    "return3_data[17]", "return3_data[18]", "return3_data[19]", "return3_data[20]", "return3_data[21]",
    "return3_data[22]", "return3_data[23]", "return3_data[24]", "return3_data[25]", "return3_data[26]",
    "return3_data[27]", "return3_data[44]", "return3_data[45]", "return3_data[46]", "return3_data[47]",
]
reason = "a return echoes the descriptor's entropy value (bits 27:12) and probe class (bits 47:44), which the engine does not check"

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot",
]
reason = "AXI4-Lite registers are 32-bit words, so the byte offset is ignored, and the slave grants every protection level alike"

# POWER
# The bumps stand 50 um apart for each net, on that net's M9 straps, and each is fed at nine
# points along its strap under a 16 um pad. The VSS rows sit over the record banks and the VDD
# rows 19 um above them, so that the pads of the two nets stay clear of each other. Each pad
# spans two of its net's M8 crossings, because a pad over a single crossing reads about 1% of
# the supply more drop. The macros' power is the specification's.
[power]
sources.VDD = [
    ["M9", 17.58, 36.58], ["M9", 17.58, 38.58], ["M9", 17.58, 40.58], ["M9", 17.58, 42.58], ["M9", 17.58, 44.58], ["M9", 17.58, 46.58], ["M9", 17.58, 48.58], ["M9", 17.58, 50.58], ["M9", 17.58, 52.58],
    ["M9", 17.58, 86.58], ["M9", 17.58, 88.58], ["M9", 17.58, 90.58], ["M9", 17.58, 92.58], ["M9", 17.58, 94.58], ["M9", 17.58, 96.58], ["M9", 17.58, 98.58], ["M9", 17.58, 100.58], ["M9", 17.58, 102.58],
    ["M9", 17.58, 136.58], ["M9", 17.58, 138.58], ["M9", 17.58, 140.58], ["M9", 17.58, 142.58], ["M9", 17.58, 144.58], ["M9", 17.58, 146.58], ["M9", 17.58, 148.58], ["M9", 17.58, 150.58], ["M9", 17.58, 152.58],
    ["M9", 17.58, 186.58], ["M9", 17.58, 188.58], ["M9", 17.58, 190.58], ["M9", 17.58, 192.58], ["M9", 17.58, 194.58], ["M9", 17.58, 196.58], ["M9", 17.58, 198.58], ["M9", 17.58, 200.58], ["M9", 17.58, 202.58],
    ["M9", 67.58, 36.58], ["M9", 67.58, 38.58], ["M9", 67.58, 40.58], ["M9", 67.58, 42.58], ["M9", 67.58, 44.58], ["M9", 67.58, 46.58], ["M9", 67.58, 48.58], ["M9", 67.58, 50.58], ["M9", 67.58, 52.58],
    ["M9", 67.58, 86.58], ["M9", 67.58, 88.58], ["M9", 67.58, 90.58], ["M9", 67.58, 92.58], ["M9", 67.58, 94.58], ["M9", 67.58, 96.58], ["M9", 67.58, 98.58], ["M9", 67.58, 100.58], ["M9", 67.58, 102.58],
    ["M9", 67.58, 136.58], ["M9", 67.58, 138.58], ["M9", 67.58, 140.58], ["M9", 67.58, 142.58], ["M9", 67.58, 144.58], ["M9", 67.58, 146.58], ["M9", 67.58, 148.58], ["M9", 67.58, 150.58], ["M9", 67.58, 152.58],
    ["M9", 67.58, 186.58], ["M9", 67.58, 188.58], ["M9", 67.58, 190.58], ["M9", 67.58, 192.58], ["M9", 67.58, 194.58], ["M9", 67.58, 196.58], ["M9", 67.58, 198.58], ["M9", 67.58, 200.58], ["M9", 67.58, 202.58],
    ["M9", 117.58, 36.58], ["M9", 117.58, 38.58], ["M9", 117.58, 40.58], ["M9", 117.58, 42.58], ["M9", 117.58, 44.58], ["M9", 117.58, 46.58], ["M9", 117.58, 48.58], ["M9", 117.58, 50.58], ["M9", 117.58, 52.58],
    ["M9", 117.58, 86.58], ["M9", 117.58, 88.58], ["M9", 117.58, 90.58], ["M9", 117.58, 92.58], ["M9", 117.58, 94.58], ["M9", 117.58, 96.58], ["M9", 117.58, 98.58], ["M9", 117.58, 100.58], ["M9", 117.58, 102.58],
    ["M9", 167.58, 36.58], ["M9", 167.58, 38.58], ["M9", 167.58, 40.58], ["M9", 167.58, 42.58], ["M9", 167.58, 44.58], ["M9", 167.58, 46.58], ["M9", 167.58, 48.58], ["M9", 167.58, 50.58], ["M9", 167.58, 52.58],
    ["M9", 167.58, 86.58], ["M9", 167.58, 88.58], ["M9", 167.58, 90.58], ["M9", 167.58, 92.58], ["M9", 167.58, 94.58], ["M9", 167.58, 96.58], ["M9", 167.58, 98.58], ["M9", 167.58, 100.58], ["M9", 167.58, 102.58],
    ["M9", 217.58, 36.58], ["M9", 217.58, 38.58], ["M9", 217.58, 40.58], ["M9", 217.58, 42.58], ["M9", 217.58, 44.58], ["M9", 217.58, 46.58], ["M9", 217.58, 48.58], ["M9", 217.58, 50.58], ["M9", 217.58, 52.58],
    ["M9", 217.58, 86.58], ["M9", 217.58, 88.58], ["M9", 217.58, 90.58], ["M9", 217.58, 92.58], ["M9", 217.58, 94.58], ["M9", 217.58, 96.58], ["M9", 217.58, 98.58], ["M9", 217.58, 100.58], ["M9", 217.58, 102.58],
]
sources.VSS = [
    ["M9", 5.08, 17.58], ["M9", 5.08, 19.58], ["M9", 5.08, 21.58], ["M9", 5.08, 23.58], ["M9", 5.08, 25.58], ["M9", 5.08, 27.58], ["M9", 5.08, 29.58], ["M9", 5.08, 31.58], ["M9", 5.08, 33.58],
    ["M9", 5.08, 67.58], ["M9", 5.08, 69.58], ["M9", 5.08, 71.58], ["M9", 5.08, 73.58], ["M9", 5.08, 75.58], ["M9", 5.08, 77.58], ["M9", 5.08, 79.58], ["M9", 5.08, 81.58], ["M9", 5.08, 83.58],
    ["M9", 5.08, 117.58], ["M9", 5.08, 119.58], ["M9", 5.08, 121.58], ["M9", 5.08, 123.58], ["M9", 5.08, 125.58], ["M9", 5.08, 127.58], ["M9", 5.08, 129.58], ["M9", 5.08, 131.58], ["M9", 5.08, 133.58],
    ["M9", 5.08, 167.58], ["M9", 5.08, 169.58], ["M9", 5.08, 171.58], ["M9", 5.08, 173.58], ["M9", 5.08, 175.58], ["M9", 5.08, 177.58], ["M9", 5.08, 179.58], ["M9", 5.08, 181.58], ["M9", 5.08, 183.58],
    ["M9", 55.08, 17.58], ["M9", 55.08, 19.58], ["M9", 55.08, 21.58], ["M9", 55.08, 23.58], ["M9", 55.08, 25.58], ["M9", 55.08, 27.58], ["M9", 55.08, 29.58], ["M9", 55.08, 31.58], ["M9", 55.08, 33.58],
    ["M9", 55.08, 67.58], ["M9", 55.08, 69.58], ["M9", 55.08, 71.58], ["M9", 55.08, 73.58], ["M9", 55.08, 75.58], ["M9", 55.08, 77.58], ["M9", 55.08, 79.58], ["M9", 55.08, 81.58], ["M9", 55.08, 83.58],
    ["M9", 55.08, 117.58], ["M9", 55.08, 119.58], ["M9", 55.08, 121.58], ["M9", 55.08, 123.58], ["M9", 55.08, 125.58], ["M9", 55.08, 127.58], ["M9", 55.08, 129.58], ["M9", 55.08, 131.58], ["M9", 55.08, 133.58],
    ["M9", 55.08, 167.58], ["M9", 55.08, 169.58], ["M9", 55.08, 171.58], ["M9", 55.08, 173.58], ["M9", 55.08, 175.58], ["M9", 55.08, 177.58], ["M9", 55.08, 179.58], ["M9", 55.08, 181.58], ["M9", 55.08, 183.58],
    ["M9", 105.08, 17.58], ["M9", 105.08, 19.58], ["M9", 105.08, 21.58], ["M9", 105.08, 23.58], ["M9", 105.08, 25.58], ["M9", 105.08, 27.58], ["M9", 105.08, 29.58], ["M9", 105.08, 31.58], ["M9", 105.08, 33.58],
    ["M9", 105.08, 67.58], ["M9", 105.08, 69.58], ["M9", 105.08, 71.58], ["M9", 105.08, 73.58], ["M9", 105.08, 75.58], ["M9", 105.08, 77.58], ["M9", 105.08, 79.58], ["M9", 105.08, 81.58], ["M9", 105.08, 83.58],
    ["M9", 105.08, 117.58], ["M9", 105.08, 119.58], ["M9", 105.08, 121.58], ["M9", 105.08, 123.58], ["M9", 105.08, 125.58], ["M9", 105.08, 127.58], ["M9", 105.08, 129.58], ["M9", 105.08, 131.58], ["M9", 105.08, 133.58],
    ["M9", 105.08, 167.58], ["M9", 105.08, 169.58], ["M9", 105.08, 171.58], ["M9", 105.08, 173.58], ["M9", 105.08, 175.58], ["M9", 105.08, 177.58], ["M9", 105.08, 179.58], ["M9", 105.08, 181.58], ["M9", 105.08, 183.58],
    ["M9", 155.08, 17.58], ["M9", 155.08, 19.58], ["M9", 155.08, 21.58], ["M9", 155.08, 23.58], ["M9", 155.08, 25.58], ["M9", 155.08, 27.58], ["M9", 155.08, 29.58], ["M9", 155.08, 31.58], ["M9", 155.08, 33.58],
    ["M9", 155.08, 67.58], ["M9", 155.08, 69.58], ["M9", 155.08, 71.58], ["M9", 155.08, 73.58], ["M9", 155.08, 75.58], ["M9", 155.08, 77.58], ["M9", 155.08, 79.58], ["M9", 155.08, 81.58], ["M9", 155.08, 83.58],
    ["M9", 205.08, 17.58], ["M9", 205.08, 19.58], ["M9", 205.08, 21.58], ["M9", 205.08, 23.58], ["M9", 205.08, 25.58], ["M9", 205.08, 27.58], ["M9", 205.08, 29.58], ["M9", 205.08, 31.58], ["M9", 205.08, 33.58],
    ["M9", 205.08, 67.58], ["M9", 205.08, 69.58], ["M9", 205.08, 71.58], ["M9", 205.08, 73.58], ["M9", 205.08, 75.58], ["M9", 205.08, 77.58], ["M9", 205.08, 79.58], ["M9", 205.08, 81.58], ["M9", 205.08, 83.58],
]
