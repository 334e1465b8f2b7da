# Release 1.4 final DEFs and partition abstract, as sha256sum wrote them in
# build/release_1_4 after make release-1-4 rebuilt commit 67abf2c at 8 threads
2077088ae4f6107a477cc55cb8375eae9a844ffae92156ed391f4bd492f5fa8e  vtsel_line/final.def
19a3806888128f3a40f3e2687a5fed6e65140864f60006b32d983fb5b2a4f24b  vtsel_line/vtsel_line.lef
55700c016c5964d1d1acf9614aef0a9efbce8fa0fc58751cbf67331b7c9de3c7  vtsel_top/final.def
