# expect: banned cells not marked dont_use: sg13g2_a22oi_1
/cell (sg13g2_a22oi_1)/{n;/dont_use : true;/d}
