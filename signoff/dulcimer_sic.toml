include = "signoff/dulcimer_sic.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/dulcimer_sic/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dulcimer_sic/$variant/6_final.odb"
gds = "build/flow/results/asap7/dulcimer_sic/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dulcimer_sic.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dulcimer_sic.sdc"]

# Port drivers and loads as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The stream and ring budgets stand in shift as in func, so every port stays constrained.
[[timing.port]]
name = "grid_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# In func the scan ports carry half a core period, as they do in shift at the shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram_256x128"

# Own bench: time between the reports of a 4,096-element occasion whose strongest candidate is detected
# first, and the quarter-wave table probe
[[extra_bench]]
top = "report_spacing_tb"
files = ["tb/report_spacing_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=spacing", "+case=table"]

# Release 1.1: standard cells 15% under release 1.0's 49.21 mW at TT on the workload (run r12)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.8

# Release 1.2: hold margin for the top, whose flat timing reads hold 4 to 6 ps worse inside a
# block than the block alone. hold_slack_ns is the worst of every corner in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by sic_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ring.commit_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "four-phase commit and status handshakes, each level through a two-flop sic_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shape_m", "u_ring.shape_nsym", "u_ring.m0", "u_ring.n_slot", "u_ring.l_start", "u_ring.ncand",
        "u_ring.thr_lo", "u_ring.thr_hi", "u_ring.gain_scale", "u_ring.comb", "u_ring.koff0", "u_ring.koff1",
        "u_ring.koff2", "u_ring.g_candidate*"]
