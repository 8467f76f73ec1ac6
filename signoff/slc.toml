name = "slc-l$lanes"
include = ["signoff/slc.limits.toml", "signoff/slc.power.toml"]
design = "designs/slc_l$lanes.json"

# Every tool's time-out is tripled. The kit's extra DRC rules get 180 minutes on a die of this
# size, and in r12 they took 108 minutes, most of it in the extra0 and extra4 parts. On a machine
# about half as fast extra4 ran past the 180 minutes and extra0 took 162.
patience = 3

[vars]
lanes = "2"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_1_final.odb"
gds = "build/flow/6_1_final.gds"

# full-load window, the same as the workload window of make check-power
[power]
workload = "test=workload"
from_ns = 100000
to_ns = 400000

[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]

# AHB-Lite releases HRESETn in step with hclk, and the response registers take it from the port
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement; until then the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.h_req", "u_cdc.ack", "u_cdc.alive", "u_cdc.h_open", "u_cdc.pending"]
reason = "request, acknowledge and the handshake's open and alive flags of the bus crossing"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_addr", "u_cdc.held_write", "u_cdc.held_wdata"]
reason = "held on the hclk side from the request until the acknowledge; the core copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.h_rdata", "u_cdc.h_error"]
reason = "held on the core side with the acknowledge; the bus side reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset.stage1", "u_bus_reset.stage2"]
modes = ["func"]
reason = "bus reset, released through u_bus_reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.h_addr_window", "u_ahb.hresp"]
modes = ["func"]
reason = "the bus response registers take hresetn from the port, so that a transfer in the first hclk cycles after the release is answered ERROR while the synchronized reset still holds the slave; AHB-Lite releases hresetn in step with hclk, and the constraints time that release at these registers as a bus input, recovery and removal"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "sequential and non-sequential transfers are served alike, so only htrans[1] is read"
