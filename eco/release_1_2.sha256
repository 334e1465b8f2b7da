# Release 1.2 final DEFs and partition abstract, as sha256sum wrote them in
# build/release_1_2 after make release-1-2 rebuilt commit e4c0ddc at 8 threads
5213ae54f1b9e001982c0861d23b2e45fd53960181b62ad0d0e302dd680e7440  vtsel_line/final.def
e0995aeb87475165cfb1d31b6253e4561d8b8a7cf1769ee82c8956899df19389  vtsel_line/vtsel_line.lef
eff0222e1cece2b1f07397c808bacc8dd0c1af62849e1393b88a172c0ecdc9b8  vtsel_top/final.def
