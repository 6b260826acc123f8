# Written by scripts/bump_sources.py --die 306.45
# The router's bumps stand in a checkerboard of VDD and VSS at 40 um. Each pad,
# 16 um square, feeds the M9 straps of its rail that pass under it, at points 4 um apart.
[power]
sources.VDD = [
  ["M9", 12.500, 12.000],
  ["M9", 12.500, 16.000],
  ["M9", 12.500, 20.000],
  ["M9", 12.500, 24.000],
  ["M9", 12.500, 28.000],
  ["M9", 22.500, 12.000],
  ["M9", 22.500, 16.000],
  ["M9", 22.500, 20.000],
  ["M9", 22.500, 24.000],
  ["M9", 22.500, 28.000],
  ["M9", 12.500, 92.000],
  ["M9", 12.500, 96.000],
  ["M9", 12.500, 100.000],
  ["M9", 12.500, 104.000],
  ["M9", 12.500, 108.000],
  ["M9", 22.500, 92.000],
  ["M9", 22.500, 96.000],
  ["M9", 22.500, 100.000],
  ["M9", 22.500, 104.000],
  ["M9", 22.500, 108.000],
  ["M9", 12.500, 172.000],
  ["M9", 12.500, 176.000],
  ["M9", 12.500, 180.000],
  ["M9", 12.500, 184.000],
  ["M9", 12.500, 188.000],
  ["M9", 22.500, 172.000],
  ["M9", 22.500, 176.000],
  ["M9", 22.500, 180.000],
  ["M9", 22.500, 184.000],
  ["M9", 22.500, 188.000],
  ["M9", 12.500, 252.000],
  ["M9", 12.500, 256.000],
  ["M9", 12.500, 260.000],
  ["M9", 12.500, 264.000],
  ["M9", 12.500, 268.000],
  ["M9", 22.500, 252.000],
  ["M9", 22.500, 256.000],
  ["M9", 22.500, 260.000],
  ["M9", 22.500, 264.000],
  ["M9", 22.500, 268.000],
  ["M9", 52.500, 52.000],
  ["M9", 52.500, 56.000],
  ["M9", 52.500, 60.000],
  ["M9", 52.500, 64.000],
  ["M9", 52.500, 68.000],
  ["M9", 62.500, 52.000],
  ["M9", 62.500, 56.000],
  ["M9", 62.500, 60.000],
  ["M9", 62.500, 64.000],
  ["M9", 62.500, 68.000],
  ["M9", 52.500, 132.000],
  ["M9", 52.500, 136.000],
  ["M9", 52.500, 140.000],
  ["M9", 52.500, 144.000],
  ["M9", 52.500, 148.000],
  ["M9", 62.500, 132.000],
  ["M9", 62.500, 136.000],
  ["M9", 62.500, 140.000],
  ["M9", 62.500, 144.000],
  ["M9", 62.500, 148.000],
  ["M9", 52.500, 212.000],
  ["M9", 52.500, 216.000],
  ["M9", 52.500, 220.000],
  ["M9", 52.500, 224.000],
  ["M9", 52.500, 228.000],
  ["M9", 62.500, 212.000],
  ["M9", 62.500, 216.000],
  ["M9", 62.500, 220.000],
  ["M9", 62.500, 224.000],
  ["M9", 62.500, 228.000],
  ["M9", 52.500, 292.000],
  ["M9", 52.500, 296.000],
  ["M9", 52.500, 300.000],
  ["M9", 52.500, 304.000],
  ["M9", 62.500, 292.000],
  ["M9", 62.500, 296.000],
  ["M9", 62.500, 300.000],
  ["M9", 62.500, 304.000],
  ["M9", 92.500, 12.000],
  ["M9", 92.500, 16.000],
  ["M9", 92.500, 20.000],
  ["M9", 92.500, 24.000],
  ["M9", 92.500, 28.000],
  ["M9", 102.500, 12.000],
  ["M9", 102.500, 16.000],
  ["M9", 102.500, 20.000],
  ["M9", 102.500, 24.000],
  ["M9", 102.500, 28.000],
  ["M9", 92.500, 92.000],
  ["M9", 92.500, 96.000],
  ["M9", 92.500, 100.000],
  ["M9", 92.500, 104.000],
  ["M9", 92.500, 108.000],
  ["M9", 102.500, 92.000],
  ["M9", 102.500, 96.000],
  ["M9", 102.500, 100.000],
  ["M9", 102.500, 104.000],
  ["M9", 102.500, 108.000],
  ["M9", 92.500, 172.000],
  ["M9", 92.500, 176.000],
  ["M9", 92.500, 180.000],
  ["M9", 92.500, 184.000],
  ["M9", 92.500, 188.000],
  ["M9", 102.500, 172.000],
  ["M9", 102.500, 176.000],
  ["M9", 102.500, 180.000],
  ["M9", 102.500, 184.000],
  ["M9", 102.500, 188.000],
  ["M9", 92.500, 252.000],
  ["M9", 92.500, 256.000],
  ["M9", 92.500, 260.000],
  ["M9", 92.500, 264.000],
  ["M9", 92.500, 268.000],
  ["M9", 102.500, 252.000],
  ["M9", 102.500, 256.000],
  ["M9", 102.500, 260.000],
  ["M9", 102.500, 264.000],
  ["M9", 102.500, 268.000],
  ["M9", 132.500, 52.000],
  ["M9", 132.500, 56.000],
  ["M9", 132.500, 60.000],
  ["M9", 132.500, 64.000],
  ["M9", 132.500, 68.000],
  ["M9", 142.500, 52.000],
  ["M9", 142.500, 56.000],
  ["M9", 142.500, 60.000],
  ["M9", 142.500, 64.000],
  ["M9", 142.500, 68.000],
  ["M9", 132.500, 132.000],
  ["M9", 132.500, 136.000],
  ["M9", 132.500, 140.000],
  ["M9", 132.500, 144.000],
  ["M9", 132.500, 148.000],
  ["M9", 142.500, 132.000],
  ["M9", 142.500, 136.000],
  ["M9", 142.500, 140.000],
  ["M9", 142.500, 144.000],
  ["M9", 142.500, 148.000],
  ["M9", 132.500, 212.000],
  ["M9", 132.500, 216.000],
  ["M9", 132.500, 220.000],
  ["M9", 132.500, 224.000],
  ["M9", 132.500, 228.000],
  ["M9", 142.500, 212.000],
  ["M9", 142.500, 216.000],
  ["M9", 142.500, 220.000],
  ["M9", 142.500, 224.000],
  ["M9", 142.500, 228.000],
  ["M9", 132.500, 292.000],
  ["M9", 132.500, 296.000],
  ["M9", 132.500, 300.000],
  ["M9", 132.500, 304.000],
  ["M9", 142.500, 292.000],
  ["M9", 142.500, 296.000],
  ["M9", 142.500, 300.000],
  ["M9", 142.500, 304.000],
  ["M9", 172.500, 12.000],
  ["M9", 172.500, 16.000],
  ["M9", 172.500, 20.000],
  ["M9", 172.500, 24.000],
  ["M9", 172.500, 28.000],
  ["M9", 182.500, 12.000],
  ["M9", 182.500, 16.000],
  ["M9", 182.500, 20.000],
  ["M9", 182.500, 24.000],
  ["M9", 182.500, 28.000],
  ["M9", 172.500, 92.000],
  ["M9", 172.500, 96.000],
  ["M9", 172.500, 100.000],
  ["M9", 172.500, 104.000],
  ["M9", 172.500, 108.000],
  ["M9", 182.500, 92.000],
  ["M9", 182.500, 96.000],
  ["M9", 182.500, 100.000],
  ["M9", 182.500, 104.000],
  ["M9", 182.500, 108.000],
  ["M9", 172.500, 172.000],
  ["M9", 172.500, 176.000],
  ["M9", 172.500, 180.000],
  ["M9", 172.500, 184.000],
  ["M9", 172.500, 188.000],
  ["M9", 182.500, 172.000],
  ["M9", 182.500, 176.000],
  ["M9", 182.500, 180.000],
  ["M9", 182.500, 184.000],
  ["M9", 182.500, 188.000],
  ["M9", 172.500, 252.000],
  ["M9", 172.500, 256.000],
  ["M9", 172.500, 260.000],
  ["M9", 172.500, 264.000],
  ["M9", 172.500, 268.000],
  ["M9", 182.500, 252.000],
  ["M9", 182.500, 256.000],
  ["M9", 182.500, 260.000],
  ["M9", 182.500, 264.000],
  ["M9", 182.500, 268.000],
  ["M9", 212.500, 52.000],
  ["M9", 212.500, 56.000],
  ["M9", 212.500, 60.000],
  ["M9", 212.500, 64.000],
  ["M9", 212.500, 68.000],
  ["M9", 222.500, 52.000],
  ["M9", 222.500, 56.000],
  ["M9", 222.500, 60.000],
  ["M9", 222.500, 64.000],
  ["M9", 222.500, 68.000],
  ["M9", 212.500, 132.000],
  ["M9", 212.500, 136.000],
  ["M9", 212.500, 140.000],
  ["M9", 212.500, 144.000],
  ["M9", 212.500, 148.000],
  ["M9", 222.500, 132.000],
  ["M9", 222.500, 136.000],
  ["M9", 222.500, 140.000],
  ["M9", 222.500, 144.000],
  ["M9", 222.500, 148.000],
  ["M9", 212.500, 212.000],
  ["M9", 212.500, 216.000],
  ["M9", 212.500, 220.000],
  ["M9", 212.500, 224.000],
  ["M9", 212.500, 228.000],
  ["M9", 222.500, 212.000],
  ["M9", 222.500, 216.000],
  ["M9", 222.500, 220.000],
  ["M9", 222.500, 224.000],
  ["M9", 222.500, 228.000],
  ["M9", 212.500, 292.000],
  ["M9", 212.500, 296.000],
  ["M9", 212.500, 300.000],
  ["M9", 212.500, 304.000],
  ["M9", 222.500, 292.000],
  ["M9", 222.500, 296.000],
  ["M9", 222.500, 300.000],
  ["M9", 222.500, 304.000],
  ["M9", 252.500, 12.000],
  ["M9", 252.500, 16.000],
  ["M9", 252.500, 20.000],
  ["M9", 252.500, 24.000],
  ["M9", 252.500, 28.000],
  ["M9", 262.500, 12.000],
  ["M9", 262.500, 16.000],
  ["M9", 262.500, 20.000],
  ["M9", 262.500, 24.000],
  ["M9", 262.500, 28.000],
  ["M9", 252.500, 92.000],
  ["M9", 252.500, 96.000],
  ["M9", 252.500, 100.000],
  ["M9", 252.500, 104.000],
  ["M9", 252.500, 108.000],
  ["M9", 262.500, 92.000],
  ["M9", 262.500, 96.000],
  ["M9", 262.500, 100.000],
  ["M9", 262.500, 104.000],
  ["M9", 262.500, 108.000],
  ["M9", 252.500, 172.000],
  ["M9", 252.500, 176.000],
  ["M9", 252.500, 180.000],
  ["M9", 252.500, 184.000],
  ["M9", 252.500, 188.000],
  ["M9", 262.500, 172.000],
  ["M9", 262.500, 176.000],
  ["M9", 262.500, 180.000],
  ["M9", 262.500, 184.000],
  ["M9", 262.500, 188.000],
  ["M9", 252.500, 252.000],
  ["M9", 252.500, 256.000],
  ["M9", 252.500, 260.000],
  ["M9", 252.500, 264.000],
  ["M9", 252.500, 268.000],
  ["M9", 262.500, 252.000],
  ["M9", 262.500, 256.000],
  ["M9", 262.500, 260.000],
  ["M9", 262.500, 264.000],
  ["M9", 262.500, 268.000],
  ["M9", 292.500, 52.000],
  ["M9", 292.500, 56.000],
  ["M9", 292.500, 60.000],
  ["M9", 292.500, 64.000],
  ["M9", 292.500, 68.000],
  ["M9", 302.500, 52.000],
  ["M9", 302.500, 56.000],
  ["M9", 302.500, 60.000],
  ["M9", 302.500, 64.000],
  ["M9", 302.500, 68.000],
  ["M9", 292.500, 132.000],
  ["M9", 292.500, 136.000],
  ["M9", 292.500, 140.000],
  ["M9", 292.500, 144.000],
  ["M9", 292.500, 148.000],
  ["M9", 302.500, 132.000],
  ["M9", 302.500, 136.000],
  ["M9", 302.500, 140.000],
  ["M9", 302.500, 144.000],
  ["M9", 302.500, 148.000],
  ["M9", 292.500, 212.000],
  ["M9", 292.500, 216.000],
  ["M9", 292.500, 220.000],
  ["M9", 292.500, 224.000],
  ["M9", 292.500, 228.000],
  ["M9", 302.500, 212.000],
  ["M9", 302.500, 216.000],
  ["M9", 302.500, 220.000],
  ["M9", 302.500, 224.000],
  ["M9", 302.500, 228.000],
  ["M9", 292.500, 292.000],
  ["M9", 292.500, 296.000],
  ["M9", 292.500, 300.000],
  ["M9", 292.500, 304.000],
  ["M9", 302.500, 292.000],
  ["M9", 302.500, 296.000],
  ["M9", 302.500, 300.000],
  ["M9", 302.500, 304.000],
]
sources.VSS = [
  ["M9", 17.500, 52.000],
  ["M9", 17.500, 56.000],
  ["M9", 17.500, 60.000],
  ["M9", 17.500, 64.000],
  ["M9", 17.500, 68.000],
  ["M9", 27.500, 52.000],
  ["M9", 27.500, 56.000],
  ["M9", 27.500, 60.000],
  ["M9", 27.500, 64.000],
  ["M9", 27.500, 68.000],
  ["M9", 17.500, 132.000],
  ["M9", 17.500, 136.000],
  ["M9", 17.500, 140.000],
  ["M9", 17.500, 144.000],
  ["M9", 17.500, 148.000],
  ["M9", 27.500, 132.000],
  ["M9", 27.500, 136.000],
  ["M9", 27.500, 140.000],
  ["M9", 27.500, 144.000],
  ["M9", 27.500, 148.000],
  ["M9", 17.500, 212.000],
  ["M9", 17.500, 216.000],
  ["M9", 17.500, 220.000],
  ["M9", 17.500, 224.000],
  ["M9", 17.500, 228.000],
  ["M9", 27.500, 212.000],
  ["M9", 27.500, 216.000],
  ["M9", 27.500, 220.000],
  ["M9", 27.500, 224.000],
  ["M9", 27.500, 228.000],
  ["M9", 17.500, 292.000],
  ["M9", 17.500, 296.000],
  ["M9", 17.500, 300.000],
  ["M9", 17.500, 304.000],
  ["M9", 27.500, 292.000],
  ["M9", 27.500, 296.000],
  ["M9", 27.500, 300.000],
  ["M9", 27.500, 304.000],
  ["M9", 57.500, 12.000],
  ["M9", 57.500, 16.000],
  ["M9", 57.500, 20.000],
  ["M9", 57.500, 24.000],
  ["M9", 57.500, 28.000],
  ["M9", 67.500, 12.000],
  ["M9", 67.500, 16.000],
  ["M9", 67.500, 20.000],
  ["M9", 67.500, 24.000],
  ["M9", 67.500, 28.000],
  ["M9", 57.500, 92.000],
  ["M9", 57.500, 96.000],
  ["M9", 57.500, 100.000],
  ["M9", 57.500, 104.000],
  ["M9", 57.500, 108.000],
  ["M9", 67.500, 92.000],
  ["M9", 67.500, 96.000],
  ["M9", 67.500, 100.000],
  ["M9", 67.500, 104.000],
  ["M9", 67.500, 108.000],
  ["M9", 57.500, 172.000],
  ["M9", 57.500, 176.000],
  ["M9", 57.500, 180.000],
  ["M9", 57.500, 184.000],
  ["M9", 57.500, 188.000],
  ["M9", 67.500, 172.000],
  ["M9", 67.500, 176.000],
  ["M9", 67.500, 180.000],
  ["M9", 67.500, 184.000],
  ["M9", 67.500, 188.000],
  ["M9", 57.500, 252.000],
  ["M9", 57.500, 256.000],
  ["M9", 57.500, 260.000],
  ["M9", 57.500, 264.000],
  ["M9", 57.500, 268.000],
  ["M9", 67.500, 252.000],
  ["M9", 67.500, 256.000],
  ["M9", 67.500, 260.000],
  ["M9", 67.500, 264.000],
  ["M9", 67.500, 268.000],
  ["M9", 97.500, 52.000],
  ["M9", 97.500, 56.000],
  ["M9", 97.500, 60.000],
  ["M9", 97.500, 64.000],
  ["M9", 97.500, 68.000],
  ["M9", 107.500, 52.000],
  ["M9", 107.500, 56.000],
  ["M9", 107.500, 60.000],
  ["M9", 107.500, 64.000],
  ["M9", 107.500, 68.000],
  ["M9", 97.500, 132.000],
  ["M9", 97.500, 136.000],
  ["M9", 97.500, 140.000],
  ["M9", 97.500, 144.000],
  ["M9", 97.500, 148.000],
  ["M9", 107.500, 132.000],
  ["M9", 107.500, 136.000],
  ["M9", 107.500, 140.000],
  ["M9", 107.500, 144.000],
  ["M9", 107.500, 148.000],
  ["M9", 97.500, 212.000],
  ["M9", 97.500, 216.000],
  ["M9", 97.500, 220.000],
  ["M9", 97.500, 224.000],
  ["M9", 97.500, 228.000],
  ["M9", 107.500, 212.000],
  ["M9", 107.500, 216.000],
  ["M9", 107.500, 220.000],
  ["M9", 107.500, 224.000],
  ["M9", 107.500, 228.000],
  ["M9", 97.500, 292.000],
  ["M9", 97.500, 296.000],
  ["M9", 97.500, 300.000],
  ["M9", 97.500, 304.000],
  ["M9", 107.500, 292.000],
  ["M9", 107.500, 296.000],
  ["M9", 107.500, 300.000],
  ["M9", 107.500, 304.000],
  ["M9", 137.500, 12.000],
  ["M9", 137.500, 16.000],
  ["M9", 137.500, 20.000],
  ["M9", 137.500, 24.000],
  ["M9", 137.500, 28.000],
  ["M9", 147.500, 12.000],
  ["M9", 147.500, 16.000],
  ["M9", 147.500, 20.000],
  ["M9", 147.500, 24.000],
  ["M9", 147.500, 28.000],
  ["M9", 137.500, 92.000],
  ["M9", 137.500, 96.000],
  ["M9", 137.500, 100.000],
  ["M9", 137.500, 104.000],
  ["M9", 137.500, 108.000],
  ["M9", 147.500, 92.000],
  ["M9", 147.500, 96.000],
  ["M9", 147.500, 100.000],
  ["M9", 147.500, 104.000],
  ["M9", 147.500, 108.000],
  ["M9", 137.500, 172.000],
  ["M9", 137.500, 176.000],
  ["M9", 137.500, 180.000],
  ["M9", 137.500, 184.000],
  ["M9", 137.500, 188.000],
  ["M9", 147.500, 172.000],
  ["M9", 147.500, 176.000],
  ["M9", 147.500, 180.000],
  ["M9", 147.500, 184.000],
  ["M9", 147.500, 188.000],
  ["M9", 137.500, 252.000],
  ["M9", 137.500, 256.000],
  ["M9", 137.500, 260.000],
  ["M9", 137.500, 264.000],
  ["M9", 137.500, 268.000],
  ["M9", 147.500, 252.000],
  ["M9", 147.500, 256.000],
  ["M9", 147.500, 260.000],
  ["M9", 147.500, 264.000],
  ["M9", 147.500, 268.000],
  ["M9", 177.500, 52.000],
  ["M9", 177.500, 56.000],
  ["M9", 177.500, 60.000],
  ["M9", 177.500, 64.000],
  ["M9", 177.500, 68.000],
  ["M9", 187.500, 52.000],
  ["M9", 187.500, 56.000],
  ["M9", 187.500, 60.000],
  ["M9", 187.500, 64.000],
  ["M9", 187.500, 68.000],
  ["M9", 177.500, 132.000],
  ["M9", 177.500, 136.000],
  ["M9", 177.500, 140.000],
  ["M9", 177.500, 144.000],
  ["M9", 177.500, 148.000],
  ["M9", 187.500, 132.000],
  ["M9", 187.500, 136.000],
  ["M9", 187.500, 140.000],
  ["M9", 187.500, 144.000],
  ["M9", 187.500, 148.000],
  ["M9", 177.500, 212.000],
  ["M9", 177.500, 216.000],
  ["M9", 177.500, 220.000],
  ["M9", 177.500, 224.000],
  ["M9", 177.500, 228.000],
  ["M9", 187.500, 212.000],
  ["M9", 187.500, 216.000],
  ["M9", 187.500, 220.000],
  ["M9", 187.500, 224.000],
  ["M9", 187.500, 228.000],
  ["M9", 177.500, 292.000],
  ["M9", 177.500, 296.000],
  ["M9", 177.500, 300.000],
  ["M9", 177.500, 304.000],
  ["M9", 187.500, 292.000],
  ["M9", 187.500, 296.000],
  ["M9", 187.500, 300.000],
  ["M9", 187.500, 304.000],
  ["M9", 217.500, 12.000],
  ["M9", 217.500, 16.000],
  ["M9", 217.500, 20.000],
  ["M9", 217.500, 24.000],
  ["M9", 217.500, 28.000],
  ["M9", 227.500, 12.000],
  ["M9", 227.500, 16.000],
  ["M9", 227.500, 20.000],
  ["M9", 227.500, 24.000],
  ["M9", 227.500, 28.000],
  ["M9", 217.500, 92.000],
  ["M9", 217.500, 96.000],
  ["M9", 217.500, 100.000],
  ["M9", 217.500, 104.000],
  ["M9", 217.500, 108.000],
  ["M9", 227.500, 92.000],
  ["M9", 227.500, 96.000],
  ["M9", 227.500, 100.000],
  ["M9", 227.500, 104.000],
  ["M9", 227.500, 108.000],
  ["M9", 217.500, 172.000],
  ["M9", 217.500, 176.000],
  ["M9", 217.500, 180.000],
  ["M9", 217.500, 184.000],
  ["M9", 217.500, 188.000],
  ["M9", 227.500, 172.000],
  ["M9", 227.500, 176.000],
  ["M9", 227.500, 180.000],
  ["M9", 227.500, 184.000],
  ["M9", 227.500, 188.000],
  ["M9", 217.500, 252.000],
  ["M9", 217.500, 256.000],
  ["M9", 217.500, 260.000],
  ["M9", 217.500, 264.000],
  ["M9", 217.500, 268.000],
  ["M9", 227.500, 252.000],
  ["M9", 227.500, 256.000],
  ["M9", 227.500, 260.000],
  ["M9", 227.500, 264.000],
  ["M9", 227.500, 268.000],
  ["M9", 257.500, 52.000],
  ["M9", 257.500, 56.000],
  ["M9", 257.500, 60.000],
  ["M9", 257.500, 64.000],
  ["M9", 257.500, 68.000],
  ["M9", 267.500, 52.000],
  ["M9", 267.500, 56.000],
  ["M9", 267.500, 60.000],
  ["M9", 267.500, 64.000],
  ["M9", 267.500, 68.000],
  ["M9", 257.500, 132.000],
  ["M9", 257.500, 136.000],
  ["M9", 257.500, 140.000],
  ["M9", 257.500, 144.000],
  ["M9", 257.500, 148.000],
  ["M9", 267.500, 132.000],
  ["M9", 267.500, 136.000],
  ["M9", 267.500, 140.000],
  ["M9", 267.500, 144.000],
  ["M9", 267.500, 148.000],
  ["M9", 257.500, 212.000],
  ["M9", 257.500, 216.000],
  ["M9", 257.500, 220.000],
  ["M9", 257.500, 224.000],
  ["M9", 257.500, 228.000],
  ["M9", 267.500, 212.000],
  ["M9", 267.500, 216.000],
  ["M9", 267.500, 220.000],
  ["M9", 267.500, 224.000],
  ["M9", 267.500, 228.000],
  ["M9", 257.500, 292.000],
  ["M9", 257.500, 296.000],
  ["M9", 257.500, 300.000],
  ["M9", 257.500, 304.000],
  ["M9", 267.500, 292.000],
  ["M9", 267.500, 296.000],
  ["M9", 267.500, 300.000],
  ["M9", 267.500, 304.000],
  ["M9", 297.500, 12.000],
  ["M9", 297.500, 16.000],
  ["M9", 297.500, 20.000],
  ["M9", 297.500, 24.000],
  ["M9", 297.500, 28.000],
  ["M9", 297.500, 92.000],
  ["M9", 297.500, 96.000],
  ["M9", 297.500, 100.000],
  ["M9", 297.500, 104.000],
  ["M9", 297.500, 108.000],
  ["M9", 297.500, 172.000],
  ["M9", 297.500, 176.000],
  ["M9", 297.500, 180.000],
  ["M9", 297.500, 184.000],
  ["M9", 297.500, 188.000],
  ["M9", 297.500, 252.000],
  ["M9", 297.500, 256.000],
  ["M9", 297.500, 260.000],
  ["M9", 297.500, 264.000],
  ["M9", 297.500, 268.000],
]
