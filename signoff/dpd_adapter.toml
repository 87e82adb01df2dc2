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
# 180.90 um, bump array centred on the die); they are printed again whenever
# the die or the grid moves.
[power]
sources.VDD = [["M9", 19.440, 11.61], ["M9", 19.440, 17.61], ["M9", 19.440, 23.61], ["M9", 14.040, 11.61], ["M9", 14.040, 17.61], ["M9", 14.040, 23.61], ["M9", 8.640, 11.61], ["M9", 8.640, 17.61], ["M9", 8.640, 23.61], ["M9", 19.440, 61.61], ["M9", 19.440, 67.61], ["M9", 19.440, 73.61], ["M9", 14.040, 61.61], ["M9", 14.040, 67.61], ["M9", 14.040, 73.61], ["M9", 8.640, 61.61], ["M9", 8.640, 67.61], ["M9", 8.640, 73.61], ["M9", 19.440, 111.61], ["M9", 19.440, 117.61], ["M9", 19.440, 123.61], ["M9", 14.040, 111.61], ["M9", 14.040, 117.61], ["M9", 14.040, 123.61], ["M9", 8.640, 111.61], ["M9", 8.640, 117.61], ["M9", 8.640, 123.61], ["M9", 19.440, 161.61], ["M9", 19.440, 167.61], ["M9", 19.440, 173.61], ["M9", 14.040, 161.61], ["M9", 14.040, 167.61], ["M9", 14.040, 173.61], ["M9", 8.640, 161.61], ["M9", 8.640, 167.61], ["M9", 8.640, 173.61], ["M9", 68.040, 11.61], ["M9", 68.040, 17.61], ["M9", 68.040, 23.61], ["M9", 62.640, 11.61], ["M9", 62.640, 17.61], ["M9", 62.640, 23.61], ["M9", 57.240, 11.61], ["M9", 57.240, 17.61], ["M9", 57.240, 23.61], ["M9", 68.040, 61.61], ["M9", 68.040, 67.61], ["M9", 68.040, 73.61], ["M9", 62.640, 61.61], ["M9", 62.640, 67.61], ["M9", 62.640, 73.61], ["M9", 57.240, 61.61], ["M9", 57.240, 67.61], ["M9", 57.240, 73.61], ["M9", 68.040, 111.61], ["M9", 68.040, 117.61], ["M9", 68.040, 123.61], ["M9", 62.640, 111.61], ["M9", 62.640, 117.61], ["M9", 62.640, 123.61], ["M9", 57.240, 111.61], ["M9", 57.240, 117.61], ["M9", 57.240, 123.61], ["M9", 68.040, 161.61], ["M9", 68.040, 167.61], ["M9", 68.040, 173.61], ["M9", 62.640, 161.61], ["M9", 62.640, 167.61], ["M9", 62.640, 173.61], ["M9", 57.240, 161.61], ["M9", 57.240, 167.61], ["M9", 57.240, 173.61], ["M9", 116.640, 11.61], ["M9", 116.640, 17.61], ["M9", 116.640, 23.61], ["M9", 111.240, 11.61], ["M9", 111.240, 17.61], ["M9", 111.240, 23.61], ["M9", 116.640, 61.61], ["M9", 116.640, 67.61], ["M9", 116.640, 73.61], ["M9", 111.240, 61.61], ["M9", 111.240, 67.61], ["M9", 111.240, 73.61], ["M9", 116.640, 111.61], ["M9", 116.640, 117.61], ["M9", 116.640, 123.61], ["M9", 111.240, 111.61], ["M9", 111.240, 117.61], ["M9", 111.240, 123.61], ["M9", 116.640, 161.61], ["M9", 116.640, 167.61], ["M9", 116.640, 173.61], ["M9", 111.240, 161.61], ["M9", 111.240, 167.61], ["M9", 111.240, 173.61], ["M9", 170.640, 11.61], ["M9", 170.640, 17.61], ["M9", 170.640, 23.61], ["M9", 165.240, 11.61], ["M9", 165.240, 17.61], ["M9", 165.240, 23.61], ["M9", 159.840, 11.61], ["M9", 159.840, 17.61], ["M9", 159.840, 23.61], ["M9", 170.640, 61.61], ["M9", 170.640, 67.61], ["M9", 170.640, 73.61], ["M9", 165.240, 61.61], ["M9", 165.240, 67.61], ["M9", 165.240, 73.61], ["M9", 159.840, 61.61], ["M9", 159.840, 67.61], ["M9", 159.840, 73.61], ["M9", 170.640, 111.61], ["M9", 170.640, 117.61], ["M9", 170.640, 123.61], ["M9", 165.240, 111.61], ["M9", 165.240, 117.61], ["M9", 165.240, 123.61], ["M9", 159.840, 111.61], ["M9", 159.840, 117.61], ["M9", 159.840, 123.61], ["M9", 170.640, 161.61], ["M9", 170.640, 167.61], ["M9", 170.640, 173.61], ["M9", 165.240, 161.61], ["M9", 165.240, 167.61], ["M9", 165.240, 173.61], ["M9", 159.840, 161.61], ["M9", 159.840, 167.61], ["M9", 159.840, 173.61], ["M9", 219.240, 11.61], ["M9", 219.240, 17.61], ["M9", 219.240, 23.61], ["M9", 213.840, 11.61], ["M9", 213.840, 17.61], ["M9", 213.840, 23.61], ["M9", 208.440, 11.61], ["M9", 208.440, 17.61], ["M9", 208.440, 23.61], ["M9", 219.240, 61.61], ["M9", 219.240, 67.61], ["M9", 219.240, 73.61], ["M9", 213.840, 61.61], ["M9", 213.840, 67.61], ["M9", 213.840, 73.61], ["M9", 208.440, 61.61], ["M9", 208.440, 67.61], ["M9", 208.440, 73.61], ["M9", 219.240, 111.61], ["M9", 219.240, 117.61], ["M9", 219.240, 123.61], ["M9", 213.840, 111.61], ["M9", 213.840, 117.61], ["M9", 213.840, 123.61], ["M9", 208.440, 111.61], ["M9", 208.440, 117.61], ["M9", 208.440, 123.61], ["M9", 219.240, 161.61], ["M9", 219.240, 167.61], ["M9", 219.240, 173.61], ["M9", 213.840, 161.61], ["M9", 213.840, 167.61], ["M9", 213.840, 173.61], ["M9", 208.440, 161.61], ["M9", 208.440, 167.61], ["M9", 208.440, 173.61], ["M9", 267.840, 11.61], ["M9", 267.840, 17.61], ["M9", 267.840, 23.61], ["M9", 262.440, 11.61], ["M9", 262.440, 17.61], ["M9", 262.440, 23.61], ["M9", 257.040, 11.61], ["M9", 257.040, 17.61], ["M9", 257.040, 23.61], ["M9", 267.840, 61.61], ["M9", 267.840, 67.61], ["M9", 267.840, 73.61], ["M9", 262.440, 61.61], ["M9", 262.440, 67.61], ["M9", 262.440, 73.61], ["M9", 257.040, 61.61], ["M9", 257.040, 67.61], ["M9", 257.040, 73.61], ["M9", 267.840, 111.61], ["M9", 267.840, 117.61], ["M9", 267.840, 123.61], ["M9", 262.440, 111.61], ["M9", 262.440, 117.61], ["M9", 262.440, 123.61], ["M9", 257.040, 111.61], ["M9", 257.040, 117.61], ["M9", 257.040, 123.61], ["M9", 267.840, 161.61], ["M9", 267.840, 167.61], ["M9", 267.840, 173.61], ["M9", 262.440, 161.61], ["M9", 262.440, 167.61], ["M9", 262.440, 173.61], ["M9", 257.040, 161.61], ["M9", 257.040, 167.61], ["M9", 257.040, 173.61]]
sources.VSS = [["M9", 43.740, 36.61], ["M9", 43.740, 42.61], ["M9", 43.740, 48.61], ["M9", 38.340, 36.61], ["M9", 38.340, 42.61], ["M9", 38.340, 48.61], ["M9", 32.940, 36.61], ["M9", 32.940, 42.61], ["M9", 32.940, 48.61], ["M9", 43.740, 86.61], ["M9", 43.740, 92.61], ["M9", 43.740, 98.61], ["M9", 38.340, 86.61], ["M9", 38.340, 92.61], ["M9", 38.340, 98.61], ["M9", 32.940, 86.61], ["M9", 32.940, 92.61], ["M9", 32.940, 98.61], ["M9", 43.740, 136.61], ["M9", 43.740, 142.61], ["M9", 43.740, 148.61], ["M9", 38.340, 136.61], ["M9", 38.340, 142.61], ["M9", 38.340, 148.61], ["M9", 32.940, 136.61], ["M9", 32.940, 142.61], ["M9", 32.940, 148.61], ["M9", 92.340, 36.61], ["M9", 92.340, 42.61], ["M9", 92.340, 48.61], ["M9", 86.940, 36.61], ["M9", 86.940, 42.61], ["M9", 86.940, 48.61], ["M9", 81.540, 36.61], ["M9", 81.540, 42.61], ["M9", 81.540, 48.61], ["M9", 92.340, 86.61], ["M9", 92.340, 92.61], ["M9", 92.340, 98.61], ["M9", 86.940, 86.61], ["M9", 86.940, 92.61], ["M9", 86.940, 98.61], ["M9", 81.540, 86.61], ["M9", 81.540, 92.61], ["M9", 81.540, 98.61], ["M9", 92.340, 136.61], ["M9", 92.340, 142.61], ["M9", 92.340, 148.61], ["M9", 86.940, 136.61], ["M9", 86.940, 142.61], ["M9", 86.940, 148.61], ["M9", 81.540, 136.61], ["M9", 81.540, 142.61], ["M9", 81.540, 148.61], ["M9", 146.340, 36.61], ["M9", 146.340, 42.61], ["M9", 146.340, 48.61], ["M9", 140.940, 36.61], ["M9", 140.940, 42.61], ["M9", 140.940, 48.61], ["M9", 135.540, 36.61], ["M9", 135.540, 42.61], ["M9", 135.540, 48.61], ["M9", 146.340, 86.61], ["M9", 146.340, 92.61], ["M9", 146.340, 98.61], ["M9", 140.940, 86.61], ["M9", 140.940, 92.61], ["M9", 140.940, 98.61], ["M9", 135.540, 86.61], ["M9", 135.540, 92.61], ["M9", 135.540, 98.61], ["M9", 146.340, 136.61], ["M9", 146.340, 142.61], ["M9", 146.340, 148.61], ["M9", 140.940, 136.61], ["M9", 140.940, 142.61], ["M9", 140.940, 148.61], ["M9", 135.540, 136.61], ["M9", 135.540, 142.61], ["M9", 135.540, 148.61], ["M9", 194.940, 36.61], ["M9", 194.940, 42.61], ["M9", 194.940, 48.61], ["M9", 189.540, 36.61], ["M9", 189.540, 42.61], ["M9", 189.540, 48.61], ["M9", 184.140, 36.61], ["M9", 184.140, 42.61], ["M9", 184.140, 48.61], ["M9", 194.940, 86.61], ["M9", 194.940, 92.61], ["M9", 194.940, 98.61], ["M9", 189.540, 86.61], ["M9", 189.540, 92.61], ["M9", 189.540, 98.61], ["M9", 184.140, 86.61], ["M9", 184.140, 92.61], ["M9", 184.140, 98.61], ["M9", 194.940, 136.61], ["M9", 194.940, 142.61], ["M9", 194.940, 148.61], ["M9", 189.540, 136.61], ["M9", 189.540, 142.61], ["M9", 189.540, 148.61], ["M9", 184.140, 136.61], ["M9", 184.140, 142.61], ["M9", 184.140, 148.61], ["M9", 243.540, 36.61], ["M9", 243.540, 42.61], ["M9", 243.540, 48.61], ["M9", 238.140, 36.61], ["M9", 238.140, 42.61], ["M9", 238.140, 48.61], ["M9", 232.740, 36.61], ["M9", 232.740, 42.61], ["M9", 232.740, 48.61], ["M9", 243.540, 86.61], ["M9", 243.540, 92.61], ["M9", 243.540, 98.61], ["M9", 238.140, 86.61], ["M9", 238.140, 92.61], ["M9", 238.140, 98.61], ["M9", 232.740, 86.61], ["M9", 232.740, 92.61], ["M9", 232.740, 98.61], ["M9", 243.540, 136.61], ["M9", 243.540, 142.61], ["M9", 243.540, 148.61], ["M9", 238.140, 136.61], ["M9", 238.140, 142.61], ["M9", 238.140, 148.61], ["M9", 232.740, 136.61], ["M9", 232.740, 142.61], ["M9", 232.740, 148.61]]
