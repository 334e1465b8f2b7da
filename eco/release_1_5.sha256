# Release 1.5 final DEFs and partition abstract, as sha256sum wrote them in
# build/release_1_5 after make release-1-5 rebuilt commit 2fb83e6 at 8 threads
3564dd8c55e987be82e005bc0a869474f426bc84a8d7cb0ccd0189a8262d3ebd  vtsel_line/final.def
ff6d37dc827ffe851f1d816abcb24043ee9f1b59f540ffa3efd18a2985b7323c  vtsel_line/vtsel_line.lef
8442d4fdc94a32bfd5b87d1a49d5e2c9f715f930782b745fb6e6bcddbbfcd7c9  vtsel_top/final.def
