# ============================================================================
# nance_dfe.toml : sign-off configuration of the equalizer block
# ============================================================================
include  = "signoff/nance_dfe.limits.toml"
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# The flow variant under judgement; -D variant=eco judges the ECO database
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/nance_dfe/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/nance_dfe/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/nance_dfe/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nance_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nance_dfe.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Clock and reset ports take the same driver as the data ports
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_4"

# Scan ports: held by case analysis in func, shifted at 25 MHz in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Functional ports keep their func budgets during shift
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Handshake levels from the core into the pclk synchronizers u_sync_alive,
# u_sync_loaded, u_sync_cfg_ack and u_sync_stat_req of u_cfg_apb
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.core_alive", "u_cfg_core.cfg_loaded", "u_cfg_core.cfg_ack", "u_cfg_core.stat_req"]
reason = "core state and handshake levels, each held until the other side answers, through dfe_sync in u_cfg_apb"

# Handshake levels from the APB side into the clk synchronizers u_sync_alive,
# u_sync_cfg_req and u_sync_stat_ack of u_cfg_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_apb.apb_alive", "u_cfg_apb.cfg_req", "u_cfg_apb.stat_ack"]
reason = "APB state and handshake levels, each held until the other side answers, through dfe_sync in u_cfg_core"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_apb.cfg_set"]
reason = "the committed set is held from request to acknowledge, and the core shadow loads it through u_cfg_core.u_gate_shadow, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.stat_data"]
reason = "the status snapshot is held from request to acknowledge, and the pclk mirrors load it on stat_load, enabled by the synchronized request"

# Raw resets reach only the release flops of dfe_reset_sync in functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop dfe_reset_sync of each domain"

# In shift the reset synchronizers pass the raw pins to every flop
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode hands the raw resets to the flops so that the tester controls them, and the tester holds both high while it shifts"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register of the map has bit 31, so it always reads 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is TRAIN0 [29:0], so bits 31 and 30 are never stored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement and rewire scan_out, which the RTL ties low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload,case=workload"
mode     = "func"

