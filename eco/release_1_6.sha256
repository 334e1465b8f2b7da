# Release 1.6 final DEFs, partition abstract and final netlists, as sha256sum
# wrote them on run R015's files, made by make signoff in a clean clone of
# commit a55f67d at 8 threads
4c68ac7288059f9ea0bb8a81582158883c2692ce82cc153d3d3f78e2f89ca1fe  vtsel_line/final.def
7a39c3863ebb443cf5698e9d054095923032c49995b469c0f3d323359935ffd2  vtsel_line/vtsel_line.lef
2584b621b59ff1107ae51b9a2949624651ff061d2a4491661c23ffb54e976be5  vtsel_top/final.def
59207a0d75d560b177f93b5ed0599be6d4878ab63c2c5d202e7ab2ecf5129a98  vtsel_line/final.v
2e686f90f43db26c7cba11da0b48f6c84c081b1e6031a4140c0e3ea92521e90e  vtsel_top/final.v
