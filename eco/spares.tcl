# Every point of the top's rows is within this distance of a free spare of each kind that revision 1 used.
set spare_distance_remaining 65.0      ;# largest 60.347 um (NAND2x1, 1.2 GHz top), sampled at most 0.353 um short, up to the next 5 um
