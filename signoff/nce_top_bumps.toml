# Written by flow/bump_sources.py from the top's floorplan; do not edit.
# One point a strap and 6 um apart along it, on every M9 strap of the
# rail under a 16 um bump pad. VDD bumps sit at x = 25 um and y = 50 um
# plus 50 um steps, VSS bumps 25 um to the east and south of them.
[power]
sources.VDD = [
  ["M9", 22.080, 44.000],
  ["M9", 22.080, 50.000],
  ["M9", 22.080, 56.000],
  ["M9", 28.080, 44.000],
  ["M9", 28.080, 50.000],
  ["M9", 28.080, 56.000],
  ["M9", 22.080, 94.000],
  ["M9", 22.080, 100.000],
  ["M9", 22.080, 106.000],
  ["M9", 28.080, 94.000],
  ["M9", 28.080, 100.000],
  ["M9", 28.080, 106.000],
  ["M9", 22.080, 144.000],
  ["M9", 22.080, 150.000],
  ["M9", 22.080, 156.000],
  ["M9", 28.080, 144.000],
  ["M9", 28.080, 150.000],
  ["M9", 28.080, 156.000],
  ["M9", 22.080, 194.000],
  ["M9", 22.080, 200.000],
  ["M9", 22.080, 206.000],
  ["M9", 28.080, 194.000],
  ["M9", 28.080, 200.000],
  ["M9", 28.080, 206.000],
  ["M9", 70.080, 44.000],
  ["M9", 70.080, 50.000],
  ["M9", 70.080, 56.000],
  ["M9", 76.080, 44.000],
  ["M9", 76.080, 50.000],
  ["M9", 76.080, 56.000],
  ["M9", 82.080, 44.000],
  ["M9", 82.080, 50.000],
  ["M9", 82.080, 56.000],
  ["M9", 70.080, 94.000],
  ["M9", 70.080, 100.000],
  ["M9", 70.080, 106.000],
  ["M9", 76.080, 94.000],
  ["M9", 76.080, 100.000],
  ["M9", 76.080, 106.000],
  ["M9", 82.080, 94.000],
  ["M9", 82.080, 100.000],
  ["M9", 82.080, 106.000],
  ["M9", 70.080, 144.000],
  ["M9", 70.080, 150.000],
  ["M9", 70.080, 156.000],
  ["M9", 76.080, 144.000],
  ["M9", 76.080, 150.000],
  ["M9", 76.080, 156.000],
  ["M9", 82.080, 144.000],
  ["M9", 82.080, 150.000],
  ["M9", 82.080, 156.000],
  ["M9", 70.080, 194.000],
  ["M9", 70.080, 200.000],
  ["M9", 70.080, 206.000],
  ["M9", 76.080, 194.000],
  ["M9", 76.080, 200.000],
  ["M9", 76.080, 206.000],
  ["M9", 82.080, 194.000],
  ["M9", 82.080, 200.000],
  ["M9", 82.080, 206.000],
  ["M9", 118.080, 44.000],
  ["M9", 118.080, 50.000],
  ["M9", 118.080, 56.000],
  ["M9", 124.080, 44.000],
  ["M9", 124.080, 50.000],
  ["M9", 124.080, 56.000],
  ["M9", 130.080, 44.000],
  ["M9", 130.080, 50.000],
  ["M9", 130.080, 56.000],
  ["M9", 118.080, 94.000],
  ["M9", 118.080, 100.000],
  ["M9", 118.080, 106.000],
  ["M9", 124.080, 94.000],
  ["M9", 124.080, 100.000],
  ["M9", 124.080, 106.000],
  ["M9", 130.080, 94.000],
  ["M9", 130.080, 100.000],
  ["M9", 130.080, 106.000],
  ["M9", 118.080, 144.000],
  ["M9", 118.080, 150.000],
  ["M9", 118.080, 156.000],
  ["M9", 124.080, 144.000],
  ["M9", 124.080, 150.000],
  ["M9", 124.080, 156.000],
  ["M9", 130.080, 144.000],
  ["M9", 130.080, 150.000],
  ["M9", 130.080, 156.000],
  ["M9", 118.080, 194.000],
  ["M9", 118.080, 200.000],
  ["M9", 118.080, 206.000],
  ["M9", 124.080, 194.000],
  ["M9", 124.080, 200.000],
  ["M9", 124.080, 206.000],
  ["M9", 130.080, 194.000],
  ["M9", 130.080, 200.000],
  ["M9", 130.080, 206.000],
  ["M9", 172.080, 44.000],
  ["M9", 172.080, 50.000],
  ["M9", 172.080, 56.000],
  ["M9", 178.080, 44.000],
  ["M9", 178.080, 50.000],
  ["M9", 178.080, 56.000],
  ["M9", 172.080, 94.000],
  ["M9", 172.080, 100.000],
  ["M9", 172.080, 106.000],
  ["M9", 178.080, 94.000],
  ["M9", 178.080, 100.000],
  ["M9", 178.080, 106.000],
  ["M9", 172.080, 144.000],
  ["M9", 172.080, 150.000],
  ["M9", 172.080, 156.000],
  ["M9", 178.080, 144.000],
  ["M9", 178.080, 150.000],
  ["M9", 178.080, 156.000],
  ["M9", 172.080, 194.000],
  ["M9", 172.080, 200.000],
  ["M9", 172.080, 206.000],
  ["M9", 178.080, 194.000],
  ["M9", 178.080, 200.000],
  ["M9", 178.080, 206.000],
  ["M9", 220.080, 44.000],
  ["M9", 220.080, 50.000],
  ["M9", 220.080, 56.000],
  ["M9", 226.080, 44.000],
  ["M9", 226.080, 50.000],
  ["M9", 226.080, 56.000],
  ["M9", 232.080, 44.000],
  ["M9", 232.080, 50.000],
  ["M9", 232.080, 56.000],
  ["M9", 220.080, 94.000],
  ["M9", 220.080, 100.000],
  ["M9", 220.080, 106.000],
  ["M9", 226.080, 94.000],
  ["M9", 226.080, 100.000],
  ["M9", 226.080, 106.000],
  ["M9", 232.080, 94.000],
  ["M9", 232.080, 100.000],
  ["M9", 232.080, 106.000],
  ["M9", 220.080, 144.000],
  ["M9", 220.080, 150.000],
  ["M9", 220.080, 156.000],
  ["M9", 226.080, 144.000],
  ["M9", 226.080, 150.000],
  ["M9", 226.080, 156.000],
  ["M9", 232.080, 144.000],
  ["M9", 232.080, 150.000],
  ["M9", 232.080, 156.000],
  ["M9", 220.080, 194.000],
  ["M9", 220.080, 200.000],
  ["M9", 220.080, 206.000],
  ["M9", 226.080, 194.000],
  ["M9", 226.080, 200.000],
  ["M9", 226.080, 206.000],
  ["M9", 232.080, 194.000],
  ["M9", 232.080, 200.000],
  ["M9", 232.080, 206.000],
  ["M9", 268.080, 44.000],
  ["M9", 268.080, 50.000],
  ["M9", 268.080, 56.000],
  ["M9", 274.080, 44.000],
  ["M9", 274.080, 50.000],
  ["M9", 274.080, 56.000],
  ["M9", 268.080, 94.000],
  ["M9", 268.080, 100.000],
  ["M9", 268.080, 106.000],
  ["M9", 274.080, 94.000],
  ["M9", 274.080, 100.000],
  ["M9", 274.080, 106.000],
  ["M9", 268.080, 144.000],
  ["M9", 268.080, 150.000],
  ["M9", 268.080, 156.000],
  ["M9", 274.080, 144.000],
  ["M9", 274.080, 150.000],
  ["M9", 274.080, 156.000],
  ["M9", 268.080, 194.000],
  ["M9", 268.080, 200.000],
  ["M9", 268.080, 206.000],
  ["M9", 274.080, 194.000],
  ["M9", 274.080, 200.000],
  ["M9", 274.080, 206.000],
]
sources.VSS = [
  ["M9", 43.080, 19.000],
  ["M9", 43.080, 25.000],
  ["M9", 43.080, 31.000],
  ["M9", 49.080, 19.000],
  ["M9", 49.080, 25.000],
  ["M9", 49.080, 31.000],
  ["M9", 55.080, 19.000],
  ["M9", 55.080, 25.000],
  ["M9", 55.080, 31.000],
  ["M9", 43.080, 69.000],
  ["M9", 43.080, 75.000],
  ["M9", 43.080, 81.000],
  ["M9", 49.080, 69.000],
  ["M9", 49.080, 75.000],
  ["M9", 49.080, 81.000],
  ["M9", 55.080, 69.000],
  ["M9", 55.080, 75.000],
  ["M9", 55.080, 81.000],
  ["M9", 43.080, 119.000],
  ["M9", 43.080, 125.000],
  ["M9", 43.080, 131.000],
  ["M9", 49.080, 119.000],
  ["M9", 49.080, 125.000],
  ["M9", 49.080, 131.000],
  ["M9", 55.080, 119.000],
  ["M9", 55.080, 125.000],
  ["M9", 55.080, 131.000],
  ["M9", 43.080, 169.000],
  ["M9", 43.080, 175.000],
  ["M9", 43.080, 181.000],
  ["M9", 49.080, 169.000],
  ["M9", 49.080, 175.000],
  ["M9", 49.080, 181.000],
  ["M9", 55.080, 169.000],
  ["M9", 55.080, 175.000],
  ["M9", 55.080, 181.000],
  ["M9", 43.080, 219.000],
  ["M9", 43.080, 225.000],
  ["M9", 49.080, 219.000],
  ["M9", 49.080, 225.000],
  ["M9", 55.080, 219.000],
  ["M9", 55.080, 225.000],
  ["M9", 97.080, 19.000],
  ["M9", 97.080, 25.000],
  ["M9", 97.080, 31.000],
  ["M9", 103.080, 19.000],
  ["M9", 103.080, 25.000],
  ["M9", 103.080, 31.000],
  ["M9", 97.080, 69.000],
  ["M9", 97.080, 75.000],
  ["M9", 97.080, 81.000],
  ["M9", 103.080, 69.000],
  ["M9", 103.080, 75.000],
  ["M9", 103.080, 81.000],
  ["M9", 97.080, 119.000],
  ["M9", 97.080, 125.000],
  ["M9", 97.080, 131.000],
  ["M9", 103.080, 119.000],
  ["M9", 103.080, 125.000],
  ["M9", 103.080, 131.000],
  ["M9", 97.080, 169.000],
  ["M9", 97.080, 175.000],
  ["M9", 97.080, 181.000],
  ["M9", 103.080, 169.000],
  ["M9", 103.080, 175.000],
  ["M9", 103.080, 181.000],
  ["M9", 97.080, 219.000],
  ["M9", 97.080, 225.000],
  ["M9", 103.080, 219.000],
  ["M9", 103.080, 225.000],
  ["M9", 145.080, 19.000],
  ["M9", 145.080, 25.000],
  ["M9", 145.080, 31.000],
  ["M9", 151.080, 19.000],
  ["M9", 151.080, 25.000],
  ["M9", 151.080, 31.000],
  ["M9", 157.080, 19.000],
  ["M9", 157.080, 25.000],
  ["M9", 157.080, 31.000],
  ["M9", 145.080, 69.000],
  ["M9", 145.080, 75.000],
  ["M9", 145.080, 81.000],
  ["M9", 151.080, 69.000],
  ["M9", 151.080, 75.000],
  ["M9", 151.080, 81.000],
  ["M9", 157.080, 69.000],
  ["M9", 157.080, 75.000],
  ["M9", 157.080, 81.000],
  ["M9", 145.080, 119.000],
  ["M9", 145.080, 125.000],
  ["M9", 145.080, 131.000],
  ["M9", 151.080, 119.000],
  ["M9", 151.080, 125.000],
  ["M9", 151.080, 131.000],
  ["M9", 157.080, 119.000],
  ["M9", 157.080, 125.000],
  ["M9", 157.080, 131.000],
  ["M9", 145.080, 169.000],
  ["M9", 145.080, 175.000],
  ["M9", 145.080, 181.000],
  ["M9", 151.080, 169.000],
  ["M9", 151.080, 175.000],
  ["M9", 151.080, 181.000],
  ["M9", 157.080, 169.000],
  ["M9", 157.080, 175.000],
  ["M9", 157.080, 181.000],
  ["M9", 145.080, 219.000],
  ["M9", 145.080, 225.000],
  ["M9", 151.080, 219.000],
  ["M9", 151.080, 225.000],
  ["M9", 157.080, 219.000],
  ["M9", 157.080, 225.000],
  ["M9", 193.080, 19.000],
  ["M9", 193.080, 25.000],
  ["M9", 193.080, 31.000],
  ["M9", 199.080, 19.000],
  ["M9", 199.080, 25.000],
  ["M9", 199.080, 31.000],
  ["M9", 205.080, 19.000],
  ["M9", 205.080, 25.000],
  ["M9", 205.080, 31.000],
  ["M9", 193.080, 69.000],
  ["M9", 193.080, 75.000],
  ["M9", 193.080, 81.000],
  ["M9", 199.080, 69.000],
  ["M9", 199.080, 75.000],
  ["M9", 199.080, 81.000],
  ["M9", 205.080, 69.000],
  ["M9", 205.080, 75.000],
  ["M9", 205.080, 81.000],
  ["M9", 193.080, 119.000],
  ["M9", 193.080, 125.000],
  ["M9", 193.080, 131.000],
  ["M9", 199.080, 119.000],
  ["M9", 199.080, 125.000],
  ["M9", 199.080, 131.000],
  ["M9", 205.080, 119.000],
  ["M9", 205.080, 125.000],
  ["M9", 205.080, 131.000],
  ["M9", 193.080, 169.000],
  ["M9", 193.080, 175.000],
  ["M9", 193.080, 181.000],
  ["M9", 199.080, 169.000],
  ["M9", 199.080, 175.000],
  ["M9", 199.080, 181.000],
  ["M9", 205.080, 169.000],
  ["M9", 205.080, 175.000],
  ["M9", 205.080, 181.000],
  ["M9", 193.080, 219.000],
  ["M9", 193.080, 225.000],
  ["M9", 199.080, 219.000],
  ["M9", 199.080, 225.000],
  ["M9", 205.080, 219.000],
  ["M9", 205.080, 225.000],
  ["M9", 247.080, 19.000],
  ["M9", 247.080, 25.000],
  ["M9", 247.080, 31.000],
  ["M9", 253.080, 19.000],
  ["M9", 253.080, 25.000],
  ["M9", 253.080, 31.000],
  ["M9", 247.080, 69.000],
  ["M9", 247.080, 75.000],
  ["M9", 247.080, 81.000],
  ["M9", 253.080, 69.000],
  ["M9", 253.080, 75.000],
  ["M9", 253.080, 81.000],
  ["M9", 247.080, 119.000],
  ["M9", 247.080, 125.000],
  ["M9", 247.080, 131.000],
  ["M9", 253.080, 119.000],
  ["M9", 253.080, 125.000],
  ["M9", 253.080, 131.000],
  ["M9", 247.080, 169.000],
  ["M9", 247.080, 175.000],
  ["M9", 247.080, 181.000],
  ["M9", 253.080, 169.000],
  ["M9", 253.080, 175.000],
  ["M9", 253.080, 181.000],
  ["M9", 247.080, 219.000],
  ["M9", 247.080, 225.000],
  ["M9", 253.080, 219.000],
  ["M9", 253.080, 225.000],
]
