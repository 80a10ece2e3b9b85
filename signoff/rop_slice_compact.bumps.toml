# The chip's bumps over the compact top: 16 um pads on M9, 50 um apart for
# each rail, in four rows centred on the die's height (y = 12.48, 62.48,
# 112.48 and 162.48 um). VSS pads stand at x = 13.556 + 50.08k um and VDD pads
# 25.04 um east of them, five columns each, since the sixth VSS column of the
# base outline would overhang the narrower die. Each pad feeds every M9 strap
# of its rail under it along its whole length.
# Generated from the compact top's floorplan, whose straps routing keeps, by
#   python3 flow/bump_sources.py --def build/rop_slice_compact/floorplan.def --pad 16 \
#     --rows 12.48,62.48,112.48,162.48 \
#     --columns VDD:38.596,88.676,138.756,188.836,238.916 \
#     --columns VSS:13.556,63.636,113.716,163.796,213.876
[power.sources]
VDD = [
  ["M9", 38.596, 5.480], ["M9", 38.596, 7.480], ["M9", 38.596, 9.480], ["M9", 38.596, 11.480],
  ["M9", 38.596, 13.480], ["M9", 38.596, 15.480], ["M9", 38.596, 17.480], ["M9", 38.596, 19.480],
  ["M9", 38.596, 55.480], ["M9", 38.596, 57.480], ["M9", 38.596, 59.480], ["M9", 38.596, 61.480],
  ["M9", 38.596, 63.480], ["M9", 38.596, 65.480], ["M9", 38.596, 67.480], ["M9", 38.596, 69.480],
  ["M9", 38.596, 105.480], ["M9", 38.596, 107.480], ["M9", 38.596, 109.480], ["M9", 38.596, 111.480],
  ["M9", 38.596, 113.480], ["M9", 38.596, 115.480], ["M9", 38.596, 117.480], ["M9", 38.596, 119.480],
  ["M9", 38.596, 155.480], ["M9", 38.596, 157.480], ["M9", 38.596, 159.480], ["M9", 38.596, 161.480],
  ["M9", 38.596, 163.480], ["M9", 38.596, 165.480], ["M9", 38.596, 167.480], ["M9", 38.596, 169.480],
  ["M9", 88.676, 5.480], ["M9", 88.676, 7.480], ["M9", 88.676, 9.480], ["M9", 88.676, 11.480],
  ["M9", 88.676, 13.480], ["M9", 88.676, 15.480], ["M9", 88.676, 17.480], ["M9", 88.676, 19.480],
  ["M9", 88.676, 55.480], ["M9", 88.676, 57.480], ["M9", 88.676, 59.480], ["M9", 88.676, 61.480],
  ["M9", 88.676, 63.480], ["M9", 88.676, 65.480], ["M9", 88.676, 67.480], ["M9", 88.676, 69.480],
  ["M9", 88.676, 105.480], ["M9", 88.676, 107.480], ["M9", 88.676, 109.480], ["M9", 88.676, 111.480],
  ["M9", 88.676, 113.480], ["M9", 88.676, 115.480], ["M9", 88.676, 117.480], ["M9", 88.676, 119.480],
  ["M9", 88.676, 155.480], ["M9", 88.676, 157.480], ["M9", 88.676, 159.480], ["M9", 88.676, 161.480],
  ["M9", 88.676, 163.480], ["M9", 88.676, 165.480], ["M9", 88.676, 167.480], ["M9", 88.676, 169.480],
  ["M9", 138.756, 5.480], ["M9", 138.756, 7.480], ["M9", 138.756, 9.480], ["M9", 138.756, 11.480],
  ["M9", 138.756, 13.480], ["M9", 138.756, 15.480], ["M9", 138.756, 17.480], ["M9", 138.756, 19.480],
  ["M9", 145.076, 5.480], ["M9", 145.076, 7.480], ["M9", 145.076, 9.480], ["M9", 145.076, 11.480],
  ["M9", 145.076, 13.480], ["M9", 145.076, 15.480], ["M9", 145.076, 17.480], ["M9", 145.076, 19.480],
  ["M9", 138.756, 55.480], ["M9", 138.756, 57.480], ["M9", 138.756, 59.480], ["M9", 138.756, 61.480],
  ["M9", 138.756, 63.480], ["M9", 138.756, 65.480], ["M9", 138.756, 67.480], ["M9", 138.756, 69.480],
  ["M9", 145.076, 55.480], ["M9", 145.076, 57.480], ["M9", 145.076, 59.480], ["M9", 145.076, 61.480],
  ["M9", 145.076, 63.480], ["M9", 145.076, 65.480], ["M9", 145.076, 67.480], ["M9", 145.076, 69.480],
  ["M9", 138.756, 105.480], ["M9", 138.756, 107.480], ["M9", 138.756, 109.480], ["M9", 138.756, 111.480],
  ["M9", 138.756, 113.480], ["M9", 138.756, 115.480], ["M9", 138.756, 117.480], ["M9", 138.756, 119.480],
  ["M9", 145.076, 105.480], ["M9", 145.076, 107.480], ["M9", 145.076, 109.480], ["M9", 145.076, 111.480],
  ["M9", 145.076, 113.480], ["M9", 145.076, 115.480], ["M9", 145.076, 117.480], ["M9", 145.076, 119.480],
  ["M9", 138.756, 155.480], ["M9", 138.756, 157.480], ["M9", 138.756, 159.480], ["M9", 138.756, 161.480],
  ["M9", 138.756, 163.480], ["M9", 138.756, 165.480], ["M9", 138.756, 167.480], ["M9", 138.756, 169.480],
  ["M9", 145.076, 155.480], ["M9", 145.076, 157.480], ["M9", 145.076, 159.480], ["M9", 145.076, 161.480],
  ["M9", 145.076, 163.480], ["M9", 145.076, 165.480], ["M9", 145.076, 167.480], ["M9", 145.076, 169.480],
  ["M9", 188.836, 5.480], ["M9", 188.836, 7.480], ["M9", 188.836, 9.480], ["M9", 188.836, 11.480],
  ["M9", 188.836, 13.480], ["M9", 188.836, 15.480], ["M9", 188.836, 17.480], ["M9", 188.836, 19.480],
  ["M9", 188.836, 55.480], ["M9", 188.836, 57.480], ["M9", 188.836, 59.480], ["M9", 188.836, 61.480],
  ["M9", 188.836, 63.480], ["M9", 188.836, 65.480], ["M9", 188.836, 67.480], ["M9", 188.836, 69.480],
  ["M9", 188.836, 105.480], ["M9", 188.836, 107.480], ["M9", 188.836, 109.480], ["M9", 188.836, 111.480],
  ["M9", 188.836, 113.480], ["M9", 188.836, 115.480], ["M9", 188.836, 117.480], ["M9", 188.836, 119.480],
  ["M9", 188.836, 155.480], ["M9", 188.836, 157.480], ["M9", 188.836, 159.480], ["M9", 188.836, 161.480],
  ["M9", 188.836, 163.480], ["M9", 188.836, 165.480], ["M9", 188.836, 167.480], ["M9", 188.836, 169.480],
  ["M9", 238.916, 5.480], ["M9", 238.916, 7.480], ["M9", 238.916, 9.480], ["M9", 238.916, 11.480],
  ["M9", 238.916, 13.480], ["M9", 238.916, 15.480], ["M9", 238.916, 17.480], ["M9", 238.916, 19.480],
  ["M9", 238.916, 55.480], ["M9", 238.916, 57.480], ["M9", 238.916, 59.480], ["M9", 238.916, 61.480],
  ["M9", 238.916, 63.480], ["M9", 238.916, 65.480], ["M9", 238.916, 67.480], ["M9", 238.916, 69.480],
  ["M9", 238.916, 105.480], ["M9", 238.916, 107.480], ["M9", 238.916, 109.480], ["M9", 238.916, 111.480],
  ["M9", 238.916, 113.480], ["M9", 238.916, 115.480], ["M9", 238.916, 117.480], ["M9", 238.916, 119.480],
  ["M9", 238.916, 155.480], ["M9", 238.916, 157.480], ["M9", 238.916, 159.480], ["M9", 238.916, 161.480],
  ["M9", 238.916, 163.480], ["M9", 238.916, 165.480], ["M9", 238.916, 167.480], ["M9", 238.916, 169.480],
]
VSS = [
  ["M9", 13.556, 5.480], ["M9", 13.556, 7.480], ["M9", 13.556, 9.480], ["M9", 13.556, 11.480],
  ["M9", 13.556, 13.480], ["M9", 13.556, 15.480], ["M9", 13.556, 17.480], ["M9", 13.556, 19.480],
  ["M9", 13.556, 55.480], ["M9", 13.556, 57.480], ["M9", 13.556, 59.480], ["M9", 13.556, 61.480],
  ["M9", 13.556, 63.480], ["M9", 13.556, 65.480], ["M9", 13.556, 67.480], ["M9", 13.556, 69.480],
  ["M9", 13.556, 105.480], ["M9", 13.556, 107.480], ["M9", 13.556, 109.480], ["M9", 13.556, 111.480],
  ["M9", 13.556, 113.480], ["M9", 13.556, 115.480], ["M9", 13.556, 117.480], ["M9", 13.556, 119.480],
  ["M9", 13.556, 155.480], ["M9", 13.556, 157.480], ["M9", 13.556, 159.480], ["M9", 13.556, 161.480],
  ["M9", 13.556, 163.480], ["M9", 13.556, 165.480], ["M9", 13.556, 167.480], ["M9", 13.556, 169.480],
  ["M9", 63.636, 5.480], ["M9", 63.636, 7.480], ["M9", 63.636, 9.480], ["M9", 63.636, 11.480],
  ["M9", 63.636, 13.480], ["M9", 63.636, 15.480], ["M9", 63.636, 17.480], ["M9", 63.636, 19.480],
  ["M9", 63.636, 55.480], ["M9", 63.636, 57.480], ["M9", 63.636, 59.480], ["M9", 63.636, 61.480],
  ["M9", 63.636, 63.480], ["M9", 63.636, 65.480], ["M9", 63.636, 67.480], ["M9", 63.636, 69.480],
  ["M9", 63.636, 105.480], ["M9", 63.636, 107.480], ["M9", 63.636, 109.480], ["M9", 63.636, 111.480],
  ["M9", 63.636, 113.480], ["M9", 63.636, 115.480], ["M9", 63.636, 117.480], ["M9", 63.636, 119.480],
  ["M9", 63.636, 155.480], ["M9", 63.636, 157.480], ["M9", 63.636, 159.480], ["M9", 63.636, 161.480],
  ["M9", 63.636, 163.480], ["M9", 63.636, 165.480], ["M9", 63.636, 167.480], ["M9", 63.636, 169.480],
  ["M9", 113.716, 5.480], ["M9", 113.716, 7.480], ["M9", 113.716, 9.480], ["M9", 113.716, 11.480],
  ["M9", 113.716, 13.480], ["M9", 113.716, 15.480], ["M9", 113.716, 17.480], ["M9", 113.716, 19.480],
  ["M9", 113.716, 55.480], ["M9", 113.716, 57.480], ["M9", 113.716, 59.480], ["M9", 113.716, 61.480],
  ["M9", 113.716, 63.480], ["M9", 113.716, 65.480], ["M9", 113.716, 67.480], ["M9", 113.716, 69.480],
  ["M9", 113.716, 105.480], ["M9", 113.716, 107.480], ["M9", 113.716, 109.480], ["M9", 113.716, 111.480],
  ["M9", 113.716, 113.480], ["M9", 113.716, 115.480], ["M9", 113.716, 117.480], ["M9", 113.716, 119.480],
  ["M9", 113.716, 155.480], ["M9", 113.716, 157.480], ["M9", 113.716, 159.480], ["M9", 113.716, 161.480],
  ["M9", 113.716, 163.480], ["M9", 113.716, 165.480], ["M9", 113.716, 167.480], ["M9", 113.716, 169.480],
  ["M9", 163.796, 5.480], ["M9", 163.796, 7.480], ["M9", 163.796, 9.480], ["M9", 163.796, 11.480],
  ["M9", 163.796, 13.480], ["M9", 163.796, 15.480], ["M9", 163.796, 17.480], ["M9", 163.796, 19.480],
  ["M9", 163.796, 55.480], ["M9", 163.796, 57.480], ["M9", 163.796, 59.480], ["M9", 163.796, 61.480],
  ["M9", 163.796, 63.480], ["M9", 163.796, 65.480], ["M9", 163.796, 67.480], ["M9", 163.796, 69.480],
  ["M9", 163.796, 105.480], ["M9", 163.796, 107.480], ["M9", 163.796, 109.480], ["M9", 163.796, 111.480],
  ["M9", 163.796, 113.480], ["M9", 163.796, 115.480], ["M9", 163.796, 117.480], ["M9", 163.796, 119.480],
  ["M9", 163.796, 155.480], ["M9", 163.796, 157.480], ["M9", 163.796, 159.480], ["M9", 163.796, 161.480],
  ["M9", 163.796, 163.480], ["M9", 163.796, 165.480], ["M9", 163.796, 167.480], ["M9", 163.796, 169.480],
  ["M9", 213.876, 5.480], ["M9", 213.876, 7.480], ["M9", 213.876, 9.480], ["M9", 213.876, 11.480],
  ["M9", 213.876, 13.480], ["M9", 213.876, 15.480], ["M9", 213.876, 17.480], ["M9", 213.876, 19.480],
  ["M9", 213.876, 55.480], ["M9", 213.876, 57.480], ["M9", 213.876, 59.480], ["M9", 213.876, 61.480],
  ["M9", 213.876, 63.480], ["M9", 213.876, 65.480], ["M9", 213.876, 67.480], ["M9", 213.876, 69.480],
  ["M9", 213.876, 105.480], ["M9", 213.876, 107.480], ["M9", 213.876, 109.480], ["M9", 213.876, 111.480],
  ["M9", 213.876, 113.480], ["M9", 213.876, 115.480], ["M9", 213.876, 117.480], ["M9", 213.876, 119.480],
  ["M9", 213.876, 155.480], ["M9", 213.876, 157.480], ["M9", 213.876, 159.480], ["M9", 213.876, 161.480],
  ["M9", 213.876, 163.480], ["M9", 213.876, 165.480], ["M9", 213.876, 167.480], ["M9", 213.876, 169.480],
]
