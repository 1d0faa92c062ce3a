# LLC bank sign-off configuration

include = "signoff/llc_bank.limits.toml"
design = "design.json"
patience = 4

# Flow variant under build/flow (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/llc_bank/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/llc_bank/$variant/6_final.odb"
gds = "build/flow/results/asap7/llc_bank/$variant/6_final.gds"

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

# Lockup latches between the APB and core domains of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a chain's bit for half a shift cycle where the chain passes between clock trees"

# Clock domain crossings
# In scan test the reset synchronizers are bypassed, so the resets and the
# TAP reset act on the registers as data. Since scan_en is left free in scan
# shift, the crossings check reads that mode with scan_en at 0, and finds the
# resets' paths into the functional inputs of the scan flops there too (run
# r2, without this mode: presetn into u_apb_regs.apb_prdata and 3,000 more).
[[crossing]]
scheme = "other"
modes = ["scan_capture", "scan_shift"]
from = ["presetn", "rst_n", "trst_n", "u_apb_regs.request_index", "u_apb_regs.request_wdata", "u_apb_regs.request_write"]
reason = "test_mode bypasses the reset synchronizers; scan capture gives each domain two pulses with all inputs held, and in scan shift the tester holds the resets high while every scan flop takes its scan input"

# The two clock controllers' scan_en_held flops take the same pin on the
# same clock, and synthesis keeps one of them, u_apb_clock.scan_en_held,
# which feeds both controllers' synchronizers (run r2's netlist).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_clock.grant_seen", "u_apb_clock.scan_en_held", "u_apb_clock.shift_grant", "u_apb_regs.acknowledge", "u_apb_regs.irq_level", "u_apb_regs.request", "u_core_clock.grant_seen", "u_core_clock.shift_grant", "u_jtag_tap.start_acknowledge", "u_jtag_tap.start_request", "u_mbist.bist_done", "u_mbist.bist_hold"]
reason = "four-phase APB and TAP handshakes, the interrupt level, the scan clock grants and the registered scan enable, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
reason = "asserted asynchronously and released through reset_sync in each domain. Where one side's reset reaches the other side's end of the APB or BIST handshake, its link reset clears that end's synchronizer at once, and logic that only the other side's reset clears reads that end through registers with a synchronous link reset, so the assertion reaches that logic on a clock edge of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_wdata", "u_apb_regs.request_write", "u_apb_regs.response_rdata", "u_apb_regs.response_error"]
reason = "held stable from before the handshake's request or acknowledge is raised until it is seen through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_cycles", "u_mbist.bist_fail", "u_mbist.bist_lines_retired", "u_mbist.bist_single_words", "u_mbist.bist_spares_bad", "u_mbist.bist_ways_disabled"]
reason = "BIST results are final before bist_done rises, and the TAP reads them only after done is seen through its synchronizer"

