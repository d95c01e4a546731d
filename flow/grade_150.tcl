# Flow settings of the 150 MHz grade (core_clk at 6.667 ns), by stage. Each value replaces the default that the
# stage's script sets; a setting that is not named here keeps the value of the 115 MHz releases. Synthesis and
# every stage take the period from CORE_PERIOD, which the grade's make variables set.
set grade_settings [dict create]

# 1_floorplan: outline, macros and grid of release 1.2 (the same script and settings), and its pins, copied from
# the floorplan of the 115 MHz build (PIN_PLACEMENT_DEF, which make sets, since the pin placer follows the netlist)

# 3_cts: clock tree plan
# The key banks' read path binds: the 512x64 macro's clock-to-output of 6.44 ns, derated by 5 %, and the capture
# register's setup leave 6.667 ns only with a longer SRAM clock lead than release 1.2's 0.8 ns. The lead's
# derivation is in the specification, section Speed grade of 150 MHz.
dict set grade_settings 3_cts SRAM_CLOCK_LEAD 1.1
# The tree branches late, so the taps that could serve lie one or two buffer levels apart (0.23 and 0.37 ns).
# Each SRAM therefore takes the latest tap that arrives early enough, and the ECO stage trims its lead to the
# aim on the extracted layout. The buffer delay is the one measured at the slow corner on release 1.2, where a
# long wire reaches the SRAM buffer from its tap.
dict set grade_settings 3_cts SRAM_CLOCK_BUFFER_DELAY 0.3
dict set grade_settings 3_cts SRAM_CLOCK_TAP early

# 4_eco: timing ECO round on the routed database, with the flow's own extraction
# The kit's extraction rules are nominal, and sign-off's slow corner takes 12 % more capacitance, so the round
# keeps setup slack in hand.
dict set grade_settings 4_eco SETUP_SLACK_MARGIN 0.1
# Clock tuning before the repairs: the placement's estimates of the clock wires differ from the routed ones, so
# the hclk match and the SRAM clock leads are set here, on extracted wires, with delay buffers.
dict set grade_settings 4_eco CLOCK_TUNE 1
dict set grade_settings 4_eco SRAM_CLOCK_LEAD 1.1
dict set grade_settings 4_eco SRAM_CLOCK_LEAD_MIN 0.99
