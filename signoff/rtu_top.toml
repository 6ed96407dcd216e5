# rtu_top, sixteen tiles under the top level
include = "signoff/rtu_top.limits.toml"
design = "design.json"

# sixteen tiles flattened into the top's GDS and netlists, so every tool gets four times its time
patience = 4

[files]
synth = "build/rtu_top/1_synth.v"
odb = "build/rtu_top/6_final.odb"
gds = "build/rtu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top/shift.sdc"]

# The routed top is built on the routed tile's views. Runs before the tile is routed, such as the
# early run on the synthesized netlist, take the placed tile's with -D tile_views=views.
[vars]
tile_views = "views_routed"

[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/$tile_views/rtu_tile.lef"
gds = "build/rtu_tile/6_final.gds"
lib = { slow = "build/rtu_tile/$tile_views/rtu_tile_SS.lib", typical = "build/rtu_tile/$tile_views/rtu_tile_TT.lib", fast = "build/rtu_tile/$tile_views/rtu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops at the floorplan and its two chains are stitched after placement, so scan_in[65:64] and scan_out[65:64] only connect in the layout"

# RTL registers that synthesis replaced with constants; what they feed rests on sign-off's random runs
[[retimed]]
registers = ["u_ray_control.flight_tile[14]", "u_ray_control.flight_tile[30]", "u_ray_control.arrival_tile[14]",
             "u_ray_control.g_west[3].entry_tile[2]", "u_ray_control.g_west[3].entry_tile[6]",
             "u_ray_control.g_west[3].entry_tile[10]", "u_ray_control.g_west[3].entry_tile[14]",
             "u_ray_control.g_west[0].late_slot[2]", "u_ray_control.g_west[1].late_slot[2]",
             "u_ray_control.g_west[2].late_slot[2]", "u_ray_control.g_west[3].late_slot[2]"]
reason = "synthesis replaces these registers with constants: bit 2 of the tile number that group 3's spine stages, arrival register and queue entries carry is 1 for each of the group's tiles (6, 7, 14 and 15), and bit 2 of a message's slot number is tied low inside the tile. Each has no reset and is loaded only with its constant, so only its power-up value differs, and what it feeds before the first load is not used: a queue entry and its ray ID are written only when a message of the group arrives"

# resets
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*", "hreadyout*", "hresp*", "hrdata*"]
modes = ["func"]
reason = "the hresetn pin itself clears the AHB-Lite address capture and response registers synchronously, so that an address phase in the first cycles after reset is kept. The manager drives no transfer while hresetn is low, so their D inputs are the same on either side of its release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and are synchronized into the core and the fabric domain by two flops each"

# tile pins that the tiles' timing views leave unclocked
[[crossing]]
scheme = "static"
from = ["u_tile_*.msg_slot[2]"]
modes = ["func"]
reason = "a tile has four ray slots, so bit 2 of its slot number is tied low inside the tile, and its timing view has no clock arc for a constant output"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "the tiles' scan inputs reach only the first scan flop's SI, which scan_en (held low by case analysis in func mode) deselects, and the scan path is timed in shift mode"

# CTRL and STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_crossing.request_reg"]
reason = "CTRL request of the four-phase handshake, fabric to core"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_crossing.held_ctrl[*]_reg"]
to = ["*core_ctrl[*]_reg"]
reason = "CTRL value, held on the fabric side from the request until the acknowledge, and taken by the core only when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_crossing.acknowledge_reg", "*core_idle_reg"]
reason = "CTRL acknowledge and STATUS.IDLE, core to fabric"

# unread inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "the AHB-Lite slave ignores the burst type and protection, as the specification's register section states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = [
  "hwdata[31]", "hwdata[30]", "hwdata[29]", "hwdata[28]", "hwdata[27]", "hwdata[26]",
  "hwdata[25]", "hwdata[24]", "hwdata[23]", "hwdata[22]", "hwdata[21]", "hwdata[20]",
  "hwdata[19]", "hwdata[18]", "hwdata[17]", "hwdata[16]", "hwdata[15]", "hwdata[14]",
  "hwdata[13]", "hwdata[12]", "hwdata[11]", "hwdata[10]", "hwdata[9]", "hwdata[8]",
  "hwdata[7]", "hwdata[6]", "hwdata[5]", "hwdata[4]", "hwdata[3]", "hwdata[2]",
]
reason = "CTRL holds only bits 1:0, and the other register is read-only"

