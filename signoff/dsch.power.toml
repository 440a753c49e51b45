# Written by scripts/power_sources.tcl from build/pnr/final.odb. Do not edit.
# One bump of 16 um every 43.2 um, VDD and VSS alternating,
# fed at 1.6 um steps along the M9 straps of its net under the pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.36, 22.16],
  ["M9", 9.36, 23.76],
  ["M9", 9.36, 25.36],
  ["M9", 9.36, 26.96],
  ["M9", 9.36, 28.56],
  ["M9", 9.36, 30.16],
  ["M9", 9.36, 31.76],
  ["M9", 9.36, 33.36],
  ["M9", 9.36, 34.96],
  ["M9", 9.36, 36.56],
  ["M9", 95.76, 22.16],
  ["M9", 95.76, 23.76],
  ["M9", 95.76, 25.36],
  ["M9", 95.76, 26.96],
  ["M9", 95.76, 28.56],
  ["M9", 95.76, 30.16],
  ["M9", 95.76, 31.76],
  ["M9", 95.76, 33.36],
  ["M9", 95.76, 34.96],
  ["M9", 95.76, 36.56],
  ["M9", 182.16, 22.16],
  ["M9", 182.16, 23.76],
  ["M9", 182.16, 25.36],
  ["M9", 182.16, 26.96],
  ["M9", 182.16, 28.56],
  ["M9", 182.16, 30.16],
  ["M9", 182.16, 31.76],
  ["M9", 182.16, 33.36],
  ["M9", 182.16, 34.96],
  ["M9", 182.16, 36.56],
  ["M9", 52.56, 65.36],
  ["M9", 52.56, 66.96],
  ["M9", 52.56, 68.56],
  ["M9", 52.56, 70.16],
  ["M9", 52.56, 71.76],
  ["M9", 52.56, 73.36],
  ["M9", 52.56, 74.96],
  ["M9", 52.56, 76.56],
  ["M9", 52.56, 78.16],
  ["M9", 52.56, 79.76],
  ["M9", 138.96, 65.36],
  ["M9", 138.96, 66.96],
  ["M9", 138.96, 68.56],
  ["M9", 138.96, 70.16],
  ["M9", 138.96, 71.76],
  ["M9", 138.96, 73.36],
  ["M9", 138.96, 74.96],
  ["M9", 138.96, 76.56],
  ["M9", 138.96, 78.16],
  ["M9", 138.96, 79.76],
  ["M9", 9.36, 108.56],
  ["M9", 9.36, 110.16],
  ["M9", 9.36, 111.76],
  ["M9", 9.36, 113.36],
  ["M9", 9.36, 114.96],
  ["M9", 9.36, 116.56],
  ["M9", 9.36, 118.16],
  ["M9", 9.36, 119.76],
  ["M9", 9.36, 121.36],
  ["M9", 9.36, 122.96],
  ["M9", 95.76, 108.56],
  ["M9", 95.76, 110.16],
  ["M9", 95.76, 111.76],
  ["M9", 95.76, 113.36],
  ["M9", 95.76, 114.96],
  ["M9", 95.76, 116.56],
  ["M9", 95.76, 118.16],
  ["M9", 95.76, 119.76],
  ["M9", 95.76, 121.36],
  ["M9", 95.76, 122.96],
  ["M9", 182.16, 108.56],
  ["M9", 182.16, 110.16],
  ["M9", 182.16, 111.76],
  ["M9", 182.16, 113.36],
  ["M9", 182.16, 114.96],
  ["M9", 182.16, 116.56],
  ["M9", 182.16, 118.16],
  ["M9", 182.16, 119.76],
  ["M9", 182.16, 121.36],
  ["M9", 182.16, 122.96]
]
sources.VSS = [
  ["M9", 49.36, 22.16],
  ["M9", 49.36, 23.76],
  ["M9", 49.36, 25.36],
  ["M9", 49.36, 26.96],
  ["M9", 49.36, 28.56],
  ["M9", 49.36, 30.16],
  ["M9", 49.36, 31.76],
  ["M9", 49.36, 33.36],
  ["M9", 49.36, 34.96],
  ["M9", 49.36, 36.56],
  ["M9", 135.76, 22.16],
  ["M9", 135.76, 23.76],
  ["M9", 135.76, 25.36],
  ["M9", 135.76, 26.96],
  ["M9", 135.76, 28.56],
  ["M9", 135.76, 30.16],
  ["M9", 135.76, 31.76],
  ["M9", 135.76, 33.36],
  ["M9", 135.76, 34.96],
  ["M9", 135.76, 36.56],
  ["M9", 6.16, 65.36],
  ["M9", 6.16, 66.96],
  ["M9", 6.16, 68.56],
  ["M9", 6.16, 70.16],
  ["M9", 6.16, 71.76],
  ["M9", 6.16, 73.36],
  ["M9", 6.16, 74.96],
  ["M9", 6.16, 76.56],
  ["M9", 6.16, 78.16],
  ["M9", 6.16, 79.76],
  ["M9", 92.56, 65.36],
  ["M9", 92.56, 66.96],
  ["M9", 92.56, 68.56],
  ["M9", 92.56, 70.16],
  ["M9", 92.56, 71.76],
  ["M9", 92.56, 73.36],
  ["M9", 92.56, 74.96],
  ["M9", 92.56, 76.56],
  ["M9", 92.56, 78.16],
  ["M9", 92.56, 79.76],
  ["M9", 178.96, 65.36],
  ["M9", 178.96, 66.96],
  ["M9", 178.96, 68.56],
  ["M9", 178.96, 70.16],
  ["M9", 178.96, 71.76],
  ["M9", 178.96, 73.36],
  ["M9", 178.96, 74.96],
  ["M9", 178.96, 76.56],
  ["M9", 178.96, 78.16],
  ["M9", 178.96, 79.76],
  ["M9", 49.36, 108.56],
  ["M9", 49.36, 110.16],
  ["M9", 49.36, 111.76],
  ["M9", 49.36, 113.36],
  ["M9", 49.36, 114.96],
  ["M9", 49.36, 116.56],
  ["M9", 49.36, 118.16],
  ["M9", 49.36, 119.76],
  ["M9", 49.36, 121.36],
  ["M9", 49.36, 122.96],
  ["M9", 135.76, 108.56],
  ["M9", 135.76, 110.16],
  ["M9", 135.76, 111.76],
  ["M9", 135.76, 113.36],
  ["M9", 135.76, 114.96],
  ["M9", 135.76, 116.56],
  ["M9", 135.76, 118.16],
  ["M9", 135.76, 119.76],
  ["M9", 135.76, 121.36],
  ["M9", 135.76, 122.96]
]
