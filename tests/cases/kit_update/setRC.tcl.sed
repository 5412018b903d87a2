# expect: FAIL layer RC line 5: Metal3
/-layer Metal3 /s/-capacitance .*/-capacitance 1.82832E-04/
