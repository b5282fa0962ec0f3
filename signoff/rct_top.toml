# rct_top: the assembled block, with the partitions as hardened macros
include = ["signoff/rct_top.limits.toml", "signoff/rct_top.feed.toml"]
# The exceptions audit of shift mode at SS takes each of the 412 ports in turn, and with scan_en
# timed as data it had not finished after 60 minutes (three times the base time-out)
patience = 6
design = "designs/rct_top.json"

[files]
synth = "build/rct_top/synth/rct_top.v"
def = "build/rct_top/6_final.def"
gds = "build/rct_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rct_top.shift.sdc"]

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# partitions, from their own builds
[[macro]]
name = "rct_tile"
lef = "build/rct_tile/abstract/rct_tile.lef"
gds = "build/rct_tile/6_final.gds"
lib = { slow = "build/rct_tile/abstract/rct_tile_ss.lib", typical = "build/rct_tile/abstract/rct_tile_tt.lib", fast = "build/rct_tile/abstract/rct_tile_ff.lib" }

[[macro]]
name = "rct_timer"
lef = "build/rct_timer/abstract/rct_timer.lef"
gds = "build/rct_timer/6_final.gds"
lib = { slow = "build/rct_timer/abstract/rct_timer_ss.lib", typical = "build/rct_timer/abstract/rct_timer_tt.lib", fast = "build/rct_timer/abstract/rct_timer_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement, at every level"

[[allow]]
what = "unread_input"
names = [
  "ins_data[122]", "ins_data[123]", "ins_data[124]", "ins_data[125]", "ins_data[126]",
  "ins_data[127]", "lkp_data[82]", "lkp_data[83]", "lkp_data[84]", "lkp_data[85]",
  "lkp_data[86]", "lkp_data[87]", "lkp_data[88]", "lkp_data[89]", "lkp_data[90]",
  "lkp_data[91]", "lkp_data[92]", "lkp_data[93]", "lkp_data[94]", "lkp_data[95]"
]
reason = "reserved bits of the insert and lookup words, which the interface specifies as ignored"
