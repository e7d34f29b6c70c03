VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kiowa_dbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700000 1890000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5582 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 10080 1145340 N DO 5582 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_staging_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 333120 90300 ) W ;
    - u_staging_1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 532320 90300 ) W ;
    - u_pair_buffer_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 333120 960960 ) W ;
    - u_pair_buffer_1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 532320 960960 ) E ;
    - u_above_decision_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 880800 30240 ) FS ;
    - u_above_decision_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 880800 302400 ) N ;
    - u_above_chroma_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 880800 533820 ) FS ;
    - u_above_chroma_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 880800 805560 ) N ;
    - u_above_luma_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1700001 30240 ) FS ;
    - u_above_luma_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1700000 282400 ) N ;
    - u_above_luma_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1700000 533820 ) FS ;
    - u_above_luma_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1700000 1200000 ) N ;
    - u_recon_reg sg13g2_sdfrbpq_1 + PLACED ( 1200000 1000000 ) N ;
    - u_stray sg13g2_inv_1 + PLACED ( 2000000 1500000 ) N ;
    - u_recon.return_valid$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 100000 1700000 ) N ;
    - u_recon.return_data\[7\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 1710000 1598110 ) N ;
END COMPONENTS
PINS 4 ;
    - pred_valid + NET pred_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 500000 ) N ;
    - return_valid + NET return_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1000000 1889500 ) N ;
    - return_data[7] + NET return_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 1754500 1600000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1500000 1889500 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1755000 1134000 ) ( 2700000 1890000 ) ;
END BLOCKAGES
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_recon_reg SCD ) + USE SIGNAL ;
END NETS
END DESIGN
