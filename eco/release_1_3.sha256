# Release 1.3 final DEFs and partition abstract, as sha256sum wrote them in
# build/release_1_3 after make release-1-3 rebuilt commit 1404206 at 8 threads
7e1f1a32aaa28b063b1c4b642702ee112a0d20a72bed1a1bd67dff73add0c77b  vtsel_line/final.def
cbdf81b0bd5a1026aa2ccb453cd800bd0867d5e0437316be25636445ea2f7784  vtsel_line/vtsel_line.lef
79f1febe22a51ee6ad52c15d0739a5bfbe9184e120c1474098a627331eddb931  vtsel_top/final.def
