waypoint_depth,logic_cells,flops,cell_area_um2,commit
4,32863,5940,531573.0,11bc4ac
8,36010,6640,587368.7,11bc4ac
16,42263,8028,698265.8,11bc4ac
