# Angelfish-CROP bump feed points

# Written by scripts/bump_sources.tcl from the M9 straps of 6_final.odb.
# Run it again after any change to the outline or the power grid.
# Pads of 16 um, each rail on a grid of at most 40 um, points 2 um apart on the straps under each pad.

[power.sources]
VDD = [
  ["M9", 7.360, 3.151],
  ["M9", 7.360, 5.151],
  ["M9", 7.360, 7.151],
  ["M9", 7.360, 9.151],
  ["M9", 7.360, 11.151],
  ["M9", 7.360, 13.151],
  ["M9", 7.360, 15.151],
  ["M9", 7.360, 34.277],
  ["M9", 7.360, 36.277],
  ["M9", 7.360, 38.277],
  ["M9", 7.360, 40.277],
  ["M9", 7.360, 42.277],
  ["M9", 7.360, 44.277],
  ["M9", 7.360, 46.277],
  ["M9", 7.360, 48.277],
  ["M9", 7.360, 67.553],
  ["M9", 7.360, 69.553],
  ["M9", 7.360, 71.553],
  ["M9", 7.360, 73.553],
  ["M9", 7.360, 75.553],
  ["M9", 7.360, 77.553],
  ["M9", 7.360, 79.553],
  ["M9", 7.360, 81.553],
  ["M9", 7.360, 100.830],
  ["M9", 7.360, 102.830],
  ["M9", 7.360, 104.830],
  ["M9", 7.360, 106.830],
  ["M9", 7.360, 108.830],
  ["M9", 7.360, 110.830],
  ["M9", 7.360, 112.830],
  ["M9", 50.560, 3.151],
  ["M9", 50.560, 5.151],
  ["M9", 50.560, 7.151],
  ["M9", 50.560, 9.151],
  ["M9", 50.560, 11.151],
  ["M9", 50.560, 13.151],
  ["M9", 50.560, 15.151],
  ["M9", 39.760, 3.151],
  ["M9", 39.760, 5.151],
  ["M9", 39.760, 7.151],
  ["M9", 39.760, 9.151],
  ["M9", 39.760, 11.151],
  ["M9", 39.760, 13.151],
  ["M9", 39.760, 15.151],
  ["M9", 50.560, 34.277],
  ["M9", 50.560, 36.277],
  ["M9", 50.560, 38.277],
  ["M9", 50.560, 40.277],
  ["M9", 50.560, 42.277],
  ["M9", 50.560, 44.277],
  ["M9", 50.560, 46.277],
  ["M9", 50.560, 48.277],
  ["M9", 39.760, 34.277],
  ["M9", 39.760, 36.277],
  ["M9", 39.760, 38.277],
  ["M9", 39.760, 40.277],
  ["M9", 39.760, 42.277],
  ["M9", 39.760, 44.277],
  ["M9", 39.760, 46.277],
  ["M9", 39.760, 48.277],
  ["M9", 50.560, 67.553],
  ["M9", 50.560, 69.553],
  ["M9", 50.560, 71.553],
  ["M9", 50.560, 73.553],
  ["M9", 50.560, 75.553],
  ["M9", 50.560, 77.553],
  ["M9", 50.560, 79.553],
  ["M9", 50.560, 81.553],
  ["M9", 39.760, 67.553],
  ["M9", 39.760, 69.553],
  ["M9", 39.760, 71.553],
  ["M9", 39.760, 73.553],
  ["M9", 39.760, 75.553],
  ["M9", 39.760, 77.553],
  ["M9", 39.760, 79.553],
  ["M9", 39.760, 81.553],
  ["M9", 50.560, 100.830],
  ["M9", 50.560, 102.830],
  ["M9", 50.560, 104.830],
  ["M9", 50.560, 106.830],
  ["M9", 50.560, 108.830],
  ["M9", 50.560, 110.830],
  ["M9", 50.560, 112.830],
  ["M9", 39.760, 100.830],
  ["M9", 39.760, 102.830],
  ["M9", 39.760, 104.830],
  ["M9", 39.760, 106.830],
  ["M9", 39.760, 108.830],
  ["M9", 39.760, 110.830],
  ["M9", 39.760, 112.830],
  ["M9", 82.960, 3.151],
  ["M9", 82.960, 5.151],
  ["M9", 82.960, 7.151],
  ["M9", 82.960, 9.151],
  ["M9", 82.960, 11.151],
  ["M9", 82.960, 13.151],
  ["M9", 82.960, 15.151],
  ["M9", 72.423, 3.151],
  ["M9", 72.423, 5.151],
  ["M9", 72.423, 7.151],
  ["M9", 72.423, 9.151],
  ["M9", 72.423, 11.151],
  ["M9", 72.423, 13.151],
  ["M9", 72.423, 15.151],
  ["M9", 82.960, 34.277],
  ["M9", 82.960, 36.277],
  ["M9", 82.960, 38.277],
  ["M9", 82.960, 40.277],
  ["M9", 82.960, 42.277],
  ["M9", 82.960, 44.277],
  ["M9", 82.960, 46.277],
  ["M9", 82.960, 48.277],
  ["M9", 72.423, 34.277],
  ["M9", 72.423, 36.277],
  ["M9", 72.423, 38.277],
  ["M9", 72.423, 40.277],
  ["M9", 72.423, 42.277],
  ["M9", 72.423, 44.277],
  ["M9", 72.423, 46.277],
  ["M9", 72.423, 48.277],
  ["M9", 82.960, 67.553],
  ["M9", 82.960, 69.553],
  ["M9", 82.960, 71.553],
  ["M9", 82.960, 73.553],
  ["M9", 82.960, 75.553],
  ["M9", 82.960, 77.553],
  ["M9", 82.960, 79.553],
  ["M9", 82.960, 81.553],
  ["M9", 72.423, 67.553],
  ["M9", 72.423, 69.553],
  ["M9", 72.423, 71.553],
  ["M9", 72.423, 73.553],
  ["M9", 72.423, 75.553],
  ["M9", 72.423, 77.553],
  ["M9", 72.423, 79.553],
  ["M9", 72.423, 81.553],
  ["M9", 82.960, 100.830],
  ["M9", 82.960, 102.830],
  ["M9", 82.960, 104.830],
  ["M9", 82.960, 106.830],
  ["M9", 82.960, 108.830],
  ["M9", 82.960, 110.830],
  ["M9", 82.960, 112.830],
  ["M9", 72.423, 100.830],
  ["M9", 72.423, 102.830],
  ["M9", 72.423, 104.830],
  ["M9", 72.423, 106.830],
  ["M9", 72.423, 108.830],
  ["M9", 72.423, 110.830],
  ["M9", 72.423, 112.830],
  ["M9", 115.360, 3.151],
  ["M9", 115.360, 5.151],
  ["M9", 115.360, 7.151],
  ["M9", 115.360, 9.151],
  ["M9", 115.360, 11.151],
  ["M9", 115.360, 13.151],
  ["M9", 115.360, 15.151],
  ["M9", 115.360, 34.277],
  ["M9", 115.360, 36.277],
  ["M9", 115.360, 38.277],
  ["M9", 115.360, 40.277],
  ["M9", 115.360, 42.277],
  ["M9", 115.360, 44.277],
  ["M9", 115.360, 46.277],
  ["M9", 115.360, 48.277],
  ["M9", 115.360, 67.553],
  ["M9", 115.360, 69.553],
  ["M9", 115.360, 71.553],
  ["M9", 115.360, 73.553],
  ["M9", 115.360, 75.553],
  ["M9", 115.360, 77.553],
  ["M9", 115.360, 79.553],
  ["M9", 115.360, 81.553],
  ["M9", 115.360, 100.830],
  ["M9", 115.360, 102.830],
  ["M9", 115.360, 104.830],
  ["M9", 115.360, 106.830],
  ["M9", 115.360, 108.830],
  ["M9", 115.360, 110.830],
  ["M9", 115.360, 112.830],
  ["M9", 158.560, 3.151],
  ["M9", 158.560, 5.151],
  ["M9", 158.560, 7.151],
  ["M9", 158.560, 9.151],
  ["M9", 158.560, 11.151],
  ["M9", 158.560, 13.151],
  ["M9", 158.560, 15.151],
  ["M9", 147.760, 3.151],
  ["M9", 147.760, 5.151],
  ["M9", 147.760, 7.151],
  ["M9", 147.760, 9.151],
  ["M9", 147.760, 11.151],
  ["M9", 147.760, 13.151],
  ["M9", 147.760, 15.151],
  ["M9", 158.560, 34.277],
  ["M9", 158.560, 36.277],
  ["M9", 158.560, 38.277],
  ["M9", 158.560, 40.277],
  ["M9", 158.560, 42.277],
  ["M9", 158.560, 44.277],
  ["M9", 158.560, 46.277],
  ["M9", 158.560, 48.277],
  ["M9", 147.760, 34.277],
  ["M9", 147.760, 36.277],
  ["M9", 147.760, 38.277],
  ["M9", 147.760, 40.277],
  ["M9", 147.760, 42.277],
  ["M9", 147.760, 44.277],
  ["M9", 147.760, 46.277],
  ["M9", 147.760, 48.277],
  ["M9", 158.560, 67.553],
  ["M9", 158.560, 69.553],
  ["M9", 158.560, 71.553],
  ["M9", 158.560, 73.553],
  ["M9", 158.560, 75.553],
  ["M9", 158.560, 77.553],
  ["M9", 158.560, 79.553],
  ["M9", 158.560, 81.553],
  ["M9", 147.760, 67.553],
  ["M9", 147.760, 69.553],
  ["M9", 147.760, 71.553],
  ["M9", 147.760, 73.553],
  ["M9", 147.760, 75.553],
  ["M9", 147.760, 77.553],
  ["M9", 147.760, 79.553],
  ["M9", 147.760, 81.553],
  ["M9", 158.560, 100.830],
  ["M9", 158.560, 102.830],
  ["M9", 158.560, 104.830],
  ["M9", 158.560, 106.830],
  ["M9", 158.560, 108.830],
  ["M9", 158.560, 110.830],
  ["M9", 158.560, 112.830],
  ["M9", 147.760, 100.830],
  ["M9", 147.760, 102.830],
  ["M9", 147.760, 104.830],
  ["M9", 147.760, 106.830],
  ["M9", 147.760, 108.830],
  ["M9", 147.760, 110.830],
  ["M9", 147.760, 112.830],
  ["M9", 190.960, 3.151],
  ["M9", 190.960, 5.151],
  ["M9", 190.960, 7.151],
  ["M9", 190.960, 9.151],
  ["M9", 190.960, 11.151],
  ["M9", 190.960, 13.151],
  ["M9", 190.960, 15.151],
  ["M9", 180.338, 3.151],
  ["M9", 180.338, 5.151],
  ["M9", 180.338, 7.151],
  ["M9", 180.338, 9.151],
  ["M9", 180.338, 11.151],
  ["M9", 180.338, 13.151],
  ["M9", 180.338, 15.151],
  ["M9", 190.960, 34.277],
  ["M9", 190.960, 36.277],
  ["M9", 190.960, 38.277],
  ["M9", 190.960, 40.277],
  ["M9", 190.960, 42.277],
  ["M9", 190.960, 44.277],
  ["M9", 190.960, 46.277],
  ["M9", 190.960, 48.277],
  ["M9", 180.338, 34.277],
  ["M9", 180.338, 36.277],
  ["M9", 180.338, 38.277],
  ["M9", 180.338, 40.277],
  ["M9", 180.338, 42.277],
  ["M9", 180.338, 44.277],
  ["M9", 180.338, 46.277],
  ["M9", 180.338, 48.277],
  ["M9", 190.960, 67.553],
  ["M9", 190.960, 69.553],
  ["M9", 190.960, 71.553],
  ["M9", 190.960, 73.553],
  ["M9", 190.960, 75.553],
  ["M9", 190.960, 77.553],
  ["M9", 190.960, 79.553],
  ["M9", 190.960, 81.553],
  ["M9", 180.338, 67.553],
  ["M9", 180.338, 69.553],
  ["M9", 180.338, 71.553],
  ["M9", 180.338, 73.553],
  ["M9", 180.338, 75.553],
  ["M9", 180.338, 77.553],
  ["M9", 180.338, 79.553],
  ["M9", 180.338, 81.553],
  ["M9", 190.960, 100.830],
  ["M9", 190.960, 102.830],
  ["M9", 190.960, 104.830],
  ["M9", 190.960, 106.830],
  ["M9", 190.960, 108.830],
  ["M9", 190.960, 110.830],
  ["M9", 190.960, 112.830],
  ["M9", 180.338, 100.830],
  ["M9", 180.338, 102.830],
  ["M9", 180.338, 104.830],
  ["M9", 180.338, 106.830],
  ["M9", 180.338, 108.830],
  ["M9", 180.338, 110.830],
  ["M9", 180.338, 112.830],
  ["M9", 223.360, 3.151],
  ["M9", 223.360, 5.151],
  ["M9", 223.360, 7.151],
  ["M9", 223.360, 9.151],
  ["M9", 223.360, 11.151],
  ["M9", 223.360, 13.151],
  ["M9", 223.360, 15.151],
  ["M9", 223.360, 34.277],
  ["M9", 223.360, 36.277],
  ["M9", 223.360, 38.277],
  ["M9", 223.360, 40.277],
  ["M9", 223.360, 42.277],
  ["M9", 223.360, 44.277],
  ["M9", 223.360, 46.277],
  ["M9", 223.360, 48.277],
  ["M9", 223.360, 67.553],
  ["M9", 223.360, 69.553],
  ["M9", 223.360, 71.553],
  ["M9", 223.360, 73.553],
  ["M9", 223.360, 75.553],
  ["M9", 223.360, 77.553],
  ["M9", 223.360, 79.553],
  ["M9", 223.360, 81.553],
  ["M9", 223.360, 100.830],
  ["M9", 223.360, 102.830],
  ["M9", 223.360, 104.830],
  ["M9", 223.360, 106.830],
  ["M9", 223.360, 108.830],
  ["M9", 223.360, 110.830],
  ["M9", 223.360, 112.830],
]
VSS = [
  ["M9", 25.760, 17.638],
  ["M9", 25.760, 19.638],
  ["M9", 25.760, 21.638],
  ["M9", 25.760, 23.638],
  ["M9", 25.760, 25.638],
  ["M9", 25.760, 27.638],
  ["M9", 25.760, 29.638],
  ["M9", 25.760, 31.638],
  ["M9", 25.760, 50.915],
  ["M9", 25.760, 52.915],
  ["M9", 25.760, 54.915],
  ["M9", 25.760, 56.915],
  ["M9", 25.760, 58.915],
  ["M9", 25.760, 60.915],
  ["M9", 25.760, 62.915],
  ["M9", 25.760, 64.915],
  ["M9", 25.760, 84.192],
  ["M9", 25.760, 86.192],
  ["M9", 25.760, 88.192],
  ["M9", 25.760, 90.192],
  ["M9", 25.760, 92.192],
  ["M9", 25.760, 94.192],
  ["M9", 25.760, 96.192],
  ["M9", 25.760, 98.192],
  ["M9", 68.960, 17.638],
  ["M9", 68.960, 19.638],
  ["M9", 68.960, 21.638],
  ["M9", 68.960, 23.638],
  ["M9", 68.960, 25.638],
  ["M9", 68.960, 27.638],
  ["M9", 68.960, 29.638],
  ["M9", 68.960, 31.638],
  ["M9", 58.160, 17.638],
  ["M9", 58.160, 19.638],
  ["M9", 58.160, 21.638],
  ["M9", 58.160, 23.638],
  ["M9", 58.160, 25.638],
  ["M9", 58.160, 27.638],
  ["M9", 58.160, 29.638],
  ["M9", 58.160, 31.638],
  ["M9", 68.960, 50.915],
  ["M9", 68.960, 52.915],
  ["M9", 68.960, 54.915],
  ["M9", 68.960, 56.915],
  ["M9", 68.960, 58.915],
  ["M9", 68.960, 60.915],
  ["M9", 68.960, 62.915],
  ["M9", 68.960, 64.915],
  ["M9", 58.160, 50.915],
  ["M9", 58.160, 52.915],
  ["M9", 58.160, 54.915],
  ["M9", 58.160, 56.915],
  ["M9", 58.160, 58.915],
  ["M9", 58.160, 60.915],
  ["M9", 58.160, 62.915],
  ["M9", 58.160, 64.915],
  ["M9", 68.960, 84.192],
  ["M9", 68.960, 86.192],
  ["M9", 68.960, 88.192],
  ["M9", 68.960, 90.192],
  ["M9", 68.960, 92.192],
  ["M9", 68.960, 94.192],
  ["M9", 68.960, 96.192],
  ["M9", 68.960, 98.192],
  ["M9", 58.160, 84.192],
  ["M9", 58.160, 86.192],
  ["M9", 58.160, 88.192],
  ["M9", 58.160, 90.192],
  ["M9", 58.160, 92.192],
  ["M9", 58.160, 94.192],
  ["M9", 58.160, 96.192],
  ["M9", 58.160, 98.192],
  ["M9", 101.360, 17.638],
  ["M9", 101.360, 19.638],
  ["M9", 101.360, 21.638],
  ["M9", 101.360, 23.638],
  ["M9", 101.360, 25.638],
  ["M9", 101.360, 27.638],
  ["M9", 101.360, 29.638],
  ["M9", 101.360, 31.638],
  ["M9", 90.609, 17.638],
  ["M9", 90.609, 19.638],
  ["M9", 90.609, 21.638],
  ["M9", 90.609, 23.638],
  ["M9", 90.609, 25.638],
  ["M9", 90.609, 27.638],
  ["M9", 90.609, 29.638],
  ["M9", 90.609, 31.638],
  ["M9", 101.360, 50.915],
  ["M9", 101.360, 52.915],
  ["M9", 101.360, 54.915],
  ["M9", 101.360, 56.915],
  ["M9", 101.360, 58.915],
  ["M9", 101.360, 60.915],
  ["M9", 101.360, 62.915],
  ["M9", 101.360, 64.915],
  ["M9", 90.609, 50.915],
  ["M9", 90.609, 52.915],
  ["M9", 90.609, 54.915],
  ["M9", 90.609, 56.915],
  ["M9", 90.609, 58.915],
  ["M9", 90.609, 60.915],
  ["M9", 90.609, 62.915],
  ["M9", 90.609, 64.915],
  ["M9", 101.360, 84.192],
  ["M9", 101.360, 86.192],
  ["M9", 101.360, 88.192],
  ["M9", 101.360, 90.192],
  ["M9", 101.360, 92.192],
  ["M9", 101.360, 94.192],
  ["M9", 101.360, 96.192],
  ["M9", 101.360, 98.192],
  ["M9", 90.609, 84.192],
  ["M9", 90.609, 86.192],
  ["M9", 90.609, 88.192],
  ["M9", 90.609, 90.192],
  ["M9", 90.609, 92.192],
  ["M9", 90.609, 94.192],
  ["M9", 90.609, 96.192],
  ["M9", 90.609, 98.192],
  ["M9", 133.760, 17.638],
  ["M9", 133.760, 19.638],
  ["M9", 133.760, 21.638],
  ["M9", 133.760, 23.638],
  ["M9", 133.760, 25.638],
  ["M9", 133.760, 27.638],
  ["M9", 133.760, 29.638],
  ["M9", 133.760, 31.638],
  ["M9", 133.760, 50.915],
  ["M9", 133.760, 52.915],
  ["M9", 133.760, 54.915],
  ["M9", 133.760, 56.915],
  ["M9", 133.760, 58.915],
  ["M9", 133.760, 60.915],
  ["M9", 133.760, 62.915],
  ["M9", 133.760, 64.915],
  ["M9", 133.760, 84.192],
  ["M9", 133.760, 86.192],
  ["M9", 133.760, 88.192],
  ["M9", 133.760, 90.192],
  ["M9", 133.760, 92.192],
  ["M9", 133.760, 94.192],
  ["M9", 133.760, 96.192],
  ["M9", 133.760, 98.192],
  ["M9", 176.952, 17.638],
  ["M9", 176.952, 19.638],
  ["M9", 176.952, 21.638],
  ["M9", 176.952, 23.638],
  ["M9", 176.952, 25.638],
  ["M9", 176.952, 27.638],
  ["M9", 176.952, 29.638],
  ["M9", 176.952, 31.638],
  ["M9", 166.160, 17.638],
  ["M9", 166.160, 19.638],
  ["M9", 166.160, 21.638],
  ["M9", 166.160, 23.638],
  ["M9", 166.160, 25.638],
  ["M9", 166.160, 27.638],
  ["M9", 166.160, 29.638],
  ["M9", 166.160, 31.638],
  ["M9", 176.952, 50.915],
  ["M9", 176.952, 52.915],
  ["M9", 176.952, 54.915],
  ["M9", 176.952, 56.915],
  ["M9", 176.952, 58.915],
  ["M9", 176.952, 60.915],
  ["M9", 176.952, 62.915],
  ["M9", 176.952, 64.915],
  ["M9", 166.160, 50.915],
  ["M9", 166.160, 52.915],
  ["M9", 166.160, 54.915],
  ["M9", 166.160, 56.915],
  ["M9", 166.160, 58.915],
  ["M9", 166.160, 60.915],
  ["M9", 166.160, 62.915],
  ["M9", 166.160, 64.915],
  ["M9", 176.952, 84.192],
  ["M9", 176.952, 86.192],
  ["M9", 176.952, 88.192],
  ["M9", 176.952, 90.192],
  ["M9", 176.952, 92.192],
  ["M9", 176.952, 94.192],
  ["M9", 176.952, 96.192],
  ["M9", 176.952, 98.192],
  ["M9", 166.160, 84.192],
  ["M9", 166.160, 86.192],
  ["M9", 166.160, 88.192],
  ["M9", 166.160, 90.192],
  ["M9", 166.160, 92.192],
  ["M9", 166.160, 94.192],
  ["M9", 166.160, 96.192],
  ["M9", 166.160, 98.192],
  ["M9", 209.360, 17.638],
  ["M9", 209.360, 19.638],
  ["M9", 209.360, 21.638],
  ["M9", 209.360, 23.638],
  ["M9", 209.360, 25.638],
  ["M9", 209.360, 27.638],
  ["M9", 209.360, 29.638],
  ["M9", 209.360, 31.638],
  ["M9", 198.560, 17.638],
  ["M9", 198.560, 19.638],
  ["M9", 198.560, 21.638],
  ["M9", 198.560, 23.638],
  ["M9", 198.560, 25.638],
  ["M9", 198.560, 27.638],
  ["M9", 198.560, 29.638],
  ["M9", 198.560, 31.638],
  ["M9", 209.360, 50.915],
  ["M9", 209.360, 52.915],
  ["M9", 209.360, 54.915],
  ["M9", 209.360, 56.915],
  ["M9", 209.360, 58.915],
  ["M9", 209.360, 60.915],
  ["M9", 209.360, 62.915],
  ["M9", 209.360, 64.915],
  ["M9", 198.560, 50.915],
  ["M9", 198.560, 52.915],
  ["M9", 198.560, 54.915],
  ["M9", 198.560, 56.915],
  ["M9", 198.560, 58.915],
  ["M9", 198.560, 60.915],
  ["M9", 198.560, 62.915],
  ["M9", 198.560, 64.915],
  ["M9", 209.360, 84.192],
  ["M9", 209.360, 86.192],
  ["M9", 209.360, 88.192],
  ["M9", 209.360, 90.192],
  ["M9", 209.360, 92.192],
  ["M9", 209.360, 94.192],
  ["M9", 209.360, 96.192],
  ["M9", 209.360, 98.192],
  ["M9", 198.560, 84.192],
  ["M9", 198.560, 86.192],
  ["M9", 198.560, 88.192],
  ["M9", 198.560, 90.192],
  ["M9", 198.560, 92.192],
  ["M9", 198.560, 94.192],
  ["M9", 198.560, 96.192],
  ["M9", 198.560, 98.192],
]
