# Flow settings of the compact derivative (mineola_dec_compact), by stage. Each value replaces the default that the
# stage's script sets; a setting that is not named here keeps the value of the 115 MHz releases. The derivative
# implements the RTL of release 1.2 at 115 MHz in an outline sized for 65% starting utilization; the derivation
# of every figure below is in the specification, section Compact derivative.
set grade_settings [dict create]

# 1_floorplan: outline
# 1.344 mm2 of synthesized cells and macros (the derivative's own netlist) at 65% need a core of 2.068 mm2: at 2:1,
# 269 rows of 3.78 um (1,016.82 um) by 4,236 sites of 0.48 um (2,033.28 um), 65.0%. The core's corner snaps to
# (15.36, 15.12) um on the site grid, and the die leaves at least 15 um beyond the core on every side.
dict set grade_settings 1_floorplan DIE_AREA {0.0 0.0 2063.65 1046.95}
# Macros keep release 1.2's arrangement and offsets (rows 60 um inside the west edge, a 30 um slot, 10 um halos),
# so the band between the bank rows and the area east of them shrink with the outline. Pins keep release 1.2's
# sides and order, mapped onto the shorter edges (PIN_ORDER_DEF, which make sets).
# The first global route overflowed around both ends of the ciphertext buffer, where the input streams from the
# west pins and the traffic between the halves of the band squeeze past it. The buffer moves 100 um east of the
# bank rows' start, which widens the west channel from 35 to 135 um of rows, and turns its pins north, towards the
# syndrome array that reads it, which the placer puts under banks 0 and 1, whose entries it also reads.
dict set grade_settings 1_floorplan CT_BUF_WEST_SHIFT 100.0
dict set grade_settings 1_floorplan CT_BUF_ORIENT MX

# 2_place: placement density and padding
# The cells at global placement fill about 63% of the core outside the macros and their halos (release 1.2: 44%),
# so the flow's density of 0.62 lies below the average and would leave the placer no room to spread the crowded
# key-equation corner.
dict set grade_settings 2_place PLACE_DENSITY 0.76
dict set grade_settings 2_place UTILIZATION_MAX 75
dict set grade_settings 2_place PLACE_GLOBAL_ROUTE 1

# 4_eco: timing ECO round on the routed database, with the flow's own extraction
# Nets that cross the macros on Metal5 and TopMetal1 need sharper edges than the global routes promised, and each
# repair round reroutes a few of them; on the first routed layout three rounds left 3, 3 and 2 nets to repair.
dict set grade_settings 4_eco ECO_ROUNDS 8
