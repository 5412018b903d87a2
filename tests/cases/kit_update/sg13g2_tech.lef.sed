# expect: FAIL technology LEF line 139: Metal2
/^LAYER Metal2/,/^END Metal2/s/EDGECAPACITANCE .*/EDGECAPACITANCE  4.47E-05 ;/
