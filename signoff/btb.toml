include = "signoff/btb.limits.toml"
design = "design.json"

[files]
synth = "build/btb/synth.v"
odb = "build/btb/final.odb"
gds = "build/btb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's models of both SRAMs are unusable (writes OR into the word, and
# the register file has other ports), so the project's own models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "shift leaves scan_en free, so each asynchronous reset pin also reaches the first flop of its own domain's two-flop synchronizer through the flop's data input"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the AXI4-Lite protection bits are accepted and ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "ENABLE takes write data bits 3:0 under strobe bit 0, and a counter is cleared by a write of any data"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# COMMITTED VIEWS
# make views copies the hand-off views into views/.
[[rebuilt]]
committed = "views/btb.lef"
built = "build/btb/handoff/btb.lef"

[[rebuilt]]
committed = "views/btb_*.lib"
built = "build/btb/handoff/btb_*.lib"

[[rebuilt]]
committed = "views/pins/*.csv"
built = "build/btb/handoff/pins/*.csv"

# PROJECT FAULTS
[[fault]]
patch = "tests/cases/fault_late_group.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/fault_line_two_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_shadow_read_idle.patch"
fails = "bench"

[[fault]]
name = "prefill_tag_or"
patch = "tests/cases/fault_offer_tag.patch"
command = "python3 scripts/run_bench.py --top btb_address_tb"
says = "FAIL btb_address_tb DECODE_POSITIONS=16 +seed=1"

[[fault]]
name = "first_exit_at_64_positions"
patch = "tests/cases/fault_first_exit.patch"
command = "python3 scripts/run_bench.py --positions 64"
says = "FAIL btb_tb DECODE_POSITIONS=64 +test=decode"

[[fault]]
name = "line_pins_swapped"
build = "openroad -python -no_splash tests/cases/fault_floorplan.py build/btb/final.odb build/btb/final.odb swap"
command = "openroad -python -no_splash flow/check_floorplan.py --placed build/btb/final.odb"
says = "FAIL line_bus_placed"
needs = ["build/btb/final.odb", "build/btb/2_pins.odb"]

[[fault]]
name = "line_pin_on_east_edge"
build = "openroad -python -no_splash tests/cases/fault_floorplan.py build/btb/final.odb build/btb/final.odb move"
command = "openroad -python -no_splash flow/check_floorplan.py --placed build/btb/final.odb"
says = "FAIL pin_edges: line_in_data[0]"
needs = ["build/btb/final.odb", "build/btb/2_pins.odb"]

[[fault]]
name = "macro_faces_away"
build = "openroad -python -no_splash tests/cases/fault_floorplan.py build/btb/final.odb build/btb/final.odb flip"
command = "openroad -python -no_splash flow/check_floorplan.py --placed build/btb/final.odb"
says = "FAIL orientation_north"
needs = ["build/btb/final.odb", "build/btb/2_pins.odb"]

[[fault]]
name = "broken_scan_chain"
build = "python3 tests/cases/fault_scan_chain.py build/btb/final.v build/btb/final.v"
command = "python3 scripts/scan_flush.py build/btb/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/btb/final.v"]

# EXTRA BENCHES
[[extra_bench]]
top = "btb_address_tb"
files = ["tb/btb_address_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
