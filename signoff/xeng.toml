include = "signoff/xeng.limits.toml"
design = "design.json"

[files]
synth = "build/flow-lanes2/results/ihp-sg13g2/xeng/base/1_2_yosys.v"
odb = "build/flow-lanes2/results/ihp-sg13g2/xeng/base/6_final.odb"
gds = "build/flow-lanes2/results/ihp-sg13g2/xeng/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[fault]]
patch = "tests/faults/fourstate_unreset.patch"
command = "scripts/fourstate.sh build/fault-fourstate"
says = "FOURSTATE FAIL"