# Each TopMetal1 pin is fed at its ends and its middle only, because feeding
# the whole strap, the default, hides the drop along it. The two lists are
# generated by scripts/power_sources.tcl (make power-sources) from the
# floorplan database.
sources.VDD = [
    ["TopMetal1",    47.88,    11.52], ["TopMetal1",    47.88,   737.10], ["TopMetal1",    47.88,  1462.68],
    ["TopMetal1",    85.68,    11.52], ["TopMetal1",    85.68,   737.10], ["TopMetal1",    85.68,  1462.68],
    ["TopMetal1",   123.48,    11.52], ["TopMetal1",   123.48,   737.10], ["TopMetal1",   123.48,  1462.68],
    ["TopMetal1",   161.28,    11.52], ["TopMetal1",   161.28,   737.10], ["TopMetal1",   161.28,  1462.68],
    ["TopMetal1",   199.08,    11.52], ["TopMetal1",   199.08,   737.10], ["TopMetal1",   199.08,  1462.68],
    ["TopMetal1",   236.88,    11.52], ["TopMetal1",   236.88,   737.10], ["TopMetal1",   236.88,  1462.68],
    ["TopMetal1",   274.68,    11.52], ["TopMetal1",   274.68,   737.10], ["TopMetal1",   274.68,  1462.68],
    ["TopMetal1",   312.48,    11.52], ["TopMetal1",   312.48,   737.10], ["TopMetal1",   312.48,  1462.68],
    ["TopMetal1",   350.28,    11.52], ["TopMetal1",   350.28,   737.10], ["TopMetal1",   350.28,  1462.68],
    ["TopMetal1",   388.08,    11.52], ["TopMetal1",   388.08,   737.10], ["TopMetal1",   388.08,  1462.68],
    ["TopMetal1",   425.88,    11.52], ["TopMetal1",   425.88,   737.10], ["TopMetal1",   425.88,  1462.68],
    ["TopMetal1",   463.68,    11.52], ["TopMetal1",   463.68,   737.10], ["TopMetal1",   463.68,  1462.68],
    ["TopMetal1",   501.48,    11.52], ["TopMetal1",   501.48,   737.10], ["TopMetal1",   501.48,  1462.68],
    ["TopMetal1",   539.28,    11.52], ["TopMetal1",   539.28,   737.10], ["TopMetal1",   539.28,  1462.68],
    ["TopMetal1",   577.08,    11.52], ["TopMetal1",   577.08,   737.10], ["TopMetal1",   577.08,  1462.68],
    ["TopMetal1",   614.88,    11.52], ["TopMetal1",   614.88,   737.10], ["TopMetal1",   614.88,  1462.68],
    ["TopMetal1",   652.68,    11.52], ["TopMetal1",   652.68,   737.10], ["TopMetal1",   652.68,  1462.68],
    ["TopMetal1",   690.48,    11.52], ["TopMetal1",   690.48,   737.10], ["TopMetal1",   690.48,  1462.68],
    ["TopMetal1",   728.28,    11.52], ["TopMetal1",   728.28,   737.10], ["TopMetal1",   728.28,  1462.68],
    ["TopMetal1",   766.08,    11.52], ["TopMetal1",   766.08,   737.10], ["TopMetal1",   766.08,  1462.68],
    ["TopMetal1",   803.88,    11.52], ["TopMetal1",   803.88,   737.10], ["TopMetal1",   803.88,  1462.68],
    ["TopMetal1",   841.68,    11.52], ["TopMetal1",   841.68,   737.10], ["TopMetal1",   841.68,  1462.68],
    ["TopMetal1",   879.48,    11.52], ["TopMetal1",   879.48,   737.10], ["TopMetal1",   879.48,  1462.68],
    ["TopMetal1",   917.28,    11.52], ["TopMetal1",   917.28,   737.10], ["TopMetal1",   917.28,  1462.68],
    ["TopMetal1",   955.08,    11.52], ["TopMetal1",   955.08,   737.10], ["TopMetal1",   955.08,  1462.68],
    ["TopMetal1",   992.88,    11.52], ["TopMetal1",   992.88,   737.10], ["TopMetal1",   992.88,  1462.68],
    ["TopMetal1",  1030.68,    11.52], ["TopMetal1",  1030.68,   737.10], ["TopMetal1",  1030.68,  1462.68],
    ["TopMetal1",  1068.48,    11.52], ["TopMetal1",  1068.48,   737.10], ["TopMetal1",  1068.48,  1462.68],
    ["TopMetal1",  1106.28,    11.52], ["TopMetal1",  1106.28,   737.10], ["TopMetal1",  1106.28,  1462.68],
    ["TopMetal1",  1144.08,    11.52], ["TopMetal1",  1144.08,   737.10], ["TopMetal1",  1144.08,  1462.68],
    ["TopMetal1",  1181.88,    11.52], ["TopMetal1",  1181.88,   737.10], ["TopMetal1",  1181.88,  1462.68],
    ["TopMetal1",  1219.68,    11.52], ["TopMetal1",  1219.68,   737.10], ["TopMetal1",  1219.68,  1462.68],
    ["TopMetal1",  1257.48,    11.52], ["TopMetal1",  1257.48,   737.10], ["TopMetal1",  1257.48,  1462.68],
    ["TopMetal1",  1295.28,    11.52], ["TopMetal1",  1295.28,   737.10], ["TopMetal1",  1295.28,  1462.68],
    ["TopMetal1",  1333.08,    11.52], ["TopMetal1",  1333.08,   737.10], ["TopMetal1",  1333.08,  1462.68],
    ["TopMetal1",  1370.88,    11.52], ["TopMetal1",  1370.88,   737.10], ["TopMetal1",  1370.88,  1462.68],
    ["TopMetal1",  1408.68,    11.52], ["TopMetal1",  1408.68,   737.10], ["TopMetal1",  1408.68,  1462.68],
    ["TopMetal1",  1446.48,    11.52], ["TopMetal1",  1446.48,   737.10], ["TopMetal1",  1446.48,  1462.68],
    ["TopMetal1",  1484.28,    11.52], ["TopMetal1",  1484.28,   737.10], ["TopMetal1",  1484.28,  1462.68],
    ["TopMetal1",  1522.08,    11.52], ["TopMetal1",  1522.08,   737.10], ["TopMetal1",  1522.08,  1462.68],
    ["TopMetal1",  1559.88,    11.52], ["TopMetal1",  1559.88,   737.10], ["TopMetal1",  1559.88,  1462.68],
    ["TopMetal1",  1597.68,    11.52], ["TopMetal1",  1597.68,   737.10], ["TopMetal1",  1597.68,  1462.68],
    ["TopMetal1",  1635.48,    11.52], ["TopMetal1",  1635.48,   737.10], ["TopMetal1",  1635.48,  1462.68],
    ["TopMetal1",  1673.28,    11.52], ["TopMetal1",  1673.28,   737.10], ["TopMetal1",  1673.28,  1462.68],
    ["TopMetal1",  1711.08,    11.52], ["TopMetal1",  1711.08,   737.10], ["TopMetal1",  1711.08,  1462.68],
    ["TopMetal1",  1748.88,    11.52], ["TopMetal1",  1748.88,   737.10], ["TopMetal1",  1748.88,  1462.68],
    ["TopMetal1",  1786.68,    11.52], ["TopMetal1",  1786.68,   737.10], ["TopMetal1",  1786.68,  1462.68],
    ["TopMetal1",  1824.48,    11.52], ["TopMetal1",  1824.48,   737.10], ["TopMetal1",  1824.48,  1462.68],
    ["TopMetal1",  1862.28,    11.52], ["TopMetal1",  1862.28,   737.10], ["TopMetal1",  1862.28,  1462.68],
    ["TopMetal1",  1900.08,    11.52], ["TopMetal1",  1900.08,   737.10], ["TopMetal1",  1900.08,  1462.68],
    ["TopMetal1",  1937.88,    11.52], ["TopMetal1",  1937.88,   737.10], ["TopMetal1",  1937.88,  1462.68],
    ["TopMetal1",  1975.68,    11.52], ["TopMetal1",  1975.68,   737.10], ["TopMetal1",  1975.68,  1462.68],
    ["TopMetal1",  2013.48,    11.52], ["TopMetal1",  2013.48,   737.10], ["TopMetal1",  2013.48,  1462.68],
    ["TopMetal1",  2051.28,    11.52], ["TopMetal1",  2051.28,   737.10], ["TopMetal1",  2051.28,  1462.68],
    ["TopMetal1",  2089.08,    11.52], ["TopMetal1",  2089.08,   737.10], ["TopMetal1",  2089.08,  1462.68],
    ["TopMetal1",  2126.88,    11.52], ["TopMetal1",  2126.88,   737.10], ["TopMetal1",  2126.88,  1462.68],
    ["TopMetal1",  2164.68,    11.52], ["TopMetal1",  2164.68,   737.10], ["TopMetal1",  2164.68,  1462.68],
]
sources.VSS = [
    ["TopMetal1",    28.98,    11.11], ["TopMetal1",    28.98,   737.10], ["TopMetal1",    28.98,  1463.09],
    ["TopMetal1",    66.78,    11.11], ["TopMetal1",    66.78,   737.10], ["TopMetal1",    66.78,  1463.09],
    ["TopMetal1",   104.58,    11.11], ["TopMetal1",   104.58,   737.10], ["TopMetal1",   104.58,  1463.09],
    ["TopMetal1",   142.38,    11.11], ["TopMetal1",   142.38,   737.10], ["TopMetal1",   142.38,  1463.09],
    ["TopMetal1",   180.18,    11.11], ["TopMetal1",   180.18,   737.10], ["TopMetal1",   180.18,  1463.09],
    ["TopMetal1",   217.98,    11.11], ["TopMetal1",   217.98,   737.10], ["TopMetal1",   217.98,  1463.09],
    ["TopMetal1",   255.78,    11.11], ["TopMetal1",   255.78,   737.10], ["TopMetal1",   255.78,  1463.09],
    ["TopMetal1",   293.58,    11.11], ["TopMetal1",   293.58,   737.10], ["TopMetal1",   293.58,  1463.09],
    ["TopMetal1",   331.38,    11.11], ["TopMetal1",   331.38,   737.10], ["TopMetal1",   331.38,  1463.09],
    ["TopMetal1",   369.18,    11.11], ["TopMetal1",   369.18,   737.10], ["TopMetal1",   369.18,  1463.09],
    ["TopMetal1",   406.98,    11.11], ["TopMetal1",   406.98,   737.10], ["TopMetal1",   406.98,  1463.09],
    ["TopMetal1",   444.78,    11.11], ["TopMetal1",   444.78,   737.10], ["TopMetal1",   444.78,  1463.09],
    ["TopMetal1",   482.58,    11.11], ["TopMetal1",   482.58,   737.10], ["TopMetal1",   482.58,  1463.09],
    ["TopMetal1",   520.38,    11.11], ["TopMetal1",   520.38,   737.10], ["TopMetal1",   520.38,  1463.09],
    ["TopMetal1",   558.18,    11.11], ["TopMetal1",   558.18,   737.10], ["TopMetal1",   558.18,  1463.09],
    ["TopMetal1",   595.98,    11.52], ["TopMetal1",   595.98,   737.30], ["TopMetal1",   595.98,  1463.09],
    ["TopMetal1",   633.78,    11.52], ["TopMetal1",   633.78,   737.30], ["TopMetal1",   633.78,  1463.09],
    ["TopMetal1",   671.58,    11.52], ["TopMetal1",   671.58,   737.30], ["TopMetal1",   671.58,  1463.09],
    ["TopMetal1",   709.38,    11.52], ["TopMetal1",   709.38,   737.30], ["TopMetal1",   709.38,  1463.09],
    ["TopMetal1",   747.18,    11.52], ["TopMetal1",   747.18,   737.10], ["TopMetal1",   747.18,  1462.68],
    ["TopMetal1",   784.98,    11.52], ["TopMetal1",   784.98,   737.10], ["TopMetal1",   784.98,  1462.68],
    ["TopMetal1",   822.78,    11.52], ["TopMetal1",   822.78,   737.10], ["TopMetal1",   822.78,  1462.68],
    ["TopMetal1",   860.58,    11.52], ["TopMetal1",   860.58,   737.10], ["TopMetal1",   860.58,  1462.68],
    ["TopMetal1",   898.38,    11.52], ["TopMetal1",   898.38,   737.10], ["TopMetal1",   898.38,  1462.68],
    ["TopMetal1",   936.18,    11.52], ["TopMetal1",   936.18,   737.10], ["TopMetal1",   936.18,  1462.68],
    ["TopMetal1",   973.98,    11.52], ["TopMetal1",   973.98,   737.10], ["TopMetal1",   973.98,  1462.68],
    ["TopMetal1",  1011.78,    11.52], ["TopMetal1",  1011.78,   737.10], ["TopMetal1",  1011.78,  1462.68],
    ["TopMetal1",  1049.58,    11.52], ["TopMetal1",  1049.58,   737.10], ["TopMetal1",  1049.58,  1462.68],
    ["TopMetal1",  1087.38,    11.52], ["TopMetal1",  1087.38,   737.10], ["TopMetal1",  1087.38,  1462.68],
    ["TopMetal1",  1125.18,    11.52], ["TopMetal1",  1125.18,   737.10], ["TopMetal1",  1125.18,  1462.68],
    ["TopMetal1",  1162.98,    11.52], ["TopMetal1",  1162.98,   737.10], ["TopMetal1",  1162.98,  1462.68],
    ["TopMetal1",  1200.78,    11.52], ["TopMetal1",  1200.78,   737.10], ["TopMetal1",  1200.78,  1462.68],
    ["TopMetal1",  1238.58,    11.52], ["TopMetal1",  1238.58,   737.10], ["TopMetal1",  1238.58,  1462.68],
    ["TopMetal1",  1276.38,    11.52], ["TopMetal1",  1276.38,   737.10], ["TopMetal1",  1276.38,  1462.68],
    ["TopMetal1",  1314.18,    11.52], ["TopMetal1",  1314.18,   737.10], ["TopMetal1",  1314.18,  1462.68],
    ["TopMetal1",  1351.98,    11.52], ["TopMetal1",  1351.98,   737.10], ["TopMetal1",  1351.98,  1462.68],
    ["TopMetal1",  1389.78,    11.52], ["TopMetal1",  1389.78,   737.10], ["TopMetal1",  1389.78,  1462.68],
    ["TopMetal1",  1427.58,    11.52], ["TopMetal1",  1427.58,   737.10], ["TopMetal1",  1427.58,  1462.68],
    ["TopMetal1",  1465.38,    11.52], ["TopMetal1",  1465.38,   737.10], ["TopMetal1",  1465.38,  1462.68],
    ["TopMetal1",  1503.18,    11.52], ["TopMetal1",  1503.18,   737.10], ["TopMetal1",  1503.18,  1462.68],
    ["TopMetal1",  1540.98,    11.52], ["TopMetal1",  1540.98,   737.10], ["TopMetal1",  1540.98,  1462.68],
    ["TopMetal1",  1578.78,    11.52], ["TopMetal1",  1578.78,   737.10], ["TopMetal1",  1578.78,  1462.68],
    ["TopMetal1",  1616.58,    11.52], ["TopMetal1",  1616.58,   737.10], ["TopMetal1",  1616.58,  1462.68],
    ["TopMetal1",  1654.38,    11.52], ["TopMetal1",  1654.38,   737.10], ["TopMetal1",  1654.38,  1462.68],
    ["TopMetal1",  1692.18,    11.52], ["TopMetal1",  1692.18,   737.10], ["TopMetal1",  1692.18,  1462.68],
    ["TopMetal1",  1729.98,    11.52], ["TopMetal1",  1729.98,   737.10], ["TopMetal1",  1729.98,  1462.68],
    ["TopMetal1",  1767.78,    11.52], ["TopMetal1",  1767.78,   737.10], ["TopMetal1",  1767.78,  1462.68],
    ["TopMetal1",  1805.58,    11.52], ["TopMetal1",  1805.58,   737.10], ["TopMetal1",  1805.58,  1462.68],
    ["TopMetal1",  1843.38,    11.52], ["TopMetal1",  1843.38,   737.10], ["TopMetal1",  1843.38,  1462.68],
    ["TopMetal1",  1881.18,    11.52], ["TopMetal1",  1881.18,   737.10], ["TopMetal1",  1881.18,  1462.68],
    ["TopMetal1",  1918.98,    11.52], ["TopMetal1",  1918.98,   737.10], ["TopMetal1",  1918.98,  1462.68],
    ["TopMetal1",  1956.78,    11.52], ["TopMetal1",  1956.78,   737.10], ["TopMetal1",  1956.78,  1462.68],
    ["TopMetal1",  1994.58,    11.52], ["TopMetal1",  1994.58,   737.10], ["TopMetal1",  1994.58,  1462.68],
    ["TopMetal1",  2032.38,    11.52], ["TopMetal1",  2032.38,   737.10], ["TopMetal1",  2032.38,  1462.68],
    ["TopMetal1",  2070.18,    11.52], ["TopMetal1",  2070.18,   737.10], ["TopMetal1",  2070.18,  1462.68],
    ["TopMetal1",  2107.98,    11.52], ["TopMetal1",  2107.98,   737.10], ["TopMetal1",  2107.98,  1462.68],
    ["TopMetal1",  2145.78,    11.52], ["TopMetal1",  2145.78,   737.10], ["TopMetal1",  2145.78,  1462.68],
    ["TopMetal1",  2183.58,    11.52], ["TopMetal1",  2183.58,   737.10], ["TopMetal1",  2183.58,  1462.68],
]

