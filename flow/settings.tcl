# macros
set KEY_BANK_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist
set CT_BUF_MASTER RM_IHPSG13_1P_64x64_c2_bm_bist
set ERR_BUF_MASTER RM_IHPSG13_1P_256x16_c2_bm_bist

# scan
set SCAN_CHAINS 8
set SCAN_FLOPS {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set SCAN_LOCKUP_CELL sg13g2_dllrq_1
set SCAN_CHAIN_END_AVOID {*sync*}

# routing
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER TopMetal1
# share of each layer's tracks that global routing keeps free for the detailed router
set ROUTING_LAYER_ADJUSTMENT {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set TIE_CELLS {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
# fill without decap cells, whose Metal1 breaks the kit's spacing rule M1.b
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ANTENNA_DIODE sg13g2_antennanp
