[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["mbist_fail[2]", "mbist_fail[3]", "mbist_fail[6]", "mbist_fail[7]"]
reason = "the derivative has four macros, and the memory-test flags of the absent ones read 0, as its specification and the interface state, so that the port list stays release 1.1's"