# constant outputs
[[allow]]
what = "constant_output"
names = [
  "res_data[7]", "res_data[6]", "res_data[5]", "res_data[4]", "res_data[3]", "res_data[2]",
  "res_data[1]",
]
reason = "reserved result bits, zero as the specification's result format says"

[[allow]]
what = "constant_output"
names = [
  "nc0_req_addr[5]", "nc0_req_addr[4]", "nc0_req_addr[3]", "nc0_req_addr[2]", "nc0_req_addr[1]", "nc0_req_addr[0]",
  "nc1_req_addr[5]", "nc1_req_addr[4]", "nc1_req_addr[3]", "nc1_req_addr[2]", "nc1_req_addr[1]", "nc1_req_addr[0]",
  "nc2_req_addr[5]", "nc2_req_addr[4]", "nc2_req_addr[3]", "nc2_req_addr[2]", "nc2_req_addr[1]", "nc2_req_addr[0]",
  "nc3_req_addr[5]", "nc3_req_addr[4]", "nc3_req_addr[3]", "nc3_req_addr[2]", "nc3_req_addr[1]", "nc3_req_addr[0]",
]
reason = "node addresses are 64-byte aligned, so the low six bits are always zero"

[[allow]]
what = "constant_output"
names = [
  "hrdata[31]", "hrdata[30]", "hrdata[29]", "hrdata[28]", "hrdata[27]", "hrdata[26]",
  "hrdata[25]", "hrdata[24]", "hrdata[23]", "hrdata[22]", "hrdata[21]", "hrdata[20]",
  "hrdata[19]", "hrdata[18]", "hrdata[17]", "hrdata[16]", "hrdata[15]", "hrdata[14]",
  "hrdata[13]", "hrdata[12]", "hrdata[11]", "hrdata[10]", "hrdata[9]", "hrdata[8]",
  "hrdata[7]", "hrdata[6]", "hrdata[5]", "hrdata[4]", "hrdata[3]",
]
reason = "CTRL and STATUS are three bits wide at most, and the other read data bits are zero"

[[allow]]
what = "constant_output"
names = ["tri0_cand_data[2]", "tri0_cand_data[1]", "tri0_cand_data[0]", "tri1_cand_data[2]", "tri1_cand_data[1]", "tri1_cand_data[0]"]
reason = "triangle addresses are 8-byte aligned, so the candidate's address bits 2:0 are driven as zero and not stored"

# coverage
[[coverage.exclude]]
module = "short_stack"
text = ["(4'(i) == position) ? insert_entry : entry[i-1]"]
reason = "an insert goes at most three entries below the top, because insert_below is two bits wide, so the bottom entry of eight is only ever filled by shifting"

[[coverage.exclude]]
module = "rtu_node_arbiter"
text = ["if (int'(slot) < RAY_SLOTS) begin"]
reason = "the slot numbers checked here come from the tiles' request ports, and a tile only names its own slots 0 to RAY_SLOTS-1 (0 to 3 in the three-bit field), so no input makes the guard false"

[[coverage.exclude]]
module = "rtu_ray_control"
text = ["if (int'(slot) < RAY_SLOTS) begin"]
reason = "the slot numbers checked here come from the tiles' message ports, and a tile only names its own slots 0 to RAY_SLOTS-1 (0 to 3 in the three-bit field), so no input makes the guard false"

[[coverage.exclude]]
module = "rtu_tri_arbiter"
text = ["if (int'(slot) < RAY_SLOTS) begin"]
reason = "the slot numbers checked here come from the tiles' candidate ports, and a tile only names its own slots 0 to RAY_SLOTS-1 (0 to 3 in the three-bit field), so no input makes the guard false"
