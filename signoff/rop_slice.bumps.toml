# The chip's bumps are 16 um pads on M9, 50 um apart for each rail, in four
# rows at y = 18.42, 68.42, 118.42 and 168.42 um. VSS pads stand at x = 13.556
# + 50.08k um (six columns) and VDD pads 25.04 um east of them (five columns,
# since a sixth would overhang the die). Each pad lands on every M9 strap of
# its rail whose centre lies under it, and feeds it along the pad's whole
# length, so each strap under a pad gets eight 2 um points.
# Generated from the routed top by
#   python3 flow/bump_sources.py --def build/rop_slice/final.def --pad 16 \
#     --rows 18.42,68.42,118.42,168.42 \
#     --columns VDD:38.596,88.676,138.756,188.836,238.916 \
#     --columns VSS:13.556,63.636,113.716,163.796,213.876,263.956
[power.sources]
VDD = [
  ["M9", 38.596, 11.420], ["M9", 38.596, 13.420], ["M9", 38.596, 15.420], ["M9", 38.596, 17.420],
  ["M9", 38.596, 19.420], ["M9", 38.596, 21.420], ["M9", 38.596, 23.420], ["M9", 38.596, 25.420],
  ["M9", 38.596, 61.420], ["M9", 38.596, 63.420], ["M9", 38.596, 65.420], ["M9", 38.596, 67.420],
  ["M9", 38.596, 69.420], ["M9", 38.596, 71.420], ["M9", 38.596, 73.420], ["M9", 38.596, 75.420],
  ["M9", 38.596, 111.420], ["M9", 38.596, 113.420], ["M9", 38.596, 115.420], ["M9", 38.596, 117.420],
  ["M9", 38.596, 119.420], ["M9", 38.596, 121.420], ["M9", 38.596, 123.420], ["M9", 38.596, 125.420],
  ["M9", 38.596, 161.420], ["M9", 38.596, 163.420], ["M9", 38.596, 165.420], ["M9", 38.596, 167.420],
  ["M9", 38.596, 169.420], ["M9", 38.596, 171.420], ["M9", 38.596, 173.420], ["M9", 38.596, 175.420],
  ["M9", 88.676, 11.420], ["M9", 88.676, 13.420], ["M9", 88.676, 15.420], ["M9", 88.676, 17.420],
  ["M9", 88.676, 19.420], ["M9", 88.676, 21.420], ["M9", 88.676, 23.420], ["M9", 88.676, 25.420],
  ["M9", 88.676, 61.420], ["M9", 88.676, 63.420], ["M9", 88.676, 65.420], ["M9", 88.676, 67.420],
  ["M9", 88.676, 69.420], ["M9", 88.676, 71.420], ["M9", 88.676, 73.420], ["M9", 88.676, 75.420],
  ["M9", 88.676, 111.420], ["M9", 88.676, 113.420], ["M9", 88.676, 115.420], ["M9", 88.676, 117.420],
  ["M9", 88.676, 119.420], ["M9", 88.676, 121.420], ["M9", 88.676, 123.420], ["M9", 88.676, 125.420],
  ["M9", 88.676, 161.420], ["M9", 88.676, 163.420], ["M9", 88.676, 165.420], ["M9", 88.676, 167.420],
  ["M9", 88.676, 169.420], ["M9", 88.676, 171.420], ["M9", 88.676, 173.420], ["M9", 88.676, 175.420],
  ["M9", 138.756, 11.420], ["M9", 138.756, 13.420], ["M9", 138.756, 15.420], ["M9", 138.756, 17.420],
  ["M9", 138.756, 19.420], ["M9", 138.756, 21.420], ["M9", 138.756, 23.420], ["M9", 138.756, 25.420],
  ["M9", 145.796, 11.420], ["M9", 145.796, 13.420], ["M9", 145.796, 15.420], ["M9", 145.796, 17.420],
  ["M9", 145.796, 19.420], ["M9", 145.796, 21.420], ["M9", 145.796, 23.420], ["M9", 145.796, 25.420],
  ["M9", 138.756, 61.420], ["M9", 138.756, 63.420], ["M9", 138.756, 65.420], ["M9", 138.756, 67.420],
  ["M9", 138.756, 69.420], ["M9", 138.756, 71.420], ["M9", 138.756, 73.420], ["M9", 138.756, 75.420],
  ["M9", 145.796, 61.420], ["M9", 145.796, 63.420], ["M9", 145.796, 65.420], ["M9", 145.796, 67.420],
  ["M9", 145.796, 69.420], ["M9", 145.796, 71.420], ["M9", 145.796, 73.420], ["M9", 145.796, 75.420],
  ["M9", 138.756, 111.420], ["M9", 138.756, 113.420], ["M9", 138.756, 115.420], ["M9", 138.756, 117.420],
  ["M9", 138.756, 119.420], ["M9", 138.756, 121.420], ["M9", 138.756, 123.420], ["M9", 138.756, 125.420],
  ["M9", 145.796, 111.420], ["M9", 145.796, 113.420], ["M9", 145.796, 115.420], ["M9", 145.796, 117.420],
  ["M9", 145.796, 119.420], ["M9", 145.796, 121.420], ["M9", 145.796, 123.420], ["M9", 145.796, 125.420],
  ["M9", 138.756, 161.420], ["M9", 138.756, 163.420], ["M9", 138.756, 165.420], ["M9", 138.756, 167.420],
  ["M9", 138.756, 169.420], ["M9", 138.756, 171.420], ["M9", 138.756, 173.420], ["M9", 138.756, 175.420],
  ["M9", 145.796, 161.420], ["M9", 145.796, 163.420], ["M9", 145.796, 165.420], ["M9", 145.796, 167.420],
  ["M9", 145.796, 169.420], ["M9", 145.796, 171.420], ["M9", 145.796, 173.420], ["M9", 145.796, 175.420],
  ["M9", 188.836, 11.420], ["M9", 188.836, 13.420], ["M9", 188.836, 15.420], ["M9", 188.836, 17.420],
  ["M9", 188.836, 19.420], ["M9", 188.836, 21.420], ["M9", 188.836, 23.420], ["M9", 188.836, 25.420],
  ["M9", 188.836, 61.420], ["M9", 188.836, 63.420], ["M9", 188.836, 65.420], ["M9", 188.836, 67.420],
  ["M9", 188.836, 69.420], ["M9", 188.836, 71.420], ["M9", 188.836, 73.420], ["M9", 188.836, 75.420],
  ["M9", 188.836, 111.420], ["M9", 188.836, 113.420], ["M9", 188.836, 115.420], ["M9", 188.836, 117.420],
  ["M9", 188.836, 119.420], ["M9", 188.836, 121.420], ["M9", 188.836, 123.420], ["M9", 188.836, 125.420],
  ["M9", 188.836, 161.420], ["M9", 188.836, 163.420], ["M9", 188.836, 165.420], ["M9", 188.836, 167.420],
  ["M9", 188.836, 169.420], ["M9", 188.836, 171.420], ["M9", 188.836, 173.420], ["M9", 188.836, 175.420],
  ["M9", 238.916, 11.420], ["M9", 238.916, 13.420], ["M9", 238.916, 15.420], ["M9", 238.916, 17.420],
  ["M9", 238.916, 19.420], ["M9", 238.916, 21.420], ["M9", 238.916, 23.420], ["M9", 238.916, 25.420],
  ["M9", 238.916, 61.420], ["M9", 238.916, 63.420], ["M9", 238.916, 65.420], ["M9", 238.916, 67.420],
  ["M9", 238.916, 69.420], ["M9", 238.916, 71.420], ["M9", 238.916, 73.420], ["M9", 238.916, 75.420],
  ["M9", 238.916, 111.420], ["M9", 238.916, 113.420], ["M9", 238.916, 115.420], ["M9", 238.916, 117.420],
  ["M9", 238.916, 119.420], ["M9", 238.916, 121.420], ["M9", 238.916, 123.420], ["M9", 238.916, 125.420],
  ["M9", 238.916, 161.420], ["M9", 238.916, 163.420], ["M9", 238.916, 165.420], ["M9", 238.916, 167.420],
  ["M9", 238.916, 169.420], ["M9", 238.916, 171.420], ["M9", 238.916, 173.420], ["M9", 238.916, 175.420],
]
VSS = [
  ["M9", 13.556, 11.420], ["M9", 13.556, 13.420], ["M9", 13.556, 15.420], ["M9", 13.556, 17.420],
  ["M9", 13.556, 19.420], ["M9", 13.556, 21.420], ["M9", 13.556, 23.420], ["M9", 13.556, 25.420],
  ["M9", 13.556, 61.420], ["M9", 13.556, 63.420], ["M9", 13.556, 65.420], ["M9", 13.556, 67.420],
  ["M9", 13.556, 69.420], ["M9", 13.556, 71.420], ["M9", 13.556, 73.420], ["M9", 13.556, 75.420],
  ["M9", 13.556, 111.420], ["M9", 13.556, 113.420], ["M9", 13.556, 115.420], ["M9", 13.556, 117.420],
  ["M9", 13.556, 119.420], ["M9", 13.556, 121.420], ["M9", 13.556, 123.420], ["M9", 13.556, 125.420],
  ["M9", 13.556, 161.420], ["M9", 13.556, 163.420], ["M9", 13.556, 165.420], ["M9", 13.556, 167.420],
  ["M9", 13.556, 169.420], ["M9", 13.556, 171.420], ["M9", 13.556, 173.420], ["M9", 13.556, 175.420],
  ["M9", 63.636, 11.420], ["M9", 63.636, 13.420], ["M9", 63.636, 15.420], ["M9", 63.636, 17.420],
  ["M9", 63.636, 19.420], ["M9", 63.636, 21.420], ["M9", 63.636, 23.420], ["M9", 63.636, 25.420],
  ["M9", 63.636, 61.420], ["M9", 63.636, 63.420], ["M9", 63.636, 65.420], ["M9", 63.636, 67.420],
  ["M9", 63.636, 69.420], ["M9", 63.636, 71.420], ["M9", 63.636, 73.420], ["M9", 63.636, 75.420],
  ["M9", 63.636, 111.420], ["M9", 63.636, 113.420], ["M9", 63.636, 115.420], ["M9", 63.636, 117.420],
  ["M9", 63.636, 119.420], ["M9", 63.636, 121.420], ["M9", 63.636, 123.420], ["M9", 63.636, 125.420],
  ["M9", 63.636, 161.420], ["M9", 63.636, 163.420], ["M9", 63.636, 165.420], ["M9", 63.636, 167.420],
  ["M9", 63.636, 169.420], ["M9", 63.636, 171.420], ["M9", 63.636, 173.420], ["M9", 63.636, 175.420],
  ["M9", 113.716, 11.420], ["M9", 113.716, 13.420], ["M9", 113.716, 15.420], ["M9", 113.716, 17.420],
  ["M9", 113.716, 19.420], ["M9", 113.716, 21.420], ["M9", 113.716, 23.420], ["M9", 113.716, 25.420],
  ["M9", 113.716, 61.420], ["M9", 113.716, 63.420], ["M9", 113.716, 65.420], ["M9", 113.716, 67.420],
  ["M9", 113.716, 69.420], ["M9", 113.716, 71.420], ["M9", 113.716, 73.420], ["M9", 113.716, 75.420],
  ["M9", 113.716, 111.420], ["M9", 113.716, 113.420], ["M9", 113.716, 115.420], ["M9", 113.716, 117.420],
  ["M9", 113.716, 119.420], ["M9", 113.716, 121.420], ["M9", 113.716, 123.420], ["M9", 113.716, 125.420],
  ["M9", 113.716, 161.420], ["M9", 113.716, 163.420], ["M9", 113.716, 165.420], ["M9", 113.716, 167.420],
  ["M9", 113.716, 169.420], ["M9", 113.716, 171.420], ["M9", 113.716, 173.420], ["M9", 113.716, 175.420],
  ["M9", 157.796, 11.420], ["M9", 157.796, 13.420], ["M9", 157.796, 15.420], ["M9", 157.796, 17.420],
  ["M9", 157.796, 19.420], ["M9", 157.796, 21.420], ["M9", 157.796, 23.420], ["M9", 157.796, 25.420],
  ["M9", 163.796, 11.420], ["M9", 163.796, 13.420], ["M9", 163.796, 15.420], ["M9", 163.796, 17.420],
  ["M9", 163.796, 19.420], ["M9", 163.796, 21.420], ["M9", 163.796, 23.420], ["M9", 163.796, 25.420],
  ["M9", 157.796, 61.420], ["M9", 157.796, 63.420], ["M9", 157.796, 65.420], ["M9", 157.796, 67.420],
  ["M9", 157.796, 69.420], ["M9", 157.796, 71.420], ["M9", 157.796, 73.420], ["M9", 157.796, 75.420],
  ["M9", 163.796, 61.420], ["M9", 163.796, 63.420], ["M9", 163.796, 65.420], ["M9", 163.796, 67.420],
  ["M9", 163.796, 69.420], ["M9", 163.796, 71.420], ["M9", 163.796, 73.420], ["M9", 163.796, 75.420],
  ["M9", 157.796, 111.420], ["M9", 157.796, 113.420], ["M9", 157.796, 115.420], ["M9", 157.796, 117.420],
  ["M9", 157.796, 119.420], ["M9", 157.796, 121.420], ["M9", 157.796, 123.420], ["M9", 157.796, 125.420],
  ["M9", 163.796, 111.420], ["M9", 163.796, 113.420], ["M9", 163.796, 115.420], ["M9", 163.796, 117.420],
  ["M9", 163.796, 119.420], ["M9", 163.796, 121.420], ["M9", 163.796, 123.420], ["M9", 163.796, 125.420],
  ["M9", 157.796, 161.420], ["M9", 157.796, 163.420], ["M9", 157.796, 165.420], ["M9", 157.796, 167.420],
  ["M9", 157.796, 169.420], ["M9", 157.796, 171.420], ["M9", 157.796, 173.420], ["M9", 157.796, 175.420],
  ["M9", 163.796, 161.420], ["M9", 163.796, 163.420], ["M9", 163.796, 165.420], ["M9", 163.796, 167.420],
  ["M9", 163.796, 169.420], ["M9", 163.796, 171.420], ["M9", 163.796, 173.420], ["M9", 163.796, 175.420],
  ["M9", 213.876, 11.420], ["M9", 213.876, 13.420], ["M9", 213.876, 15.420], ["M9", 213.876, 17.420],
  ["M9", 213.876, 19.420], ["M9", 213.876, 21.420], ["M9", 213.876, 23.420], ["M9", 213.876, 25.420],
  ["M9", 213.876, 61.420], ["M9", 213.876, 63.420], ["M9", 213.876, 65.420], ["M9", 213.876, 67.420],
  ["M9", 213.876, 69.420], ["M9", 213.876, 71.420], ["M9", 213.876, 73.420], ["M9", 213.876, 75.420],
  ["M9", 213.876, 111.420], ["M9", 213.876, 113.420], ["M9", 213.876, 115.420], ["M9", 213.876, 117.420],
  ["M9", 213.876, 119.420], ["M9", 213.876, 121.420], ["M9", 213.876, 123.420], ["M9", 213.876, 125.420],
  ["M9", 213.876, 161.420], ["M9", 213.876, 163.420], ["M9", 213.876, 165.420], ["M9", 213.876, 167.420],
  ["M9", 213.876, 169.420], ["M9", 213.876, 171.420], ["M9", 213.876, 173.420], ["M9", 213.876, 175.420],
  ["M9", 263.956, 11.420], ["M9", 263.956, 13.420], ["M9", 263.956, 15.420], ["M9", 263.956, 17.420],
  ["M9", 263.956, 19.420], ["M9", 263.956, 21.420], ["M9", 263.956, 23.420], ["M9", 263.956, 25.420],
  ["M9", 263.956, 61.420], ["M9", 263.956, 63.420], ["M9", 263.956, 65.420], ["M9", 263.956, 67.420],
  ["M9", 263.956, 69.420], ["M9", 263.956, 71.420], ["M9", 263.956, 73.420], ["M9", 263.956, 75.420],
  ["M9", 263.956, 111.420], ["M9", 263.956, 113.420], ["M9", 263.956, 115.420], ["M9", 263.956, 117.420],
  ["M9", 263.956, 119.420], ["M9", 263.956, 121.420], ["M9", 263.956, 123.420], ["M9", 263.956, 125.420],
  ["M9", 263.956, 161.420], ["M9", 263.956, 163.420], ["M9", 263.956, 165.420], ["M9", 263.956, 167.420],
  ["M9", 263.956, 169.420], ["M9", 263.956, 171.420], ["M9", 263.956, 173.420], ["M9", 263.956, 175.420],
]
