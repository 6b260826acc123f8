# Written by scripts/bump_sources.py --die 305.91 --strap-pitch 6.4 --strap-offset 1.6
# The router's bumps stand in a checkerboard of VDD and VSS at 40 um. Each pad,
# 16 um square, feeds the M9 straps of its rail that pass under it, at points 4 um apart.
[power]
sources.VDD = [
  ["M9", 14.400, 12.000],
  ["M9", 14.400, 16.000],
  ["M9", 14.400, 20.000],
  ["M9", 14.400, 24.000],
  ["M9", 14.400, 28.000],
  ["M9", 20.800, 12.000],
  ["M9", 20.800, 16.000],
  ["M9", 20.800, 20.000],
  ["M9", 20.800, 24.000],
  ["M9", 20.800, 28.000],
  ["M9", 27.200, 12.000],
  ["M9", 27.200, 16.000],
  ["M9", 27.200, 20.000],
  ["M9", 27.200, 24.000],
  ["M9", 27.200, 28.000],
  ["M9", 14.400, 92.000],
  ["M9", 14.400, 96.000],
  ["M9", 14.400, 100.000],
  ["M9", 14.400, 104.000],
  ["M9", 14.400, 108.000],
  ["M9", 20.800, 92.000],
  ["M9", 20.800, 96.000],
  ["M9", 20.800, 100.000],
  ["M9", 20.800, 104.000],
  ["M9", 20.800, 108.000],
  ["M9", 27.200, 92.000],
  ["M9", 27.200, 96.000],
  ["M9", 27.200, 100.000],
  ["M9", 27.200, 104.000],
  ["M9", 27.200, 108.000],
  ["M9", 14.400, 172.000],
  ["M9", 14.400, 176.000],
  ["M9", 14.400, 180.000],
  ["M9", 14.400, 184.000],
  ["M9", 14.400, 188.000],
  ["M9", 20.800, 172.000],
  ["M9", 20.800, 176.000],
  ["M9", 20.800, 180.000],
  ["M9", 20.800, 184.000],
  ["M9", 20.800, 188.000],
  ["M9", 27.200, 172.000],
  ["M9", 27.200, 176.000],
  ["M9", 27.200, 180.000],
  ["M9", 27.200, 184.000],
  ["M9", 27.200, 188.000],
  ["M9", 14.400, 252.000],
  ["M9", 14.400, 256.000],
  ["M9", 14.400, 260.000],
  ["M9", 14.400, 264.000],
  ["M9", 14.400, 268.000],
  ["M9", 20.800, 252.000],
  ["M9", 20.800, 256.000],
  ["M9", 20.800, 260.000],
  ["M9", 20.800, 264.000],
  ["M9", 20.800, 268.000],
  ["M9", 27.200, 252.000],
  ["M9", 27.200, 256.000],
  ["M9", 27.200, 260.000],
  ["M9", 27.200, 264.000],
  ["M9", 27.200, 268.000],
  ["M9", 52.800, 52.000],
  ["M9", 52.800, 56.000],
  ["M9", 52.800, 60.000],
  ["M9", 52.800, 64.000],
  ["M9", 52.800, 68.000],
  ["M9", 59.200, 52.000],
  ["M9", 59.200, 56.000],
  ["M9", 59.200, 60.000],
  ["M9", 59.200, 64.000],
  ["M9", 59.200, 68.000],
  ["M9", 65.600, 52.000],
  ["M9", 65.600, 56.000],
  ["M9", 65.600, 60.000],
  ["M9", 65.600, 64.000],
  ["M9", 65.600, 68.000],
  ["M9", 52.800, 132.000],
  ["M9", 52.800, 136.000],
  ["M9", 52.800, 140.000],
  ["M9", 52.800, 144.000],
  ["M9", 52.800, 148.000],
  ["M9", 59.200, 132.000],
  ["M9", 59.200, 136.000],
  ["M9", 59.200, 140.000],
  ["M9", 59.200, 144.000],
  ["M9", 59.200, 148.000],
  ["M9", 65.600, 132.000],
  ["M9", 65.600, 136.000],
  ["M9", 65.600, 140.000],
  ["M9", 65.600, 144.000],
  ["M9", 65.600, 148.000],
  ["M9", 52.800, 212.000],
  ["M9", 52.800, 216.000],
  ["M9", 52.800, 220.000],
  ["M9", 52.800, 224.000],
  ["M9", 52.800, 228.000],
  ["M9", 59.200, 212.000],
  ["M9", 59.200, 216.000],
  ["M9", 59.200, 220.000],
  ["M9", 59.200, 224.000],
  ["M9", 59.200, 228.000],
  ["M9", 65.600, 212.000],
  ["M9", 65.600, 216.000],
  ["M9", 65.600, 220.000],
  ["M9", 65.600, 224.000],
  ["M9", 65.600, 228.000],
  ["M9", 52.800, 292.000],
  ["M9", 52.800, 296.000],
  ["M9", 52.800, 300.000],
  ["M9", 52.800, 304.000],
  ["M9", 59.200, 292.000],
  ["M9", 59.200, 296.000],
  ["M9", 59.200, 300.000],
  ["M9", 59.200, 304.000],
  ["M9", 65.600, 292.000],
  ["M9", 65.600, 296.000],
  ["M9", 65.600, 300.000],
  ["M9", 65.600, 304.000],
  ["M9", 97.600, 12.000],
  ["M9", 97.600, 16.000],
  ["M9", 97.600, 20.000],
  ["M9", 97.600, 24.000],
  ["M9", 97.600, 28.000],
  ["M9", 104.000, 12.000],
  ["M9", 104.000, 16.000],
  ["M9", 104.000, 20.000],
  ["M9", 104.000, 24.000],
  ["M9", 104.000, 28.000],
  ["M9", 97.600, 92.000],
  ["M9", 97.600, 96.000],
  ["M9", 97.600, 100.000],
  ["M9", 97.600, 104.000],
  ["M9", 97.600, 108.000],
  ["M9", 104.000, 92.000],
  ["M9", 104.000, 96.000],
  ["M9", 104.000, 100.000],
  ["M9", 104.000, 104.000],
  ["M9", 104.000, 108.000],
  ["M9", 97.600, 172.000],
  ["M9", 97.600, 176.000],
  ["M9", 97.600, 180.000],
  ["M9", 97.600, 184.000],
  ["M9", 97.600, 188.000],
  ["M9", 104.000, 172.000],
  ["M9", 104.000, 176.000],
  ["M9", 104.000, 180.000],
  ["M9", 104.000, 184.000],
  ["M9", 104.000, 188.000],
  ["M9", 97.600, 252.000],
  ["M9", 97.600, 256.000],
  ["M9", 97.600, 260.000],
  ["M9", 97.600, 264.000],
  ["M9", 97.600, 268.000],
  ["M9", 104.000, 252.000],
  ["M9", 104.000, 256.000],
  ["M9", 104.000, 260.000],
  ["M9", 104.000, 264.000],
  ["M9", 104.000, 268.000],
  ["M9", 136.000, 52.000],
  ["M9", 136.000, 56.000],
  ["M9", 136.000, 60.000],
  ["M9", 136.000, 64.000],
  ["M9", 136.000, 68.000],
  ["M9", 142.400, 52.000],
  ["M9", 142.400, 56.000],
  ["M9", 142.400, 60.000],
  ["M9", 142.400, 64.000],
  ["M9", 142.400, 68.000],
  ["M9", 136.000, 132.000],
  ["M9", 136.000, 136.000],
  ["M9", 136.000, 140.000],
  ["M9", 136.000, 144.000],
  ["M9", 136.000, 148.000],
  ["M9", 142.400, 132.000],
  ["M9", 142.400, 136.000],
  ["M9", 142.400, 140.000],
  ["M9", 142.400, 144.000],
  ["M9", 142.400, 148.000],
  ["M9", 136.000, 212.000],
  ["M9", 136.000, 216.000],
  ["M9", 136.000, 220.000],
  ["M9", 136.000, 224.000],
  ["M9", 136.000, 228.000],
  ["M9", 142.400, 212.000],
  ["M9", 142.400, 216.000],
  ["M9", 142.400, 220.000],
  ["M9", 142.400, 224.000],
  ["M9", 142.400, 228.000],
  ["M9", 136.000, 292.000],
  ["M9", 136.000, 296.000],
  ["M9", 136.000, 300.000],
  ["M9", 136.000, 304.000],
  ["M9", 142.400, 292.000],
  ["M9", 142.400, 296.000],
  ["M9", 142.400, 300.000],
  ["M9", 142.400, 304.000],
  ["M9", 174.400, 12.000],
  ["M9", 174.400, 16.000],
  ["M9", 174.400, 20.000],
  ["M9", 174.400, 24.000],
  ["M9", 174.400, 28.000],
  ["M9", 180.800, 12.000],
  ["M9", 180.800, 16.000],
  ["M9", 180.800, 20.000],
  ["M9", 180.800, 24.000],
  ["M9", 180.800, 28.000],
  ["M9", 187.200, 12.000],
  ["M9", 187.200, 16.000],
  ["M9", 187.200, 20.000],
  ["M9", 187.200, 24.000],
  ["M9", 187.200, 28.000],
  ["M9", 174.400, 92.000],
  ["M9", 174.400, 96.000],
  ["M9", 174.400, 100.000],
  ["M9", 174.400, 104.000],
  ["M9", 174.400, 108.000],
  ["M9", 180.800, 92.000],
  ["M9", 180.800, 96.000],
  ["M9", 180.800, 100.000],
  ["M9", 180.800, 104.000],
  ["M9", 180.800, 108.000],
  ["M9", 187.200, 92.000],
  ["M9", 187.200, 96.000],
  ["M9", 187.200, 100.000],
  ["M9", 187.200, 104.000],
  ["M9", 187.200, 108.000],
  ["M9", 174.400, 172.000],
  ["M9", 174.400, 176.000],
  ["M9", 174.400, 180.000],
  ["M9", 174.400, 184.000],
  ["M9", 174.400, 188.000],
  ["M9", 180.800, 172.000],
  ["M9", 180.800, 176.000],
  ["M9", 180.800, 180.000],
  ["M9", 180.800, 184.000],
  ["M9", 180.800, 188.000],
  ["M9", 187.200, 172.000],
  ["M9", 187.200, 176.000],
  ["M9", 187.200, 180.000],
  ["M9", 187.200, 184.000],
  ["M9", 187.200, 188.000],
  ["M9", 174.400, 252.000],
  ["M9", 174.400, 256.000],
  ["M9", 174.400, 260.000],
  ["M9", 174.400, 264.000],
  ["M9", 174.400, 268.000],
  ["M9", 180.800, 252.000],
  ["M9", 180.800, 256.000],
  ["M9", 180.800, 260.000],
  ["M9", 180.800, 264.000],
  ["M9", 180.800, 268.000],
  ["M9", 187.200, 252.000],
  ["M9", 187.200, 256.000],
  ["M9", 187.200, 260.000],
  ["M9", 187.200, 264.000],
  ["M9", 187.200, 268.000],
  ["M9", 212.800, 52.000],
  ["M9", 212.800, 56.000],
  ["M9", 212.800, 60.000],
  ["M9", 212.800, 64.000],
  ["M9", 212.800, 68.000],
  ["M9", 219.200, 52.000],
  ["M9", 219.200, 56.000],
  ["M9", 219.200, 60.000],
  ["M9", 219.200, 64.000],
  ["M9", 219.200, 68.000],
  ["M9", 225.600, 52.000],
  ["M9", 225.600, 56.000],
  ["M9", 225.600, 60.000],
  ["M9", 225.600, 64.000],
  ["M9", 225.600, 68.000],
  ["M9", 212.800, 132.000],
  ["M9", 212.800, 136.000],
  ["M9", 212.800, 140.000],
  ["M9", 212.800, 144.000],
  ["M9", 212.800, 148.000],
  ["M9", 219.200, 132.000],
  ["M9", 219.200, 136.000],
  ["M9", 219.200, 140.000],
  ["M9", 219.200, 144.000],
  ["M9", 219.200, 148.000],
  ["M9", 225.600, 132.000],
  ["M9", 225.600, 136.000],
  ["M9", 225.600, 140.000],
  ["M9", 225.600, 144.000],
  ["M9", 225.600, 148.000],
  ["M9", 212.800, 212.000],
  ["M9", 212.800, 216.000],
  ["M9", 212.800, 220.000],
  ["M9", 212.800, 224.000],
  ["M9", 212.800, 228.000],
  ["M9", 219.200, 212.000],
  ["M9", 219.200, 216.000],
  ["M9", 219.200, 220.000],
  ["M9", 219.200, 224.000],
  ["M9", 219.200, 228.000],
  ["M9", 225.600, 212.000],
  ["M9", 225.600, 216.000],
  ["M9", 225.600, 220.000],
  ["M9", 225.600, 224.000],
  ["M9", 225.600, 228.000],
  ["M9", 212.800, 292.000],
  ["M9", 212.800, 296.000],
  ["M9", 212.800, 300.000],
  ["M9", 212.800, 304.000],
  ["M9", 219.200, 292.000],
  ["M9", 219.200, 296.000],
  ["M9", 219.200, 300.000],
  ["M9", 219.200, 304.000],
  ["M9", 225.600, 292.000],
  ["M9", 225.600, 296.000],
  ["M9", 225.600, 300.000],
  ["M9", 225.600, 304.000],
  ["M9", 257.600, 12.000],
  ["M9", 257.600, 16.000],
  ["M9", 257.600, 20.000],
  ["M9", 257.600, 24.000],
  ["M9", 257.600, 28.000],
  ["M9", 264.000, 12.000],
  ["M9", 264.000, 16.000],
  ["M9", 264.000, 20.000],
  ["M9", 264.000, 24.000],
  ["M9", 264.000, 28.000],
  ["M9", 257.600, 92.000],
  ["M9", 257.600, 96.000],
  ["M9", 257.600, 100.000],
  ["M9", 257.600, 104.000],
  ["M9", 257.600, 108.000],
  ["M9", 264.000, 92.000],
  ["M9", 264.000, 96.000],
  ["M9", 264.000, 100.000],
  ["M9", 264.000, 104.000],
  ["M9", 264.000, 108.000],
  ["M9", 257.600, 172.000],
  ["M9", 257.600, 176.000],
  ["M9", 257.600, 180.000],
  ["M9", 257.600, 184.000],
  ["M9", 257.600, 188.000],
  ["M9", 264.000, 172.000],
  ["M9", 264.000, 176.000],
  ["M9", 264.000, 180.000],
  ["M9", 264.000, 184.000],
  ["M9", 264.000, 188.000],
  ["M9", 257.600, 252.000],
  ["M9", 257.600, 256.000],
  ["M9", 257.600, 260.000],
  ["M9", 257.600, 264.000],
  ["M9", 257.600, 268.000],
  ["M9", 264.000, 252.000],
  ["M9", 264.000, 256.000],
  ["M9", 264.000, 260.000],
  ["M9", 264.000, 264.000],
  ["M9", 264.000, 268.000],
  ["M9", 296.000, 52.000],
  ["M9", 296.000, 56.000],
  ["M9", 296.000, 60.000],
  ["M9", 296.000, 64.000],
  ["M9", 296.000, 68.000],
  ["M9", 302.400, 52.000],
  ["M9", 302.400, 56.000],
  ["M9", 302.400, 60.000],
  ["M9", 302.400, 64.000],
  ["M9", 302.400, 68.000],
  ["M9", 296.000, 132.000],
  ["M9", 296.000, 136.000],
  ["M9", 296.000, 140.000],
  ["M9", 296.000, 144.000],
  ["M9", 296.000, 148.000],
  ["M9", 302.400, 132.000],
  ["M9", 302.400, 136.000],
  ["M9", 302.400, 140.000],
  ["M9", 302.400, 144.000],
  ["M9", 302.400, 148.000],
  ["M9", 296.000, 212.000],
  ["M9", 296.000, 216.000],
  ["M9", 296.000, 220.000],
  ["M9", 296.000, 224.000],
  ["M9", 296.000, 228.000],
  ["M9", 302.400, 212.000],
  ["M9", 302.400, 216.000],
  ["M9", 302.400, 220.000],
  ["M9", 302.400, 224.000],
  ["M9", 302.400, 228.000],
  ["M9", 296.000, 292.000],
  ["M9", 296.000, 296.000],
  ["M9", 296.000, 300.000],
  ["M9", 296.000, 304.000],
  ["M9", 302.400, 292.000],
  ["M9", 302.400, 296.000],
  ["M9", 302.400, 300.000],
  ["M9", 302.400, 304.000],
]
sources.VSS = [
  ["M9", 17.600, 52.000],
  ["M9", 17.600, 56.000],
  ["M9", 17.600, 60.000],
  ["M9", 17.600, 64.000],
  ["M9", 17.600, 68.000],
  ["M9", 24.000, 52.000],
  ["M9", 24.000, 56.000],
  ["M9", 24.000, 60.000],
  ["M9", 24.000, 64.000],
  ["M9", 24.000, 68.000],
  ["M9", 17.600, 132.000],
  ["M9", 17.600, 136.000],
  ["M9", 17.600, 140.000],
  ["M9", 17.600, 144.000],
  ["M9", 17.600, 148.000],
  ["M9", 24.000, 132.000],
  ["M9", 24.000, 136.000],
  ["M9", 24.000, 140.000],
  ["M9", 24.000, 144.000],
  ["M9", 24.000, 148.000],
  ["M9", 17.600, 212.000],
  ["M9", 17.600, 216.000],
  ["M9", 17.600, 220.000],
  ["M9", 17.600, 224.000],
  ["M9", 17.600, 228.000],
  ["M9", 24.000, 212.000],
  ["M9", 24.000, 216.000],
  ["M9", 24.000, 220.000],
  ["M9", 24.000, 224.000],
  ["M9", 24.000, 228.000],
  ["M9", 17.600, 292.000],
  ["M9", 17.600, 296.000],
  ["M9", 17.600, 300.000],
  ["M9", 17.600, 304.000],
  ["M9", 24.000, 292.000],
  ["M9", 24.000, 296.000],
  ["M9", 24.000, 300.000],
  ["M9", 24.000, 304.000],
  ["M9", 56.000, 12.000],
  ["M9", 56.000, 16.000],
  ["M9", 56.000, 20.000],
  ["M9", 56.000, 24.000],
  ["M9", 56.000, 28.000],
  ["M9", 62.400, 12.000],
  ["M9", 62.400, 16.000],
  ["M9", 62.400, 20.000],
  ["M9", 62.400, 24.000],
  ["M9", 62.400, 28.000],
  ["M9", 56.000, 92.000],
  ["M9", 56.000, 96.000],
  ["M9", 56.000, 100.000],
  ["M9", 56.000, 104.000],
  ["M9", 56.000, 108.000],
  ["M9", 62.400, 92.000],
  ["M9", 62.400, 96.000],
  ["M9", 62.400, 100.000],
  ["M9", 62.400, 104.000],
  ["M9", 62.400, 108.000],
  ["M9", 56.000, 172.000],
  ["M9", 56.000, 176.000],
  ["M9", 56.000, 180.000],
  ["M9", 56.000, 184.000],
  ["M9", 56.000, 188.000],
  ["M9", 62.400, 172.000],
  ["M9", 62.400, 176.000],
  ["M9", 62.400, 180.000],
  ["M9", 62.400, 184.000],
  ["M9", 62.400, 188.000],
  ["M9", 56.000, 252.000],
  ["M9", 56.000, 256.000],
  ["M9", 56.000, 260.000],
  ["M9", 56.000, 264.000],
  ["M9", 56.000, 268.000],
  ["M9", 62.400, 252.000],
  ["M9", 62.400, 256.000],
  ["M9", 62.400, 260.000],
  ["M9", 62.400, 264.000],
  ["M9", 62.400, 268.000],
  ["M9", 94.400, 52.000],
  ["M9", 94.400, 56.000],
  ["M9", 94.400, 60.000],
  ["M9", 94.400, 64.000],
  ["M9", 94.400, 68.000],
  ["M9", 100.800, 52.000],
  ["M9", 100.800, 56.000],
  ["M9", 100.800, 60.000],
  ["M9", 100.800, 64.000],
  ["M9", 100.800, 68.000],
  ["M9", 107.200, 52.000],
  ["M9", 107.200, 56.000],
  ["M9", 107.200, 60.000],
  ["M9", 107.200, 64.000],
  ["M9", 107.200, 68.000],
  ["M9", 94.400, 132.000],
  ["M9", 94.400, 136.000],
  ["M9", 94.400, 140.000],
  ["M9", 94.400, 144.000],
  ["M9", 94.400, 148.000],
  ["M9", 100.800, 132.000],
  ["M9", 100.800, 136.000],
  ["M9", 100.800, 140.000],
  ["M9", 100.800, 144.000],
  ["M9", 100.800, 148.000],
  ["M9", 107.200, 132.000],
  ["M9", 107.200, 136.000],
  ["M9", 107.200, 140.000],
  ["M9", 107.200, 144.000],
  ["M9", 107.200, 148.000],
  ["M9", 94.400, 212.000],
  ["M9", 94.400, 216.000],
  ["M9", 94.400, 220.000],
  ["M9", 94.400, 224.000],
  ["M9", 94.400, 228.000],
  ["M9", 100.800, 212.000],
  ["M9", 100.800, 216.000],
  ["M9", 100.800, 220.000],
  ["M9", 100.800, 224.000],
  ["M9", 100.800, 228.000],
  ["M9", 107.200, 212.000],
  ["M9", 107.200, 216.000],
  ["M9", 107.200, 220.000],
  ["M9", 107.200, 224.000],
  ["M9", 107.200, 228.000],
  ["M9", 94.400, 292.000],
  ["M9", 94.400, 296.000],
  ["M9", 94.400, 300.000],
  ["M9", 94.400, 304.000],
  ["M9", 100.800, 292.000],
  ["M9", 100.800, 296.000],
  ["M9", 100.800, 300.000],
  ["M9", 100.800, 304.000],
  ["M9", 107.200, 292.000],
  ["M9", 107.200, 296.000],
  ["M9", 107.200, 300.000],
  ["M9", 107.200, 304.000],
  ["M9", 132.800, 12.000],
  ["M9", 132.800, 16.000],
  ["M9", 132.800, 20.000],
  ["M9", 132.800, 24.000],
  ["M9", 132.800, 28.000],
  ["M9", 139.200, 12.000],
  ["M9", 139.200, 16.000],
  ["M9", 139.200, 20.000],
  ["M9", 139.200, 24.000],
  ["M9", 139.200, 28.000],
  ["M9", 145.600, 12.000],
  ["M9", 145.600, 16.000],
  ["M9", 145.600, 20.000],
  ["M9", 145.600, 24.000],
  ["M9", 145.600, 28.000],
  ["M9", 132.800, 92.000],
  ["M9", 132.800, 96.000],
  ["M9", 132.800, 100.000],
  ["M9", 132.800, 104.000],
  ["M9", 132.800, 108.000],
  ["M9", 139.200, 92.000],
  ["M9", 139.200, 96.000],
  ["M9", 139.200, 100.000],
  ["M9", 139.200, 104.000],
  ["M9", 139.200, 108.000],
  ["M9", 145.600, 92.000],
  ["M9", 145.600, 96.000],
  ["M9", 145.600, 100.000],
  ["M9", 145.600, 104.000],
  ["M9", 145.600, 108.000],
  ["M9", 132.800, 172.000],
  ["M9", 132.800, 176.000],
  ["M9", 132.800, 180.000],
  ["M9", 132.800, 184.000],
  ["M9", 132.800, 188.000],
  ["M9", 139.200, 172.000],
  ["M9", 139.200, 176.000],
  ["M9", 139.200, 180.000],
  ["M9", 139.200, 184.000],
  ["M9", 139.200, 188.000],
  ["M9", 145.600, 172.000],
  ["M9", 145.600, 176.000],
  ["M9", 145.600, 180.000],
  ["M9", 145.600, 184.000],
  ["M9", 145.600, 188.000],
  ["M9", 132.800, 252.000],
  ["M9", 132.800, 256.000],
  ["M9", 132.800, 260.000],
  ["M9", 132.800, 264.000],
  ["M9", 132.800, 268.000],
  ["M9", 139.200, 252.000],
  ["M9", 139.200, 256.000],
  ["M9", 139.200, 260.000],
  ["M9", 139.200, 264.000],
  ["M9", 139.200, 268.000],
  ["M9", 145.600, 252.000],
  ["M9", 145.600, 256.000],
  ["M9", 145.600, 260.000],
  ["M9", 145.600, 264.000],
  ["M9", 145.600, 268.000],
  ["M9", 177.600, 52.000],
  ["M9", 177.600, 56.000],
  ["M9", 177.600, 60.000],
  ["M9", 177.600, 64.000],
  ["M9", 177.600, 68.000],
  ["M9", 184.000, 52.000],
  ["M9", 184.000, 56.000],
  ["M9", 184.000, 60.000],
  ["M9", 184.000, 64.000],
  ["M9", 184.000, 68.000],
  ["M9", 177.600, 132.000],
  ["M9", 177.600, 136.000],
  ["M9", 177.600, 140.000],
  ["M9", 177.600, 144.000],
  ["M9", 177.600, 148.000],
  ["M9", 184.000, 132.000],
  ["M9", 184.000, 136.000],
  ["M9", 184.000, 140.000],
  ["M9", 184.000, 144.000],
  ["M9", 184.000, 148.000],
  ["M9", 177.600, 212.000],
  ["M9", 177.600, 216.000],
  ["M9", 177.600, 220.000],
  ["M9", 177.600, 224.000],
  ["M9", 177.600, 228.000],
  ["M9", 184.000, 212.000],
  ["M9", 184.000, 216.000],
  ["M9", 184.000, 220.000],
  ["M9", 184.000, 224.000],
  ["M9", 184.000, 228.000],
  ["M9", 177.600, 292.000],
  ["M9", 177.600, 296.000],
  ["M9", 177.600, 300.000],
  ["M9", 177.600, 304.000],
  ["M9", 184.000, 292.000],
  ["M9", 184.000, 296.000],
  ["M9", 184.000, 300.000],
  ["M9", 184.000, 304.000],
  ["M9", 216.000, 12.000],
  ["M9", 216.000, 16.000],
  ["M9", 216.000, 20.000],
  ["M9", 216.000, 24.000],
  ["M9", 216.000, 28.000],
  ["M9", 222.400, 12.000],
  ["M9", 222.400, 16.000],
  ["M9", 222.400, 20.000],
  ["M9", 222.400, 24.000],
  ["M9", 222.400, 28.000],
  ["M9", 216.000, 92.000],
  ["M9", 216.000, 96.000],
  ["M9", 216.000, 100.000],
  ["M9", 216.000, 104.000],
  ["M9", 216.000, 108.000],
  ["M9", 222.400, 92.000],
  ["M9", 222.400, 96.000],
  ["M9", 222.400, 100.000],
  ["M9", 222.400, 104.000],
  ["M9", 222.400, 108.000],
  ["M9", 216.000, 172.000],
  ["M9", 216.000, 176.000],
  ["M9", 216.000, 180.000],
  ["M9", 216.000, 184.000],
  ["M9", 216.000, 188.000],
  ["M9", 222.400, 172.000],
  ["M9", 222.400, 176.000],
  ["M9", 222.400, 180.000],
  ["M9", 222.400, 184.000],
  ["M9", 222.400, 188.000],
  ["M9", 216.000, 252.000],
  ["M9", 216.000, 256.000],
  ["M9", 216.000, 260.000],
  ["M9", 216.000, 264.000],
  ["M9", 216.000, 268.000],
  ["M9", 222.400, 252.000],
  ["M9", 222.400, 256.000],
  ["M9", 222.400, 260.000],
  ["M9", 222.400, 264.000],
  ["M9", 222.400, 268.000],
  ["M9", 254.400, 52.000],
  ["M9", 254.400, 56.000],
  ["M9", 254.400, 60.000],
  ["M9", 254.400, 64.000],
  ["M9", 254.400, 68.000],
  ["M9", 260.800, 52.000],
  ["M9", 260.800, 56.000],
  ["M9", 260.800, 60.000],
  ["M9", 260.800, 64.000],
  ["M9", 260.800, 68.000],
  ["M9", 267.200, 52.000],
  ["M9", 267.200, 56.000],
  ["M9", 267.200, 60.000],
  ["M9", 267.200, 64.000],
  ["M9", 267.200, 68.000],
  ["M9", 254.400, 132.000],
  ["M9", 254.400, 136.000],
  ["M9", 254.400, 140.000],
  ["M9", 254.400, 144.000],
  ["M9", 254.400, 148.000],
  ["M9", 260.800, 132.000],
  ["M9", 260.800, 136.000],
  ["M9", 260.800, 140.000],
  ["M9", 260.800, 144.000],
  ["M9", 260.800, 148.000],
  ["M9", 267.200, 132.000],
  ["M9", 267.200, 136.000],
  ["M9", 267.200, 140.000],
  ["M9", 267.200, 144.000],
  ["M9", 267.200, 148.000],
  ["M9", 254.400, 212.000],
  ["M9", 254.400, 216.000],
  ["M9", 254.400, 220.000],
  ["M9", 254.400, 224.000],
  ["M9", 254.400, 228.000],
  ["M9", 260.800, 212.000],
  ["M9", 260.800, 216.000],
  ["M9", 260.800, 220.000],
  ["M9", 260.800, 224.000],
  ["M9", 260.800, 228.000],
  ["M9", 267.200, 212.000],
  ["M9", 267.200, 216.000],
  ["M9", 267.200, 220.000],
  ["M9", 267.200, 224.000],
  ["M9", 267.200, 228.000],
  ["M9", 254.400, 292.000],
  ["M9", 254.400, 296.000],
  ["M9", 254.400, 300.000],
  ["M9", 254.400, 304.000],
  ["M9", 260.800, 292.000],
  ["M9", 260.800, 296.000],
  ["M9", 260.800, 300.000],
  ["M9", 260.800, 304.000],
  ["M9", 267.200, 292.000],
  ["M9", 267.200, 296.000],
  ["M9", 267.200, 300.000],
  ["M9", 267.200, 304.000],
  ["M9", 292.800, 12.000],
  ["M9", 292.800, 16.000],
  ["M9", 292.800, 20.000],
  ["M9", 292.800, 24.000],
  ["M9", 292.800, 28.000],
  ["M9", 299.200, 12.000],
  ["M9", 299.200, 16.000],
  ["M9", 299.200, 20.000],
  ["M9", 299.200, 24.000],
  ["M9", 299.200, 28.000],
  ["M9", 305.600, 12.000],
  ["M9", 305.600, 16.000],
  ["M9", 305.600, 20.000],
  ["M9", 305.600, 24.000],
  ["M9", 305.600, 28.000],
  ["M9", 292.800, 92.000],
  ["M9", 292.800, 96.000],
  ["M9", 292.800, 100.000],
  ["M9", 292.800, 104.000],
  ["M9", 292.800, 108.000],
  ["M9", 299.200, 92.000],
  ["M9", 299.200, 96.000],
  ["M9", 299.200, 100.000],
  ["M9", 299.200, 104.000],
  ["M9", 299.200, 108.000],
  ["M9", 305.600, 92.000],
  ["M9", 305.600, 96.000],
  ["M9", 305.600, 100.000],
  ["M9", 305.600, 104.000],
  ["M9", 305.600, 108.000],
  ["M9", 292.800, 172.000],
  ["M9", 292.800, 176.000],
  ["M9", 292.800, 180.000],
  ["M9", 292.800, 184.000],
  ["M9", 292.800, 188.000],
  ["M9", 299.200, 172.000],
  ["M9", 299.200, 176.000],
  ["M9", 299.200, 180.000],
  ["M9", 299.200, 184.000],
  ["M9", 299.200, 188.000],
  ["M9", 305.600, 172.000],
  ["M9", 305.600, 176.000],
  ["M9", 305.600, 180.000],
  ["M9", 305.600, 184.000],
  ["M9", 305.600, 188.000],
  ["M9", 292.800, 252.000],
  ["M9", 292.800, 256.000],
  ["M9", 292.800, 260.000],
  ["M9", 292.800, 264.000],
  ["M9", 292.800, 268.000],
  ["M9", 299.200, 252.000],
  ["M9", 299.200, 256.000],
  ["M9", 299.200, 260.000],
  ["M9", 299.200, 264.000],
  ["M9", 299.200, 268.000],
  ["M9", 305.600, 252.000],
  ["M9", 305.600, 256.000],
  ["M9", 305.600, 260.000],
  ["M9", 305.600, 264.000],
  ["M9", 305.600, 268.000],
]
