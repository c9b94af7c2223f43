include = "signoff/icb.limits.toml"
name = "icb_revb"
design = "build/revb/src/design.json"
patience = 4

# Revision B's sources are the patched copy that make revb-src writes. Its
# layout is an ECO on revision A's final database (its ECO stage's), named by
# frozen_start;
# -D results=... and -D frozen_start=... judge other builds.
[vars]
results = "build/revb/flow/results"
frozen_start = "build/flow/eco/results/6_final.odb"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Revision B must fit revision A's outline and pins, which the neighbours and
# the pin order of the integration notes depend on
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is an ECO in revision A's outline, with no new pins"

# Revision B's own targets. Cells: the requirements estimate about 4,000 for
# coalescing over revision A, which sign-off counts at 81,131 synthesised
# cells on the current RTL (release run 4432a61). About is taken as within
# 10%, so the goal is 81,131 + 4,400. Utilization in the same core, counted
# on the scan netlist and macros as for revision A, is judged by
# scripts/check_targets.tcl with ICB_UTILIZATION_CEILING=56.
[[goal]]
figure = "synth_cells"
max = 85531

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/icb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/icb_shift.sdc"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["build/revb/src/sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/revb/src/sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/revb/src/sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/revb/src/sim/macros/fakeram_256x64.v"]

# Scan ports stand in the RTL with outputs low; the flow stitches the chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets that the limits leave open: the scan ports in every mode, and
# every functional port in shift mode at its functional figure
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]


# scan_en is timed in shift mode only, into the clock gates, at the budget
# that the shift SDC gives it
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.1]

# Coverage exclusions
[[coverage.exclude]]
module = "icb_inbound"
text = ["default: begin"]
reason = "the receiver steers only request packets (types 1 to 5) into the receive buffer, and the issue stage has a case item for each, so no header reaches the default"

# Clock-domain crossings (plan, "Clocks and resets"): the reset synchronizers,
# the ring node's request/acknowledge handshake through icb_sync, and the
# access fields that the handshake holds stable. The moderation registers sit
# behind the same access port, so revision B adds no crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer icb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage reset synchronizer icb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.done", "u_ring_node.reset_ack", "u_ring_node.ack", "u_ring_node.core_flag"]
reason = "the ring node's handshake flags (request, done and reset acknowledge into core_clk; acknowledge and core-down flag into ring_clk) each pass two icb_sync flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.held_write", "u_ring_node.held_wdata"]
to = ["u_ring_node.access_addr", "u_ring_node.access_write", "u_ring_node.access_wdata"]
reason = "the ring-side access fields are held from the request until its done; core_clk loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_write", "u_ring_node.core_rdata"]
to = ["u_ring_node.resp_header", "u_ring_node.resp_data"]
reason = "the core-side access fields and read data are held from the acknowledge until done; ring_clk loads the response through a clock gate enabled by the synchronized acknowledge"

# Constant outputs and unread inputs that the interface specifies
# ("AXI4 slave" and "AXI4 master" in the interface document)
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awlen", "m_axi_arlen", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst",
         "m_axi_awcache", "m_axi_arcache"]
reason = "the master issues only 64-byte INCR bursts of four 16-byte beats aligned on the line, with AWCACHE and ARCACHE 0011"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[4]", "m_axi_awid[5]", "m_axi_awid[6]", "m_axi_awid[7]",
         "m_axi_arid[4]", "m_axi_arid[5]", "m_axi_arid[6]", "m_axi_arid[7]"]
reason = "the master's IDs are indices of its 16-entry write and read tables; the upper four bits are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[4]", "m_axi_bid[5]", "m_axi_bid[6]", "m_axi_bid[7]",
         "m_axi_rid[4]", "m_axi_rid[5]", "m_axi_rid[6]", "m_axi_rid[7]"]
reason = "responses return the master's own IDs, whose upper four bits are zero; the lower four index the tables"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "the master issues no exclusive access, so a B response is OKAY or, with bit 1 set, SLVERR or DECERR; bit 1 alone tells an error"

[[allow]]
what = "unread_input"
names = ["s_axi_arcache", "s_axi_awcache[2]", "s_axi_awcache[3]"]
reason = "the slave uses AWCACHE bits 0 (bufferable) and 1 (modifiable) only, and no ARCACHE bit"

[[allow]]
what = "unread_input"
names = ["s_axi_wlast"]
reason = "the slave counts W beats from AWLEN and ignores WLAST"
