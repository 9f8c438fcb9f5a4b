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
