# Outline of aragats_sdm (um)
#
# The die is an L: a box of outline_width x outline_height with its origin at
# (0, 0), less the north-east notch of notch_width x notch_height that the
# weight-compute engine takes. Utilization counts standard cells, taps and
# macros over the L-shaped core, 56% at the start.
#
# From the full synthesis at LANES = 4 (79,414 cells), by the cells' LEF sizes:
#   standard cells   11,239.4 um2
#   macros           14,651.3 um2  (12 x 16.72 x 42.0 and 4 x 33.25 x 46.8)
#   taps                205.4 um2  (7,043 of 0.108 x 0.27 as placed, end caps
#                                   at the macros included)
#   sum              26,096.1 um2, so the core's L takes 26,096.1 / 0.56 = 46,600 um2.
#
# The core lies m = 1.08 um inside the die on every side and keeps the notch's
# size, so with W = 1.6 H and the notch at 0.40 W x 0.45 H
#   (W - 2m)(H - 2m) - 0.18 W H = 46,600,  1.312 H^2 - 5.616 H + 4.67 = 46,600,
#   H = 190.61 um,  W = 304.97 um.
# The box is rounded up to the placement grid (sites of 0.054 um, rows of
# 0.27 um): 5,648 sites by 706 rows. The notch is at least the engine's corner,
# 0.40 W x 0.45 H (west of x = 182.995 and south of y = 104.841 um), and its
# inner edges go on the grid at least 1 um from the nearest M6 or M7 strap
# centre of the chip grid (12k + 3 and 12k + 9 um). At exactly 0.40 W the west
# edge falls on the VDD strap at x = 183, so it lies at x = 181.980 um, 1.02 um
# west of it; at 0.45 H the south edge falls 0.16 um from the VSS strap at
# y = 105, so it lies at y = 103.950 um, 1.05 um south of it. So the notch is
# 2,278 sites by 321 rows, 123.012 x 86.670 um, 40.33% x 45.47% of the box, and
# the core's L of 46,410 um2 is 56.2% full.

set outline_width 304.992
set outline_height 190.620
set notch_width 123.012
set notch_height 86.670
