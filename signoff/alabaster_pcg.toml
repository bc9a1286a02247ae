include = "signoff/alabaster_pcg.limits.toml"
design = "design.json"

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
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL ties scan_out low and leaves scan_in and scan_en unread"
