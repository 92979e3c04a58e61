s/way_ce\[w\] = issue | way_we\[w\];/way_ce[w] = issue | way_we[w] | (w == 1);/
