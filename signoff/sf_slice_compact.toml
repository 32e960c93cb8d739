include = ["signoff/sf_slice_compact.limits.toml", "signoff/sf_slice.power.toml"]
design = "design.json"

# in shift mode both clocks come from the tester at 10 ns in one phase; the func constraints never
# time them together, so there they stay unrelated
related_clocks = [["clk", "pclk"]]

[vars]
flow = "build/flow"

[files]
synth = "build/synth/sf_slice.synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# scan ports are idle in func, and are timed at half the core cycle so that no endpoint is left
# unconstrained there; the last chain's output counts from pclk at half the APB cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

# Sign-off adds macro_mw to each macro's own Liberty power, so each figure is the specification's
# per-macro power at full load for this grade (7.0, 4.08 and 2.33 mW) less the mean Liberty power of
# that macro in the full-load workload at 714.2 ps (1.377, 1.370 and 1.370 mW in power/instances.tsv
# of the sign-off run of trial t4, runs/speed-1.rst).
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 5.62
macro_mw.fakeram_256x128 = 2.71
macro_mw.fakeram_256x64 = 0.96

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/sram_model.v", "tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_model.v", "tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_model.v", "tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_1p4g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the chains exist only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_request", "u_csr.read_request"]
reason = "configuration and counter-read requests from the APB side, four-phase levels into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_ack", "u_csr.read_ack", "u_csr.armed", "u_csr.config_needed"]
reason = "acknowledges and core status levels back to the APB side, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_hold", "u_csr.read_index", "u_csr.read_clear"]
reason = "configuration bundle and read index, held while the request is up and taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot"]
reason = "counter snapshot, held from the acknowledge until the request falls and taken on the APB side after its synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the clk flops to the pclk flops, open while clk is low so that shift holds across the two trees"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts a transfer on psel alone and answers in the access phase, so a transfer whose setup phase fell in the release of the APB reset synchronizer is still answered, and penable adds nothing that it needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than the sixteen low bits of a write (MIG_MASK; CTRL, THRESHOLD and the W1C bit of STATUS hold fewer), so the upper write-data bits are ignored"

[[allow]]
what = "unread_input"
names = ["srsp_data[0]"]
reason = "bit 0 of a snoop response's code only tells NoCopy (4'h0) from Clean (4'h1) and Dirty (4'h2) from DirtyShared (4'h3); since DirtyShared counts as Dirty both pairs lead to the same action, so no logic reads the bit"

[[fault]]
patch = "tests/cases/fault_fill_unreserved.patch"
fails = "bench"
