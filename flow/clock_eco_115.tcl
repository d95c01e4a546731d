# Clock ECO settings of the 115 MHz configuration on the routed layout of release 1.2. Its hold into the macros
# at the fast corner is thin (+0.060 ns into u_ct_buf at sign-off), so no SRAM clock lead may end more than 0.02 ns
# shorter than at the start (at the slow corner), and a lead that the tree's changes shorten is cured by an
# earlier tap. A longer lead costs only the macros' input setup, 3.9 ns or more at 115 MHz, so only a lead over
# 1.05 ns is trimmed by a tune buffer.
set CLOCK_TUNE 1
set SRAM_CLOCK_LEAD 1.0
set SRAM_CLOCK_LEAD_TOLERANCE 0.05
set SRAM_CLOCK_LEAD_KEEP 0.02
# A key bank's clock buffer may take a tap up to 0.02 ns later at the slow corner (under 0.01 ns at the fast
# corner), within the fast-corner hold into the key banks (+0.070 ns at least in release 1.2's sign-off).
set CLOCK_SRAM_RETAP_LATE {u_key_bank* 0.02}
# Any may take one up to 0.25 ns earlier, which the lead trim takes back over the aim.
set CLOCK_SRAM_RETAP_EARLY {* 0.25}
