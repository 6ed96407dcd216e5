# rtu_tile, the hardened traversal tile
include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/1_synth.v"
odb = "build/rtu_tile/6_final.odb"
gds = "build/rtu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile/shift.sdc"]

# Port budgets, derived from the spine. A transfer between the tile and the
# spine runs in one core cycle from a register on one side of the tile edge
# to a register on the other, and the spine registers sit in the cell strip
# beside the tile. Of the 1,111 ps, 33 go to setup uncertainty and the rest
# is split evenly, because each side holds a register, a buffer and up to
# half a tile edge of wire, and the top's side also holds the skew between
# its trunk and the tile's insertion delay. So every port gets 555 ps
# outside (50%), the tile keeps 523 ps, and the outside minimum is 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and the chains are stitched after placement, so scan_in and scan_out only connect in the layout"

# unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take their test enable from scan_en and its reset arrives synchronized from the top, so nothing inside the tile needs test mode"

[[allow]]
what = "unread_input"
names = [
  "nrsp_data[255]", "nrsp_data[254]", "nrsp_data[253]", "nrsp_data[252]", "nrsp_data[251]", "nrsp_data[250]",
  "nrsp_data[249]", "nrsp_data[248]", "nrsp_data[247]", "nrsp_data[246]", "nrsp_data[245]", "nrsp_data[244]",
  "nrsp_data[243]", "nrsp_data[242]", "nrsp_data[241]", "nrsp_data[240]", "nrsp_data[239]", "nrsp_data[238]",
  "nrsp_data[237]", "nrsp_data[236]", "nrsp_data[235]", "nrsp_data[234]", "nrsp_data[233]", "nrsp_data[232]",
  "nrsp_data[231]", "nrsp_data[230]", "nrsp_data[229]", "nrsp_data[228]", "nrsp_data[227]", "nrsp_data[226]",
  "nrsp_data[225]", "nrsp_data[224]", "nrsp_data[223]", "nrsp_data[222]", "nrsp_data[221]", "nrsp_data[220]",
  "nrsp_data[219]", "nrsp_data[218]", "nrsp_data[217]", "nrsp_data[216]", "nrsp_data[213]", "nrsp_data[212]",
  "nrsp_data[211]", "nrsp_data[205]", "nrsp_data[204]", "nrsp_data[203]", "nrsp_data[197]", "nrsp_data[196]",
  "nrsp_data[195]",
]
reason = "reserved node bits, ignored as the specification's node format says: beat 0 bits 255:216 and metadata bits 5:3 of children 1 to 3, which fall in the reserved bits 255:192 of beat 1"

# constant outputs
[[allow]]
what = "constant_output"
names = ["cand_data[2]", "cand_data[1]", "cand_data[0]"]
reason = "triangle records are 8-byte aligned, so the low three bits of a triangle address are always zero"

[[allow]]
what = "constant_output"
names = ["msg_slot[2]"]
reason = "slot fields are three bits wide for up to six slots, and with four slots a tile's own slot numbers never set bit 2; nreq_slot[2] comes from a register that is a scan flop on a chain, so it is not found constant"
