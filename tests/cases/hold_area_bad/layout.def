VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kiowa_dbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - u_core/sum_0 sg13g2_nand2_1 + PLACED ( 1920 3780 ) N ;
    - u_core/sum_1 sg13g2_nand2_1 + PLACED ( 3840 3780 ) N ;
    - u_core/sum_2 sg13g2_nand2_1 + PLACED ( 5760 3780 ) N ;
    - u_core/sum_3 sg13g2_nand2_1 + PLACED ( 7680 3780 ) N ;
    - u_core/carry_0 sg13g2_a21oi_1 + PLACED ( 9600 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1920 7560 ) FS ;
    - eco_hold2 sg13g2_buf_1 + PLACED ( 9600 7560 ) FS ;
    - hold_like_name sg13g2_buf_1 + PLACED ( 13440 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 15360 7560 ) FS ;
END COMPONENTS
END DESIGN
