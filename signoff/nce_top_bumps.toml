# Written by flow/bump_sources.py from the top's floorplan; do not edit.
# One point a strap and 6 um apart along it, on every M9 strap of the
# rail under a 16 um bump pad. VDD bumps sit at x = 25 um and y = 50 um
# plus 50 um steps, VSS bumps 25 um to the east and south of them.
[power]
sources.VDD = [
  ["M9", 26.080, 44.000],
  ["M9", 26.080, 50.000],
  ["M9", 26.080, 56.000],
  ["M9", 26.080, 94.000],
  ["M9", 26.080, 100.000],
  ["M9", 26.080, 106.000],
  ["M9", 26.080, 144.000],
  ["M9", 26.080, 150.000],
  ["M9", 26.080, 156.000],
  ["M9", 26.080, 194.000],
  ["M9", 26.080, 200.000],
  ["M9", 26.080, 206.000],
  ["M9", 76.080, 44.000],
  ["M9", 76.080, 50.000],
  ["M9", 76.080, 56.000],
  ["M9", 76.080, 94.000],
  ["M9", 76.080, 100.000],
  ["M9", 76.080, 106.000],
  ["M9", 76.080, 144.000],
  ["M9", 76.080, 150.000],
  ["M9", 76.080, 156.000],
  ["M9", 76.080, 194.000],
  ["M9", 76.080, 200.000],
  ["M9", 76.080, 206.000],
  ["M9", 126.080, 44.000],
  ["M9", 126.080, 50.000],
  ["M9", 126.080, 56.000],
  ["M9", 126.080, 94.000],
  ["M9", 126.080, 100.000],
  ["M9", 126.080, 106.000],
  ["M9", 126.080, 144.000],
  ["M9", 126.080, 150.000],
  ["M9", 126.080, 156.000],
  ["M9", 126.080, 194.000],
  ["M9", 126.080, 200.000],
  ["M9", 126.080, 206.000],
  ["M9", 176.080, 44.000],
  ["M9", 176.080, 50.000],
  ["M9", 176.080, 56.000],
  ["M9", 176.080, 94.000],
  ["M9", 176.080, 100.000],
  ["M9", 176.080, 106.000],
  ["M9", 176.080, 144.000],
  ["M9", 176.080, 150.000],
  ["M9", 176.080, 156.000],
  ["M9", 176.080, 194.000],
  ["M9", 176.080, 200.000],
  ["M9", 176.080, 206.000],
  ["M9", 226.080, 44.000],
  ["M9", 226.080, 50.000],
  ["M9", 226.080, 56.000],
  ["M9", 226.080, 94.000],
  ["M9", 226.080, 100.000],
  ["M9", 226.080, 106.000],
  ["M9", 226.080, 144.000],
  ["M9", 226.080, 150.000],
  ["M9", 226.080, 156.000],
  ["M9", 226.080, 194.000],
  ["M9", 226.080, 200.000],
  ["M9", 226.080, 206.000],
  ["M9", 276.080, 44.000],
  ["M9", 276.080, 50.000],
  ["M9", 276.080, 56.000],
  ["M9", 276.080, 94.000],
  ["M9", 276.080, 100.000],
  ["M9", 276.080, 106.000],
  ["M9", 276.080, 144.000],
  ["M9", 276.080, 150.000],
  ["M9", 276.080, 156.000],
  ["M9", 276.080, 194.000],
  ["M9", 276.080, 200.000],
  ["M9", 276.080, 206.000],
]
sources.VSS = [
  ["M9", 51.080, 19.000],
  ["M9", 51.080, 25.000],
  ["M9", 51.080, 31.000],
  ["M9", 51.080, 69.000],
  ["M9", 51.080, 75.000],
  ["M9", 51.080, 81.000],
  ["M9", 51.080, 119.000],
  ["M9", 51.080, 125.000],
  ["M9", 51.080, 131.000],
  ["M9", 51.080, 169.000],
  ["M9", 51.080, 175.000],
  ["M9", 51.080, 181.000],
  ["M9", 51.080, 219.000],
  ["M9", 101.080, 19.000],
  ["M9", 101.080, 25.000],
  ["M9", 101.080, 31.000],
  ["M9", 101.080, 69.000],
  ["M9", 101.080, 75.000],
  ["M9", 101.080, 81.000],
  ["M9", 101.080, 119.000],
  ["M9", 101.080, 125.000],
  ["M9", 101.080, 131.000],
  ["M9", 101.080, 169.000],
  ["M9", 101.080, 175.000],
  ["M9", 101.080, 181.000],
  ["M9", 101.080, 219.000],
  ["M9", 151.080, 19.000],
  ["M9", 151.080, 25.000],
  ["M9", 151.080, 31.000],
  ["M9", 151.080, 69.000],
  ["M9", 151.080, 75.000],
  ["M9", 151.080, 81.000],
  ["M9", 151.080, 119.000],
  ["M9", 151.080, 125.000],
  ["M9", 151.080, 131.000],
  ["M9", 151.080, 169.000],
  ["M9", 151.080, 175.000],
  ["M9", 151.080, 181.000],
  ["M9", 151.080, 219.000],
  ["M9", 201.080, 19.000],
  ["M9", 201.080, 25.000],
  ["M9", 201.080, 31.000],
  ["M9", 201.080, 69.000],
  ["M9", 201.080, 75.000],
  ["M9", 201.080, 81.000],
  ["M9", 201.080, 119.000],
  ["M9", 201.080, 125.000],
  ["M9", 201.080, 131.000],
  ["M9", 201.080, 169.000],
  ["M9", 201.080, 175.000],
  ["M9", 201.080, 181.000],
  ["M9", 201.080, 219.000],
  ["M9", 251.080, 19.000],
  ["M9", 251.080, 25.000],
  ["M9", 251.080, 31.000],
  ["M9", 251.080, 69.000],
  ["M9", 251.080, 75.000],
  ["M9", 251.080, 81.000],
  ["M9", 251.080, 119.000],
  ["M9", 251.080, 125.000],
  ["M9", 251.080, 131.000],
  ["M9", 251.080, 169.000],
  ["M9", 251.080, 175.000],
  ["M9", 251.080, 181.000],
  ["M9", 251.080, 219.000],
]
