# Top level with the four channel partitions as a hardened block
include = ["signoff/trencin_qos.limits.toml", "signoff/trencin_qos.bumps.toml"]
design = "designs/trencin_qos.json"
patience = 3

[files]
synth = "build/trencin_qos/synth/netlist.v"
def = "build/trencin_qos/final.def"
gds = "build/trencin_qos/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trencin_qos/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trencin_qos/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/trencin_qos/bist.sdc"]

# Scan capture, both clocks from the scan clock with scan_en low
[[mode]]
name = "capture"
sdc = ["constraints/trencin_qos/capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# IR runs at the requirements' 3 mW per SRAM macro, and the bump feed
# points come from the integration notes' bump model.
[power]
macro_mw.fakeregfile_32x46 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "qos_channel"
lef = "build/qos_channel/abstract/qos_channel.lef"
gds = "build/qos_channel/final.gds"
lib = { slow = "build/qos_channel/abstract/qos_channel_ss.lib", typical = "build/qos_channel/abstract/qos_channel_tt.lib", fast = "build/qos_channel/abstract/qos_channel_ff.lib" }
report = "build/signoff/qos_channel/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the RTL only declares the scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where top chain 0 passes from ctrl_clk flops to clk flops"
