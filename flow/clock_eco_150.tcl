# Clock ECO settings of the 150 MHz grade on its routed layout (release 2.0). The grade's SRAM lead trim and hclk
# match run again after the changes, on leads as the clock check reads them (slow corner, no derates): the aim of
# 1.1 ns with derates is 1.05 ns there (specification, section Speed grade of 150 MHz).
set CLOCK_TUNE 1
set SRAM_CLOCK_LEAD 1.05
set SRAM_CLOCK_LEAD_TOLERANCE 0.05
# The key banks keep 0.02 ns over the clock check's floor of 0.94 ns. The other macros need only the fast corner's
# 0.34 ns for their input hold, about 0.78 ns at the slow corner, so their floor is 0.82 ns, and the error
# buffers' clock buffers may take a tap up to 0.35 ns later.
set SRAM_CLOCK_LEAD_MIN {u_key_bank* 0.96 * 0.82}
set CLOCK_SRAM_RETAP_LATE {u_err_buf* 0.35}
set HCLK_MATCH_TOLERANCE 0.05
# Any SRAM clock buffer may take a tap up to 0.3 ns earlier, whose longer lead the clock tuning trims.
set CLOCK_SRAM_RETAP_EARLY {* 0.3}
# Key bank 1's clock buffer takes its clock over about 1 mm of wire from a copy of the level-1 driver. A
# buf_16 there finds no room within 10 um and three rows, the nearest other tap with room under the fanout limit
# gives more slew, and a later tap or a repeater on that wire alone puts the key bank's lead under its floor. So
# long wires with one load take a repeater part of the way along, and where that costs a macro its lead floor, the
# registers give the lead back: their branches of the root net split off behind a buffer beside the root's driver,
# and the clock tuning then trims the leads over the aim and matches hclk.
set CLOCK_REPEATER_SIZES {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CLOCK_REPEATER_LEAD_BACK 1
