# LLC bank sign-off configuration

include = "signoff/llc_bank.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/llc_bank/base/1_2_yosys.v"
odb = "build/flow/results/asap7/llc_bank/base/6_final.odb"
gds = "build/flow/results/asap7/llc_bank/base/6_final.gds"

# Modes of the plan's mode table
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["flow/sdc/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# SRAM macros: own simulation models, and run-time Liberty copies whose
# clock-pin energy gives the specification's power per access
[[macro]]
name = "fakeram7_2048x39"
lib = { slow = "build/flow/sram/fakeram7_2048x39.lib", typical = "build/flow/sram/fakeram7_2048x39.lib", fast = "build/flow/sram/fakeram7_2048x39.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/flow/sram/fakeram7_128x64.lib", typical = "build/flow/sram/fakeram7_128x64.lib", fast = "build/flow/sram/fakeram7_128x64.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/flow/sram/fakeram7_64x256.lib", typical = "build/flow/sram/fakeram7_64x256.lib", fast = "build/flow/sram/fakeram7_64x256.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
lib = { slow = "build/flow/sram/fakeram7_64x21.lib", typical = "build/flow/sram/fakeram7_64x21.lib", fast = "build/flow/sram/fakeram7_64x21.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram7_64x21.sv"]

# Scan ports exist in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

[power]
workload = "test=workload"
mode = "func"

# Capture clock controller (design review R25): a third capture pulse must
# fail the project's own test
[[fault]]
patch = "tests/faults/three_capture_pulses.patch"
command = "tests/scan_clock/run.sh"
says = "SCAN_CLOCK_CTRL FAIL"
