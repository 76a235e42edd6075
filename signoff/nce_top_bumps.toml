# Written by flow/bump_sources.py from the top's floorplan; do not edit.
# One point a strap and 6 um apart along it, on every M9 strap of the
# rail under a 16 um bump pad. VDD bumps sit at 25 um + 50 um steps, and
# VSS bumps 25 um further in both directions.
[power]
sources.VDD = [
  ["M9", 26.080, 19.000],
  ["M9", 26.080, 25.000],
  ["M9", 26.080, 31.000],
  ["M9", 26.080, 69.000],
  ["M9", 26.080, 75.000],
  ["M9", 26.080, 81.000],
  ["M9", 26.080, 119.000],
  ["M9", 26.080, 125.000],
  ["M9", 26.080, 131.000],
  ["M9", 26.080, 169.000],
  ["M9", 26.080, 175.000],
  ["M9", 26.080, 181.000],
  ["M9", 26.080, 219.000],
  ["M9", 26.080, 225.000],
  ["M9", 76.080, 19.000],
  ["M9", 76.080, 25.000],
  ["M9", 76.080, 31.000],
  ["M9", 76.080, 69.000],
  ["M9", 76.080, 75.000],
  ["M9", 76.080, 81.000],
  ["M9", 76.080, 119.000],
  ["M9", 76.080, 125.000],
  ["M9", 76.080, 131.000],
  ["M9", 76.080, 169.000],
  ["M9", 76.080, 175.000],
  ["M9", 76.080, 181.000],
  ["M9", 76.080, 219.000],
  ["M9", 76.080, 225.000],
  ["M9", 126.080, 19.000],
  ["M9", 126.080, 25.000],
  ["M9", 126.080, 31.000],
  ["M9", 126.080, 69.000],
  ["M9", 126.080, 75.000],
  ["M9", 126.080, 81.000],
  ["M9", 126.080, 119.000],
  ["M9", 126.080, 125.000],
  ["M9", 126.080, 131.000],
  ["M9", 126.080, 169.000],
  ["M9", 126.080, 175.000],
  ["M9", 126.080, 181.000],
  ["M9", 126.080, 219.000],
  ["M9", 126.080, 225.000],
  ["M9", 176.080, 19.000],
  ["M9", 176.080, 25.000],
  ["M9", 176.080, 31.000],
  ["M9", 176.080, 69.000],
  ["M9", 176.080, 75.000],
  ["M9", 176.080, 81.000],
  ["M9", 176.080, 119.000],
  ["M9", 176.080, 125.000],
  ["M9", 176.080, 131.000],
  ["M9", 176.080, 169.000],
  ["M9", 176.080, 175.000],
  ["M9", 176.080, 181.000],
  ["M9", 176.080, 219.000],
  ["M9", 176.080, 225.000],
  ["M9", 226.080, 19.000],
  ["M9", 226.080, 25.000],
  ["M9", 226.080, 31.000],
  ["M9", 226.080, 69.000],
  ["M9", 226.080, 75.000],
  ["M9", 226.080, 81.000],
  ["M9", 226.080, 119.000],
  ["M9", 226.080, 125.000],
  ["M9", 226.080, 131.000],
  ["M9", 226.080, 169.000],
  ["M9", 226.080, 175.000],
  ["M9", 226.080, 181.000],
  ["M9", 226.080, 219.000],
  ["M9", 226.080, 225.000],
  ["M9", 276.080, 19.000],
  ["M9", 276.080, 25.000],
  ["M9", 276.080, 31.000],
  ["M9", 276.080, 69.000],
  ["M9", 276.080, 75.000],
  ["M9", 276.080, 81.000],
  ["M9", 276.080, 119.000],
  ["M9", 276.080, 125.000],
  ["M9", 276.080, 131.000],
  ["M9", 276.080, 169.000],
  ["M9", 276.080, 175.000],
  ["M9", 276.080, 181.000],
  ["M9", 276.080, 219.000],
  ["M9", 276.080, 225.000],
]
sources.VSS = [
  ["M9", 51.080, 44.000],
  ["M9", 51.080, 50.000],
  ["M9", 51.080, 56.000],
  ["M9", 51.080, 94.000],
  ["M9", 51.080, 100.000],
  ["M9", 51.080, 106.000],
  ["M9", 51.080, 144.000],
  ["M9", 51.080, 150.000],
  ["M9", 51.080, 156.000],
  ["M9", 51.080, 194.000],
  ["M9", 51.080, 200.000],
  ["M9", 51.080, 206.000],
  ["M9", 101.080, 44.000],
  ["M9", 101.080, 50.000],
  ["M9", 101.080, 56.000],
  ["M9", 101.080, 94.000],
  ["M9", 101.080, 100.000],
  ["M9", 101.080, 106.000],
  ["M9", 101.080, 144.000],
  ["M9", 101.080, 150.000],
  ["M9", 101.080, 156.000],
  ["M9", 101.080, 194.000],
  ["M9", 101.080, 200.000],
  ["M9", 101.080, 206.000],
  ["M9", 151.080, 44.000],
  ["M9", 151.080, 50.000],
  ["M9", 151.080, 56.000],
  ["M9", 151.080, 94.000],
  ["M9", 151.080, 100.000],
  ["M9", 151.080, 106.000],
  ["M9", 151.080, 144.000],
  ["M9", 151.080, 150.000],
  ["M9", 151.080, 156.000],
  ["M9", 151.080, 194.000],
  ["M9", 151.080, 200.000],
  ["M9", 151.080, 206.000],
  ["M9", 201.080, 44.000],
  ["M9", 201.080, 50.000],
  ["M9", 201.080, 56.000],
  ["M9", 201.080, 94.000],
  ["M9", 201.080, 100.000],
  ["M9", 201.080, 106.000],
  ["M9", 201.080, 144.000],
  ["M9", 201.080, 150.000],
  ["M9", 201.080, 156.000],
  ["M9", 201.080, 194.000],
  ["M9", 201.080, 200.000],
  ["M9", 201.080, 206.000],
  ["M9", 251.080, 44.000],
  ["M9", 251.080, 50.000],
  ["M9", 251.080, 56.000],
  ["M9", 251.080, 94.000],
  ["M9", 251.080, 100.000],
  ["M9", 251.080, 106.000],
  ["M9", 251.080, 144.000],
  ["M9", 251.080, 150.000],
  ["M9", 251.080, 156.000],
  ["M9", 251.080, 194.000],
  ["M9", 251.080, 200.000],
  ["M9", 251.080, 206.000],
]
