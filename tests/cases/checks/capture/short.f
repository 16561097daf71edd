+chains=16
+chain0_length=4
+chain1_length=4
+chain2_length=4
+chain3_length=4
+chain4_length=4
+chain5_length=4
+chain6_length=4
+chain7_length=4
+chain8_length=4
+chain9_length=4
+chain10_length=4
+chain11_length=4
+chain12_length=4
+chain13_length=4
+chain14_length=4
+chain15_length=4
+patterns=2 +shifts=4 +loads=tests/cases/checks/capture/loads_short.hex +inputs=tests/cases/checks/capture/inputs.hex
