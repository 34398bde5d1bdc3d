VERSION 5.8 ;
DESIGN mxu_part ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
- u_weight_store.g_bank[0].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[1].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[2].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[3].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[4].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[5].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[6].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_weight_store.g_bank[7].u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
- u_scale_store.u_sram fakeram7_64x256 + FIXED ( 0 0 ) N ;
- u_cell INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
