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
# Key bank 1's clock buffer takes its clock over about 1 mm from a copy of the level-1 driver beside it. A buf_16
# there finds no room within 10 um and three rows, the nearest other tap with room under the fanout limit arrives
# too early and gives more slew, a later tap would cut the lead under its floor, and a wide rule made such wires
# slower. The pin stays over the limit, listed here, and the clock check fails on it.
set CLOCK_ECO_OPEN {sram_clock_buffer_4/A}
