# A recorded attempt on the 150 MHz configuration, run on its own as clock_eco_150_repeater (make
# g150-clock-eco-repeater): its settings with repeaters but without the lead given back by the registers. Every
# repeater that meets the aim on key bank 1's clock wire then puts that key bank's lead under its floor, so the pin
# sram_clock_buffer_4/A stays over the limit, listed here as open (run record Clock ECO of release 3.1 at 150 MHz).
source [file join [file dirname [info script]] clock_eco_150.tcl]
set CLOCK_REPEATER_LEAD_BACK 0
set CLOCK_ECO_OPEN {sram_clock_buffer_4/A}