reason = "configuration shadow, held while the commit request or acknowledge is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "core status word, held while the status acknowledge is high and copied on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Static IR drop is fed only where the chip's M8 straps cross the M7 supply pins. One M8 strap
# of each rail every 21.6 um is our requirement on the top's grid. Run ir_feed_points.tcl on a
# database again after any change to the outline or to pdn.tcl.
[power]
# Feed points written by flow/scripts/ir_feed_points.tcl
sources.VDD = [
  ["M7", 9.180, 6.480], ["M7", 19.980, 6.480], ["M7", 30.780, 6.480], ["M7", 41.580, 6.480], ["M7", 52.380, 6.480], ["M7", 63.180, 6.480], ["M7", 73.980, 6.480], ["M7", 84.780, 6.480], ["M7", 95.580, 6.480], ["M7", 106.380, 6.480], ["M7", 117.180, 6.480], ["M7", 127.980, 6.480], ["M7", 138.780, 6.480], ["M7", 149.580, 6.480], ["M7", 160.380, 6.480], ["M7", 171.180, 6.480], ["M7", 181.980, 6.480], ["M7", 192.780, 6.480], ["M7", 203.580, 6.480], ["M7", 214.380, 6.480], ["M7", 225.180, 6.480], ["M7", 235.980, 6.480], ["M7", 246.780, 6.480], ["M7", 257.580, 6.480], ["M7", 268.380, 6.480],
  ["M7", 9.180, 28.080], ["M7", 19.980, 28.080], ["M7", 30.780, 28.080], ["M7", 41.580, 28.080], ["M7", 52.380, 28.080], ["M7", 63.180, 28.080], ["M7", 73.980, 28.080], ["M7", 84.780, 28.080], ["M7", 95.580, 28.080], ["M7", 106.380, 28.080], ["M7", 117.180, 28.080], ["M7", 127.980, 28.080], ["M7", 138.780, 28.080], ["M7", 149.580, 28.080], ["M7", 160.380, 28.080], ["M7", 171.180, 28.080], ["M7", 181.980, 28.080], ["M7", 192.780, 28.080], ["M7", 203.580, 28.080], ["M7", 214.380, 28.080], ["M7", 225.180, 28.080], ["M7", 235.980, 28.080], ["M7", 246.780, 28.080], ["M7", 257.580, 28.080], ["M7", 268.380, 28.080],
  ["M7", 9.180, 49.680], ["M7", 19.980, 49.680], ["M7", 30.780, 49.680], ["M7", 41.580, 49.680], ["M7", 52.380, 49.680], ["M7", 63.180, 49.680], ["M7", 73.980, 49.680], ["M7", 84.780, 49.680], ["M7", 95.580, 49.680], ["M7", 106.380, 49.680], ["M7", 117.180, 49.680], ["M7", 127.980, 49.680], ["M7", 138.780, 49.680], ["M7", 149.580, 49.680], ["M7", 160.380, 49.680], ["M7", 171.180, 49.680], ["M7", 181.980, 49.680], ["M7", 192.780, 49.680], ["M7", 203.580, 49.680], ["M7", 214.380, 49.680], ["M7", 225.180, 49.680], ["M7", 235.980, 49.680], ["M7", 246.780, 49.680], ["M7", 257.580, 49.680], ["M7", 268.380, 49.680],
  ["M7", 9.180, 71.280], ["M7", 19.980, 71.280], ["M7", 30.780, 71.280], ["M7", 41.580, 71.280], ["M7", 52.380, 71.280], ["M7", 63.180, 71.280], ["M7", 73.980, 71.280], ["M7", 84.780, 71.280], ["M7", 95.580, 71.280], ["M7", 106.380, 71.280], ["M7", 117.180, 71.280], ["M7", 127.980, 71.280], ["M7", 138.780, 71.280], ["M7", 149.580, 71.280], ["M7", 160.380, 71.280], ["M7", 171.180, 71.280], ["M7", 181.980, 71.280], ["M7", 192.780, 71.280], ["M7", 203.580, 71.280], ["M7", 214.380, 71.280], ["M7", 225.180, 71.280], ["M7", 235.980, 71.280], ["M7", 246.780, 71.280], ["M7", 257.580, 71.280], ["M7", 268.380, 71.280],
  ["M7", 9.180, 92.880], ["M7", 19.980, 92.880], ["M7", 30.780, 92.880], ["M7", 41.580, 92.880], ["M7", 52.380, 92.880], ["M7", 63.180, 92.880], ["M7", 73.980, 92.880], ["M7", 84.780, 92.880], ["M7", 95.580, 92.880], ["M7", 106.380, 92.880], ["M7", 117.180, 92.880], ["M7", 127.980, 92.880], ["M7", 138.780, 92.880], ["M7", 149.580, 92.880], ["M7", 160.380, 92.880], ["M7", 171.180, 92.880], ["M7", 181.980, 92.880], ["M7", 192.780, 92.880], ["M7", 203.580, 92.880], ["M7", 214.380, 92.880], ["M7", 225.180, 92.880], ["M7", 235.980, 92.880], ["M7", 246.780, 92.880], ["M7", 257.580, 92.880], ["M7", 268.380, 92.880],
  ["M7", 9.180, 114.480], ["M7", 19.980, 114.480], ["M7", 30.780, 114.480], ["M7", 41.580, 114.480], ["M7", 52.380, 114.480], ["M7", 63.180, 114.480], ["M7", 73.980, 114.480], ["M7", 84.780, 114.480], ["M7", 95.580, 114.480], ["M7", 106.380, 114.480], ["M7", 117.180, 114.480], ["M7", 127.980, 114.480], ["M7", 138.780, 114.480], ["M7", 149.580, 114.480], ["M7", 160.380, 114.480], ["M7", 171.180, 114.480], ["M7", 181.980, 114.480], ["M7", 192.780, 114.480], ["M7", 203.580, 114.480], ["M7", 214.380, 114.480], ["M7", 225.180, 114.480], ["M7", 235.980, 114.480], ["M7", 246.780, 114.480], ["M7", 257.580, 114.480], ["M7", 268.380, 114.480],
  ["M7", 9.180, 136.080], ["M7", 19.980, 136.080], ["M7", 30.780, 136.080], ["M7", 41.580, 136.080], ["M7", 52.380, 136.080], ["M7", 63.180, 136.080], ["M7", 73.980, 136.080], ["M7", 84.780, 136.080], ["M7", 95.580, 136.080], ["M7", 106.380, 136.080], ["M7", 117.180, 136.080], ["M7", 127.980, 136.080], ["M7", 138.780, 136.080], ["M7", 149.580, 136.080], ["M7", 160.380, 136.080], ["M7", 171.180, 136.080], ["M7", 181.980, 136.080], ["M7", 192.780, 136.080], ["M7", 203.580, 136.080], ["M7", 214.380, 136.080], ["M7", 225.180, 136.080], ["M7", 235.980, 136.080], ["M7", 246.780, 136.080], ["M7", 257.580, 136.080], ["M7", 268.380, 136.080],
  ["M7", 9.180, 157.680], ["M7", 19.980, 157.680], ["M7", 30.780, 157.680], ["M7", 41.580, 157.680], ["M7", 52.380, 157.680], ["M7", 63.180, 157.680], ["M7", 73.980, 157.680], ["M7", 84.780, 157.680], ["M7", 95.580, 157.680], ["M7", 106.380, 157.680], ["M7", 117.180, 157.680], ["M7", 127.980, 157.680], ["M7", 138.780, 157.680], ["M7", 149.580, 157.680], ["M7", 160.380, 157.680], ["M7", 171.180, 157.680], ["M7", 181.980, 157.680], ["M7", 192.780, 157.680], ["M7", 203.580, 157.680], ["M7", 214.380, 157.680], ["M7", 225.180, 157.680], ["M7", 235.980, 157.680], ["M7", 246.780, 157.680], ["M7", 257.580, 157.680], ["M7", 268.380, 157.680],
]
sources.VSS = [
  ["M7", 3.780, 17.280], ["M7", 14.580, 17.280], ["M7", 25.380, 17.280], ["M7", 36.180, 17.280], ["M7", 46.980, 17.280], ["M7", 57.780, 17.280], ["M7", 68.580, 17.280], ["M7", 79.380, 17.280], ["M7", 90.180, 17.280], ["M7", 100.980, 17.280], ["M7", 111.780, 17.280], ["M7", 122.580, 17.280], ["M7", 133.380, 17.280], ["M7", 144.180, 17.280], ["M7", 154.980, 17.280], ["M7", 165.780, 17.280], ["M7", 176.580, 17.280], ["M7", 187.380, 17.280], ["M7", 198.180, 17.280], ["M7", 208.980, 17.280], ["M7", 219.780, 17.280], ["M7", 230.580, 17.280], ["M7", 241.380, 17.280], ["M7", 252.180, 17.280], ["M7", 262.980, 17.280], ["M7", 273.780, 17.280],
  ["M7", 3.780, 38.880], ["M7", 14.580, 38.880], ["M7", 25.380, 38.880], ["M7", 36.180, 38.880], ["M7", 46.980, 38.880], ["M7", 57.780, 38.880], ["M7", 68.580, 38.880], ["M7", 79.380, 38.880], ["M7", 90.180, 38.880], ["M7", 100.980, 38.880], ["M7", 111.780, 38.880], ["M7", 122.580, 38.880], ["M7", 133.380, 38.880], ["M7", 144.180, 38.880], ["M7", 154.980, 38.880], ["M7", 165.780, 38.880], ["M7", 176.580, 38.880], ["M7", 187.380, 38.880], ["M7", 198.180, 38.880], ["M7", 208.980, 38.880], ["M7", 219.780, 38.880], ["M7", 230.580, 38.880], ["M7", 241.380, 38.880], ["M7", 252.180, 38.880], ["M7", 262.980, 38.880], ["M7", 273.780, 38.880],
  ["M7", 3.780, 60.480], ["M7", 14.580, 60.480], ["M7", 25.380, 60.480], ["M7", 36.180, 60.480], ["M7", 46.980, 60.480], ["M7", 57.780, 60.480], ["M7", 68.580, 60.480], ["M7", 79.380, 60.480], ["M7", 90.180, 60.480], ["M7", 100.980, 60.480], ["M7", 111.780, 60.480], ["M7", 122.580, 60.480], ["M7", 133.380, 60.480], ["M7", 144.180, 60.480], ["M7", 154.980, 60.480], ["M7", 165.780, 60.480], ["M7", 176.580, 60.480], ["M7", 187.380, 60.480], ["M7", 198.180, 60.480], ["M7", 208.980, 60.480], ["M7", 219.780, 60.480], ["M7", 230.580, 60.480], ["M7", 241.380, 60.480], ["M7", 252.180, 60.480], ["M7", 262.980, 60.480], ["M7", 273.780, 60.480],
  ["M7", 3.780, 82.080], ["M7", 14.580, 82.080], ["M7", 25.380, 82.080], ["M7", 36.180, 82.080], ["M7", 46.980, 82.080], ["M7", 57.780, 82.080], ["M7", 68.580, 82.080], ["M7", 79.380, 82.080], ["M7", 90.180, 82.080], ["M7", 100.980, 82.080], ["M7", 111.780, 82.080], ["M7", 122.580, 82.080], ["M7", 133.380, 82.080], ["M7", 144.180, 82.080], ["M7", 154.980, 82.080], ["M7", 165.780, 82.080], ["M7", 176.580, 82.080], ["M7", 187.380, 82.080], ["M7", 198.180, 82.080], ["M7", 208.980, 82.080], ["M7", 219.780, 82.080], ["M7", 230.580, 82.080], ["M7", 241.380, 82.080], ["M7", 252.180, 82.080], ["M7", 262.980, 82.080], ["M7", 273.780, 82.080],
  ["M7", 3.780, 103.680], ["M7", 14.580, 103.680], ["M7", 25.380, 103.680], ["M7", 36.180, 103.680], ["M7", 46.980, 103.680], ["M7", 57.780, 103.680], ["M7", 68.580, 103.680], ["M7", 79.380, 103.680], ["M7", 90.180, 103.680], ["M7", 100.980, 103.680], ["M7", 111.780, 103.680], ["M7", 122.580, 103.680], ["M7", 133.380, 103.680], ["M7", 144.180, 103.680], ["M7", 154.980, 103.680], ["M7", 165.780, 103.680], ["M7", 176.580, 103.680], ["M7", 187.380, 103.680], ["M7", 198.180, 103.680], ["M7", 208.980, 103.680], ["M7", 219.780, 103.680], ["M7", 230.580, 103.680], ["M7", 241.380, 103.680], ["M7", 252.180, 103.680], ["M7", 262.980, 103.680], ["M7", 273.780, 103.680],
  ["M7", 3.780, 125.280], ["M7", 14.580, 125.280], ["M7", 25.380, 125.280], ["M7", 36.180, 125.280], ["M7", 46.980, 125.280], ["M7", 57.780, 125.280], ["M7", 68.580, 125.280], ["M7", 79.380, 125.280], ["M7", 90.180, 125.280], ["M7", 100.980, 125.280], ["M7", 111.780, 125.280], ["M7", 122.580, 125.280], ["M7", 133.380, 125.280], ["M7", 144.180, 125.280], ["M7", 154.980, 125.280], ["M7", 165.780, 125.280], ["M7", 176.580, 125.280], ["M7", 187.380, 125.280], ["M7", 198.180, 125.280], ["M7", 208.980, 125.280], ["M7", 219.780, 125.280], ["M7", 230.580, 125.280], ["M7", 241.380, 125.280], ["M7", 252.180, 125.280], ["M7", 262.980, 125.280], ["M7", 273.780, 125.280],
  ["M7", 3.780, 146.880], ["M7", 14.580, 146.880], ["M7", 25.380, 146.880], ["M7", 36.180, 146.880], ["M7", 46.980, 146.880], ["M7", 57.780, 146.880], ["M7", 68.580, 146.880], ["M7", 79.380, 146.880], ["M7", 90.180, 146.880], ["M7", 100.980, 146.880], ["M7", 111.780, 146.880], ["M7", 122.580, 146.880], ["M7", 133.380, 146.880], ["M7", 144.180, 146.880], ["M7", 154.980, 146.880], ["M7", 165.780, 146.880], ["M7", 176.580, 146.880], ["M7", 187.380, 146.880], ["M7", 198.180, 146.880], ["M7", 208.980, 146.880], ["M7", 219.780, 146.880], ["M7", 230.580, 146.880], ["M7", 241.380, 146.880], ["M7", 252.180, 146.880], ["M7", 262.980, 146.880], ["M7", 273.780, 146.880],
  ["M7", 3.780, 168.480], ["M7", 14.580, 168.480], ["M7", 25.380, 168.480], ["M7", 36.180, 168.480], ["M7", 46.980, 168.480], ["M7", 57.780, 168.480], ["M7", 68.580, 168.480], ["M7", 79.380, 168.480], ["M7", 90.180, 168.480], ["M7", 100.980, 168.480], ["M7", 111.780, 168.480], ["M7", 122.580, 168.480], ["M7", 133.380, 168.480], ["M7", 144.180, 168.480], ["M7", 154.980, 168.480], ["M7", 165.780, 168.480], ["M7", 176.580, 168.480], ["M7", 187.380, 168.480], ["M7", 198.180, 168.480], ["M7", 208.980, 168.480], ["M7", 219.780, 168.480], ["M7", 230.580, 168.480], ["M7", 241.380, 168.480], ["M7", 252.180, 168.480], ["M7", 262.980, 168.480], ["M7", 273.780, 168.480],
]
# End of feed points
