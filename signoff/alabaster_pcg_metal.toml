# The metal revision's own goals come first, then the block's limits
include = ["signoff/alabaster_pcg_metal.limits.toml", "signoff/alabaster_pcg.limits.toml"]
# The patched copy of the RTL, model and bench that make builds from eco/metal/unconverged.patch
design = "build/metal/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/alabaster_pcg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alabaster_pcg_shift.sdc"]

# Every port is driven by a four-times buffer and loads 6 fF at the top level
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 6.0

# Shift mode keeps the functional port budgets against the slower shift clocks
[[timing.port]]
name = ["s_axis_*", "step_strobe"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# The bus reset's release is timed against hclk with the AHB input budget in both modes
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 5.6]

# Scan ports: the outside budget while shifting, a quarter of the core period in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[files]
synth = "build/metal/1_synth.v"
def = "build/metal/6_final.def"
gds = "build/metal/6_final.gds"

# Against the base's final layout. The revision is laid out by the base's flow from the patched copy, so its
# ports, pin shapes, pin order and outline are the base's; the rest of the layout is its own.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL ties scan_out low and leaves scan_in and scan_en unread"

# Clock-domain crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_bridge.acknowledge"]
reason = "four-phase handshake: the bus request and the core acknowledge each pass a two-stage synchronizer (sync_bit) into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_data"]
to = ["u_bridge.access_address", "u_bridge.access_write", "u_bridge.access_write_data"]
reason = "the bus side loads the held address and data before it raises the request and keeps them until the acknowledge returns; the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
to = ["u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.state"]
reason = "the core loads the read data and error flag before it raises the acknowledge and keeps them until the request falls; the bus side takes them once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset.first_stage", "u_bus_reset.second_stage"]
modes = ["func"]
reason = "the bus reset is asserted asynchronously and released through its own two-stage reset synchronizer for the bridge's bus side"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the bus side watches the synchronized core reset through a two-stage synchronizer (u_core_ready_sync), so that it answers with an error while the core is in reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.request", "u_ahb.state", "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.hrdata"]
modes = ["func"]
reason = "the AHB-Lite slave is reset by HRESETn itself, which the bus asserts asynchronously and releases in step with HCLK, so that the slave takes a transfer in the first cycle after the reset. The release has the AHB input delay and is timed by recovery and removal checks at these registers"

# Crossings in shift mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift"]
reason = "in scan mode the resets come straight from their ports, which the tester holds inactive while the chains shift"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's sequential/non-sequential bit carries no meaning for a slave that handles every transfer alike; only htrans[1] (active transfer) is read"
