+chains=16
+chain0_length=4 +chain0_inverts=0
+chain1_length=4 +chain1_inverts=0
+chain2_length=4 +chain2_inverts=0
+chain3_length=4 +chain3_inverts=0
+chain4_length=4 +chain4_inverts=0
+chain5_length=4 +chain5_inverts=0
+chain6_length=4 +chain6_inverts=0
+chain7_length=4 +chain7_inverts=0
+chain8_length=4 +chain8_inverts=0
+chain9_length=4 +chain9_inverts=0
+chain10_length=4 +chain10_inverts=0
+chain11_length=4 +chain11_inverts=0
+chain12_length=4 +chain12_inverts=0
+chain13_length=4 +chain13_inverts=0
+chain14_length=4 +chain14_inverts=0
+chain15_length=4 +chain15_inverts=0
