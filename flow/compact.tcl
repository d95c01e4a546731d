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
# bank rows' start, which widens the west channel from 35 to 135 um of rows.
dict set grade_settings 1_floorplan CT_BUF_WEST_SHIFT 100.0

# 2_place: placement density and padding
# The cells at global placement fill about 63% of the core outside the macros and their halos (release 1.2: 44%),
# so the flow's density of 0.62 lies below the average and would leave the placer no room to spread the crowded
# key-equation corner.
dict set grade_settings 2_place PLACE_DENSITY 0.76
# No cell is padded: the first global route of this floorplan overflowed by 34 tracks and the one after the clock
# tree by 40, against 24 in release 1.2, and the detailed routes ended clean, so padding would only crowd the rest.
dict set grade_settings 2_place PLACE_PADDING {}
# the floorplan check's ceiling on cells and macros over the core, placed and routed (74.9% routed)
dict set grade_settings 2_place UTILIZATION_MAX 77
dict set grade_settings 2_place PLACE_GLOBAL_ROUTE 1

# 3_cts: clock tree
# Every pin of the tree must stay within 150 ps of slew at the slow and fast corners. The tree as built left some
# leaf, clock gate and SRAM buffer inputs at 150 to 245 ps on the routed layout. Drivers are therefore sized up, and
# clock gates buffered, once the SRAM and hclk buffers are in, until the estimates meet 110 ps, since the routed
# wires gave up to 35 ps more than the estimates on the same tree.
dict set grade_settings 3_cts CLOCK_SLEW_TARGET 0.11

# 4_eco: timing ECO round on the routed database, with the flow's own extraction
# Nets into and over the macros need sharper edges than the global routes promised, and each repair round reroutes
# a few of them. On the first routed layout the rounds went on with one to three nets each, through eight rounds,
# while no net broke a slew, load or fanout limit on the extracted wires: the repairs stayed within the 20% margin.
dict set grade_settings 4_eco ECO_ROUNDS 4
# The scan enable's buffer tree spans the whole core through single-drive inverters. On the first routed layout
# sign-off read 2.527 ns of slew into one of them at the slow corner against a limit of 2.507 ns, where the flow's
# nominal extraction had read less than the 2.0 ns that a 20% margin repairs, so repairs keep 40% in hand.
dict set grade_settings 4_eco SLEW_MARGIN 40
dict set grade_settings 4_eco ECO_ROUNDS_MARGIN_ONLY 1
