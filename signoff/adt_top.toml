include = "signoff/adt_top.limits.toml"
design = "design.json"
patience = 8

# The flow's work folder; a trial run in another folder is judged with
# -D top_work=FOLDER.
[vars]
top_work = "build/top"

[files]
synth = "$top_work/results/asap7/adt_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/adt_top/base/6_final.odb"
gds = "$top_work/results/asap7/adt_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adt_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/adt_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/adt_top_bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "adt_tile"
lef = "build/tile/views/adt_tile.lef"
gds = "build/tile/results/asap7/adt_tile/base/6_final.gds"
lib = { slow = "build/tile/views/adt_tile_ss.lib", fast = "build/tile/views/adt_tile_ff.lib" }
report = "build/signoff/adt_tile/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, where a chain enters a tile, passes between the two tiles of a column, or changes clock; they are transparent in shift and hold a chain's last bit for half a cycle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched with lockup latches by the layout scripts after synthesis"
