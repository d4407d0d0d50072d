include = "signoff/oncilla_tr.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"
views = "build/tr_tile/views"

[files]
synth = "$build/oncilla_tr/synth.v"
odb = "$build/oncilla_tr/final.odb"
gds = "$build/oncilla_tr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oncilla_tr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oncilla_tr/shift.sdc"]

[[macro]]
name = "tr_tile"
lef = "$views/tr_tile.lef"
gds = "$build/tr_tile/final.gds"
lib = { slow = "$views/tr_tile_slow.lib", typical = "$views/tr_tile_typical.lib", fast = "$views/tr_tile_fast.lib" }

# The tiles' power at the top is the tile's own sign-off figure at full load (its
# bench's workload, every cycle valid), so the top's IR drop is judged with all
# sixteen tiles busy. Sign-off takes no power from a block whose bench is its own.
[power]
macro_mw.tr_tile = 15.162

# The main bench never reads scan_out. This one checks that every bit stays 0 in RTL,
# and in a netlist accepts a stitched chain whose output follows its input.
[[extra_bench]]
top = "oncilla_tr_scan_tb"
files = ["tests/oncilla_tr_scan_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously from outside and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["reset_reg", "u_control.acknowledge_reg", "u_control.request_reg"]
reason = "the configuration link's four-phase request and acknowledge, and the compute reset seen by the fabric side, each pass a two-flop synchronizer (tr_sync) in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_write_reg", "u_control.request_address[*]_reg", "u_control.request_data[*]_reg"]
reason = "the fabric side holds the request's kind, address and data from before it raises the request until the acknowledge returns, and the compute side captures them only in the cycle after its synchronized request rises (capture)"

[[crossing]]
scheme = "qualified"
from = ["u_control.acknowledge_data[*]_reg"]
reason = "the compute side holds the read data from before it raises the acknowledge until the request falls, and the fabric side takes it only after its synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the floorplan and placement stages"
