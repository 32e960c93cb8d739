include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.power.toml"]
name = "sf_slice_eco1"
design = "build/eco/design.json"

# in shift mode both clocks come from the tester at 10 ns in one phase; the func constraints never
# time them together, so there they stay unrelated
related_clocks = [["clk", "pclk"]]

[vars]
flow = "build/eco/flow"
start = "build/flow"

# the patched RTL resynthesized, so that equivalence proves the ECO netlist against the new function
[files]
synth = "build/eco/synth/sf_slice.synth.v"
def = "$flow/eco_final.def"
gds = "$flow/eco_final.gds"

# the ECO changes route-6 only where the patch needs it
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is an ECO on release 1.1's routed layout; the patch removes the cells of the decision that its new logic replaces and adds 48 registers on the register block's clock gates, and the re-stitch changes only scan links, which no kept item covers"
except = [
  # the 90 cells of the former migratory decision, swept by the netlist patch
  "_087818_",
  "_089991_",
  "_089992_",
  "_089993_",
  "_089994_",
  "_097321_",
  "_097322_",
  "_097410_",
  "_097411_",
  "_097412_",
  "_097413_",
  "_097414_",
  "_097415_",
  "_097416_",
  "_097417_",
  "_097418_",
  "_097419_",
  "_097420_",
  "_097421_",
  "_105016_",
  "_105057_",
  "_105058_",
  "_105059_",
  "_105060_",
  "_105061_",
  "_105067_",
  "_105068_",
  "_105074_",
  "_106217_",
  "_106218_",
  "_106219_",
  "_106220_",
  "_106222_",
  "_106223_",
  "_106224_",
  "_106225_",
  "_106226_",
  "_106227_",
  "_106228_",
  "_106229_",
  "_106230_",
  "_106231_",
  "_106232_",
  "_106475_",
  "_106476_",
  "_106477_",
  "_106478_",
  "_106479_",
  "_106480_",
  "_106481_",
  "_106482_",
  "_106483_",
  "_106484_",
  "_106485_",
  "_106486_",
  "_106487_",
  "_106488_",
  "_106489_",
  "_106490_",
  "_106491_",
  "_106492_",
  "_106493_",
  "_106494_",
  "_106495_",
  "_106496_",
  "_106497_",
  "_106498_",
  "_106499_",
  "_106500_",
  "_106501_",
  "_106502_",
  "_106503_",
  "_106504_",
  "_110605_",
  "_110606_",
  "_110607_",
  "_110608_",
  "_110609_",
  "_111086_",
  "_111087_",
  "_111088_",
  "_111089_",
  "_111090_",
  "_111091_",
  "_111092_",
  "_111093_",
  "_111094_",
  "_111095_",
  "_111180_",
  "_111181_",
  # the new sinks: MIG_MASK and its 16 bundle bits in config_hold behind pclk gates, and the
  # bundle copy cfg_mig_mask behind the core clock gate
  "u_csr.cfg_mig_mask[0]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[10]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[11]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[12]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[13]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[14]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[15]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[1]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[2]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[3]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[4]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[5]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[6]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[7]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[8]$_SDFFE_PP1P_",
  "u_csr.cfg_mig_mask[9]$_SDFFE_PP1P_",
  "u_csr.config_hold[10]$_DFFE_PP_",
  "u_csr.config_hold[11]$_DFFE_PP_",
  "u_csr.config_hold[12]$_DFFE_PP_",
  "u_csr.config_hold[13]$_DFFE_PP_",
  "u_csr.config_hold[14]$_DFFE_PP_",
  "u_csr.config_hold[15]$_DFFE_PP_",
  "u_csr.config_hold[16]$_DFFE_PP_",
  "u_csr.config_hold[17]$_DFFE_PP_",
  "u_csr.config_hold[18]$_DFFE_PP_",
  "u_csr.config_hold[19]$_DFFE_PP_",
  "u_csr.config_hold[20]$_DFFE_PP_",
  "u_csr.config_hold[5]$_DFFE_PP_",
  "u_csr.config_hold[6]$_DFFE_PP_",
  "u_csr.config_hold[7]$_DFFE_PP_",
  "u_csr.config_hold[8]$_DFFE_PP_",
  "u_csr.config_hold[9]$_DFFE_PP_",
  "u_csr.mig_mask[0]$_DFFE_PP_",
  "u_csr.mig_mask[10]$_DFFE_PP_",
  "u_csr.mig_mask[11]$_DFFE_PP_",
  "u_csr.mig_mask[12]$_DFFE_PP_",
  "u_csr.mig_mask[13]$_DFFE_PP_",
  "u_csr.mig_mask[14]$_DFFE_PP_",
  "u_csr.mig_mask[15]$_DFFE_PP_",
  "u_csr.mig_mask[1]$_DFFE_PP_",
  "u_csr.mig_mask[2]$_DFFE_PP_",
  "u_csr.mig_mask[3]$_DFFE_PP_",
  "u_csr.mig_mask[4]$_DFFE_PP_",
  "u_csr.mig_mask[5]$_DFFE_PP_",
  "u_csr.mig_mask[6]$_DFFE_PP_",
  "u_csr.mig_mask[7]$_DFFE_PP_",
  "u_csr.mig_mask[8]$_DFFE_PP_",
  "u_csr.mig_mask[9]$_DFFE_PP_",
]

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

# scan ports are idle in func, and are timed at half the core cycle so that no endpoint is left
# unconstrained there; the last chain's output counts from pclk at half the APB cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

# Sign-off adds macro_mw to each macro's own Liberty power, so each figure is the specification's
# per-macro power at full load (6, 3.5 and 2 mW) less the mean Liberty power of that macro in the
# full-load workload (1.557, 1.551 and 1.551 mW in power/instances.tsv of a run with nothing added).
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 4.44
macro_mw.fakeram_256x128 = 1.95
macro_mw.fakeram_256x64 = 0.45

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
sdc = ["constraints/sf_slice_func.sdc"]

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
