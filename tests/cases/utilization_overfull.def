VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 933280 535120 ) ;
COMPONENTS 20 ;
- sram_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 0 ) FS ;
- sram_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 0 ) FS ;
- sram_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 138780 ) N ;
- sram_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 138780 ) N ;
- sram_4 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 277560 ) FS ;
- sram_5 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 277560 ) FS ;
- sram_6 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 416340 ) N ;
- sram_7 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 416340 ) N ;
- cell_0 sg13g2_buf_4 + PLACED ( 10080 122560 ) N ;
- cell_1 sg13g2_buf_4 + PLACED ( 19680 122560 ) N ;
- cell_2 sg13g2_buf_4 + PLACED ( 29280 122560 ) N ;
- cell_3 sg13g2_buf_4 + PLACED ( 38880 122560 ) N ;
- cell_4 sg13g2_buf_4 + PLACED ( 48480 122560 ) N ;
- cell_5 sg13g2_buf_4 + PLACED ( 58080 122560 ) N ;
- cell_6 sg13g2_buf_4 + PLACED ( 67680 261340 ) N ;
- cell_7 sg13g2_buf_4 + PLACED ( 77280 261340 ) N ;
- cell_8 sg13g2_buf_4 + PLACED ( 86880 261340 ) N ;
- cell_9 sg13g2_buf_4 + PLACED ( 96480 261340 ) N ;
- cell_10 sg13g2_buf_4 + PLACED ( 106080 261340 ) N ;
- cell_11 sg13g2_buf_4 + PLACED ( 115680 261340 ) N ;
END COMPONENTS
END DESIGN
