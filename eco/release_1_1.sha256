e0efc9ac259243b50d390031a10031215066820b1aebb14af817b2d1f3decdf5  vtsel_line/final.def
eff0222e1cece2b1f07397c808bacc8dd0c1af62849e1393b88a172c0ecdc9b8  vtsel_top/final.def
