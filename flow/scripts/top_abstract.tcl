read_db build/hzd_top/6_final.odb
write_abstract_lef -bloat_occupied_layers build/hzd_top/views/hzd_top.lef
