# Release 1.7 final DEFs, partition abstract and final netlists, as sha256sum
# wrote them on a rebuild of commit 5bb13ba by make gds at 8 threads in a
# clean export, since run R016's own files were not kept. The DEFs and
# netlists begin with the digits that R016 recorded.
6aa05ab7a1fa8dce19ca2be00bb0bd61c9d8b697b4665a6c5d86d6fb5b3634f1  vtsel_line/final.def
5f56d80b289032b7d7ce38ac60110bfa52f428eca1987de84dab978021a3568f  vtsel_line/vtsel_line.lef
54010f4267a0417d7c2b500842570345b6cce49e45433f946bb578f803c1ae8c  vtsel_top/final.def
c3b27d62a3709959ff1ec3872ed656c20a5530c8c4dbf1fe46671dc2a2082f46  vtsel_line/final.v
5e7a2c0607c1fd20a2c3597432034c76d947bb62cad9d498a30468aad36fe19d  vtsel_top/final.v
