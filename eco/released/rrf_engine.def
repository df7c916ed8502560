# written by flow/released_floorplan.tcl from the final layout of release 1.2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrf_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1486080 840420 ) ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - g_bank\[1\].u_bank.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 436800 0 ) FS ;
    - g_bank\[2\].u_bank.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 218780 ) N ;
    - g_bank\[3\].u_bank.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 436800 218780 ) N ;
    - u_hit_store.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1069440 621640 ) N ;
END COMPONENTS
PINS 221 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1179840 840060 ) N ;
    - config_address[0] + NET config_address[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 893760 840060 ) N ;
    - config_address[1] + NET config_address[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 893760 840060 ) N ;
    - config_address[2] + NET config_address[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 894240 840060 ) N ;
    - config_address[3] + NET config_address[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 894240 840060 ) N ;
    - config_address[4] + NET config_address[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 894720 840060 ) N ;
    - config_address[5] + NET config_address[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 894720 840060 ) N ;
    - config_address[6] + NET config_address[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895200 840060 ) N ;
    - config_address[7] + NET config_address[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895200 840060 ) N ;
    - config_enable + NET config_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 948960 840060 ) N ;
    - config_read_data[0] + NET config_read_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895680 840060 ) N ;
    - config_read_data[10] + NET config_read_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895680 840060 ) N ;
    - config_read_data[11] + NET config_read_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 896160 840060 ) N ;
    - config_read_data[12] + NET config_read_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 896160 840060 ) N ;
    - config_read_data[13] + NET config_read_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 896640 840060 ) N ;
    - config_read_data[14] + NET config_read_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 896640 840060 ) N ;
    - config_read_data[15] + NET config_read_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897120 840060 ) N ;
    - config_read_data[16] + NET config_read_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897120 840060 ) N ;
    - config_read_data[17] + NET config_read_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897600 840060 ) N ;
    - config_read_data[18] + NET config_read_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897600 840060 ) N ;
    - config_read_data[19] + NET config_read_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898080 840060 ) N ;
    - config_read_data[1] + NET config_read_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898080 840060 ) N ;
    - config_read_data[20] + NET config_read_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898560 840060 ) N ;
    - config_read_data[21] + NET config_read_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898560 840060 ) N ;
    - config_read_data[22] + NET config_read_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899040 840060 ) N ;
    - config_read_data[23] + NET config_read_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899040 840060 ) N ;
    - config_read_data[24] + NET config_read_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899520 840060 ) N ;
    - config_read_data[25] + NET config_read_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899520 840060 ) N ;
    - config_read_data[26] + NET config_read_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 840060 ) N ;
    - config_read_data[27] + NET config_read_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 840060 ) N ;
    - config_read_data[28] + NET config_read_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900480 840060 ) N ;
    - config_read_data[29] + NET config_read_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900480 840060 ) N ;
    - config_read_data[2] + NET config_read_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900960 840060 ) N ;
    - config_read_data[30] + NET config_read_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902400 840060 ) N ;
    - config_read_data[31] + NET config_read_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900960 840060 ) N ;
    - config_read_data[3] + NET config_read_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901440 840060 ) N ;
    - config_read_data[4] + NET config_read_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901440 840060 ) N ;
    - config_read_data[5] + NET config_read_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901920 840060 ) N ;
    - config_read_data[6] + NET config_read_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901920 840060 ) N ;
    - config_read_data[7] + NET config_read_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902400 840060 ) N ;
    - config_read_data[8] + NET config_read_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902880 840060 ) N ;
    - config_read_data[9] + NET config_read_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902880 840060 ) N ;
    - config_write + NET config_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903360 840060 ) N ;
    - config_write_data[0] + NET config_write_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903360 840060 ) N ;
    - config_write_data[10] + NET config_write_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903840 840060 ) N ;
    - config_write_data[11] + NET config_write_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903840 840060 ) N ;
    - config_write_data[12] + NET config_write_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 904320 840060 ) N ;
    - config_write_data[13] + NET config_write_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 904320 840060 ) N ;
    - config_write_data[14] + NET config_write_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 904800 840060 ) N ;
    - config_write_data[15] + NET config_write_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 904800 840060 ) N ;
    - config_write_data[16] + NET config_write_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905280 840060 ) N ;
    - config_write_data[17] + NET config_write_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905280 840060 ) N ;
    - config_write_data[18] + NET config_write_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905760 840060 ) N ;
    - config_write_data[19] + NET config_write_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905760 840060 ) N ;
    - config_write_data[1] + NET config_write_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 906240 840060 ) N ;
    - config_write_data[20] + NET config_write_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 906240 840060 ) N ;
    - config_write_data[21] + NET config_write_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 906720 840060 ) N ;
    - config_write_data[22] + NET config_write_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 906720 840060 ) N ;
    - config_write_data[23] + NET config_write_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 907200 840060 ) N ;
    - config_write_data[24] + NET config_write_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 907200 840060 ) N ;
    - config_write_data[25] + NET config_write_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 907680 840060 ) N ;
    - config_write_data[26] + NET config_write_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 907680 840060 ) N ;
    - config_write_data[27] + NET config_write_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908160 840060 ) N ;
    - config_write_data[28] + NET config_write_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908160 840060 ) N ;
    - config_write_data[29] + NET config_write_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908640 840060 ) N ;
    - config_write_data[2] + NET config_write_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908640 840060 ) N ;
    - config_write_data[30] + NET config_write_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 909120 840060 ) N ;
    - config_write_data[31] + NET config_write_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 909120 840060 ) N ;
    - config_write_data[3] + NET config_write_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 909600 840060 ) N ;
    - config_write_data[4] + NET config_write_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 909600 840060 ) N ;
    - config_write_data[5] + NET config_write_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910080 840060 ) N ;
    - config_write_data[6] + NET config_write_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910080 840060 ) N ;
    - config_write_data[7] + NET config_write_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910560 840060 ) N ;
    - config_write_data[8] + NET config_write_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910560 840060 ) N ;
    - config_write_data[9] + NET config_write_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 911040 840060 ) N ;
    - dispatch_data[0] + NET dispatch_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1049280 840060 ) N ;
    - dispatch_data[10] + NET dispatch_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1095360 840060 ) N ;
    - dispatch_data[11] + NET dispatch_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1056480 840060 ) N ;
    - dispatch_data[12] + NET dispatch_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1056960 840060 ) N ;
    - dispatch_data[13] + NET dispatch_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1056480 840060 ) N ;
    - dispatch_data[14] + NET dispatch_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1056000 840060 ) N ;
    - dispatch_data[15] + NET dispatch_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1056000 840060 ) N ;
    - dispatch_data[16] + NET dispatch_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1048800 840060 ) N ;
    - dispatch_data[17] + NET dispatch_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1048800 840060 ) N ;
    - dispatch_data[18] + NET dispatch_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1041600 840060 ) N ;
    - dispatch_data[19] + NET dispatch_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1036800 840060 ) N ;
    - dispatch_data[1] + NET dispatch_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1048320 840060 ) N ;
    - dispatch_data[20] + NET dispatch_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1036800 840060 ) N ;
    - dispatch_data[21] + NET dispatch_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1041600 840060 ) N ;
    - dispatch_data[22] + NET dispatch_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1041120 840060 ) N ;
    - dispatch_data[23] + NET dispatch_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1038240 840060 ) N ;
    - dispatch_data[24] + NET dispatch_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1041120 840060 ) N ;
    - dispatch_data[25] + NET dispatch_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1038240 840060 ) N ;
    - dispatch_data[26] + NET dispatch_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1048320 840060 ) N ;
    - dispatch_data[27] + NET dispatch_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1040640 840060 ) N ;
    - dispatch_data[28] + NET dispatch_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1045440 840060 ) N ;
    - dispatch_data[29] + NET dispatch_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044960 840060 ) N ;
    - dispatch_data[2] + NET dispatch_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044960 840060 ) N ;
    - dispatch_data[30] + NET dispatch_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1050720 840060 ) N ;
    - dispatch_data[31] + NET dispatch_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044480 840060 ) N ;
    - dispatch_data[32] + NET dispatch_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044480 840060 ) N ;
    - dispatch_data[33] + NET dispatch_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1064640 840060 ) N ;
    - dispatch_data[34] + NET dispatch_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1087200 840060 ) N ;
    - dispatch_data[35] + NET dispatch_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1069440 840060 ) N ;
    - dispatch_data[36] + NET dispatch_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044000 840060 ) N ;
    - dispatch_data[37] + NET dispatch_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1044000 840060 ) N ;
    - dispatch_data[38] + NET dispatch_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1043520 840060 ) N ;
    - dispatch_data[39] + NET dispatch_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1087200 840060 ) N ;
    - dispatch_data[3] + NET dispatch_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1043520 840060 ) N ;
    - dispatch_data[40] + NET dispatch_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1086720 840060 ) N ;
    - dispatch_data[41] + NET dispatch_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1047360 840060 ) N ;
    - dispatch_data[42] + NET dispatch_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1068480 840060 ) N ;
    - dispatch_data[43] + NET dispatch_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1068960 840060 ) N ;
    - dispatch_data[44] + NET dispatch_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1068960 840060 ) N ;
    - dispatch_data[45] + NET dispatch_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1069920 840060 ) N ;
    - dispatch_data[46] + NET dispatch_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1062240 840060 ) N ;
    - dispatch_data[47] + NET dispatch_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1086720 840060 ) N ;
    - dispatch_data[48] + NET dispatch_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1069440 840060 ) N ;
    - dispatch_data[49] + NET dispatch_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1069920 840060 ) N ;
    - dispatch_data[4] + NET dispatch_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1043040 840060 ) N ;
    - dispatch_data[50] + NET dispatch_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1040640 840060 ) N ;
    - dispatch_data[51] + NET dispatch_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1040160 840060 ) N ;
    - dispatch_data[52] + NET dispatch_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037280 840060 ) N ;
    - dispatch_data[53] + NET dispatch_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1040160 840060 ) N ;
    - dispatch_data[54] + NET dispatch_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039680 840060 ) N ;
    - dispatch_data[55] + NET dispatch_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039680 840060 ) N ;
    - dispatch_data[56] + NET dispatch_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039200 840060 ) N ;
    - dispatch_data[57] + NET dispatch_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039200 840060 ) N ;
    - dispatch_data[58] + NET dispatch_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1043040 840060 ) N ;
    - dispatch_data[59] + NET dispatch_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1038720 840060 ) N ;
    - dispatch_data[5] + NET dispatch_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1042560 840060 ) N ;
    - dispatch_data[60] + NET dispatch_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1038720 840060 ) N ;
    - dispatch_data[61] + NET dispatch_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1062720 840060 ) N ;
    - dispatch_data[62] + NET dispatch_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1042560 840060 ) N ;
    - dispatch_data[63] + NET dispatch_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1047840 840060 ) N ;
    - dispatch_data[6] + NET dispatch_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1042080 840060 ) N ;
    - dispatch_data[7] + NET dispatch_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1049280 840060 ) N ;
    - dispatch_data[8] + NET dispatch_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1053600 840060 ) N ;
    - dispatch_data[9] + NET dispatch_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1042080 840060 ) N ;
    - dispatch_last + NET dispatch_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037280 840060 ) N ;
    - dispatch_ready + NET dispatch_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037760 840060 ) N ;
    - dispatch_valid + NET dispatch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037760 840060 ) N ;
    - engine_idle + NET engine_idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960960 840060 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 840060 ) N ;
    - result_data[10] + NET result_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 840060 ) N ;
    - result_data[11] + NET result_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200480 840060 ) N ;
    - result_data[12] + NET result_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200480 840060 ) N ;
    - result_data[13] + NET result_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200960 840060 ) N ;
    - result_data[14] + NET result_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200960 840060 ) N ;
    - result_data[15] + NET result_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1201440 840060 ) N ;
    - result_data[16] + NET result_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1201920 840060 ) N ;
    - result_data[17] + NET result_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1201440 840060 ) N ;
    - result_data[18] + NET result_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1207200 840060 ) N ;
    - result_data[19] + NET result_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1201920 840060 ) N ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1219680 840060 ) N ;
    - result_data[20] + NET result_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1202400 840060 ) N ;
    - result_data[21] + NET result_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1202400 840060 ) N ;
    - result_data[22] + NET result_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1202880 840060 ) N ;
    - result_data[23] + NET result_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1202880 840060 ) N ;
    - result_data[24] + NET result_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1237920 840060 ) N ;
    - result_data[25] + NET result_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1237920 840060 ) N ;
    - result_data[26] + NET result_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1245120 840060 ) N ;
    - result_data[27] + NET result_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1247040 840060 ) N ;
    - result_data[28] + NET result_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1238400 840060 ) N ;
    - result_data[29] + NET result_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1263840 840060 ) N ;
    - result_data[2] + NET result_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1220640 840060 ) N ;
    - result_data[30] + NET result_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1220640 840060 ) N ;
    - result_data[31] + NET result_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1221120 840060 ) N ;
    - result_data[32] + NET result_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1221120 840060 ) N ;
    - result_data[33] + NET result_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1261440 840060 ) N ;
    - result_data[34] + NET result_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1239360 840060 ) N ;
    - result_data[35] + NET result_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1207680 840060 ) N ;
    - result_data[36] + NET result_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1243680 840060 ) N ;
    - result_data[37] + NET result_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1203360 840060 ) N ;
    - result_data[38] + NET result_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1220160 840060 ) N ;
    - result_data[39] + NET result_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1239840 840060 ) N ;
    - result_data[3] + NET result_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1205760 840060 ) N ;
    - result_data[40] + NET result_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1267200 840060 ) N ;
    - result_data[41] + NET result_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1242720 840060 ) N ;
    - result_data[42] + NET result_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1205280 840060 ) N ;
    - result_data[43] + NET result_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1238880 840060 ) N ;
    - result_data[44] + NET result_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1251840 840060 ) N ;
    - result_data[45] + NET result_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1261440 840060 ) N ;
    - result_data[46] + NET result_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1265760 840060 ) N ;
    - result_data[47] + NET result_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1239360 840060 ) N ;
    - result_data[48] + NET result_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1266240 840060 ) N ;
    - result_data[49] + NET result_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1203360 840060 ) N ;
    - result_data[4] + NET result_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1210080 840060 ) N ;
    - result_data[50] + NET result_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1254240 840060 ) N ;
    - result_data[51] + NET result_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1267680 840060 ) N ;
    - result_data[52] + NET result_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1203840 840060 ) N ;
    - result_data[53] + NET result_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1253280 840060 ) N ;
    - result_data[54] + NET result_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1245120 840060 ) N ;
    - result_data[55] + NET result_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1267680 840060 ) N ;
    - result_data[56] + NET result_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1266720 840060 ) N ;
    - result_data[57] + NET result_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1264320 840060 ) N ;
    - result_data[58] + NET result_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1241280 840060 ) N ;
    - result_data[59] + NET result_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1267200 840060 ) N ;
    - result_data[5] + NET result_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1238880 840060 ) N ;
    - result_data[60] + NET result_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1266240 840060 ) N ;
    - result_data[61] + NET result_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1220160 840060 ) N ;
    - result_data[62] + NET result_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1203840 840060 ) N ;
    - result_data[63] + NET result_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1218240 840060 ) N ;
    - result_data[6] + NET result_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1238400 840060 ) N ;
    - result_data[7] + NET result_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1204800 840060 ) N ;
    - result_data[8] + NET result_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1257600 840060 ) N ;
    - result_data[9] + NET result_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1263840 840060 ) N ;
    - result_last + NET result_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1204320 840060 ) N ;
    - result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1204320 840060 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1204800 840060 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1162080 840060 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1162080 840060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1199520 840060 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1197600 840060 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1197600 840060 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1162560 840060 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1197120 840060 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1198080 840060 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1199040 840060 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1199520 840060 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1162560 840060 ) N ;
END PINS
END DESIGN
