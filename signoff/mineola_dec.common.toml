[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-addressed and at most five bits wide, and SEQ and NONSEQ transfers are treated alike, so these AHB-Lite bits carry nothing the block uses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from one clock domain to the other, transparent on the low phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_bist.fail", "u_ctrl.key_valid", "u_ctrl.st_bist_running", "u_ctrl.st_busy", "u_reg_if.u_ahb_regs.irq_mask", "u_reg_if.u_ahb_regs.key_load_en", "u_reg_if.u_hs_ack.ack", "u_reg_if.u_hs_req.req", "u_reg_if.u_regs_core.irq_level"]
reason = "static status and control levels, and the request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rst_sync.stage"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_reg_if.u_sync_core_reset.meta"]
reason = "the register interface samples the core reset level, to answer core accesses with ERROR while it lasts"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_hs_req.wdata", "u_reg_if.u_hs_req.write", "u_reg_if.u_hs_req.select"]
reason = "request words are held from before the request rises until its acknowledge is seen, and the core acts on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_hs_ack.rdata"]
reason = "read data is held while the acknowledge is high, and the register interface takes it on the synchronized acknowledge"

[power]
# Feeds where a chip-level TopMetal2 grid of 300 um pitch would drop onto the block's TopMetal1 straps,
# rather than along the whole length of every strap, so that the block's share of the drop is not understated.
sources.VDD = [["TopMetal1", 35.36, 140.0], ["TopMetal1", 133.64, 140.0], ["TopMetal1", 231.92, 140.0], ["TopMetal1", 330.20, 140.0], ["TopMetal1", 428.48, 140.0], ["TopMetal1", 526.76, 140.0], ["TopMetal1", 625.04, 140.0], ["TopMetal1", 723.32, 140.0], ["TopMetal1", 821.60, 140.0], ["TopMetal1", 919.88, 140.0], ["TopMetal1", 1018.16, 140.0], ["TopMetal1", 1116.44, 140.0], ["TopMetal1", 1214.72, 140.0], ["TopMetal1", 1313.00, 140.0], ["TopMetal1", 1411.28, 140.0], ["TopMetal1", 1509.56, 140.0], ["TopMetal1", 1607.84, 140.0], ["TopMetal1", 1706.12, 140.0], ["TopMetal1", 1804.40, 140.0], ["TopMetal1", 1902.68, 140.0], ["TopMetal1", 2000.96, 140.0], ["TopMetal1", 2099.24, 140.0], ["TopMetal1", 2197.52, 140.0], ["TopMetal1", 2295.80, 140.0], ["TopMetal1", 35.36, 440.0], ["TopMetal1", 133.64, 440.0], ["TopMetal1", 231.92, 440.0], ["TopMetal1", 330.20, 440.0], ["TopMetal1", 428.48, 440.0], ["TopMetal1", 526.76, 440.0], ["TopMetal1", 625.04, 440.0], ["TopMetal1", 723.32, 440.0], ["TopMetal1", 821.60, 440.0], ["TopMetal1", 919.88, 440.0], ["TopMetal1", 1018.16, 440.0], ["TopMetal1", 1116.44, 440.0], ["TopMetal1", 1214.72, 440.0], ["TopMetal1", 1313.00, 440.0], ["TopMetal1", 1411.28, 440.0], ["TopMetal1", 1509.56, 440.0], ["TopMetal1", 1607.84, 440.0], ["TopMetal1", 1706.12, 440.0], ["TopMetal1", 1804.40, 440.0], ["TopMetal1", 1902.68, 440.0], ["TopMetal1", 2000.96, 440.0], ["TopMetal1", 2099.24, 440.0], ["TopMetal1", 2197.52, 440.0], ["TopMetal1", 2295.80, 440.0], ["TopMetal1", 35.36, 740.0], ["TopMetal1", 133.64, 740.0], ["TopMetal1", 231.92, 740.0], ["TopMetal1", 330.20, 740.0], ["TopMetal1", 428.48, 740.0], ["TopMetal1", 526.76, 740.0], ["TopMetal1", 625.04, 740.0], ["TopMetal1", 723.32, 740.0], ["TopMetal1", 821.60, 740.0], ["TopMetal1", 919.88, 740.0], ["TopMetal1", 1018.16, 740.0], ["TopMetal1", 1116.44, 740.0], ["TopMetal1", 1214.72, 740.0], ["TopMetal1", 1313.00, 740.0], ["TopMetal1", 1411.28, 740.0], ["TopMetal1", 1509.56, 740.0], ["TopMetal1", 1607.84, 740.0], ["TopMetal1", 1706.12, 740.0], ["TopMetal1", 1804.40, 740.0], ["TopMetal1", 1902.68, 740.0], ["TopMetal1", 2000.96, 740.0], ["TopMetal1", 2099.24, 740.0], ["TopMetal1", 2197.52, 740.0], ["TopMetal1", 2295.80, 740.0], ["TopMetal1", 35.36, 1040.0], ["TopMetal1", 133.64, 1040.0], ["TopMetal1", 231.92, 1040.0], ["TopMetal1", 330.20, 1040.0], ["TopMetal1", 428.48, 1040.0], ["TopMetal1", 526.76, 1040.0], ["TopMetal1", 625.04, 1040.0], ["TopMetal1", 723.32, 1040.0], ["TopMetal1", 821.60, 1040.0], ["TopMetal1", 919.88, 1040.0], ["TopMetal1", 1018.16, 1040.0], ["TopMetal1", 1116.44, 1040.0], ["TopMetal1", 1214.72, 1040.0], ["TopMetal1", 1313.00, 1040.0], ["TopMetal1", 1411.28, 1040.0], ["TopMetal1", 1509.56, 1040.0], ["TopMetal1", 1607.84, 1040.0], ["TopMetal1", 1706.12, 1040.0], ["TopMetal1", 1804.40, 1040.0], ["TopMetal1", 1902.68, 1040.0], ["TopMetal1", 2000.96, 1040.0], ["TopMetal1", 2099.24, 1040.0], ["TopMetal1", 2197.52, 1040.0], ["TopMetal1", 2295.80, 1040.0]]
sources.VSS = [["TopMetal1", 27.36, 140.0], ["TopMetal1", 125.64, 140.0], ["TopMetal1", 223.92, 140.0], ["TopMetal1", 322.20, 140.0], ["TopMetal1", 420.48, 140.0], ["TopMetal1", 518.76, 140.0], ["TopMetal1", 617.04, 140.0], ["TopMetal1", 715.32, 140.0], ["TopMetal1", 813.60, 140.0], ["TopMetal1", 911.88, 140.0], ["TopMetal1", 1010.16, 140.0], ["TopMetal1", 1108.44, 140.0], ["TopMetal1", 1206.72, 140.0], ["TopMetal1", 1305.00, 140.0], ["TopMetal1", 1403.28, 140.0], ["TopMetal1", 1501.56, 140.0], ["TopMetal1", 1599.84, 140.0], ["TopMetal1", 1698.12, 140.0], ["TopMetal1", 1796.40, 140.0], ["TopMetal1", 1894.68, 140.0], ["TopMetal1", 1992.96, 140.0], ["TopMetal1", 2091.24, 140.0], ["TopMetal1", 2189.52, 140.0], ["TopMetal1", 2287.80, 140.0], ["TopMetal1", 27.36, 440.0], ["TopMetal1", 125.64, 440.0], ["TopMetal1", 223.92, 440.0], ["TopMetal1", 322.20, 440.0], ["TopMetal1", 420.48, 440.0], ["TopMetal1", 518.76, 440.0], ["TopMetal1", 617.04, 440.0], ["TopMetal1", 715.32, 440.0], ["TopMetal1", 813.60, 440.0], ["TopMetal1", 911.88, 440.0], ["TopMetal1", 1010.16, 440.0], ["TopMetal1", 1108.44, 440.0], ["TopMetal1", 1206.72, 440.0], ["TopMetal1", 1305.00, 440.0], ["TopMetal1", 1403.28, 440.0], ["TopMetal1", 1501.56, 440.0], ["TopMetal1", 1599.84, 440.0], ["TopMetal1", 1698.12, 440.0], ["TopMetal1", 1796.40, 440.0], ["TopMetal1", 1894.68, 440.0], ["TopMetal1", 1992.96, 440.0], ["TopMetal1", 2091.24, 440.0], ["TopMetal1", 2189.52, 440.0], ["TopMetal1", 2287.80, 440.0], ["TopMetal1", 27.36, 740.0], ["TopMetal1", 125.64, 740.0], ["TopMetal1", 223.92, 740.0], ["TopMetal1", 322.20, 740.0], ["TopMetal1", 420.48, 740.0], ["TopMetal1", 518.76, 740.0], ["TopMetal1", 617.04, 740.0], ["TopMetal1", 715.32, 740.0], ["TopMetal1", 813.60, 740.0], ["TopMetal1", 911.88, 740.0], ["TopMetal1", 1010.16, 740.0], ["TopMetal1", 1108.44, 740.0], ["TopMetal1", 1206.72, 740.0], ["TopMetal1", 1305.00, 740.0], ["TopMetal1", 1403.28, 740.0], ["TopMetal1", 1501.56, 740.0], ["TopMetal1", 1599.84, 740.0], ["TopMetal1", 1698.12, 740.0], ["TopMetal1", 1796.40, 740.0], ["TopMetal1", 1894.68, 740.0], ["TopMetal1", 1992.96, 740.0], ["TopMetal1", 2091.24, 740.0], ["TopMetal1", 2189.52, 740.0], ["TopMetal1", 2287.80, 740.0], ["TopMetal1", 27.36, 1040.0], ["TopMetal1", 125.64, 1040.0], ["TopMetal1", 223.92, 1040.0], ["TopMetal1", 322.20, 1040.0], ["TopMetal1", 420.48, 1040.0], ["TopMetal1", 518.76, 1040.0], ["TopMetal1", 617.04, 1040.0], ["TopMetal1", 715.32, 1040.0], ["TopMetal1", 813.60, 1040.0], ["TopMetal1", 911.88, 1040.0], ["TopMetal1", 1010.16, 1040.0], ["TopMetal1", 1108.44, 1040.0], ["TopMetal1", 1206.72, 1040.0], ["TopMetal1", 1305.00, 1040.0], ["TopMetal1", 1403.28, 1040.0], ["TopMetal1", 1501.56, 1040.0], ["TopMetal1", 1599.84, 1040.0], ["TopMetal1", 1698.12, 1040.0], ["TopMetal1", 1796.40, 1040.0], ["TopMetal1", 1894.68, 1040.0], ["TopMetal1", 1992.96, 1040.0], ["TopMetal1", 2091.24, 1040.0], ["TopMetal1", 2189.52, 1040.0], ["TopMetal1", 2287.80, 1040.0]]

# budgets of the ports that the specification's targets leave open, as the interface description gives them
[[timing.port]]
name = ["err_tready", "bist_start", "scan_in"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["key_tready", "ct_tready", "bist_done", "bist_fail", "scan_out"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
