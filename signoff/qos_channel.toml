# Channel partition, hardened once and placed four times at the top
include = "signoff/qos_channel.limits.toml"
design = "designs/qos_channel.json"
patience = 3

[files]
synth = "build/qos_channel/synth/netlist.v"
def = "build/qos_channel/final.def"
gds = "build/qos_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qos_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_channel/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qos_channel/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the RTL only declares the scan ports"
