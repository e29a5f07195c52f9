include = "signoff/ftnr.limits.toml"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/ftnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftnr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL declares the ports and ties scan_out low"

# PORTS THAT THE SPECIFICATION'S LIMITS DON'T LIST
# The resets are released on an edge of their own clock. rst_n keeps half the
# core period for the spread to the input stage and output registers at the two
# ends of the strip; hrst_n takes the AHB budget, like HRESETn.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hrst_n"
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tester drives and samples the chains at 100 MHz and keeps half of each
# cycle for itself.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan_en is held by case analysis in func, and scan_out is tied low there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift the functional ports keep their func budgets.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10


# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and no register is wider than 14 bits"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.apply_req", "u_ahb_regs.snap_req", "u_config_load.apply_ack", "u_config_load.core_configured", "u_config_load.snap_ack"]
reason = "four-phase apply and snapshot handshakes and the configured flag, each through an ftnr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hrst_n"]
to = ["u_config_load.u_fabric_reset_sync.u_sync.meta"]
reason = "the fabric reset is seen in the core only to clear its end of the handshakes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_ahb_regs.u_core_reset_sync.u_sync.meta"]
reason = "the core reset is seen in the fabric only to clear its end of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_target[*].target", "u_ahb_regs.g_init[*].init_i", "u_ahb_regs.g_init[*].init_q", "u_ahb_regs.cfg_step", "u_ahb_regs.g_sqtab[*].sqtab"]
reason = "configuration registers are held stable while the apply request is high and captured only on cfg_load, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_clear"]
reason = "held with the snapshot request and captured only when the core takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_load.snap_data"]
reason = "held while the snapshot acknowledge is high and copied only when the fabric sees the synchronized acknowledge"
