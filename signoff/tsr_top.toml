# ============================================================================
# tsr_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/tsr_top.limits.toml"
design   = "designs/tsr_top.json"
patience = 3

[files]
synth = "build/tsr_top/1_synth.v"
def   = "build/tsr_top/final.def"
gds   = "build/tsr_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsr_top.shift.sdc"]

# ---------------------------------------------------------------- shift mode
# The specification's budgets hold in the functional mode; the shift mode keeps
# the same external delays at its 10 ns period.
[[timing.port]]
name      = ["rf_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["seq_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ---------------------------------------------------------------- other ports
[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the shader core's reset, asserted and released at any time and taken through its own two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
modes  = ["func"]
reason = "HRESETn, asserted and released at any time and taken through its own two-stage synchronizer on fab_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_fabric.image_request", "u_regs.u_fabric.snapshot_ack", "u_regs.u_core.image_ack", "u_regs.u_core.image_loaded", "u_regs.u_core.snapshot_request"]
reason = "request and acknowledge levels of the two register handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_fabric.image_word", "u_regs.u_core.snapshot_word"]
reason = "held words, loaded only while no send is in flight and read only after the synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan data enters only while scan_en is 1, in the shift mode; the functional mode never selects it"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[31]", "ahb_hrdata[30]", "ahb_hrdata[29]", "ahb_hrdata[28]", "ahb_hrdata[27]", "ahb_hrdata[26]", "ahb_hrdata[25]", "ahb_hrdata[24]", "ahb_hrdata[23]", "ahb_hrdata[22]", "ahb_hrdata[21]"]
reason = "zero wait states and OKAY always, and register bits above 20 read 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word-aligned accesses ignore the byte address, NONSEQ and SEQ are told apart by no register, and no register has a field above bit 7"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that end each scan chain where it changes clock tree or leaves a slice, added by the layout flow"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "tsr_slice"
lef  = "build/tsr_slice/views/tsr_slice.lef"
gds  = "build/tsr_slice/final.gds"
lib  = { slow = "build/tsr_slice/views/tsr_slice_SS.lib", typical = "build/tsr_slice/views/tsr_slice_TT.lib", fast = "build/tsr_slice/views/tsr_slice_FF.lib" }
