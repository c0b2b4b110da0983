# spare sets for revision B, placed after global placement
set spare_cells {SDFHx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_reach_um 25.0
set spare_area_percent 2.5
