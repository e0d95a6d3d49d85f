# Oahu-MLSE sign-off configuration of the power re-spin (release 2.0)

include = "signoff/oahu_mlse_r2.limits.toml"
design = "r2/design.json"

# The level's build folder, the kit-update ECO's folder that holds the
# updated kit, and the coded-mode ECO whose pins and outline it keeps
[vars]
build = "build/r2"
eco = "build/eco"
coded = "build/coded"

# Updated kit: Liberty without the banned cells, and extraction rules with
# the raised wire capacitance, as written for the kit-update ECO
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "$eco/kit/rcx_patterns.rules"
lib = [
    "$eco/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
    "$eco/kit/lib/fakeram_256x128.lib",
]

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "$eco/kit/rcx_patterns.rules"
lib = [
    "$eco/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
    "$eco/kit/lib/fakeram_256x128.lib",
]

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "$eco/kit/rcx_patterns.rules"
lib = [
    "$eco/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
    "$eco/kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
    "$eco/kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "$eco/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
    "$eco/kit/lib/fakeram_256x128.lib",
]

# Synthesis and final layout of the level
[files]
synth = "$build/synth/oahu_mlse.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# Supply bumps
# Two rows of 10 um bumps, at y = 31 and 85 um, one on each M9 strap, with
# VDD and VSS taking turns along a row and between the rows. Each bump feeds
# its strap at three points under its pad.
[power]
sources.VDD = [
    ["M9", 9.16, 27.0], ["M9", 9.16, 31.0], ["M9", 9.16, 35.0],
    ["M9", 52.36, 27.0], ["M9", 52.36, 31.0], ["M9", 52.36, 35.0],
    ["M9", 95.56, 27.0], ["M9", 95.56, 31.0], ["M9", 95.56, 35.0],
    ["M9", 138.76, 27.0], ["M9", 138.76, 31.0], ["M9", 138.76, 35.0],
    ["M9", 181.96, 27.0], ["M9", 181.96, 31.0], ["M9", 181.96, 35.0],
    ["M9", 225.16, 27.0], ["M9", 225.16, 31.0], ["M9", 225.16, 35.0],
    ["M9", 268.36, 27.0], ["M9", 268.36, 31.0], ["M9", 268.36, 35.0],
    ["M9", 311.56, 27.0], ["M9", 311.56, 31.0], ["M9", 311.56, 35.0],
    ["M9", 30.76, 81.0], ["M9", 30.76, 85.0], ["M9", 30.76, 89.0],
    ["M9", 73.96, 81.0], ["M9", 73.96, 85.0], ["M9", 73.96, 89.0],
    ["M9", 117.16, 81.0], ["M9", 117.16, 85.0], ["M9", 117.16, 89.0],
    ["M9", 160.36, 81.0], ["M9", 160.36, 85.0], ["M9", 160.36, 89.0],
    ["M9", 203.56, 81.0], ["M9", 203.56, 85.0], ["M9", 203.56, 89.0],
    ["M9", 246.76, 81.0], ["M9", 246.76, 85.0], ["M9", 246.76, 89.0],
    ["M9", 289.96, 81.0], ["M9", 289.96, 85.0], ["M9", 289.96, 89.0],
    ["M9", 333.16, 81.0], ["M9", 333.16, 85.0], ["M9", 333.16, 89.0],
]
sources.VSS = [
    ["M9", 27.76, 27.0], ["M9", 27.76, 31.0], ["M9", 27.76, 35.0],
    ["M9", 70.96, 27.0], ["M9", 70.96, 31.0], ["M9", 70.96, 35.0],
    ["M9", 114.16, 27.0], ["M9", 114.16, 31.0], ["M9", 114.16, 35.0],
    ["M9", 157.36, 27.0], ["M9", 157.36, 31.0], ["M9", 157.36, 35.0],
    ["M9", 200.56, 27.0], ["M9", 200.56, 31.0], ["M9", 200.56, 35.0],
    ["M9", 243.76, 27.0], ["M9", 243.76, 31.0], ["M9", 243.76, 35.0],
    ["M9", 286.96, 27.0], ["M9", 286.96, 31.0], ["M9", 286.96, 35.0],
    ["M9", 330.16, 27.0], ["M9", 330.16, 31.0], ["M9", 330.16, 35.0],
    ["M9", 6.16, 81.0], ["M9", 6.16, 85.0], ["M9", 6.16, 89.0],
    ["M9", 49.36, 81.0], ["M9", 49.36, 85.0], ["M9", 49.36, 89.0],
    ["M9", 92.56, 81.0], ["M9", 92.56, 85.0], ["M9", 92.56, 89.0],
    ["M9", 135.76, 81.0], ["M9", 135.76, 85.0], ["M9", 135.76, 89.0],
    ["M9", 178.96, 81.0], ["M9", 178.96, 85.0], ["M9", 178.96, 89.0],
    ["M9", 222.16, 81.0], ["M9", 222.16, 85.0], ["M9", 222.16, 89.0],
    ["M9", 265.36, 81.0], ["M9", 265.36, 85.0], ["M9", 265.36, 89.0],
    ["M9", 308.56, 81.0], ["M9", 308.56, 85.0], ["M9", 308.56, 89.0],
]

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Kit macro with a model that writes whole words
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

# Scan ports in functional use: the budget of their edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.49]

# Tester budget in scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_regs.core_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each through mlse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_addr", "u_reg_bridge.core_wdata", "u_reg_bridge.core_write"]
reason = "access fields loaded with the request and held while it is up; clk_core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data loaded with the access and held until the request falls, through a core reset too; clk_reg loads it only after the synchronized acknowledge (assertion in make r2-port-cases, case reg_reset_race)"

# Reset pins, asynchronous at the pins and synchronized in mlse_reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin reaches only the first stage of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "the register reset pin reaches only the first stage of its synchronizer"

# The re-spin drops into the top of release 1.2, so it keeps that
# database's ports, pins, pin order and outline. Its logic and placement
# are new by design.
[frozen]
start = "$coded/layout/coded_5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "re-spin from RTL with release 1.2's function, whose layout must take the place of release 1.2's in the same top; logic, cells and placement are new by design"
