# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# In shift the tester drives and strobes every pin 8.0 ns from the clock edge. In functional mode the scan
# ports keep that share of the period of their chain's clock.
[[timing.port]]
name = ["rx0_valid", "rx0_first", "rx0_data", "rx1_valid", "rx1_first", "rx1_data",
        "ref0_valid", "ref0_first", "ref0_data", "ref1_valid", "ref1_first", "ref1_data",
        "tap0_ready", "tap1_ready", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
        "scan_en", "test_mode", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["rx0_ready", "rx1_ready", "ref0_ready", "ref1_ready", "tap0_valid", "tap0_data", "tap1_valid", "tap1_data",
        "hreadyout", "hresp", "hrdata", "irq", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0, 20]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_sender.request", "u_regs.u_status_sender.request"]
stages = 3
reason = "request toggles of the configuration and status handshakes, three stages on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_receiver.acknowledge", "u_regs.u_status_receiver.acknowledge"]
stages = 3
reason = "acknowledge toggles of the configuration and status handshakes, three stages on the sending clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_sender.data_out", "u_regs.u_status_sender.data_out"]
reason = "held stable from the request toggle until its acknowledge returns, and loaded through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fabric_released"]
to = ["u_regs.u_fabric_reset_sync.*"]
stages = 2
reason = "the fabric reset as seen by the core, from a fab_clk register that the reset clears, both edges in two stages, a synchronous clear of the core's crossing registers"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_regs.u_core_reset_sync.*"]
stages = 2
modes = ["func"]
reason = "the core reset as seen by the fabric, both edges in two stages, a synchronous clear of the fabric's crossing registers"

# In shift the tester holds both resets inactive (case analysis), so the bypassed synchronizers carry no crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through chest_reset_sync"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register file answers every transfer with OKAY and no wait state"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
         "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every transfer is a word access whatever hsize, and no register has a field above bit 23. A slave without wait states treats SEQ as NONSEQ."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# DECKS
# The kit's extra rules run on one core and take hours on a die of this size. A release of over
# 10,000 cells leaves them out, and so do the runs of this block.
[decks]
extra_rules = false

# POWER
# The feed points of the chip's TopMetal2 rails on the TopMetal1 straps are
# generated from each revision's layout (make power-sources) into a file of
# its own, signoff/chirk_chest.REVISION.power.toml.
[power]
mode = "func"
