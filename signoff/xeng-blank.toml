include = "signoff/xeng.limits.toml"

# The blanking revision's sources are the base's with eco/ applied, copied
# into build/blank by make blank-rtl
design = "build/blank/design.json"

# As for the base, the signed-off layout is the ECO's (flow variant eco)
[vars]
variant = "eco"

[files]
synth = "build/flow-blank/results/ihp-sg13g2/xeng/base/1_2_yosys.v"
odb = "build/flow-blank/results/ihp-sg13g2/xeng/$variant/6_final.odb"
gds = "build/flow-blank/results/ihp-sg13g2/xeng/$variant/6_final.gds"

# Power and area recovery: sign-off's power at typical on the workload, and
# the cell area of release 1.0 as a bound
[[goal]]
figure = "power_mw"
max = 62.0

[[goal]]
figure = "cell_area_um2"
max = 679545.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_shift.sdc"]

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register is 24 bits (BLANK_COUNTn); fields not listed read as zero (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits [1:0] are ignored and fields not listed ignore writes (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer is taken on PSEL in either phase, so the access phase is not needed (interface, APB transfers)"

# Crossings between clk and pclk, as in the base (interface, APB transfers;
# specification, APB crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser (xeng_sync) in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset reaches the APB side only through the pclk reset synchroniser of the core-reset flag (u_regs.u_core_flag)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "held fields: loaded on pclk only when a request starts and kept until it is acknowledged; the core uses them only in the cycle after its request synchroniser rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data: loaded by the core before it raises the acknowledge, and taken into apb_prdata only after the acknowledge synchroniser; it has no reset, so rst_n does not change it while the APB side takes it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# Outline, pins, macro placement and grid are the base's (statement of
# work, section 5), so the revision is held to the base's final layout
[frozen]
start = "build/flow-lanes2/results/ihp-sg13g2/xeng/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the outline, pins and TopMetal1 supply straps are the base's; only the logic and its routing below TopMetal1 change (statement of work, section 5)"

# The chip feeds the slice where its TopMetal2 straps land on the TopMetal1
# straps (integration document, "Power"). Written by scripts/power_sources.tcl
# from the floorplan database (make power-sources), the same as the base's.
[power]
sources.VDD = [
  ["TopMetal1", 50.400, 47.565],
  ["TopMetal1", 151.200, 47.565],
  ["TopMetal1", 252.000, 47.565],
  ["TopMetal1", 352.800, 47.565],
  ["TopMetal1", 453.600, 47.565],
  ["TopMetal1", 554.400, 47.565],
  ["TopMetal1", 655.200, 47.565],
  ["TopMetal1", 756.000, 47.565],
  ["TopMetal1", 856.800, 47.565],
  ["TopMetal1", 957.600, 47.565],
  ["TopMetal1", 1058.400, 47.565],
  ["TopMetal1", 1159.200, 47.565],
  ["TopMetal1", 1260.000, 47.565],
  ["TopMetal1", 1360.800, 47.565],
  ["TopMetal1", 1461.600, 47.565],
  ["TopMetal1", 1562.400, 47.565],
  ["TopMetal1", 1663.200, 47.565],
  ["TopMetal1", 1764.000, 47.565],
  ["TopMetal1", 50.400, 237.825],
  ["TopMetal1", 151.200, 237.825],
  ["TopMetal1", 252.000, 237.825],
  ["TopMetal1", 352.800, 237.825],
  ["TopMetal1", 453.600, 237.825],
  ["TopMetal1", 554.400, 237.825],
  ["TopMetal1", 655.200, 237.825],
  ["TopMetal1", 756.000, 237.825],
  ["TopMetal1", 856.800, 237.825],
  ["TopMetal1", 957.600, 237.825],
  ["TopMetal1", 1058.400, 237.825],
  ["TopMetal1", 1159.200, 237.825],
  ["TopMetal1", 1260.000, 237.825],
  ["TopMetal1", 1360.800, 237.825],
  ["TopMetal1", 1461.600, 237.825],
  ["TopMetal1", 1562.400, 237.825],
  ["TopMetal1", 1663.200, 237.825],
  ["TopMetal1", 1764.000, 237.825],
  ["TopMetal1", 50.400, 428.085],
  ["TopMetal1", 151.200, 428.085],
  ["TopMetal1", 252.000, 428.085],
  ["TopMetal1", 352.800, 428.085],
  ["TopMetal1", 453.600, 428.085],
  ["TopMetal1", 554.400, 428.085],
  ["TopMetal1", 655.200, 428.085],
  ["TopMetal1", 756.000, 428.085],
  ["TopMetal1", 856.800, 428.085],
  ["TopMetal1", 957.600, 428.085],
  ["TopMetal1", 1058.400, 428.085],
  ["TopMetal1", 1159.200, 428.085],
  ["TopMetal1", 1260.000, 428.085],
  ["TopMetal1", 1360.800, 428.085],
  ["TopMetal1", 1461.600, 428.085],
  ["TopMetal1", 1562.400, 428.085],
  ["TopMetal1", 1663.200, 428.085],
  ["TopMetal1", 1764.000, 428.085],
  ["TopMetal1", 50.400, 618.345],
  ["TopMetal1", 151.200, 618.345],
  ["TopMetal1", 252.000, 618.345],
  ["TopMetal1", 352.800, 618.345],
  ["TopMetal1", 453.600, 618.345],
  ["TopMetal1", 554.400, 618.345],
  ["TopMetal1", 655.200, 618.345],
  ["TopMetal1", 756.000, 618.345],
  ["TopMetal1", 856.800, 618.345],
  ["TopMetal1", 957.600, 618.345],
  ["TopMetal1", 1058.400, 618.345],
  ["TopMetal1", 1159.200, 618.345],
  ["TopMetal1", 1260.000, 618.345],
  ["TopMetal1", 1360.800, 618.345],
  ["TopMetal1", 1461.600, 618.345],
  ["TopMetal1", 1562.400, 618.345],
  ["TopMetal1", 1663.200, 618.345],
  ["TopMetal1", 1764.000, 618.345],
  ["TopMetal1", 50.400, 808.605],
  ["TopMetal1", 151.200, 808.605],
  ["TopMetal1", 252.000, 808.605],
  ["TopMetal1", 352.800, 808.605],
  ["TopMetal1", 453.600, 808.605],
  ["TopMetal1", 554.400, 808.605],
  ["TopMetal1", 655.200, 808.605],
  ["TopMetal1", 756.000, 808.605],
  ["TopMetal1", 856.800, 808.605],
  ["TopMetal1", 957.600, 808.605],
  ["TopMetal1", 1058.400, 808.605],
  ["TopMetal1", 1159.200, 808.605],
  ["TopMetal1", 1260.000, 808.605],
  ["TopMetal1", 1360.800, 808.605],
  ["TopMetal1", 1461.600, 808.605],
  ["TopMetal1", 1562.400, 808.605],
  ["TopMetal1", 1663.200, 808.605],
  ["TopMetal1", 1764.000, 808.605],
  ["TopMetal1", 50.400, 998.865],
  ["TopMetal1", 151.200, 998.865],
  ["TopMetal1", 252.000, 998.865],
  ["TopMetal1", 352.800, 998.865],
  ["TopMetal1", 453.600, 998.865],
  ["TopMetal1", 554.400, 998.865],
  ["TopMetal1", 655.200, 998.865],
  ["TopMetal1", 756.000, 998.865],
  ["TopMetal1", 856.800, 998.865],
  ["TopMetal1", 957.600, 998.865],
  ["TopMetal1", 1058.400, 998.865],
  ["TopMetal1", 1159.200, 998.865],
  ["TopMetal1", 1260.000, 998.865],
  ["TopMetal1", 1360.800, 998.865],
  ["TopMetal1", 1461.600, 998.865],
  ["TopMetal1", 1562.400, 998.865],
  ["TopMetal1", 1663.200, 998.865],
  ["TopMetal1", 1764.000, 998.865],
]
sources.VSS = [
  ["TopMetal1", 62.400, 142.695],
  ["TopMetal1", 163.200, 142.695],
  ["TopMetal1", 264.000, 142.695],
  ["TopMetal1", 364.800, 142.695],
  ["TopMetal1", 465.600, 142.695],
  ["TopMetal1", 566.400, 142.695],
  ["TopMetal1", 667.200, 142.695],
  ["TopMetal1", 768.000, 142.695],
  ["TopMetal1", 868.800, 142.695],
  ["TopMetal1", 969.600, 142.695],
  ["TopMetal1", 1070.400, 142.695],
  ["TopMetal1", 1171.200, 142.695],
  ["TopMetal1", 1272.000, 142.695],
  ["TopMetal1", 1372.800, 142.695],
  ["TopMetal1", 1473.600, 142.695],
  ["TopMetal1", 1574.400, 142.695],
  ["TopMetal1", 1675.200, 142.695],
  ["TopMetal1", 1776.000, 142.695],
  ["TopMetal1", 62.400, 332.955],
  ["TopMetal1", 163.200, 332.955],
  ["TopMetal1", 264.000, 332.955],
  ["TopMetal1", 364.800, 332.955],
  ["TopMetal1", 465.600, 332.955],
  ["TopMetal1", 566.400, 332.955],
  ["TopMetal1", 667.200, 332.955],
  ["TopMetal1", 768.000, 332.955],
  ["TopMetal1", 868.800, 332.955],
  ["TopMetal1", 969.600, 332.955],
  ["TopMetal1", 1070.400, 332.955],
  ["TopMetal1", 1171.200, 332.955],
  ["TopMetal1", 1272.000, 332.955],
  ["TopMetal1", 1372.800, 332.955],
  ["TopMetal1", 1473.600, 332.955],
  ["TopMetal1", 1574.400, 332.955],
  ["TopMetal1", 1675.200, 332.955],
  ["TopMetal1", 1776.000, 332.955],
  ["TopMetal1", 62.400, 523.215],
  ["TopMetal1", 163.200, 523.215],
  ["TopMetal1", 264.000, 523.215],
  ["TopMetal1", 364.800, 523.215],
  ["TopMetal1", 465.600, 523.215],
  ["TopMetal1", 566.400, 523.215],
  ["TopMetal1", 667.200, 523.215],
  ["TopMetal1", 768.000, 523.215],
  ["TopMetal1", 868.800, 523.215],
  ["TopMetal1", 969.600, 523.215],
  ["TopMetal1", 1070.400, 523.215],
  ["TopMetal1", 1171.200, 523.215],
  ["TopMetal1", 1272.000, 523.215],
  ["TopMetal1", 1372.800, 523.215],
  ["TopMetal1", 1473.600, 523.215],
  ["TopMetal1", 1574.400, 523.215],
  ["TopMetal1", 1675.200, 523.215],
  ["TopMetal1", 1776.000, 523.215],
  ["TopMetal1", 62.400, 713.475],
  ["TopMetal1", 163.200, 713.475],
  ["TopMetal1", 264.000, 713.475],
  ["TopMetal1", 364.800, 713.475],
  ["TopMetal1", 465.600, 713.475],
  ["TopMetal1", 566.400, 713.475],
  ["TopMetal1", 667.200, 713.475],
  ["TopMetal1", 768.000, 713.475],
  ["TopMetal1", 868.800, 713.475],
  ["TopMetal1", 969.600, 713.475],
  ["TopMetal1", 1070.400, 713.475],
  ["TopMetal1", 1171.200, 713.475],
  ["TopMetal1", 1272.000, 713.475],
  ["TopMetal1", 1372.800, 713.475],
  ["TopMetal1", 1473.600, 713.475],
  ["TopMetal1", 1574.400, 713.475],
  ["TopMetal1", 1675.200, 713.475],
  ["TopMetal1", 1776.000, 713.475],
  ["TopMetal1", 62.400, 903.735],
  ["TopMetal1", 163.200, 903.735],
  ["TopMetal1", 264.000, 903.735],
  ["TopMetal1", 364.800, 903.735],
  ["TopMetal1", 465.600, 903.735],
  ["TopMetal1", 566.400, 903.735],
  ["TopMetal1", 667.200, 903.735],
  ["TopMetal1", 768.000, 903.735],
  ["TopMetal1", 868.800, 903.735],
  ["TopMetal1", 969.600, 903.735],
  ["TopMetal1", 1070.400, 903.735],
  ["TopMetal1", 1171.200, 903.735],
  ["TopMetal1", 1272.000, 903.735],
  ["TopMetal1", 1372.800, 903.735],
  ["TopMetal1", 1473.600, 903.735],
  ["TopMetal1", 1574.400, 903.735],
  ["TopMetal1", 1675.200, 903.735],
  ["TopMetal1", 1776.000, 903.735],
  ["TopMetal1", 62.400, 1093.995],
  ["TopMetal1", 163.200, 1093.995],
  ["TopMetal1", 264.000, 1093.995],
  ["TopMetal1", 364.800, 1093.995],
  ["TopMetal1", 465.600, 1093.995],
  ["TopMetal1", 566.400, 1093.995],
  ["TopMetal1", 667.200, 1093.995],
  ["TopMetal1", 768.000, 1093.995],
  ["TopMetal1", 868.800, 1093.995],
  ["TopMetal1", 969.600, 1093.995],
  ["TopMetal1", 1070.400, 1093.995],
  ["TopMetal1", 1171.200, 1093.995],
  ["TopMetal1", 1272.000, 1093.995],
  ["TopMetal1", 1372.800, 1093.995],
  ["TopMetal1", 1473.600, 1093.995],
  ["TopMetal1", 1574.400, 1093.995],
  ["TopMetal1", 1675.200, 1093.995],
  ["TopMetal1", 1776.000, 1093.995],
]