[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "strap that is tied for each bank and never changes while the bank runs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP flops asynchronously; the BIST start handshake's TAP end is among them"

# Inputs that the interface defines but the bank does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "APB registers are word aligned, and requests address whole 64-byte lines"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no writable register field lies in bits 18 to 30"

# Power from the read-hit window of the workload run, fed from the bumps of the plan
[power]
workload = "test=workload"
from_ns = "read_window_start_ns"
to_ns = "read_window_end_ns"
mode = "func"
# Generated by scripts/bump_sources.py --odb FLOORPLAN.odb: 5 x 5 bumps,
# 50 um pitch, VDD and VSS alternating, 16 um pads on the M9 straps
sources.VDD = [["M9", 45.752, 31.879], ["M9", 45.752, 39.879], ["M9", 45.752, 47.879], ["M9", 33.252, 31.879], ["M9", 33.252, 39.879], ["M9", 33.252, 47.879], ["M9", 145.752, 31.879], ["M9", 145.752, 39.879], ["M9", 145.752, 47.879], ["M9", 133.252, 31.879], ["M9", 133.252, 39.879], ["M9", 133.252, 47.879], ["M9", 245.752, 31.879], ["M9", 245.752, 39.879], ["M9", 245.752, 47.879], ["M9", 233.252, 31.879], ["M9", 233.252, 39.879], ["M9", 233.252, 47.879], ["M9", 95.752, 81.879], ["M9", 95.752, 89.879], ["M9", 95.752, 97.879], ["M9", 83.252, 81.879], ["M9", 83.252, 89.879], ["M9", 83.252, 97.879], ["M9", 195.752, 81.879], ["M9", 195.752, 89.879], ["M9", 195.752, 97.879], ["M9", 183.252, 81.879], ["M9", 183.252, 89.879], ["M9", 183.252, 97.879], ["M9", 45.752, 131.879], ["M9", 45.752, 139.879], ["M9", 45.752, 147.879], ["M9", 33.252, 131.879], ["M9", 33.252, 139.879], ["M9", 33.252, 147.879], ["M9", 145.752, 131.879], ["M9", 145.752, 139.879], ["M9", 145.752, 147.879], ["M9", 133.252, 131.879], ["M9", 133.252, 139.879], ["M9", 133.252, 147.879], ["M9", 245.752, 131.879], ["M9", 245.752, 139.879], ["M9", 245.752, 147.879], ["M9", 233.252, 131.879], ["M9", 233.252, 139.879], ["M9", 233.252, 147.879], ["M9", 95.752, 181.879], ["M9", 95.752, 189.879], ["M9", 95.752, 197.879], ["M9", 83.252, 181.879], ["M9", 83.252, 189.879], ["M9", 83.252, 197.879], ["M9", 195.752, 181.879], ["M9", 195.752, 189.879], ["M9", 195.752, 197.879], ["M9", 183.252, 181.879], ["M9", 183.252, 189.879], ["M9", 183.252, 197.879], ["M9", 45.752, 231.879], ["M9", 45.752, 239.879], ["M9", 45.752, 247.879], ["M9", 33.252, 231.879], ["M9", 33.252, 239.879], ["M9", 33.252, 247.879], ["M9", 145.752, 231.879], ["M9", 145.752, 239.879], ["M9", 145.752, 247.879], ["M9", 133.252, 231.879], ["M9", 133.252, 239.879], ["M9", 133.252, 247.879], ["M9", 245.752, 231.879], ["M9", 245.752, 239.879], ["M9", 245.752, 247.879], ["M9", 233.252, 231.879], ["M9", 233.252, 239.879], ["M9", 233.252, 247.879]]
sources.VSS = [["M9", 92.552, 31.879], ["M9", 92.552, 39.879], ["M9", 92.552, 47.879], ["M9", 192.552, 31.879], ["M9", 192.552, 39.879], ["M9", 192.552, 47.879], ["M9", 42.552, 81.879], ["M9", 42.552, 89.879], ["M9", 42.552, 97.879], ["M9", 142.552, 81.879], ["M9", 142.552, 89.879], ["M9", 142.552, 97.879], ["M9", 242.552, 81.879], ["M9", 242.552, 89.879], ["M9", 242.552, 97.879], ["M9", 92.552, 131.879], ["M9", 92.552, 139.879], ["M9", 92.552, 147.879], ["M9", 192.552, 131.879], ["M9", 192.552, 139.879], ["M9", 192.552, 147.879], ["M9", 42.552, 181.879], ["M9", 42.552, 189.879], ["M9", 42.552, 197.879], ["M9", 142.552, 181.879], ["M9", 142.552, 189.879], ["M9", 142.552, 197.879], ["M9", 242.552, 181.879], ["M9", 242.552, 189.879], ["M9", 242.552, 197.879], ["M9", 92.552, 231.879], ["M9", 92.552, 239.879], ["M9", 92.552, 247.879], ["M9", 192.552, 231.879], ["M9", 192.552, 239.879], ["M9", 192.552, 247.879]]

# Capture clock controller (design review R25): a third capture pulse must
# fail the project's own test
[[fault]]
patch = "tests/faults/three_capture_pulses.patch"
command = "tests/scan_clock/run.sh"
says = "SCAN_CLOCK_CTRL FAIL"

# Four-state reset: a control register left without its reset must fail the
# project's own simulation
[[fault]]
patch = "tests/faults/unreset_response_valid.patch"
command = "tests/reset_x/run.sh --rtl"
says = "RESET_X FAIL rsp_valid"

# Shift clock gate: an enable stuck at 0 must fail the project's own test.
# The bench never shifts, so the mutants check leaves this mutant alive.
[[fault]]
patch = "tests/faults/shift_gate_closed.patch"
command = "tests/scan_clock/run.sh"
says = "0 shift pulses for"

# Reset synchronizer: a bypass that passes the raw reset in functional mode
# must fail the project's own test. The release moves by two core cycles,
# which the bench cannot see at its ports.
[[fault]]
patch = "tests/faults/reset_sync_bypass_stuck.patch"
command = "tests/reset_sync/run.sh"
says = "RESET_SYNC FAIL"
