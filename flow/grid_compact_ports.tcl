# Grid additions of release 2.2 in the compact outline (um): two more VSS straps on M8 in each mesh
# pitch, between the pairs, and one more strap of each net on M5 between the M5 pairs. At the rated
# throughput the compact grid gave over 2% of drop on VSS, where the south rows lie far from the
# VSS bumps, and on VDD, where the rails run 2.7 um to the nearest M5 strap of their net (run r51).
set grid_straps {VSS M8 1.6 21.6 9.0 VSS M8 1.6 21.6 16.0 VDD M5 0.12 5.4 2.7 VSS M5 0.12 5.4 3.0}
