include = "signoff/dpd_adapter.limits.toml"
design  = "design.json"

# the flow's build folder; a run of another folder passes -D build=FOLDER
[vars]
build = "build/flow"

[[macro]]
name = "fakeram_256x64"

# =============================================================
# Views
# =============================================================
[files]
synth = "$build/1_synth.v"
odb   = "$build/final/dpd_adapter.odb"
gds   = "$build/final/dpd_adapter.gds"

# Ports that the specification gives no budget: the clocks, the resets and
# the test inputs take the interfaces' driver and load, and in functional
# mode each scan port takes its clock's interface figure.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes     = ["func"]
input_ns  = [0.0, 0.815]
output_ns = [0.0, 0.815]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = ["clk_core", "clk_sample", "rst_core_n", "rst_sample_n", "scan_en", "scan_mode"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Command word bits 27:20 are reserved in every packet and ignored.
[[allow]]
what   = "unread_input"
names  = ["cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "bits 27:20 of a command word are reserved in every packet format and ignored"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sample_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_sample_n"]
modes  = ["shift"]
reason = "scan_mode holds the synchronized resets inactive during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.write_gray", "u_capture.write_binary[3]", "u_capture.read_gray", "u_capture.core_flush", "u_capture.flush_ack"]
reason = "FIFO Gray pointers and flush handshake flags, each through a two-flop synchronizer; synthesis merges the top Gray bit with the equal binary bit"

