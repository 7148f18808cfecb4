# Treated nets of release 2.0's tile ECO, on release 1.2's tile, written by hand from the flat crosstalk analysis of release 1.2 (run xtalk-4)
# In the flat layout the top's wires over u_bank_p2 take its first scan flop 10.16 ps below its hold in the tile's own
# analysis, and the end misses by 0.26 ps; every tile gets the margin, since all twenty are one design.
# net	rule	reason
net104	cells	scan_in's input buffer to request_sig[2] SI: hold judged 9.89 ps in the tile, -0.26 ps with the flat run's extra -10.16 ps (u_bank_p2); the stage pads it to the tile's 10 ps plus that 10.2 ps
