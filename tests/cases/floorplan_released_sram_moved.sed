s/^\(    - u_hit_store\.u_memory\.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( \)1069440 /\11069920 /