[[crossing]]
scheme = "reset"
from   = ["u_reset.logic_reset_sample_q"]
reason = "the synchronized sample reset, taken again into the core domain for the FIFO flush"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.storage"]
to     = ["u_capture.pop_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Bump feed points on the M9 straps, printed by flow/scripts/power_sources.tcl
# (make power-sources) from the grid of the current floorplan (core 271.35 x
# 180.90 um); they are printed again whenever the die moves.
[power]
sources.VDD = [["M9", 32.940, 19.00], ["M9", 32.940, 25.00], ["M9", 32.940, 31.00], ["M9", 22.140, 19.00], ["M9", 22.140, 25.00], ["M9", 22.140, 31.00], ["M9", 32.940, 69.00], ["M9", 32.940, 75.00], ["M9", 32.940, 81.00], ["M9", 22.140, 69.00], ["M9", 22.140, 75.00], ["M9", 22.140, 81.00], ["M9", 32.940, 119.00], ["M9", 32.940, 125.00], ["M9", 32.940, 131.00], ["M9", 22.140, 119.00], ["M9", 22.140, 125.00], ["M9", 22.140, 131.00], ["M9", 32.940, 169.00], ["M9", 32.940, 175.00], ["M9", 32.940, 181.00], ["M9", 22.140, 169.00], ["M9", 22.140, 175.00], ["M9", 22.140, 181.00], ["M9", 76.140, 19.00], ["M9", 76.140, 25.00], ["M9", 76.140, 31.00], ["M9", 76.140, 69.00], ["M9", 76.140, 75.00], ["M9", 76.140, 81.00], ["M9", 76.140, 119.00], ["M9", 76.140, 125.00], ["M9", 76.140, 131.00], ["M9", 76.140, 169.00], ["M9", 76.140, 175.00], ["M9", 76.140, 181.00], ["M9", 130.140, 19.00], ["M9", 130.140, 25.00], ["M9", 130.140, 31.00], ["M9", 119.340, 19.00], ["M9", 119.340, 25.00], ["M9", 119.340, 31.00], ["M9", 130.140, 69.00], ["M9", 130.140, 75.00], ["M9", 130.140, 81.00], ["M9", 119.340, 69.00], ["M9", 119.340, 75.00], ["M9", 119.340, 81.00], ["M9", 130.140, 119.00], ["M9", 130.140, 125.00], ["M9", 130.140, 131.00], ["M9", 119.340, 119.00], ["M9", 119.340, 125.00], ["M9", 119.340, 131.00], ["M9", 130.140, 169.00], ["M9", 130.140, 175.00], ["M9", 130.140, 181.00], ["M9", 119.340, 169.00], ["M9", 119.340, 175.00], ["M9", 119.340, 181.00], ["M9", 173.340, 19.00], ["M9", 173.340, 25.00], ["M9", 173.340, 31.00], ["M9", 173.340, 69.00], ["M9", 173.340, 75.00], ["M9", 173.340, 81.00], ["M9", 173.340, 119.00], ["M9", 173.340, 125.00], ["M9", 173.340, 131.00], ["M9", 173.340, 169.00], ["M9", 173.340, 175.00], ["M9", 173.340, 181.00], ["M9", 227.340, 19.00], ["M9", 227.340, 25.00], ["M9", 227.340, 31.00], ["M9", 227.340, 69.00], ["M9", 227.340, 75.00], ["M9", 227.340, 81.00], ["M9", 227.340, 119.00], ["M9", 227.340, 125.00], ["M9", 227.340, 131.00], ["M9", 227.340, 169.00], ["M9", 227.340, 175.00], ["M9", 227.340, 181.00]]
sources.VSS = [["M9", 49.140, 44.00], ["M9", 49.140, 50.00], ["M9", 49.140, 56.00], ["M9", 49.140, 94.00], ["M9", 49.140, 100.00], ["M9", 49.140, 106.00], ["M9", 49.140, 144.00], ["M9", 49.140, 150.00], ["M9", 49.140, 156.00], ["M9", 103.140, 44.00], ["M9", 103.140, 50.00], ["M9", 103.140, 56.00], ["M9", 92.340, 44.00], ["M9", 92.340, 50.00], ["M9", 92.340, 56.00], ["M9", 103.140, 94.00], ["M9", 103.140, 100.00], ["M9", 103.140, 106.00], ["M9", 92.340, 94.00], ["M9", 92.340, 100.00], ["M9", 92.340, 106.00], ["M9", 103.140, 144.00], ["M9", 103.140, 150.00], ["M9", 103.140, 156.00], ["M9", 92.340, 144.00], ["M9", 92.340, 150.00], ["M9", 92.340, 156.00], ["M9", 148.756, 44.00], ["M9", 157.140, 44.00], ["M9", 157.140, 50.00], ["M9", 157.140, 56.00], ["M9", 146.340, 44.00], ["M9", 146.340, 50.00], ["M9", 146.340, 56.00], ["M9", 157.140, 94.00], ["M9", 157.140, 100.00], ["M9", 157.140, 106.00], ["M9", 146.340, 94.00], ["M9", 146.340, 100.00], ["M9", 146.340, 106.00], ["M9", 157.140, 144.00], ["M9", 157.140, 150.00], ["M9", 157.140, 156.00], ["M9", 146.340, 144.00], ["M9", 146.340, 150.00], ["M9", 146.340, 156.00], ["M9", 200.340, 44.00], ["M9", 200.340, 50.00], ["M9", 200.340, 56.00], ["M9", 200.340, 94.00], ["M9", 200.340, 100.00], ["M9", 200.340, 106.00], ["M9", 200.340, 144.00], ["M9", 200.340, 150.00], ["M9", 200.340, 156.00], ["M9", 254.340, 44.00], ["M9", 254.340, 50.00], ["M9", 254.340, 56.00], ["M9", 243.540, 44.00], ["M9", 243.540, 50.00], ["M9", 243.540, 56.00], ["M9", 254.340, 94.00], ["M9", 254.340, 100.00], ["M9", 254.340, 106.00], ["M9", 243.540, 94.00], ["M9", 243.540, 100.00], ["M9", 243.540, 106.00], ["M9", 254.340, 144.00], ["M9", 254.340, 150.00], ["M9", 254.340, 156.00], ["M9", 243.540, 144.00], ["M9", 243.540, 150.00], ["M9", 243.540, 156.00]]
