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
from = ["u_bist.done", "u_bist.fail", "u_ctrl.st_bist_running"]
reason = "the BIST's levels, each bit through a two-flop synchronizer. bist_done and bist_fail change at one core edge and bist_running one core cycle later, and each path is bounded to one core period, so a change reaches hclk within two consecutive samples. The register interface keeps one hclk sample of all nine levels and takes all nine into its view only when two samples in a row agree, so a read shows only values that the core held"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.key_valid", "u_ctrl.st_busy", "u_reg_if.u_ahb_regs.irq_mask", "u_reg_if.u_ahb_regs.key_load_en", "u_reg_if.u_hs_ack.ack", "u_reg_if.u_hs_req.req", "u_reg_if.u_regs_core.irq_level"]
reason = "status and control levels that each mean one thing alone, and the request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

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
