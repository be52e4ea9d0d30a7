# Bump feed points, written by scripts/bump_sources.tcl from the floorplan database; do not edit

[power]
sources.VDD = [
  ["M9", 11.380, 26.270],
  ["M9", 11.380, 32.270],
  ["M9", 11.380, 38.270],
  ["M9", 11.380, 76.270],
  ["M9", 11.380, 82.270],
  ["M9", 11.380, 88.270],
  ["M9", 11.380, 126.270],
  ["M9", 11.380, 132.270],
  ["M9", 11.380, 138.270],
  ["M9", 61.780, 26.270],
  ["M9", 61.780, 32.270],
  ["M9", 61.780, 38.270],
  ["M9", 61.780, 76.270],
  ["M9", 61.780, 82.270],
  ["M9", 61.780, 88.270],
  ["M9", 61.780, 126.270],
  ["M9", 61.780, 132.270],
  ["M9", 61.780, 138.270],
  ["M9", 112.180, 26.270],
  ["M9", 112.180, 32.270],
  ["M9", 112.180, 38.270],
  ["M9", 112.180, 76.270],
  ["M9", 112.180, 82.270],
  ["M9", 112.180, 88.270],
  ["M9", 112.180, 126.270],
  ["M9", 112.180, 132.270],
  ["M9", 112.180, 138.270],
  ["M9", 162.580, 26.270],
  ["M9", 162.580, 32.270],
  ["M9", 162.580, 38.270],
  ["M9", 162.580, 76.270],
  ["M9", 162.580, 82.270],
  ["M9", 162.580, 88.270],
  ["M9", 162.580, 126.270],
  ["M9", 162.580, 132.270],
  ["M9", 162.580, 138.270],
  ["M9", 212.980, 26.270],
  ["M9", 212.980, 32.270],
  ["M9", 212.980, 38.270],
  ["M9", 212.980, 76.270],
  ["M9", 212.980, 82.270],
  ["M9", 212.980, 88.270],
  ["M9", 212.980, 126.270],
  ["M9", 212.980, 132.270],
  ["M9", 212.980, 138.270],
]
sources.VSS = [
  ["M9", 42.880, 51.270],
  ["M9", 42.880, 57.270],
  ["M9", 42.880, 63.270],
  ["M9", 42.880, 101.270],
  ["M9", 42.880, 107.270],
  ["M9", 42.880, 113.270],
  ["M9", 42.880, 151.270],
  ["M9", 42.880, 157.270],
  ["M9", 42.880, 163.270],
  ["M9", 93.280, 51.270],
  ["M9", 93.280, 57.270],
  ["M9", 93.280, 63.270],
  ["M9", 93.280, 101.270],
  ["M9", 93.280, 107.270],
  ["M9", 93.280, 113.270],
  ["M9", 93.280, 151.270],
  ["M9", 93.280, 157.270],
  ["M9", 93.280, 163.270],
  ["M9", 143.680, 51.270],
  ["M9", 143.680, 57.270],
  ["M9", 143.680, 63.270],
  ["M9", 131.080, 51.270],
  ["M9", 131.080, 57.270],
  ["M9", 131.080, 63.270],
  ["M9", 143.680, 101.270],
  ["M9", 143.680, 107.270],
  ["M9", 143.680, 113.270],
  ["M9", 131.080, 101.270],
  ["M9", 131.080, 107.270],
  ["M9", 131.080, 113.270],
  ["M9", 143.680, 151.270],
  ["M9", 143.680, 157.270],
  ["M9", 143.680, 163.270],
  ["M9", 131.080, 151.270],
  ["M9", 131.080, 157.270],
  ["M9", 131.080, 163.270],
  ["M9", 194.080, 51.270],
  ["M9", 194.080, 57.270],
  ["M9", 194.080, 63.270],
  ["M9", 181.480, 51.270],
  ["M9", 181.480, 57.270],
  ["M9", 181.480, 63.270],
  ["M9", 194.080, 101.270],
  ["M9", 194.080, 107.270],
  ["M9", 194.080, 113.270],
  ["M9", 181.480, 101.270],
  ["M9", 181.480, 107.270],
  ["M9", 181.480, 113.270],
  ["M9", 194.080, 151.270],
  ["M9", 194.080, 157.270],
  ["M9", 194.080, 163.270],
  ["M9", 181.480, 151.270],
  ["M9", 181.480, 157.270],
  ["M9", 181.480, 163.270],
  ["M9", 244.480, 51.270],
  ["M9", 244.480, 57.270],
  ["M9", 244.480, 63.270],
  ["M9", 231.880, 51.270],
  ["M9", 231.880, 57.270],
  ["M9", 231.880, 63.270],
  ["M9", 244.480, 101.270],
  ["M9", 244.480, 107.270],
  ["M9", 244.480, 113.270],
  ["M9", 231.880, 101.270],
  ["M9", 231.880, 107.270],
  ["M9", 231.880, 113.270],
  ["M9", 244.480, 151.270],
  ["M9", 244.480, 157.270],
  ["M9", 244.480, 163.270],
  ["M9", 231.880, 151.270],
  ["M9", 231.880, 157.270],
  ["M9", 231.880, 163.270],
]
